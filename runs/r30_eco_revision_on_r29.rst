r30: the ECO revision on run r29's base, routed
===============================================

This run took the ECO revision's script with the hold repair of review Z14
(eco/eco.tcl of 44b81f8) to run r29's final database and the band stage's
extraction, and then through the make rule's splice, route with no net held,
load with the revision's constraints and final stage, by hand in a build
folder of its own. It is the revision's first routed layout. It is a
development build, and the revision's sign-off has not run on it.

The script
----------

Three threads, 9 min 05 s, 6.1 GB peak::

    Port rdreq_ready: 1 delay cells ahead of its buffer input13296 move with it
    Parasitics: 161 of the base's nets left to estimates
    before repair: max worst -66.8 ps, total -4745.3 ps
    before repair: min worst -7.3 ps, total -14.8 ps
    after setup repair: max worst 0.0 ps, total 0.0 ps
    after setup repair: min worst -12.6 ps, total -35.1 ps
    after repair: max worst 0.0 ps, total 0.0 ps
    after repair: min worst 12.8 ps, total 0.0 ps
    Changed cells: 286, 275 of them new, moved or resized, 12 flavour swaps
    ECO route: 1355 changed nets to route, 25 unchanged nets to restore

The slack lines cover the two interfaces' endpoints only, before
legalization. With the hold buffers held through setup repair, a trial on
r27's base had stopped at -51.2 ps at SS, so setup repair may change them
and hold repair then times both interfaces; it added 5 delay cells. The
same script on r27's base gave the same figures to the tenth of a
picosecond but for the total before repair.

The route
---------

Fourteen threads, 1 h 13 min 57 s, 48.7 GB peak; pin access 10 min 13 s.
Violations by iteration: 5,670, 643, 424, 105, 25, 15, 5, 2, 0. The load
session and its extraction took 7 min 05 s, and the final stage 1 min 26 s::

    ECO route: 0 nets held, 127446 kept as routed nets, 1355 to route
    after the route of route_eco: max worst -8.2 ps, total -70.1 ps
    after the route of route_eco: min worst -0.0 ps, total -0.0 ps

Own scripts
-----------

Run by hand with the commands of eco/eco.mk. The budget check took the load
session's extraction, since the revision's sign-off parasitics do not exist
yet, so its figures are a probe::

    PASS eco_disturbed: 0.23% of the base's 126538 standard cells disturbed, limit 3%
    PASS floorplan_final: quinault_sqp_eco, utilisation 53.36%, outline 1.3985:1, 0 of 1720 ports off their edge
    FAIL eco_budgets SS: completion inputs: -34.3 ps at 550 ps; read-request ready input: -36.6 ps at 500 ps
    PASS eco_budgets TT: worst setup slack 108.4 ps, on the completion inputs at 550 ps
    PASS eco_budgets FF: worst setup slack 179.2 ps, on the completion inputs at 550 ps

At SS 129 completion inputs miss (worst ``cpl_data[24]`` to
``rob_write_data[24]``) and 75 paths from ``rdreq_ready`` (worst to
``rdreq_addr[15]``). The load session's own worst setup over the whole
design read -8.2 ps, so the two sessions disagree by about 28 ps on these
paths; the cause was not found. Either way the revision misses its budgets
at SS after its route, since nothing repairs timing after legalization or
after the route (review Z18). The trim stage with the revision's
constraints, which keeps clock cells as they are, is the next step.

Not run: the revision's ``signoff run``, its GDS checks and hold at every
corner after the route.
