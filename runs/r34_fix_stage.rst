r34: fix stage on the band stage's layout
=========================================

This run continues run r33's build folder on the same machine, on the frozen
RTL of c7ff23f. Every stage through the band stage was taken from r33
unchanged, since their inputs' content had not changed, so make began at the
new fix stage (65eba24, a57644e). It is a development build, not a
clean-checkout sign-off run.

Cause
-----

Sign-off in part on r33's layout found three misses that the flow did not
see or could not mend: setup at SS of -1.5 ps on three endpoints where the
band stage's trim read +0.2 ps, 21 load pins over the 320 ps slew limit, and
one M4 marker between a router patch on ``_083412_`` and a VDD via. A probe
of r33's database showed that the flow's own extraction already read the
slew misses (352 ps at the two loads of ``place9930``, 333 ps at the 88
loads of ``place9897``): no stage after the route looks at slew. The fix
stage buffers the nets over 85% of the limit, repairs hold where that
leaves it short, routes again, and swaps thresholds to 6 ps of setup and
2 ps of hold on the new extraction.

Edit session
------------

The first two starts stopped in the edit session. OpenROAD's buffer
insertion stopped with EST-0104 (inconsistent parasitics state) after a
trial swap of a stronger driver on an extracted net, and a net whose name
holds brackets was looked up by its printed name (review Z44). Both were
mended, and a third start whose trials timed every buffer was stopped
after 45 minutes, because each set of figures takes some 20 s on the
whole design. The fourth start (12 minutes) buffered all 47 nets::

    fix: 47 nets with loads over 272 ps
    fix: fix_11 (BUFx4f_ASAP7_75t_L) at (87.1, 67.6) um on net9930, loads from 352.1 to 57.4 ps
    fix: fix_22 (BUFx4f_ASAP7_75t_L) at (144.2, 165.6) um on net9897, loads from 333.4 to 220.4 ps
    fix: fix_88 (BUFx6f_ASAP7_75t_L) at (132.8, 91.6) um on net14159, loads from 303.2 to 205.9 ps
    after the slew repair: setup worst -0.6 ps, total -38.9 ps below 6.0 ps; hold worst -0.4 ps, total -3.4 ps below 2.0 ps
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    fix: 0 hold cells
    after hold repair: setup worst -0.6 ps, total -38.9 ps below 6.0 ps; hold worst 6.4 ps, total 0.0 ps below 2.0 ps
    fix: 47 cells changed, 1 listed nets, 48 wires removed, 95 nets to route, 0 unchanged nets to restore

The hold repair added nothing; its own parasitic update moved the worst
hold from -0.4 to +6.4 ps, since the trials had left the driver's half of
each buffered net without a wire (review Z39). Detailed placement moved the
47 buffers by up to 20.6 um out of macros and halos (review Z40).

Route
-----

The first route session held every net that shares no 1 um square with a
net to route: 92,983 held, 35,678 kept as routed nets. It stood at 5,441
violations at 70% of its first iteration with 44.6 GB in use and was
stopped (review Z37). The route then ran again by hand from the edit
session's output with no net held, as the band stage routes (a57644e), and
make took its result. It converged to no violation, in 52 min at 12
threads and a peak of 47.5 GB::

    ECO route: 0 nets held, 128661 kept as routed nets, 95 to route
    iteration 0   33,144 violations   16 min 07 s
    iteration 1    5,612              17 min 16 s
    iteration 2    4,662              12 min 04 s
    iteration 3      108               5 min 44 s
    iteration 4       12                  31 s
    later passes   6, 4, 4, 0

The load session's extraction and the swaps to the margins (29 minutes)::

    after the route of route_fix: max worst -4.9 ps, total -4.9 ps
    after the route of route_fix: min worst 7.0 ps, total 0.0 ps
    fix: after the route: 10 data cells to SLVT, 5 clock cells for setup, 0 hold cells to LVT
    after the fix stage: setup worst 6.3 ps, total 0.0 ps below 6.0 ps; hold worst 7.1 ps, total 0.0 ps below 2.0 ps
    after the fix stage: port registers up to 43.5 ps from the mean (u_cmd_in.tail_data_q\[57\]$_DFF_P_), 0 of 1846 over 50 ps; means SS 477.8 FF 294.1
    fix: 1 nets with loads over 320 ps after the fix stage
    fix: 10 nets with loads over 272 ps after the fix stage

