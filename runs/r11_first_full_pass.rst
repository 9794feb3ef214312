r11: first full pass, make signoff from a clean checkout
=========================================================

``make place`` and then ``make signoff`` were run with ``FLOW_THREADS`` 8 and
11 in a fresh clone of main, with ``build/`` empty at the start. The clone was
made at 4eb3841 (frozen RTL). The stages through detailed placement ran
there, and the later commits, which changed only the stages after
placement, were pulled into the same clone before ``make signoff``. Since a
stage reruns only when the content of its inputs changes, the placed
database was kept and every stage from the clock tree on was built by the
commit that ``make signoff`` ran on, 839b2bb.

Placement
---------

Synthesis, floorplan, scan swap, taps, grid, timing-driven placement, scan
stitching, repair and detailed placement took 63 minutes and gave 107,652
cells with a placed setup WNS of +0.35 ps at SS (ideal clocks).

Clock tree and repair
---------------------

The tree is form a of run r10: root gates under the clock pin with their
enable flops left in the units, ``-no_insertion_delay``. It added 4,898
cells. The chains were then reordered by clock arrival at FF
(``Scan order: 12523 scan-in pins moved``, 1,005 buffers left without loads
removed)::

    after the tree:      max worst -308.2 ps, total -100449.5 ps
    after the tree:      min worst -335.3 ps, total -962351.6 ps
    after scan order:    max worst -332.6 ps, total -281620.2 ps
    after scan order:    min worst -216.7 ps, total -751400.6 ps
    after repair:        max worst -197.9 ps, total  -60022.4 ps
    after repair:        min worst -169.1 ps, total -302707.2 ps

The order raised setup TNS, because the functional constraints leave the
scan-in checks of the ``SDFH`` cells timed at 1 GHz although ``scan_en`` is
held at 0, and reordered neighbours now launch late into early captures.
Those checks carry no functional path and are to be excluded in the next
pass. The worst setup endpoint, ``u_reset_sync.stage1_n/D`` at -197.9 ps,
is an SDC fault: once the tree is built, ``at_mean_arrival`` adds the mean
register arrival (about 470 ps) to the input delay of ``rst_n``, which
``set_max_delay -ignore_clock_latency 300`` does not remove. The worst hold
endpoint, -169.1 ps, is the first flop of a chain, fed from its
``scan_in`` port at the mean arrival while its own clock arrives 190 ps
later.

A first attempt capped hold buffers at 15% of the instances. Hold repair
inserted 13,736 buffers in 35 minutes (143,038 cells), and global routing
was still working off overflow after 54 of its 100 congestion iterations and
40 minutes, so the run was stopped. The second capped them at 4%. Reaching
the cap raised ``RSZ-0060`` as an error and stopped the stage, so the call
is now caught, which keeps the 4,741 buffers inserted (116,977 cells).

Global and detailed routing
---------------------------

Global routing on M2 to M7 took 14 min 39 s and 20 congestion iterations to
reach no overflow, at 41.3% use (M2 58.0%, M3 55.7%, M7 7.5%) and 1,629 mm of
wire. No repair ran after it in this pass::

    after global route, no repair: max worst -479.9 ps, total -841546.1 ps
    after global route, no repair: min worst -307.9 ps, total -403674.6 ps

The detailed route of the first attempt was bounded at four iterations, of
about an hour each, with a peak of 47.8 GB on a machine of 47 GB, so a 40 GB
swap file was added. It reached 70,254, 14,163 and 10,471 violations after
its first three iterations, and the session ended in the fourth. After
iteration 2 the violations were mostly on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    279      0    137      0
    EOL                  0    553      0    189      0    264      0     19
    Metal Spacing      331    223      0   1505      0    379      0     50
    Recheck              5    559      0    425      0     59      0      1
    Short                0    482     16    373      4    306      2     20
    eolKeepOut           0   2353      0    621      0   1202      0     81

The pass was then finished in the same clone from the saved global route,
with detailed routing bounded at two iterations (94426c8) so that fill, the
GDS and the whole sign-off run fit in one session. It took 1 h 55 min on
eleven threads (peak 47.3 GB) and left 12,783 violations (70,254 after
iteration 0). Two faults of stages that had never run stopped it on the way,
and each was fixed on main and picked into the clone, so the clone's last
commit is 1126391, main's ad7f218 with the same content:

- fill placed only LVT fillers, and ``filler_placement`` stopped with
  ``DPL-0050`` (no fillers for SLVT implant); it now takes both flavours
  (fa140d4);
