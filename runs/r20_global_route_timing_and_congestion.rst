r20: global-route timing, tree congestion and the detailed route's load
=======================================================================

This pass rebuilt the flow of commit 4a3a96a from an empty build folder on a
new machine, at eight threads, up to the repaired tree, and then judged
changes of the global-route stage on it. The global-route and detailed-route
stages that it ran are those of commit d926934. It is a development build, not a
clean-checkout sign-off run. Its aim was to find why setup fell by about
540 ps between the tree and global route in runs r14 and r16, why the global
route of the tree ended with overflow, and what makes the detailed route of
this block twice as slow and heavy as that of a block without its tree.

Synthesis to the tree
---------------------

Synthesis and placement took 35 min 52 s to the detailed placement, with
placed setup WNS +0.64 ps at SS. The tree stage and its repair gave::

    after the tree:    max worst -373.7 ps, total -93223.2 ps
    after the tree:    min worst -169.5 ps, total -245399.4 ps
    after repair:      max worst -113.4 ps, total -17477.1 ps
    after repair:      min worst  -40.1 ps, total    -93.0 ps

with 123,845 standard cells after the stage. This repair reached a worse
setup figure than run r16's (-57.8 ps), from the same scripts and inputs on
another machine, which was not looked into further.

Setup at global route
---------------------

The placed database was routed globally three ways with the clock ideal and
no repair, to compare slack on placement and global-route parasitics
(8 threads at most, one run each):

.. list-table:: Placed database, setup at SS
   :header-rows: 1

   * - Global route
     - Overflow
     - Wire (mm)
     - WNS (ps)
     - TNS (ns)
   * - placement parasitics
     - -
     - -
     - +0.3
     - 0.0
   * - as committed
     - 0
     - 1,184
     - -238.8
     - -70.0
   * - ``-critical_nets_percentage 10 -resistance_aware``
     - 0
     - 1,178
     - -33.2
     - -0.68
   * - ``-use_cugr``
     - -
     - -
     - -757.1
     - -2,796.5

Wire length and layer use hardly change with the critical-net options, so
the loss was in layer assignment: the critical nets had been left on the
resistive lower layers. The worst endpoint with the options is
``u_sgl.staging_q[97]`` at -33.2 ps. The stage now routes with both options,
and its incremental route keeps the resistance-aware assignment.

Congestion of the tree
----------------------

On the repaired tree database the global route did not converge: after 30
extra iterations the router took the double-spacing rule off one clock net
(``GRT-0273``) and began 30 more, and the committed stage had been running
for 70 minutes when it was stopped. One iteration of the same route, with
no critical-net options, showed where it was short::

    M2              602179        339081           56.31%             3 /  0 / 97
    M4             1078559        532898           49.41%             4 /  0 / 387
    M6              806352        323393           40.11%             5 /  0 / 395
    Total          5448282       2101870           38.58%            12 /  4 / 898

The overflow is almost all horizontal and lies between x 30 and 70 µm and
y 90 and 170 µm, over and beside the context and region-table macros. Those
macros block M1 to M4, so routes across the west column can only cross them
horizontally on M6. The tree builder gives the root net of each of its trees
a double-spacing rule, and with about 1,000 gated trees that is 2,195 nets.
With the rules removed before routing, the same route ended with no
overflow in 14 minutes. Routing the clock from M2 instead of M4 gave the
same use and overflow, so the clock layers stay as they are.

The global-route stage now removes the tree's rules before it routes. On the
repaired tree it then gave::

    Total          5448282       2193296           40.26%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1547892 um
    after global route: max worst -123.3 ps, total -31279.4 ps
    after global route: min worst -16.4 ps, total -63.8 ps

against -596.4 ps (-538.1 ns) and 13 overflow in run r16. Setup on
global-route parasitics is now within 10 ps of the tree stage's figure on
placement parasitics. The stage's repair then gave::

    [INFO RSZ-0046] Found 336 endpoints with hold violations.
    after repair: max worst -63.7 ps, total -1906.6 ps
    after repair: min worst 11.3 ps, total 0.0 ps

