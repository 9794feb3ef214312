r18: ECO revision and hand-off views tried on run r11's database
=================================================================

The ECO script, its constraints and own checks (commit f4ee689), and the
hand-off views (commit 8fd45c7) were tried on the routed database of run r11,
the only routed database there is. It is of an older synthesis and outline
(die 247.752 by 176.850 µm, 647 rows), so the figures are development
figures, not those of a release.

ECO revision
------------

At the revision's budgets before the ECO, ``rdreq_ready`` kept 103.2 ps at
SS, against the 146 ps that review row T6 expected. The first try also
repaired hold on the completion interface and put 1,233 delay cells there,
which gave 1.14% disturbed and -124.5 ps of setup at SS on 257 completion
inputs. The completion interface keeps its minimum budgets and wires, so the
script now leaves its hold paths as the base's. The second try gave, from
the sign-off run's own SPEF::

    PASS eco_disturbed: 0.09% of the base's 116977 standard cells disturbed, limit 3%
    PASS eco_budgets SS: worst setup slack 16.2 ps, on the completion inputs at 550 ps
    PASS eco_budgets TT: worst setup slack 115.6 ps, on the completion inputs at 550 ps
    PASS eco_budgets FF: worst setup slack 169.1 ps, on the completion inputs at 550 ps

.. list-table:: Setup slack at the revision's budgets, ps
   :header-rows: 1

   * - Interface (budget)
     - SS
     - TT
     - FF
   * - Completion inputs (550 ps)
     - 16.2
     - 115.6
     - 169.1
   * - ``cpl_ready`` output (550 ps)
     - 426.8
     - 447.4
     - 462.9
   * - ``rdreq_ready`` input (500 ps)
     - 95.7
     - 198.4
     - 251.2
   * - Read-request outputs (500 ps)
     - 150.3
     - 250.2
     - 312.3

The 23 added cells (22 slew buffers and one hold buffer) and the 80 moved
port buffers make up the 0.09%. Both own checks failed on their bad inputs
(46.89% against r11's placed database, and every port named at the wrong
budget with the base's constraints). The sign-off command's ``frozen`` (6 of
6), ``parasitics`` (3 of 3) and ``sdc`` (20 of 20) checks pass on the
revision. The completion inputs keep the base's hold misses, -15.5 ps at SS
and -39.9 ps at FF.

The script's own detailed route rerouted the whole die: at three threads
pin access took 20 minutes and the first tenth of the first iteration 20
more, at 17 to 22 GB, so it was stopped. The trial instead held every other
net as fixed wiring and routed the 190 changed nets alone, with no
violation. The script has therefore not run end to end, and no routing,
DRC, LVS, slack, clocks or electrical check has run on the revision. By
reading the sign-off command's code, it takes the first matching port entry,
so the locked 450 and 400 ps entries bind before the revision's 550 and 500
ps ones; this was not tested.

Hand-off views
--------------

``make handoff`` for the base took 11 min 50 s at two threads: GDS, LEF
(1,756 signal pins, VDD and VSS, outline equal to the die), Liberty at SS,
TT and FF (1,756 ports, 1,059 setup, 1,058 hold and 694 clock-to-output arcs
each), SPEF at each corner, both netlists and the SDC of each mode. The
read-back check failed on four planted faults. Writing one FF view with the
port driver, for comparison, added 15 ps to the clock-tree arcs.
