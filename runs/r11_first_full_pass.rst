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

Detailed routing runs with eleven threads and stops after iteration 3,
the fourth (``-droute_end_iter 3`` counts from 0). Each iteration takes about
an hour at this size, with a peak of 47.8 GB on a machine of 47 GB, so a
40 GB swap file was added for the run::

    iteration 0   70,254 violations   52 min 24 s   peak 45.3 GB
    iteration 1   14,163 violations   79 min 33 s   peak 47.8 GB
    iteration 2   10,471 violations   66 min 45 s   peak 47.8 GB
    iteration 3   7,902 at 30% after 13 minutes, still running at 01:35

After iteration 2 the violations are mostly on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    279      0    137      0
    EOL                  0    553      0    189      0    264      0     19
    Metal Spacing      331    223      0   1505      0    379      0     50
    Recheck              5    559      0    425      0     59      0      1
    Short                0    482     16    373      4    306      2     20
    eolKeepOut           0   2353      0    621      0   1202      0     81

The run cannot reach fill, the GDS and the whole sign-off run before the
session ends, so they come after this record.

Sign-off
--------

Not reached when this record was written. No routed database, GDS or
whole sign-off report exists yet, and the own scripts have not run on a
final netlist of the frozen RTL.

What the next pass needs: a balanced tree (run r12) so that hold repair
stays small, the two constraint faults above fixed, repair after global
routing restored, and a detailed route that fits the session, for which the
cell count after repair is the main lever.
