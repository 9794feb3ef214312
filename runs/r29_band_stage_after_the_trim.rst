r29: the band stage on run r27's trimmed layout
===============================================

Run r27's whole sign-off run left one miss: ``u_sgl.copy_select_q[1]`` lay
51.9 ps after the mean clock arrival at SS, 1 of 1,845 port registers over
the 50 ps band. This run took r27's trimmed database and the closing ECO's
extraction through the new band stage (flow/scripts/route_band.tcl), whose
edit session ran as committed in a2a3cc3 and whose route, load and second
trim ran with the sessions of 44b81f8, by hand in a build folder of its own
in the order of the stage's make rule. The final stage and the GDS followed
by hand. It is a development build, not a clean-checkout sign-off run.

The edit session
----------------

Eight threads, 18 min 11 s, 5.6 GB peak. Three port registers stood over
the stage's 46 ps limit, and 162 trials of buffers and delay cells above
them kept four::

    after the trim: port registers up to 51.9 ps from the mean (u_sgl.copy_select_q\[1\]$_DFF_P_), 1 of 1845 over 50 ps; means SS 473.4 FF 292.3
    band: 3 port registers over 46.0 ps: {u_sgl.record_fill_q\[1\]$_SDFF_PP0_} {u_sgl.copy_select_q\[1\]$_DFF_P_} {u_slots.length_q\[8\]\[2\]$_DFF_P_}
    band: clkgrp_115153 from BUFx12f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, port registers below from 48.4 to 41.3 ps
    band: clkbuf_0__102249_ from BUFx12f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, port registers below from 51.9 to 47.6 ps
    band: clkbuf_leaf_3_u_sgl.gated_clk from BUFx12f_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, port registers below from 47.6 to 37.8 ps
    band: clkbuf_1_1__f__102038_ from BUFx12f_ASAP7_75t_L to BUFx2_ASAP7_75t_L, port registers below from 49.9 to 35.0 ps
    after the band cells: setup worst 1.5 ps, total 0.0 ps; hold worst 0.2 ps, total 0.0 ps
    after the band cells: port registers up to 44.7 ps from the mean (u_order.tail_q\[18\]\[1\]$_DFF_P_), 0 of 1845 over 50 ps; means SS 473.4 FF 292.2
    band: 4 cells changed, 8 wires removed, 8 changed nets to route, 2 unchanged nets to restore

The late registers sat below weak drivers, an ``ICGx1`` gate and an
``HB4xp67`` delay cell, each loaded by a ``BUFx12f``. A smaller buffer there
loads its driver less, so its group arrives earlier, although the buffer
itself is slower. ``u_slots.length_q[8][2]`` was 49.9 ps early at SS below
LVT buffers, and a ``BUFx2`` leaf buffer moved its eight registers later.
No delay cell was changed. An earlier attempt of the session, which tried
delay cells only, had chosen ``BUFx4`` and ``HB2xp67`` for two delay cells,
shifts of 34 and 22 ps, and left ``u_slots.length_q[8][2]`` at 49.9 ps; it
was stopped before its route.

The route, load and trim
------------------------

The route session kept every other net as a routed net (review Z23)::

    ECO route: 0 nets held, 128768 kept as routed nets, 8 to route

Pin access took 9 min 47 s, the first iteration 22 min 51 s (6
violations, 47.6 GB peak) and the second 21 min 49 s (0 violations); the
session took 57 min 22 s at 14 threads with a peak of 48.8 GB. The splice
and the load session with its extraction took 7 min 24 s, the trim 6 min
51 s at eight threads, and the final stage 1 min 12 s::

    after the route of route_band: max worst 1.5 ps, total 0.0 ps
    after the route of route_band: min worst 0.2 ps, total 0.0 ps
    before the trim of route_band: port registers up to 44.7 ps from the mean (u_order.tail_q\[18\]\[1\]$_DFF_P_), 0 of 1845 over 50 ps; means SS 473.4 FF 292.2
    trim: 0 clock cells for the band, 0 data cells to SLVT, 0 clock cells for setup, 0 hold cells to LVT

