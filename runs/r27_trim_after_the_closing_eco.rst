r27: the trim stage on run r25's closing ECO
============================================

Run r25's whole sign-off run left setup at -17.8 ps (4 endpoints), hold at
-0.02 ps (one endpoint) and the port-register band at 67.6 ps at SS and
50.9 ps at TT. Every other check passed. None of these misses calls for a
new route, so this run took r25's closing ECO database and its extraction
through the new trim stage (flow/scripts/route_trim.tcl of be2095e), which
swaps threshold flavours only, and then through the final stage and the
GDS, by hand in a build folder of its own. It is a development build, not a
clean-checkout sign-off run.

The stage
---------

Four threads, 37 min 58 s, 5.6 GB peak (loading and the first figures about
8 minutes, the band step about 10, the one setup and hold pass about 20)::

    after the closing ECO: setup worst -17.8 ps, total -37.7 ps; hold worst -0.0 ps, total -0.0 ps
    after the closing ECO: port registers up to 67.6 ps from the mean (u_slots.length_q\[8\]\[2\]$_DFF_P_), 5 of 1845 over 50 ps; means SS 472.6 FF 292.0
    trim: port register u_sgl.copy_select_q\[1\]$_DFF_P_ at 52.7 ps from the mean
    trim: port register u_slots.length_q\[8\]\[2\]$_DFF_P_ at 49.2 ps from the mean
    after the band swaps: port registers up to 52.7 ps from the mean (u_sgl.copy_select_q\[1\]$_DFF_P_), 1 of 1845 over 50 ps; means SS 472.6 FF 292.0
    trim pass 1, 6 swapped: setup worst 1.5 ps, total 0.0 ps; hold worst 0.2 ps, total 0.0 ps
    trim: 14 clock cells for the band, 1 data cells to SLVT, 4 clock cells for setup, 1 hold cells to LVT
    Found 40 unannotated drivers.
    after the trim: setup worst 1.5 ps, total 0.0 ps; hold worst 0.2 ps, total 0.0 ps

The stage's band measure gives sign-off's figures for r25 exactly (67.6 ps,
5 of 1,845 over, mean 472.6 ps at SS). Twenty swaps in all changed no cell's
place or footprint. The extraction, read again at the end, changed no
figure, and the count of unannotated drivers stayed at r25's 40.

Three faults in the stage's first attempts were found on this database
before the run that counts: the tool's own worst slack was wrong after a
swap (review Z6), the band guard read only the registers below the swapped
cell, and offsets read after an undone swap were stale, since the timing
graph is not updated until asked. The second gave a register at 46.4 ps
that was really at 52.7 ps. The guard now reads every register below the
cell's input net, and the timing is updated before each reading.

The fixes that the stage's review asked for after this run (a gate on a
failing path takes the clock guards, the walk up the tree stops below the
trunk ``wire15128`` and ``clkbuf_0_clk``, and the means are measured again
after each kept clock swap; commit fba270a) were run once as a second trim
of this run's trimmed database, two threads, 17 min 12 s. It kept setup at
+1.5 ps and hold at +0.2 ps, swapped one more clock cell and read the band
at 51.4 ps. Its database was not judged by sign-off::

    trim: trunk wire15128 clkbuf_0_clk
    after the closing ECO: port registers up to 51.9 ps from the mean (u_sgl.copy_select_q\[1\]$_DFF_P_), 1 of 1845 over 50 ps; means SS 473.4 FF 292.3
    after the trim: port registers up to 51.4 ps from the mean (u_sgl.copy_select_q\[1\]$_DFF_P_), 1 of 1845 over 50 ps; means SS 473.9 FF 292.4

The final stage took 1 min 17 s at eight threads, and the GDS was streamed by
the flow's commands into build/flow, with r25's final files kept beside.

Own scripts
-----------

Run by hand on the final database and netlist with the commands of
flow/checks.mk, beside the sign-off run::

    PASS floorplan_final: quinault_sqp, utilisation 53.36%, outline 1.3985:1, 0 of 1720 ports off their edge
    PASS slvt_share: 13.53% SLVT of 126538 standard cells, limit 28%
    PASS reset_x: all 8 control outputs known in each of 500 cycles
    PASS scan_shift: 16 of 16 chains shift correctly, longest 1655 flops
    PASS idle_power: idle 5.037 mW is 14.07% of workload 35.792 mW (limit 15%)

The scan and idle-power builds took 52 and 54 minutes, about twice their
usual time, since the machine was swapping beside the sign-off run and run
r28's route for the first half hour.

Sign-off
--------

The final database, netlist and GDS were judged by a whole ``signoff run -j
10`` (1.6d), 1 h 49 min::

    PASS  equiv        6 of 6 items passed, 342 s
    PASS  lvs          7 of 7 items passed, 1184 s
    PASS  electrical   13 of 13 items passed, 1320 s
    FAIL  slack        36 of 37 items passed, 1337 s
            fail pending/*: nothing fails under the pending row quinault_sqp:slack: remove the row
    PASS  gatesim      24 of 24 items passed, 1574 s
    PASS  ir           2 of 2 items passed, 2302 s
    PASS  drc          3 of 3 items passed, 2360 s
    PASS  routing      5 of 5 items passed, 3189 s
    PASS  rtl          7 of 7 items passed, 3758 s
    OPEN  clocks       9 of 10 items passed
            fail port_skew/func/SS/core_clk: 0.051894 ns (at most 0.05), u_sgl.copy_select_q[1]$_DFF_P_/CLK at 0.5253, mean 0.4734; 1 of 1845 port registers over
    OPEN  record       24 of 30 items passed, 0 s
    SIGNOFF FAIL quinault_sqp (not signed off): 26 passed; failed: slack; open: clocks, record

Setup and hold are met in both modes at every corner: +1.5 ps at SS and
+0.2 ps at FF, the stage's own figures to the tenth of a picosecond. The
``slack`` check fails only on its pending row, which is removed, so the same
layout would now end SIGNOFF OPEN with ``clocks`` and ``record`` pending.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r25
     - r27
   * - setup at SS
     - -17.8 ps, 4 endpoints
     - +1.5 ps
   * - hold at FF
     - -0.02 ps, 1 endpoint
     - +0.2 ps
   * - port registers at SS, TT, FF
     - 67.6, 50.9, 44.1 ps
     - 51.9, 44.9, 42.1 ps
   * - clock-pin slew at TT
     - 47.2 ps
     - 47.2 ps
   * - drc, lvs, routing, ir, rtl, equiv, gatesim, electrical
     - pass
     - pass
   * - power at TT
     - 118.7 mW
     - 118.7 mW

The band at SS is the only miss: ``u_sgl.copy_select_q[1]`` is 51.9 ps late,
and every clock cell above it is SLVT (review Z8). Mending it needs a
shorter delay cell in the tree above it, which changes a footprint and so
belongs to the closing ECO, together with that stage's band measure (Z7).
