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

Trim after the band stage
-------------------------

The trim on the band stage's extraction (25 minutes) swapped eight cells
and met setup and hold on the flow's own timing::

    before the trim of route_band: setup worst -8.3 ps, total -33.1 ps; hold worst 7.7 ps, total 0.0 ps
    trim: 2 clock cells for the band, 6 data cells to SLVT, 2 clock cells for setup, 0 hold cells to LVT
    after the trim: setup worst 0.2 ps, total 0.0 ps; hold worst 4.7 ps, total 0.0 ps
    after the trim: port registers up to 46.2 ps from the mean (u_batcher.age_q\[16\]\[1\]$_SDFF_PN0_), 0 of 1846 over 50 ps; means SS 474.1 FF 292.4

The final stage and the GDS followed; make ended at 19:33, 4 h 38 min
after it began at the closing ECO, with the band stage's first start
stopped in between.

.. image:: ../doc/images/r33_routed.png
   :alt: Routed layout of run r33, from its GDS

The picture is drawn from the GDS by flow/scripts/routed_picture.py.

Sign-off, in part
-----------------

There was no time left in the working session for a whole ``signoff
run`` (about 2 hours). ``signoff run --only slack,electrical,lvs -j 8``
(1.6d, 10 minutes) judged the final database, netlist and GDS::

    PASS  lvs          7 of 7 items passed, 377 s
    FAIL  electrical   9 of 13 items passed, 557 s
            fail slew/func/SS: 21 pins over; worst _125802_/A2 0.3521 ns (at most 0.32), u_cmd_in.hold_data_q[326]$_DFF_P_/D 0.352 ns (at most 0.32)
            fail slew/func/FF: 20 pins over; worst _141475_/A 0.3334 ns (at most 0.32), _141466_/A 0.3334 ns (at most 0.32)
            fail slew/scan_shift/SS: (as func)
            fail slew/scan_shift/FF: (as func)
    FAIL  slack        35 of 36 items passed, 559 s
            fail setup/func/SS: -0.001485 ns (at least 0), cap_tready to cap_tdata[40]$_DFF_P_/D; 3 of 55350 endpoints miss, by 0.001802 ns in all
    figures: period_ns=1 setup_slack_ns=-0.001485 hold_slack_ns=0.005491

Hold passes at every corner in both modes (+12.3 ps at SS, +12.8 ps at TT,
+5.5 ps at FF); setup at TT and FF passes (+128.8 and +193.9 ps). The
sign-off setup at SS, -1.5 ps on three endpoints from the capsule output's
ready, differs from the trim's own +0.2 ps by 1.7 ps; sign-off extracts the
layout itself. The slew misses sit on two nets of placement buffers: the
net of ``place9930`` (BUFx3, two loads, 352 ps at SS) and that of
``place9897`` (BUFx8, 88 loads, 323 ps at SS and 333 ps at FF; 319.6 ps at
TT, under the limit). Run r29's layout of the earlier RTL passed
``electrical``; why these nets are slower in this layout was not looked
into. Both checks are listed in the pending list with these figures.

``signoff run --only drc,ir,routing -j 6`` (1.6d) ran beside it::

    PASS  ir           2 of 2 items passed, 1098 s

Own scripts on the final database (run by hand with the commands of the
own-check rules, floorplan and SLVT share at two threads)::

    PASS floorplan_final: quinault_sqp, utilisation 53.39%, outline 1.3985:1, 0 of 1720 ports off their edge
    PASS slvt_share: 13.10% SLVT of 126471 standard cells, limit 28%

The rest of that run::

    PASS  drc          3 of 3 items passed, 1658 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 115311 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  routing      4 of 6 items passed, 1697 s
            fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and _083412_ at 50.224 123.405 um
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and _083412_ at 50.224 123.405 um
    figures: wire_length_um=1.2549e+06

The band stage's router ended with no violation, yet sign-off's routing
check finds one M4 marker between a supply wire and a signal net; it is
listed in the pending list. The own scan-shift and reset scripts ran too
(``make own-checks`` at four threads)::

    PASS scan_shift: 16 of 16 chains shift correctly, longest 1655 flops
    PASS reset_x: all 8 control outputs known in each of 500 cycles

The scan build took 27 minutes and its simulation 6. The idle-power
script was stopped in its build at the end of the working session, so it
has no figure for this layout.

Not run
-------

A whole ``signoff run`` (the checks other than slack, electrical, lvs,
drc, ir and routing were not run on this layout: equiv, gatesim, rtl,
clocks, sdc, power and the rest), the idle-power script, a repair of the
slew, setup and routing misses, the ECO revision on this base and the
hand-off views. No figure of this run is a whole sign-off run's figure.
