r38: make signoff from an empty build folder
============================================

This run is ``make signoff FLOW_THREADS=12`` on the checkout of 2df5a63 with
no local change (``git status`` clean) and an empty build folder, on a new
machine of the same kind (15 cores, 48 GB, with a 32 GB swap file added by
hand). The RTL is that of c7ff23f and the flow that of 8a27912. It is the
clean build that the current RTL's sign-off asks for, started at 06:26.

Up to the closing ECO
---------------------

Every stage repeats runs r35 to r37 to the last digit::

    synthesis                  107,252 cells with the 13 macros
    after tree repair:         max worst -141.4 ps, total -34092.6 ps
                               min worst -30.4 ps
    global route, repaired:    max worst -80.6 ps, total -1165.8 ps
                               min worst 5.5 ps
    after detailed route:      max worst -118.4 ps, total -5299.0 ps
                               min worst 1.5 ps
                               violations 43,830, 6,543, 5,115, 95, 15,
                               15, 0
    route repair:              245 hold buffers, 2,971 nets without wires
    closing ECO:               max worst +0.1 ps, min worst -15.0 ps,
                               3,627 nets without wires

.. list-table::
   :header-rows: 1

   * - Stage
     - Database written
     - Took
   * - synthesis
     - 06:27
     - 2 min
   * - floorplan to detailed placement
     - 06:46
     - 19 min
   * - clock tree and its repair
     - 07:10
     - 24 min
   * - global route and its repair
     - 07:44
     - 34 min
   * - detailed route and extraction
     - 08:43
     - 59 min, peak 46 GB of memory
   * - route repair, no route
     - 08:58
     - 15 min
   * - closing ECO, no route
     - 09:07
     - 9 min
   * - trim
     - 10:39
     - 1 h 32 min
   * - band stage
     - 10:58
     - 19 min

The trim and the band stage
---------------------------

As in run r37::

    after the trim, extraction read again:  setup -28.7 ps, total -141.3 ps
                                            hold -24.8 ps, total -470.6 ps
    band cells:                             0 of 1,846 port registers
                                            over 50 ps, worst 45.9 ps
    band stage's hold repair:               127 hold buffers, hold +12.0 ps
                                            setup -28.7 ps, total -447.4 ps
                                            4,258 nets without wires
    fix stage, on reading:                  setup -40.2 ps, total -874.1 ps
                                            hold +8.0 ps
    fix stage's hold repair:                35 hold buffers, hold +12.0 ps
                                            setup -40.2 ps, total -932.5 ps

The band stage's hold repair ran without EST-0104, from a clean checkout.

The fix stage's route
---------------------

The fix stage changed 84 cells (49 slew buffers, whose loads lie at most
30.8 um away, and 35 hold buffers) and routed 4,419 nets without wires,
holding none, from 11:03 to 12:07. The route converged to no violation in
eight iterations (48,023, 7,098, 5,585, 72, 6, 4, 4 and 0), with a peak of
46 GB. Its load session extracted 128,822 nets::

    after the route of route_fix:   setup worst -63.0 ps, total -846.5 ps
                                    hold worst +2.8 ps

Setup at SS is 22.8 ps worse than the placement estimates of the changed
nets gave before the route (-40.2 ps), and hold at FF is 9.2 ps below the
12 ps to which the band and fix stages repaired it (review Z63). In runs
r31 to r34, whose post-route stages each routed the die, r34 ended at
+6.3 ps of setup and +7.2 ps of hold at sign-off.

The routed database and its extraction before the threshold swaps were
copied within the build folder (keep/route_fix_routed.odb and .spef), since
make deletes the stage's database if its last session is stopped.

Where it stopped
----------------

The fix stage's threshold swaps (``route_fix_trim``) ran from 12:11 and
were stopped at 12:24, before they printed a figure, to end the session;
make then deleted the stage's database. The final stage, the GDS, the ECO
revision and every sign-off check did not run. A later run can go on from
the copy in keep/.

.. image:: ../doc/images/r38_fix_route.png
   :alt: Cells of run r38's fix stage database after its route, coloured by unit

The picture shows the cells of the fix stage's routed database before its
swaps (keep/route_fix_routed.odb), coloured by unit, drawn by
flow/scripts/layout_def.tcl and layout_picture.py. No GDS was written, so
no routed picture with wires exists for this run.
