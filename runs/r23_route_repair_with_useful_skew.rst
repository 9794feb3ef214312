r23: route repair with useful skew on run r22's detailed route
================================================================

This run took run r22's routed database (the detailed route of commit
5107c4d's stages, 0 router violations) through the route repair stage of
commit 3fe0244 by hand, in the build folder of run r22 on the same machine:
useful skew on the routed tree, setup sizing, hold repair and the
incremental route of the nets that changed. The stage was split in two so
that its routing could be tried two ways: the repair up to the incremental
global route, saved as a database, and then the detailed route of that
database. The final stage and the GDS were then made by the flow's commands
on its result. It is a development build, not a clean-checkout sign-off
run: ``make`` would have rebuilt every stage from the floorplan, because the
flow's settings changed after r22's stages were built.

Repair before the route
-----------------------

Twelve threads, 24 min 44 s, 5.7 GB peak. The useful skew step gave::

    after detailed route: max worst -175.6 ps, total -6913.3 ps
    useful skew: 195 cells at 114 of 138 clock inputs behind setup misses
    useful skew: 83 cells for port registers before the band
    useful skew: 2 tree delay cells swapped for earlier launches
    after useful skew, before the new nets are routed: max worst -103.3 ps, total -1586.2 ps
    after useful skew, before the new nets are routed: min worst -29.1 ps, total -3086.4 ps

Setup sizing then resized 395 cells (91 up, 304 to another threshold
voltage) and stopped at -46.9 ps with its margin (RSZ-0062), hold repair
added 614 hold buffers for 949 endpoints, and 1,749 routed nets lost their
wires. The new nets are timed with wire-load parasitics here (EST-0027),
since only the unchanged nets have extracted ones, so these figures are
optimistic until the route. The counts differ from r22's unfinished route
repair of the same database (278 skew cells against 268, 395 resized
against 436, 614 hold buffers against 691); that run's step still counted
the clock gates as port registers, which 56388a8 leaves out, and the band
pass is the only count that changed before the sizing.

