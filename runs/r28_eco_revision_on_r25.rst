r28: the ECO revision on run r25's base, with a held route
============================================================

The ECO revision had only been tried on run r11's routed database (run r18),
where the script's own detailed route rerouted the whole die and was stopped.
This run took it to run r25's final database and the parasitics of r25's
closing ECO route, by hand in a build folder of its own, with the script
changed to route as the closing ECO stage does (the script, its make rule
and the closing ECO's route and load sessions as committed with this
record). The route session was stopped after 1 h 15 min with 1,853
violations left, so the run has no routed database. It is a development
build, not a clean-checkout sign-off run.

The script
----------

The script now writes a DEF and the pins of every net before its edits. After
legalization it routes nothing itself. The nets on new, moved and resized
cells and on the moved pins lose their wires, the incremental global route
gives them guides, and the unchanged nets that the incremental route unwired
get their wiring back from that DEF. The make rule then runs the closing ECO's
route session on the spliced DEF with every other net held as special wiring
(``ECO_ROUTE_HOLD=1``, ``ECO_NEIGHBOUR_SQUARE=0``, where a square of 0 now
means that no routed net is kept near), splices the result back, reads it in
the load session with the revision's constraints (``FLOW_SDC``), and lays fill
in the final stage, which it points at that database (``FLOW_FINAL_FROM``)
since the base's final stage now reads the trim stage's. A cell that only
changes its threshold flavour keeps its wires. Since nothing but the new nets
can move in a held route, every net with M1 or M2 wiring over a new, moved or
resized cell is routed again too.

Three of five tries stopped. On this base hold repair had put a delay cell
between ``rdreq_ready`` and its port buffer::

    Error: eco.tcl, 131 port rdreq_ready has no single port buffer

``hold18458`` (``HB4xp67``) drives ``input13296`` (``BUFx2``), and such delay
cells now move with the buffer. Setup repair then stopped at its first move::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Buffer removal merges nets, which the incremental global route cannot follow
on routes read back from guides, so setup repair now skips it. The next try
came through on placement estimates (after repair +0.1 ps), but a probe that
timed its DEF on the base's extracted wires found the completion inputs at
-81.6 ps at SS on 123 endpoints. The script now reads the base's SPEF after
the estimates, without the 161 nets of the moved pins and cells. Read whole
and before the moves, it stopped repair with ``[ERROR EST-0104] inconsistent
parasitics state``.

The ECO before its route
------------------------

Three threads, 8 min 16 s, 6.1 GB peak::

    Port rdreq_ready: 1 delay cells ahead of its buffer input13296 move with it
    Parasitics: 161 of the base's nets left to estimates
    before repair: max worst -101.1 ps, total -13148.7 ps
    [INFO RSZ-0051] Resized 404 instances: 2 up, 0 up match, 0 down, 402 VT
    after repair: max worst 0.6 ps, total 0.0 ps
    after repair: min worst 17.8 ps, total 0.0 ps
    Changed cells: 502, 448 of them new, moved or resized, 55 flavour swaps
    Rerouted nets: 2204, 1347 of them for wiring over a new, moved or resized cell
    ECO route: 2204 changed nets to route, 129 unchanged nets to restore

The slack lines cover only the two interfaces' endpoints. Of the 402 swaps
that repair counts as threshold swaps, 344 turn ``HB4xp67`` hold buffers on
the completion paths into ``BUFx4`` SLVT cells of the same size. The script
leaves the completion inputs' hold to the base, so that hold is no longer
the base's. Before the route it reads -0.5 ps at FF on one completion input.

The figures below come from a probe that read each DEF with the SPEF
(r25's for the base, the script's reduced copy for the ECO) and placement
estimates for the nets that the SPEF lacks, at the revision's budgets. In the
base column the read-request pins are still on the south edge.

.. list-table:: Worst slack at the revision's budgets, ps (failing endpoints)
   :header-rows: 1

   * - Interface (budget)
     - r25 base, setup at SS
     - r25 base, hold at FF
     - ECO before its route, setup at SS
     - ECO before its route, hold at FF
   * - Completion inputs (550 ps)
     - -101.1 (313 of 535)
     - 26.7
     - -4.1 (5)
     - -0.5 (1)
   * - ``cpl_ready`` (550 ps)
     - 296.5
     - 45.7
     - 296.5
     - 45.7
   * - ``rdreq_ready`` (500 ps)
     - -59.4 (71 of 86)
     - 24.4
     - 63.8
     - 5.9
   * - Read-request outputs (500 ps)
     - 216.7
     - 47.2
     - 244.9
     - 46.1

The patch DEF has 502 of the base's 126,538 standard cells disturbed (0.40%,
22 added, 401 resized, 105 moved), counted from the DEFs and not by the
revision's own check.

The route
---------

Six threads, held route from the DEF::

    ECO route: 126594 nets held, 0 kept as routed nets, 2204 to route
    pin access                                   14 min 49 s
    violations by iteration   6142, 3112, 2691, 2054, 1853
    Command terminated by signal 15

The iterations took 12 to 14 minutes each (4 min 49 s for the third), and
the session ended after 1 h 14 min 50 s at 19.6 GB peak. After the fourth
iteration most violations were M2 and M3 shorts (222 and 283) and end-of-line
keep-outs (242 and 243) between new and held wiring. The route was stopped
because the machine was swapping (28.7 GB of swap in use) beside run r27's
sign-off run and its own scripts, and it was not started again.

Run r24's held route closed 95 nets in six iterations. This one routes 23
times as many, and at about a tenth fewer violations an iteration it would
not have closed soon. Fewer nets to route, or routed neighbours around the
new cells, would have to come first.

Not run
-------

The splice back, the load session and its extraction, the final stage, the
GDS, the revision's own checks (disturbed share, budgets at SS, TT and FF,
floorplan and pin edges) and ``signoff run --only
slack,electrical,lvs,grid`` were not run, since no routed database exists.
Every slack figure above is a probe's estimate before routing. ``drc`` was not
planned, so the corner-spacing risk of held wiring (review Y5) stays
unchecked.

The base's final database in the flow's build folder was written again by
the new trim stage while the route ran, after the script had read it. The
revision's disturbed-share check and the ``frozen`` check of its sign-off
compare with that file, so a rerun of this trial must either start from the
trimmed base or give both checks r25's own final database.
