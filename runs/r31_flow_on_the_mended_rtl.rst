r31: the flow on the mended RTL
===============================

This run is the flow from synthesis on the content of commit c7ff23f: the RTL
with the mends of review rows Z27, Z28 and Z31, and both modes' constraints
with the SRAM macros' check derate of Z29. It ran as ``make gds
FLOW_THREADS=12`` in a build folder on this machine that began empty, so
every stage was built by make, in order, from committed files. It is a
development build, not a clean-checkout sign-off run.

A first start on 0c8e0b1 was stopped in the tree repair, once the review of
the mend had found the first-read deadlock (Z31), and the flow started again
from synthesis on c7ff23f.

Function checks
---------------

``signoff run --only lock,design,bench,mutants,coverage -j 4`` on the RTL of
c7ff23f with the testbench of 45ef504::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        15 of 15 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 69 s
    PASS  mutants      2 of 2 items passed, 419 s

Coverage reads 99.86% of lines and 99.54% of branches, the mutants are
caught 30 of 30 and 19 of 20 in control, and the survivor is the one of
before (the reset value of slot 4's generation bit). ``make bench-tags24``
passes the ``tags`` cases and both ``random`` seeds at 24 tags.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of 3b8094a
     - RTL of c7ff23f
   * - standard cells at synthesis
     - 107,251
     - 107,239
   * - without buffers and ties
     - 98,114
     - 98,137
   * - utilisation at the floorplan
     - 53.36%
     - 53.39%

The own floorplan script passes on the stitched database (utilisation, die,
reorder pairs, macro orientations and halos, pin sides, 16 chains holding
all 26,473 scan flops, SE of all 615 gates on ``scan_en``), and so do the CI
checks and ``signoff run --early`` of both revisions with the new derate
(``sdc``, ``constrained``, ``exceptions`` and ``placement``).

Placement to global route
-------------------------

The flow's STA at SS and FF after each stage (placement parasitics up to the
global route), against run r22, the last run of the same stages on the RTL of
3b8094a with the earlier constraints:

.. list-table::
   :header-rows: 1

   * - Point
     - r22 setup WNS
     - r31 setup WNS
     - r31 setup TNS
     - r22 hold WNS
     - r31 hold WNS
   * - after the tree
     - -373.7 ps
     - -616.3 ps
     - -118.7 ns
     - -169.5 ps
     - -134.3 ps
   * - tree repair
     - -113.4 ps (3,384 hold buffers)
     - -141.4 ps (2,383 hold buffers)
     - -34.1 ns
     - -15.1 ps
     - -30.4 ps
   * - global route, before its repair
     - -119.8 ps
     - -109.4 ps
     - -24.7 ns
     - -9.4 ps
     - -18.8 ps
   * - global-route stage, after its repair
     - -96.0 ps (483 hold buffers)
     - -80.6 ps (437 hold buffers)
     - -1.17 ns
     - +7.9 ps
     - +5.5 ps

Timing repair after placement stopped at -14.5 ps on ideal clocks, on the
path from ``free_tag`` through the fetch engine's count of held tags into
``exception_select[18]``, a path of the RTL before the mend; the reserve's
two-tag test does not lie on it. The tree repair stopped short of its hold
margin (RSZ-0064), with the worst hold at a scan input of
``u_cmd_in.hold_data_q[508]``, and the global-route stage's repair cleared
it. The global route ended with no overflow (39.2% of the resources used,
1,508,078 µm of wire, 124,318 cells). Tree repair took 25 minutes and the
global-route stage 40 minutes at 12 threads.

Detailed route
--------------

The route converged in 7 iterations to no violation, in 1 h 07 min 31 s at
12 threads with a peak of 47.4 GB (run r22: 8 iterations, 1 h 50 min 32 s at
14 threads, 47.8 GB). Violations by iteration: 43,830, 6,543, 5,115, 95, 15,
15, 0::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:50:40, elapsed time = 01:07:31, memory = 40155.96 (MB), peak = 47430.00 (MB)