The port-register band, as the step measures it (every register against
the mean of all registers' clock arrivals)::

    before useful skew: port registers at SS up to 110.8 ps from the mean of 505.0 ps (accept_valid$_SDFF_PP0_), 595 of 1815 over 50 ps
    after useful skew: port registers at SS up to 124.3 ps from the mean of 508.6 ps (accept_valid$_SDFF_PP0_), 69 of 1815 over 50 ps
    after useful skew: port registers at FF up to 67.3 ps from the mean of 270.5 ps (accept_valid$_SDFF_PP0_), 24 of 1815 over 50 ps

Held-route trial
----------------

The first way held every unchanged net as fixed wiring, so that the router
would route only the changed ones (the method that routed the ECO's 190
nets cleanly in run r18). A development script turned the wiring of each
of the 125,863 routed nets into special wiring (3.31 million shapes, the
router's 285,931 patch rectangles read from the DEF, since Tcl's wire
decoder gives no rectangle), removed their routing guides, routed the 2,932
nets without wires at 14 threads, and would have turned the wiring back.

- Pin access took about 8 minutes, against 10 for the whole die, and the
  router still visited the whole die in each of its first three iterations:
  iteration 0 took 13 min 40 s for 31 mm of new wire and ended with 5,297
  violations, at 40.7 GB peak (the normal route of this database needs 47.8).
- Violations fell to 1,289 and 118, then stayed between 98 and 229 from
  iteration 7 to 20, mostly shorts and end-of-line spacing on M2 and M6
  where the new clock-net wires of the useful skew meet held wiring. Held
  wiring cannot move, so the router could not clear them; the trial was
  stopped at iteration 20, 45 minutes in.

So holding the other nets serves a change of a few hundred nets but not one
of this size, and it saves no pin access and little of the first
iterations. The scripts were not committed.

Detailed route
--------------

The second way is the stage's own: ``detailed_route_change`` on the whole
database. Its first run stopped after 55 minutes, in iteration 2, on
DRT-1231 (``Pin u_cmd_in.hold_data_q\[166\]$_DFF_P_/SI does not have access
point``, a scan input whose net the repair had not touched). The stage's
fallback for that error then stopped as well, because it removed the
backslashes from the pin's name before looking its instance up, and the
database keeps them; fc9f46a fixes that lookup. Until then the run had gone
faster than r22's unfinished attempt::

    pin access                        8 min 46 s
    iteration 0    7,380 violations  20 min 40 s   47.6 GB peak
    iteration 1      586             21 min 31 s   47.8 GB peak
    iteration 2    stopped at 70% (436), DRT-1231

The second run removed that net's wire first and ran the stage's route again
from the same database, at 14 threads with nothing else running until its
end. It ended with no violation after eight iterations::

    pin access                        10 min 04 s
    iteration 0    7,380 violations   21 min 23 s   47.8 GB peak
    iteration 1      582              19 min 08 s
    iteration 2      352               1 min 50 s
    iteration 3       36               2 min 14 s
    iterations 4 to 7   8, 5, 5, 0     3 min 54 s
    [INFO DRT-0267] cpu time = 09:17:53, elapsed time = 00:48:33, memory = 42862.68 (MB), peak = 47841.78 (MB)

The route took 59 min 55 s with pin access, and the whole second part of the
stage (route, extraction, timing) 1 h 05 min 56 s, at a resident peak of
49.0 GB with no swap in use. The route repair stage as a whole is therefore
about 1 h 31 min on this database, against 2 h 03 min for the detailed route
itself. The router visits the whole die in its first two iterations however
few nets changed, which is why a repair round costs nearly as much as a
route.

Timing after the route
----------------------

The stage's own report from the extracted route::

    after route repair: max worst -137.2 ps, total -1347.2 ps
    after route repair: min worst 0.3 ps, total 0.0 ps

So route repair took setup from -175.6 to -137.2 ps and TNS from -6.9 to
-1.35 ns, with hold still met; the figures before the route (-103.3 ps after
the useful skew, -46.9 ps with the sizing margin after the sizing) were
optimistic by 34 to 90 ps. A development probe (timing only, the flow's STA
on the stage's database and parasitics) listed the worst paths: the first
nine endpoints, -137.2 to -91.3 ps, all in the fetch unit, run from
``u_sgl.walk_fill_q[3]`` through a hold buffer that this stage's hold repair
added::

    _156557_/Y (AND4x1_ASAP7_75t_SL)    16.6 fF, 187 ps slew    93.3 ps
    hold29017/Y (HB4xp67_ASAP7_75t_L)   10.1 fF, 197 ps slew   202.4 ps
    u_fetch.list_cursor_q[12]$_DFF_P_/D                      slack -137.2 ps

The cause is the stage's parasitics, not the hold target: route repair
reads the detailed route's SPEF and sets no estimate, so every net that the
useful skew and the repair create or change is timed with wire-load models
(EST-0027, printed before the setup and before the hold repair), and the
platform's Liberty files define no wire-load model, so those nets carry no
wire at all. Hold repair therefore saw setup room behind its
delay cells that the route then took away: an ``HB4xp67`` into 10 fF of
routed wire costs 200 ps at SS. The same holds for the useful skew's own
figures, whose new clock nets were timed without wire.

The probe then swapped each of the 24 hold buffers on the failing paths for
a ``BUFx2`` of the same threshold voltage, one at a time, timing only::

    before swaps: max worst -137.2 ps, total -1342.7 ps
    swap hold29017: setup worst -122.2, hold worst 0.3
    swap hold28462: setup worst -117.8, hold worst 0.3
    ...
    the 15th swap: setup worst -41.6, hold worst 0.3
    the 16th to 24th swaps: setup worst -41.6, hold worst -5.1 to -5.4
    after swaps: max worst -41.6 ps, total -182.4 ps

The stage's own setup sizing does the same swap once it may: a second probe
ran ``repair_timing -setup -sequence sizeup`` (three iterations) on this
database with only ``BUFx2_ASAP7_75t_L`` allowed, and it resized 18 cells up
(the hold buffers), to -41.6 ps and -0.19 ns, but left hold at -5.4 ps,
since sizing does not guard hold. In the stage, sizing runs before hold
repair, so it never sees the hold buffers; a sizing pass after hold repair,
held to hold, is the stage's fix. The same probe with placement estimates set
before the SPEF gave identical figures (the SPEF stands for every unchanged
net), so setting an estimate for the changed nets does not disturb the rest.

Fifteen swaps would take setup to -41.6 ps with hold still met; the next
worst endpoint, ``u_order.held_q[4]``, has no hold buffer on its path. A
``BUFx2`` is narrower than an ``HB4xp67`` (0.27 against 0.378 um), so each
swap stays in place and only its two nets need routing.

Sign-off on the repaired layout
-------------------------------

The final stage of this commit (fill, 138,487 filler cells) ran by hand on
the stage's database at four threads (1 minute), the GDS was streamed by the
flow's commands, and ``signoff run -j 5 --only
slack,electrical,equiv,lvs,gatesim`` (1.6d) judged the layout::

    PASS  equiv        6 of 6 items passed, 175 s
    PASS  lvs          7 of 7 items passed, 727 s
    PASS  gatesim      24 of 24 items passed, 1192 s
    PASS  electrical   13 of 13 items passed, 1273 s
    OPEN  slack        35 of 36 items passed, 1284 s
          fail setup/func/SS: -0.13723 ns (at least 0), u_sgl.walk_fill_q[3]$_SDFF_PP0_/QN to
          u_fetch.list_cursor_q[12]$_DFF_P_/D; 35 of 55356 endpoints miss, by 1.343 ns in all
    figures: period_ns=1 setup_slack_ns=-0.13723 hold_slack_ns=0.000293
    SIGNOFF PARTIAL quinault_sqp (not signed off): 4 passed; open: slack; not run: ...

The sign-off figure equals the flow's (-137.2 ps, 35 endpoints). Hold is met
at every corner in both modes (+0.3 ps), and setup at TT and FF and in scan
shift. The useful skew's clock cells and the repair's buffers keep the
netlist equivalent and every bench run passing on it, and LVS traces the
repaired layout clean.

The port-register band, by the useful-skew step's measure (development
probe on this database and its parasitics, not the sign-off check): at SS up
to 116.3 ps from the mean of 509.4 ps (57 of 1,815 port registers over
50 ps), at FF 61.3 ps (24 over), worst ``accept_valid`` early at both. The
early ones sit on the batcher's port gate (``u_batcher.u_port_gate``, 23
registers about 111 ps early at SS) and on ``clkbuf_leaf_43_clk``; the step
did not delay them because the paths they launch miss setup (its launch
guard stopped at -41.7 and -11.5 ps). The late side is the fetch unit's port
gate (``rdreq_addr`` registers, up to 55 ps late at SS).

