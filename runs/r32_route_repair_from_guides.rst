r32: route repair routed from its guides
========================================

This run continues run r31's build folder on the same machine with
``make gds FLOW_THREADS=12``, on the frozen RTL of c7ff23f. Every stage up to
the detailed route was taken from r31 unchanged, since their inputs' content
had not changed, so make began at route repair. It is a development build,
not a clean-checkout sign-off run.

Route repair
------------

In r31 the stage kept the wires of every net that its repair had not
touched and routed the 1,292 changed nets among them. The router then never
left its normal iterations: it runs its guide-tile and stubborn-tile passes
only once few violations are left (it entered them at 77 in r31's detailed
route), and it stalled at 193 for 60 iterations. Commit 82e8906 removes every
signal wire after the repair, so that the route starts from the guides
alone, as the detailed-route stage does. The repair itself is unchanged and
gave the same figures as in r31::

    after useful skew, before the new nets are routed: max worst -25.8 ps, total -247.1 ps
    after useful skew, before the new nets are routed: min worst -27.8 ps, total -3666.3 ps
    [INFO RSZ-0032] Inserted 245 hold buffers.
    route repair: 1292 nets changed
    route repair: wires of 125232 more nets removed

The route converged in 7 iterations to no violation, in 1 h 12 min 29 s at
12 threads and a peak of 47.8 GB (3.7 GB of swap in use)::

    iteration 0   29,824 violations   25 min 43 s
    iteration 1    5,380              25 min 05 s
    iteration 2    4,354              13 min 52 s
    iteration 3      101               5 min 47 s
    iteration 4        2                  34 s
    iteration 5        2  (guide tiles)    2 s
    iteration 6        0  (stubborn tiles) 1 min 20 s
    [INFO DRT-0267] cpu time = 12:45:52, elapsed time = 01:12:29, memory = 41034.19 (MB), peak = 47805.68 (MB)

The stage as a whole took 1 h 37 min. Its extraction read::

    after route repair: max worst -68.9 ps, total -623.5 ps
    after route repair: min worst -7.0 ps, total -66.8 ps

.. list-table::
   :header-rows: 1

   * - Point
     - r31 (wires kept)
     - r32 (route from guides)
   * - router violations after the route
     - 193
     - 0
   * - setup WNS, TNS
     - -73.6 ps, -0.54 ns
     - -68.9 ps, -0.62 ns
   * - hold WNS, TNS
     - -9.5 ps, -0.10 ns
     - -7.0 ps, -0.07 ns
   * - route time
     - 24 min (stalled)
     - 1 h 12 min

Closing ECO
-----------

The closing ECO's first start stopped seven minutes in with signal 11 in
``sta::Properties::getProperty`` on a pin, after its clock delay cells and
the hold repair behind them (81 hold buffers, hold back to +0.3 ps). A probe
with the stage's session up to that point walked the points of its failing
setup paths and stopped at point 531, the input port ``cap_tready``, when it
asked for ``is_clock``. Twenty-one of the 94 failing paths start at that
port, the capsule output's ready. Commit
b8a4693 skips port pins before that question, in the closing ECO and in the
trim's path walk; the same probe with the skip walked all 3,082 points of
the 94 failing paths. The make was started
again from the closing ECO.

The second start ran the closing ECO's edits in 25 minutes. Its clock delay
cells and swaps met setup and hold before the route, on placement estimates
for the nets that they changed::

    after the clock delay cells: max worst -68.9 ps, total -866.7 ps
    [INFO RSZ-0032] Inserted 81 hold buffers.
    buffer_for pass 1, 31 swapped: max worst -27.4 ps, total -274.2 ps
    faster_flavour pass 1, 16 swapped: max worst 0.0 ps, total 0.0 ps
    after the swaps: port registers at SS up to 60.2 ps from the mean of 509.1 ps (accept_valid$_SDFF_PP0_), 26 of 1815 over 50 ps
    closing ECO: 151 new or resized cells, 18 flavour swaps (2 in the clock tree), 39 clock delay cells
    after the closing ECO, before its route: max worst 0.0 ps, total 0.0 ps
    after the closing ECO, before its route: min worst 0.3 ps, total 0.0 ps
    closing ECO: 177 wires removed, 297 changed nets to route, 612 unchanged nets to restore

Its route, with every other net kept as routed, stopped 10 minutes into its
first iteration on a scan enable pin of a net that the ECO had not touched::

    [ERROR DRT-1231] Pin u_order.next_q\[8\]\[2\]$_DFF_P_/SE does not have access point

Route repair already handles that error by taking the net's wires off and
routing again; the closing ECO's route session called the router directly.
Commit b9099dc gives it the same procedure, and the make was started again
from the closing ECO.

The third start handled the error as route repair does (``detailed route
run 1: DRT-1231 on 1 pins, 1 nets routed again``), but its second route then
stalled like r31's route repair: 702, 307, 269 and then 249 violations in
every iteration from the fourth to the 64th (29 min 18 s), and the session
stopped on its marker check::

    Error: route_eco_route.tcl, 144 held route left violations, listed in .../route_eco_drc.rpt

Of the 249 markers, 165 lie less than 25 µm from the south edge, and 191
between x = 150 and 250 µm, among the reorder macros' pins; 104 are on M6
and 48 on M7 (62 M6 shorts, 39 M6 end-of-line keep-outs, 33 M7 shorts).
The count stayed above the point at which the router turns to its guide
and stubborn tile passes, as in r31. Commit 05be6c7 takes the same step as
route repair: with holding off (the base's setting), the route session
removes every kept net's wires and routes the whole die from the guides,
which cover all 128,323 nets. That commit has not run yet.

.. image:: ../doc/images/r32_route_repair.png
   :alt: Cells of run r32's route repair database, coloured by unit

The picture shows the cells of route repair's database, coloured by unit
(flow/scripts/layout_def.tcl and layout_picture.py), with the reorder macros
along the south edge where both stalled routes left most of their markers.

Not run
-------

The closing ECO's route from guides (05be6c7), the trim and band stages, the
final stage and GDS, sign-off, the own scripts, the ECO revision on this base
and the hand-off views. No figure of this run is a sign-off figure. The
databases of route repair and of the closing ECO's edits (its DEF, guides
and held DEF) are kept in the build folder; make repeats the closing ECO's
edits, since its route session changed.