- KLayout took the GDS format from the file's extension and refused
  ``final.gds.tmp``; the file is now streamed as ``final.tmp.gds`` (ad7f218).

The RTL of this pass is that of the first freeze (d3bf934), without the fix
of review row S16, and its bench is the bench of that commit.

Sign-off
--------

``signoff run signoff/quinault_sqp.toml --record`` ran in both modes at every
corner, with the own scripts beside it on four threads, and ended
``SIGNOFF FAIL`` with 19 checks passed, 8 failed and 7 not applicable::

    SIGNOFF FAIL quinault_sqp (not signed off): 19 passed; failed: rtl, routing, ir, drc,
    lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

``lock`` is not applicable outside CI, and ``record`` wrote the first
runs/signoff.csv. The failures by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Figure
   * - setup
     - ``slack``
     - -536.5 ps at SS (8,734 of 54,903 endpoints, -1,185 ns),
       ``u_slots.g_entry[3].gen`` to ``u_sgl.result_done_q[17]``;
       -253.7 ps at TT, -97.1 ps at FF; scan shift meets setup
   * - hold
     - ``slack``
     - -313 ps at FF (11,587 endpoints, -380 ns), a scan-in path between
       slot entries; output hold -99.4 ps at SS on ``cap_tkeep[25]``
       (267 of 694 outputs); the same in scan shift
   * - electrical
     - ``electrical``
     - 3,237 pins over the slew limit at SS, worst 1.066 ns at a leaf clock
       buffer's input (limit 320 ps); 11 pins over the capacitance limit,
       worst 62.6 fF (limit 46.1 fF)
   * - clocks
     - ``clocks``
     - port registers up to 304 ps from the mean arrival at SS (1,146 of
       1,767 over 50 ps), 281 ps at TT, 270 ps at FF; clock-pin slew at TT
       up to 234 ps (86 of 26,486 pins over 60 ps)
   * - routing
     - ``routing``
     - 12,110 rule violations and 1,532 shorts, no open net; most are
       end-of-line keep-out on M2 (3,396), spacing on M3 (1,662) and shorts
       on M2 to M4
   * - DRC
     - ``drc``
     - 515 markers in 11 rules on 90 of the 450 windows (M4 spacing and
       bends, V4 to V6 spacing); the GDS holds every wire and cell of the
       database
   * - LVS
     - ``lvs``
     - 727 shorts, VDD to VSS among them; no open
   * - IR
     - ``ir``
     - 2.17% on VDD and 3.02% on VSS (limit 2%), at a reorder macro and at a
       clock leaf buffer
   * - function
     - ``rtl``
     - 3,201 of 24,438 registers and 212 of 1,922 macro inputs not matched to
       the RTL; 2,268 RTL registers and 1,493 netlist registers found no
       partner, so the proof could not pair them (the bench passes on the
       final netlist and ``equiv`` proves it equal to the synthesised one)
   * - power
     - ``power``
     - passed: 113.3 mW at TT on the workload, 84.9 mW of it in the macros
       (Liberty figures only), 28.4 mW in standard cells

Passed: placement, size (98,975 cells), structure, grid, bench, design,
coverage, crossings, equiv, mutants (30 of 30, 19 of 20), gatesim (every run
on the synthesised and the final netlist from four starts), macros,
parasitics, corners, power, sdc, constrained, exceptions and goals.

The own scripts on the final netlist and database::

    PASS scan_shift: 16 of 16 chains shift correctly, longest 1656 flops
    PASS reset_x: all 8 control outputs known in each of 500 cycles
    PASS floorplan_final: utilisation 53.00%, outline 1.4009:1, 0 of 1720 ports off their edge
    PASS slvt_share: 9.80% SLVT of 116977 standard cells, limit 28%

The idle-power script first stopped on its own consistency check, because
it counted the final database's fillers, decaps and taps against a netlist
that leaves them out (266,370 against 116,990 instances). With that fixed
(commit 7aa81a5 on main, picked into the clone) it ran in 381 s and failed::

    group (mW)       workload       idle
    Sequential          9.657      1.661
    Combinational      19.837      3.646
    standard cells     29.499      5.309
    pins from VCD       98.8%      98.8%
    FAIL idle_power: idle 5.309 mW is 18.00% of workload 29.499 mW (limit 15%)

The clock is virtual in this analysis, so the clock buffers count among the
combinational cells, with the activity of the gate-level simulation.

.. image:: ../doc/images/routed.png
   :width: 600

What the next pass needs: the balanced tree of run r13 (port skew, hold
buffers), repair after global routing, a detailed route run to its end, the
register pairing of the ``rtl`` check, and the supply grid for IR drop.