The route moved no figure at the tenth of a picosecond, and the trim found
nothing to swap.

The four changed cells needed no legalization move. A first start of the
general session stopped on a script error after loading and was run again.

Own scripts
-----------

Run by hand on the final database and netlist with the commands of
flow/checks.mk, beside the sign-off run::

    PASS floorplan_final: quinault_sqp, utilisation 53.36%, outline 1.3985:1, 0 of 1720 ports off their edge
    PASS slvt_share: 13.53% SLVT of 126538 standard cells, limit 28%
    PASS reset_x: all 8 control outputs known in each of 500 cycles
    PASS scan_shift: 16 of 16 chains shift correctly, longest 1655 flops
    PASS idle_power: idle 5.037 mW is 14.08% of workload 35.779 mW (limit 15%)

Hand-off views
--------------

The base's views were written by hand from the final database with the
sessions of flow/handoff.mk, each corner in a session of its own at two
threads, 19 minutes in all. Each Liberty view read back with 1,059 setup,
1,058 hold and 694 clock-to-output arcs for the 1,756 signal ports, and the
abstract held every port and the die's outline (``handoff check: pass``).
The views' clock-tree-path arcs from ``clk`` (rise) are 313.9 to 575.9 ps at
SS, 239.4 to 434.7 ps at TT and 197.9 to 360.1 ps at FF.

Sign-off
--------

The final database, netlist and GDS were judged by a whole ``signoff run -j
10 --record`` (1.6d), 1 h 53 min::

    PASS  slack        36 of 36 items passed, 1164 s
    PASS  electrical   13 of 13 items passed, 1148 s
    PASS  lvs          7 of 7 items passed, 956 s
    PASS  ir           2 of 2 items passed, 2306 s
    PASS  drc          3 of 3 items passed, 2313 s
    PASS  routing      5 of 5 items passed, 3357 s
    PASS  rtl          7 of 7 items passed, 3728 s
    FAIL  clocks       10 of 11 items passed, 6799 s
            fail pending/*: nothing fails under the pending row quinault_sqp:clocks: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row quinault_sqp:record: remove the row
            note: 28 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL quinault_sqp (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed on the layout. ``clocks`` and ``record`` failed only on
their pending rows. The rows were taken out of the list half an hour into
the run and the run still flagged them, so it reads the list at its start.
Both rows are removed. A run of the same layout with the current list is
expected to end SIGNOFF PASS, but no run has printed that verdict, and the run is
a development build in any case, so the block is not signed off. The
recorded figures in runs/signoff.csv now come from this run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r27
     - r29
   * - setup at SS (func)
     - +1.5 ps
     - +1.5 ps
   * - hold at FF (func)
     - +0.2 ps
     - +0.2 ps
   * - port registers at SS, TT, FF
     - 51.9, 44.9, 42.1 ps
     - 44.7, 37.8, 35.4 ps
   * - mean register clock arrival at SS, TT, FF
     - 473.4, 355.9, 292.3 ps
     - 473.4, 355.9, 292.2 ps
   * - clock-pin slew at TT
     - 47.2 ps
     - 47.2 ps
   * - static IR drop, VDD and VSS
     - 1.20%, 1.34%
     - 1.20%, 1.34%
   * - power at TT
     - 118.7 mW
     - 118.7 mW
   * - standard cells besides fill, decap and taps
     - 126,538
     - 126,538

The worst port registers are now ``u_order.tail_q[18][1]`` (early at SS)
and ``u_sgl.result_index_q[3][2]`` (late at TT and FF), both below the
stage's 46 ps limit. The band stage cost one more whole-die route, so the
flow from synthesis to the end of sign-off now takes about 11 h 30 min
against the 5 hours that a clean-checkout run must fit.
