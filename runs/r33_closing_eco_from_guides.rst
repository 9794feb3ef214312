r33: the closing ECO routed from its guides, trim and band stage
================================================================

This run continues run r32's build folder on the same machine with
``make gds FLOW_THREADS=12``, on the frozen RTL of c7ff23f and the flow of
374000a. Every stage through route repair was taken from r32 unchanged,
since their inputs' content had not changed, so make began at the closing
ECO. It is a development build, not a clean-checkout sign-off run.

Closing ECO
-----------

The closing ECO's edits repeated r32's to the tenth of a picosecond (25
minutes)::

    closing ECO: 151 new or resized cells, 18 flavour swaps (2 in the clock tree), 39 clock delay cells
    after the closing ECO, before its route: max worst 0.0 ps, total 0.0 ps
    after the closing ECO, before its route: min worst 0.3 ps, total 0.0 ps
    closing ECO: 177 wires removed, 297 changed nets to route, 612 unchanged nets to restore

With holding off (05be6c7) its route session took the wires of all 128,026
kept nets off and routed the whole die from the guides. It converged to no
violation in 7 iterations, in 1 h 03 min 44 s at 12 threads and a peak of
47.1 GB, where r32's route of the 297 nets among kept wires had stalled at
249::

    ECO route: 0 nets held, 128026 kept as routed nets, 297 to route
    ECO route: wires of 128026 kept nets removed
    iteration 0   45,654 violations   19 min 29 s
    iteration 1    6,578              18 min 12 s
    iteration 2    4,878              16 min 00 s
    iteration 3      104               8 min 40 s
    iteration 4        7                  38 s
    iteration 5        1  (guide tiles)    9 s
    iteration 6        0  (stubborn tiles)   27 s

The load session read the spliced DEF and extracted it (7 minutes)::

    after the route of route_eco: max worst -2.8 ps, total -8.3 ps
    after the route of route_eco: min worst -9.6 ps, total -40.0 ps

Trim
----

The trim stage (45 minutes) moved setup to +0.4 ps with four data cells to
SLVT, but found only two hold cells to swap, and left the port registers
outside the band::

    before the trim of route_eco: port registers up to 86.4 ps from the mean (u_capsule.entry_q\[0\]\[465\]$_DFF_P_), 12 of 1846 over 50 ps; means SS 472.4 FF 292.0
    trim: 23 clock cells for the band, 4 data cells to SLVT, 0 clock cells for setup, 2 hold cells to LVT
    after the trim: setup worst 0.4 ps, total 0.0 ps; hold worst -9.5 ps, total -39.0 ps
    after the trim: port registers up to 73.3 ps from the mean (u_capsule.entry_q\[0\]\[465\]$_DFF_P_), 9 of 1846 over 50 ps; means SS 472.8 FF 292.1

A probe of the trimmed database on the closing ECO's extraction listed 13
hold misses at FF. The worst two run from the completion inputs
``cpl_data[410]`` and ``cpl_data[384]`` through a delay cell that the closing
ECO's hold repair had added (``hold22038``, HB4xp67, 40 ps) and the input
buffer to ``rob_write_data``, whose register's clock arrives 53 ps after the
port's reference::

    rob_write_data[410]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  340.23  330.71   -9.52 (VIOLATED)
    rob_write_data[384]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  340.02  333.43   -6.59 (VIOLATED)
    cap_tkeep[24]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  304.83  300.05   -4.77 (VIOLATED)

The closing ECO repairs hold with no margin, on placement estimates for the
nets that it changes, and the route from guides then moved those paths by up
to 10 ps. The band stage's first start was stopped during its trials, and
commit 4e6f00b makes it repair hold with the flow's 12 ps margin on the
closing ECO's extraction before its route, so that the route that follows
has room.

Band stage
----------

The second start of the band stage (4e6f00b) resized 10 clock buffers and
one clock delay cell above the 30 port registers over 46 ps, which left none
over 50 ps on the old extraction, and then repaired hold (22 minutes in
all)::

    band: clkbuf_2_3__f__102215_ from BUFx12f_ASAP7_75t_L to BUFx4_ASAP7_75t_L, port registers below from 73.3 to 60.8 ps
    band: clkbuf_0__102215_ from BUFx12f_ASAP7_75t_L to BUFx4_ASAP7_75t_L, port registers below from 60.8 to 46.7 ps
    band: clkdly_53715869 from HB4xp67_ASAP7_75t_SL to HB2xp67_ASAP7_75t_SL, port registers below from 46.9 to 25.6 ps
    after the band cells: setup worst -0.1 ps, total -0.1 ps; hold worst -8.9 ps, total -35.7 ps
    after the band cells: port registers up to 46.1 ps from the mean (accept_valid$_SDFF_PP0_), 0 of 1846 over 50 ps; means SS 472.9 FF 292.2
    [INFO RSZ-0046] Found 436 endpoints with hold violations.
    band: 386 hold cells
    after hold repair: setup worst 2.0 ps, total 0.0 ps; hold worst 12.0 ps, total 0.0 ps
    band: 397 cells changed, 0 wires removed, 788 changed nets to route, 12 unchanged nets to restore

The repair's own summary line read "Inserted 3 hold buffers" while its
table's buffer column rose and fell between iterations; the stage counts
the instances that are new after the repair, 386, and those were placed
(397 cells moved, at most 23.9 um) and routed. The count is above the
repair's cap of 0.1% of the cells (about 127), so the cap does not bind as
its name says; this was not looked into further.

The route from the guides converged to no violation in 10 iterations, in
1 h 14 min 30 s at 12 threads and a peak of 47.4 GB::

    iteration 0   46,699 violations   18 min 22 s
    iteration 1    6,853              25 min 46 s
    iteration 2    5,525              16 min 45 s
    iteration 3      175               7 min 22 s
    iterations 4 to 8   30, 14, 7, 7, 1
    iteration 9        0

The load session's extraction read::

    after the route of route_band: max worst -8.3 ps, total -33.1 ps
    after the route of route_band: min worst 7.7 ps, total 0.0 ps

So the margin kept hold positive through the route (+7.7 ps, from +12.0
before it), while setup moved by 10 ps the other way, which the trim that
follows is there to take back.