against -248.6 ps and -91.8 ps in run r16. The stage took 64 minutes at
eight threads, 26 of them in the route.

The detailed route's load
-------------------------

The first two iterations of the detailed route were run on the placed
database's global route (no tree, clock nets left out) and the first on the
tree's (rules removed, no repair), both at eight threads:

.. list-table:: First detailed-route iterations
   :header-rows: 1

   * - Database
     - Nets
     - Guides
     - Pin access
     - Iteration 0
     - Memory at 20% / 30% of it
     - Violations after it
   * - placed, no tree
     - 109,441
     - 1,131,201
     - 9 min
     - 19 min
     - 11.7 / 14.6 GB
     - 32,971 (4,829 after iteration 1, 19.4 GB peak)
   * - tree, rules removed
     - 126,123
     - 1,521,600
     - 14 min
     - 67 min at 7 threads
     - 27.0 / 33.2 GB, 43.7 GB peak
     - 45,703

On the placed database the violations were spread evenly, with at most 68 in
a 10 by 10 µm tile after iteration 1, and most were M2 end-of-line keep-out
and recheck markers. The tree's database has 15% more nets and 35% more
guides but needs about twice the memory and time, so the cost grows with
the tree and its hold cells far faster than with their count. Its cause is
not yet found. On the tree's database 4,581 of the 35,265 markers that the
report lists after the first iteration touch a clock net, and the densest
10 by 10 µm tiles (up to 336 markers, against 82 on average) lie in the ring
macros' 12 µm channel and below it (x 20 to 90 µm, y 10 to 120 µm), where
the macros' input hold cells and the command ports' hold cells crowd the
west column. Widening that channel, or turning the ring macros' pins away
from each other, is the next floorplan change to judge at global route and
the first iteration. Both runs hold the grid's 3.8 million V1 cuts of the rails
in the router's shape query.

The placement of the tree's database after the first iteration, coloured by
unit as in run r16's picture, with each marker of the report as a black dot,
drawn by flow/scripts/layout_picture.py with the report given:

.. image:: ../doc/images/r20_first_iteration.png

The dots line up in columns about 4 µm apart. That is the width of the
router's work regions (seven global-route cells of 0.57 µm), whose borders
collect the first iteration's conflicts, not a column of the grid: the
markers' x positions repeat every 3.99 µm and show no peak at the 8 µm M7
straps.

The committed detailed-route stage then ran on the global-route stage's
database at 14 threads::

    [INFO DRT-0267] cpu time = 02:00:22, elapsed time = 00:08:48, memory = 2226.88 (MB), peak = 2331.63 (MB)
    [INFO DRT-0157] Number of guides:     1566411
    [INFO DRT-0199]   Number of violations = 45223.
    [INFO DRT-0267] cpu time = 06:05:32, elapsed time = 00:29:07, memory = 41744.25 (MB), peak = 44026.25 (MB)

so the thread count shortens the iteration (29 minutes at 14 threads against
67 at 7) but not its memory, which passed 47 GB in the second iteration and
went into swap. The second iteration had not ended 43 minutes in and was stopped at the end
of the session, so its figures are not known and the stage saved no database. In the probe's report of the first
iteration, the upper layers' markers are mostly on clock nets: on M6, 526
shorts between a clock net and the grid and 514 between clock nets, and 430
V6 and 262 V5 cut-spacing markers between clock vias. The roots of the
1,000 gated trees run side by side from the ungated trunk on M6 and M7.

Idle power
----------

The idle-power script ran on the repaired tree database with its netlist
(placement parasitics), the first measurement of the T2 change on a layout::

    PASS idle_power: idle 4.883 mW is 13.90% of workload 35.130 mW (limit 15%)

against 18.00% in run r11. It is not the final database's figure.

Not done
--------

No detailed route ran to its end in this pass, so routing, DRC, LVS,
electrical, IR and the ``rtl`` check have no new figures, and no
``signoff run`` was made.