Own scripts on the final database, by the commands of the flow's own-check
rules, run by hand:

- floorplan and pin edges: PASS, utilisation 53.36%, outline 1.3985:1, 0 of
  1,720 ports off their edge;
- SLVT share: PASS, 13.51% of 126,517 standard cells (limit 28%);
- four-state reset: PASS, all 8 control outputs known in each of 500 cycles;
- scan shift: PASS, 16 of 16 chains shift correctly, longest 1,655 flops
  (build 3,250 s, simulation 676 s);
- idle power: PASS, idle 5.031 mW is 14.06% of the workload's 35.771 mW of
  standard-cell power at TT (limit 15%; total 4,185 s).

Not run or not checked
----------------------

- ``clocks`` with the SDC audits (about 1 h 48 min), ``routing``, ``drc``,
  ``ir``, ``rtl`` and the function checks on this layout; the band figures
  above are the useful-skew step's own measure, not the sign-off check's.
- A clean-checkout ``make signoff``: stages to the detailed route about
  4 h 35 min (r22), route repair about 1 h 31 min (this run), sign-off about
  1 h 48 min, against 5 hours.
- The fix at the cause of the setup miss (an estimate for the nets that route
  repair changes) and the swap of its hold buffers as a scripted stage of the
  flow; the swap was tried by hand only (below).
- The ECO revision on this base.

Swap trial on the repaired route
--------------------------------

A development script then tried the swap as an ECO on this stage's database:
each hold buffer on the failing paths swapped for ``BUFx2`` and kept only
where hold stayed met (21 swapped, 3 kept for hold, -41.6 ps and -0.19 ns with
hold +0.3 ps before the route), the 42 nets of the swapped cells unrouted, the
incremental global route closed, and every other routed net held as special
wiring for the router. With 88 nets left without wires (the 42 among them)
the router was quick: pin
access 31 s, first iteration 2 min 51 s (179 violations), then 19, 2, 2 and
0, in 8 min 32 s at 10 threads and 18.0 GB peak. It then crashed while
writing back (signal 11 in ``odb::dbITerm::setAccessPoint`` from
``drt::io::Writer::updateDbAccessPoints``), so the routes were lost; a second
run with the held nets' pins marked special as well crashed the same way. The
sign-off command's help on closing (section ECOs) gives this method in a
scratch session read from the DEF, with the routed nets' wiring spliced back
into the patched DEF, and says that it crashes from the database; that form
was not tried. So the swap has no routed or sign-off figure, and held routing looks fast enough for
a repair of a few dozen nets once its write-back works.