Route repair's session read the stage's extraction with the constraints read
after it::

    after detailed route: max worst -118.4 ps, total -5299.0 ps
    after detailed route: min worst 1.5 ps, total 0.0 ps
    before useful skew: port registers at SS up to 145.6 ps from the mean of 503.6 ps (u_capsule.write_q\[0\]$_SDFF_PP0_), 846 of 1815 over 50 ps

On r22's detailed route the same session read -175.6 ps, -6.9 ns and +1.0 ps.


.. image:: ../doc/images/r31_detail_route.png
   :alt: Cells of run r31's detailed route, coloured by unit

The picture shows the cells of the detailed-route database coloured by unit
(flow/scripts/layout_def.tcl and layout_picture.py): ``u_slots`` in blue
across the middle, ``u_capsule`` in red on the east, the reorder macros on
the south edge and the region, ring and context macros on the west.

Route repair
------------

Before its route, the useful skew and resizing of route repair left::

    after useful skew, before the new nets are routed: max worst -25.8 ps, total -247.1 ps
    after useful skew, before the new nets are routed: min worst -27.8 ps, total -3666.3 ps
    after the swaps: port registers at SS up to 129.6 ps from the mean of 507.7 ps (u_capsule.count_q\[2\]$_SDFF_PP0_), 73 of 1815 over 50 ps
    route repair: 1292 nets routed again

On r22's route the same point read -103.3 ps and -32.6 ps of hold. Its
route of the 1,292 nets went from 4,349 violations to 216 after the first
iteration, and then stopped in the second on a pin without an access point,
a trap that the stage handles by removing that net's wires and routing again
from the stored database::

    [ERROR DRT-1231] Pin u_slots.g_entry\[2\].entry\[403\]$_DFF_P_/D does not have access point
    detailed route run 1: DRT-1231 on 1 pins, 1 nets routed again

The second run did not converge. Violations by iteration: 4,540, 408, 275,
194, then 193 in every iteration from the fifth to the 64th, and the stage
saved its database with them (route repair took 1 h 19 min in all)::

    [INFO DRT-0199]   Number of violations = 193.
    after route repair: max worst -73.6 ps, total -536.5 ps
    after route repair: min worst -9.5 ps, total -96.1 ps

.. list-table:: Router markers left by route repair
   :header-rows: 1

   * - Type
     - Count
   * - Lef58EolKeepOut
     - 66
   * - Short
     - 62
   * - Metal Spacing
     - 27
   * - Lef58CutSpacingTable
     - 19
   * - Lef58SpacingEndOfLine
     - 16
   * - Cut Short
     - 3

Most markers lie near the south edge among the reorder macros' pins (x
about 150 to 230 µm, y under 20 µm), 23 of them name a supply net, and
several nets of the useful-skew cells (``skew_*``) and a split leaf of a
slot's entry gate recur among them. The stage inserted 557 useful-skew
cells and then 245 hold buffers, since the skew had left -27.8 ps of hold.
Within 0.3 µm of the markers lie 241 ``HB4xp67`` delay cells, 205 scan flops
(``rob_write_data`` and ``u_sgl.staging_q`` among them, beside the reorder
and ring macros' pins) and 186 ``BUFx2``, a count of neighbours taken from
route repair's database. That points at delay cells packed beside the
macros' pins, but the cause has not been shown. The stage
saved a database that the closing ECO's route, which stops on any router
violation, cannot be expected to accept, so the make was stopped as the
closing ECO began. Route repair has to end with no violation before the
flow goes on. The database of the detailed route and its extraction, and
route repair's database with its marker report, are kept in the build
folder.

Not run
-------

Sign-off of the layout, the own scripts on a final database, the ECO
revision on the new base and the hand-off views. No figure of this run is a
sign-off figure.