The net still over 320 ps is the output of ``fix_88`` (``BUFx6f`` at
(132.8, 91.5) um), which drives 55 loads spread from x = 29 to 137 um; the
``SE`` pin of the clock gate ``_182944_`` at its far end reads 339 ps on the
flow's extraction. One buffer at the loads' centre cannot serve a net that
wide; it needs its loads split among several buffers. The final stage and
the GDS followed.

.. image:: ../doc/images/r34_routed.png
   :alt: Routed layout of run r34, from its GDS

The picture is drawn from the GDS by flow/scripts/routed_picture.py.

Sign-off, in part
-----------------

A whole ``signoff run`` (about 2 hours) did not fit in the working
session. ``signoff run --only slack,electrical,lvs -j 8`` and ``signoff run
--only drc,ir,routing -j 6`` (1.6d) ran side by side on the final database,
netlist and GDS::

    PASS  lvs          7 of 7 items passed, 393 s
    OPEN  electrical   11 of 13 items passed, 568 s
            fail slew/func/SS: 1 pins over; worst _182944_/SE 0.3392 ns (at most 0.32)
            fail slew/scan_shift/SS: 1 pins over; worst _182944_/SE 0.3392 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 570 s
            fail pending/*: nothing fails under the pending row quinault_sqp:slack: remove the row
    figures: period_ns=1 setup_slack_ns=0.006252 hold_slack_ns=0.007177
    PASS  ir           2 of 2 items passed, 1090 s
    FAIL  routing      5 of 6 items passed, 1118 s
            fail pending/*: nothing fails under the pending row quinault_sqp:routing: remove the row
    PASS  drc          3 of 3 items passed, 1319 s
            note: 115440 markers lie in 16 rules that stock blocks break too, and are not judged

``slack`` and ``routing`` failed only on their pending rows, which stood in
the list when the runs began and are removed now.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, partial runs)
     - r33
     - r34
   * - Setup at SS, func
     - -1.5 ps, 3 endpoints
     - +6.3 ps
   * - Setup at TT and FF, func
     - +128.8 and +193.9 ps
     - +129.8 and +191.4 ps
   * - Hold at SS, TT and FF
     - +12.3, +12.8 and +5.5 ps
     - +15.4, +12.6 and +7.2 ps
   * - Slew over 320 ps
     - 21 pins at SS, 20 at FF
     - 1 pin at SS (339.2 ps), none at TT or FF
   * - Routing markers
     - 1 (M4, VDD and ``_083412_``)
     - 0
   * - Static IR drop, VDD and VSS
     - passes
     - 1.20% and 1.39%
   * - Standard cells (SLVT share)
     - 126,471 (13.10%)
     - 126,518 (13.10%)

The one slew miss is the net of ``fix_88`` described above. Own scripts on
the final database and netlist (floorplan and SLVT share at two threads,
``make check-scan-shift check-reset-x`` at two)::

    PASS floorplan_final: quinault_sqp, utilisation 53.39%, outline 1.3985:1, 0 of 1720 ports off their edge
    PASS slvt_share: 13.10% SLVT of 126518 standard cells, limit 28%
    PASS scan_shift: 16 of 16 chains shift correctly, longest 1655 flops
    PASS reset_x: all 8 control outputs known in each of 500 cycles

The scan build took 32 minutes at two threads and its simulation 6.
``make check-idle-power`` at four threads (27 minutes)::

    PASS idle_power: idle 5.144 mW is 14.34% of workload 35.880 mW (limit 15%)

Not run
-------

The checks other than slack, electrical, lvs, drc, ir and routing (equiv,
gatesim, rtl, clocks, power, antenna, grid and the rest) were not run on
this layout. The ECO revision was not run on this base. The fix stage's
route and the sessions after it ran by hand from the edit session's output
with the commands of a57644e's rule; make then took the result as built.
