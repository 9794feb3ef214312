r36: one route after the detailed route
=======================================

This run builds the RTL of c7ff23f with ``make gds FLOW_THREADS=12`` from an
empty build folder, on a machine of the same kind as run r35's, with the
flow of 3fa7072. Up to the detailed route the stages are those of runs r31
and r35. After it, route repair, the closing ECO, the trim and the band
stage edit on the detailed route's extraction and leave their changed nets
unwired, and the fix stage routes them with its own slew and hold repair in
one whole-die route from the guides. It is a development build, not a
clean-checkout sign-off run.

Up to the detailed route
------------------------

The stages repeat runs r31 and r35 to the last digit::

    global route, after its repair:  max worst -80.6 ps, total -1165.8 ps
                                     min worst 5.5 ps
    after detailed route:            max worst -118.4 ps, total -5299.0 ps
                                     min worst 1.5 ps

The detailed route converged to no violation in 1 h 05 min at 12 threads
with a peak of 47.2 GB (43,830 violations after the first iteration, then
5,115, 95, 15, 15 and 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Database written
     - Took
   * - synthesis
     - 14:45
     - 3 min
   * - floorplan to detailed placement
     - 15:08
     - 23 min
   * - clock tree and its repair
     - 15:37
     - 29 min
   * - global route and its repair
     - 16:18
     - 41 min
   * - detailed route and extraction
     - 17:31
     - 1 h 13 min
   * - route repair, no route
     - 17:46
     - 15 min
   * - closing ECO, no route
     - 17:54
     - 8 min

Edits on the detailed route's extraction
----------------------------------------

Route repair added its useful-skew cells, resized and inserted 245 hold
buffers, and left 2,971 nets without wires (1,292 with changed pins, the
rest unwired by the incremental route). The closing ECO read the passed-on
extraction with those nets on placement estimates::

    after route repair:         max worst -39.7 ps, total -389.3 ps
                                min worst -18.4 ps, total -793.2 ps
    after the closing ECO:      max worst 0.1 ps, total 0.0 ps
                                min worst -15.0 ps, total -298.4 ps

It added 40 clock delay cells and 180 new or resized cells in all, with
14 flavour swaps, and left 3,602 nets without wires. Its own hold repair
works to no margin and left 15.0 ps, which the band stage's repair to 12 ps
takes up. With a route of its own, route repair read -68.9 ps and -7.0 ps
of hold on its extraction in run r32, so the estimates read setup about
30 ps better than a route would.

.. image:: ../doc/images/r36_closing_eco.png
   :alt: Cells of run r36's closing ECO database, coloured by unit

The picture shows the cells of the closing ECO's database coloured by unit
(flow/scripts/layout_def.tcl and layout_picture.py), the last database of
the run. It has no finished route, so no routed picture was drawn.

The trim
--------

The trim read the closing ECO's database and the passed-on extraction with
3,602 nets on placement estimates, and saw other figures than the closing
ECO's last ones (review Z67)::

    before the trim of route_eco:  setup worst -39.7 ps, total -124.8 ps
                                   hold worst -7.8 ps, total -20.8 ps
                                   port registers up to 88.1 ps, 6 over 50 ps
    after the band swaps:          port registers up to 75.1 ps, 4 over 50 ps
    trim pass 1, 26 swapped:       setup worst -13.4 ps, total -49.2 ps
                                   hold worst -7.8 ps, total -76.9 ps

Its first start then ran on for over an hour without another line, in
path searches for the hold pass's trials. It was stopped at 19:17, the
trim was changed to leave hold to the band stage's delay cells when the
route is left to the fix stage (review Z68), and make went on from the
trim with the earlier stages' results kept. The second start repeated the
band swaps in 15 minutes, and its first setup pass swapped 23 cells in 52
minutes, to the same setup figures (-13.4 ps, total -49.2 ps; hold -7.8 ps,
total -79.4 ps). The run was stopped at 20:25 in the trim's second pass for
the end of the session.

Not run
-------

The rest of the trim, the band stage, the fix stage with its one route,
the final stage, the GDS and every sign-off check. The build folder stays
on this machine, and a later session that finds it can go on from the
trim with ``make gds FLOW_THREADS=12``.
