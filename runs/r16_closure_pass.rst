r16: closure pass on the fixed outline
======================================

This pass runs the flow of commits 3b8094a and 8fe2ece with the tree of
d3c7489 in a development build at six threads: the RTL with review row T2's
change, the fixed outline, the committed pin order, hold repair with the
``HB`` delay cells, and the tree without dummy loads. Its power grid is that
of the commit before fb48e0f, and its scan flops still had the tie net of
run r17. It is not a clean-checkout run. Its aim was to judge the changes at
the tree, at global route and in the first detailed-route iteration.

Synthesis and placement
-----------------------

Synthesis gave 107,251 cells (98,114 without buffers and ties), 13.0% of
them SLVT, and 22,780.7 µm\ :sup:`2` of cells and macros, which is 53.36% of
the fixed core. The floorplan check passes (utilisation 0.5336, die 246.942
by 176.580 µm, every port on its side). Global placement raised the target
density of 0.62 to the uniform 0.69 that the padded cells need::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density 0.6900.

so a lower target does not spread the cells further, and the setting is back
at 0.70. Placed setup WNS at SS was +1.82 ps after the port buffers and
repair.

Tree and repair
---------------

The tree split 72 leaf gates into 453 copies and added 598 delay cells and
374 group buffers in four balance passes (4,386 tree buffers in all). Its
register arrivals span 520 to 589 ps at SS and 289 to 337 ps at FF from the
5th to the 95th percentile, and 39 of 1,815 port registers lie more than
50 ps from their mean at SS (review row V1). The repair stage gave::

    after the tree:    max worst -542.9 ps, total -105205.8 ps
    after the tree:    min worst -145.5 ps, total -267570.0 ps
    after scan order:  max worst -540.3 ps, total -115326.8 ps
    after scan order:  min worst -145.5 ps, total -131269.5 ps
    [INFO RSZ-0046] Found 9156 endpoints with hold violations.
    after repair:      max worst  -57.8 ps, total   -3486.9 ps
    after repair:      min worst   10.1 ps, total       0.0 ps

Hold is met on placement parasitics with no cap reached. It took 9,462
``HB4xp67`` cells, 7.7% of the 122,908 standard cells after the stage,
against 4,765 ``BUFx2`` in run r14, which stopped at its 4% cap with 70.9 ns
of hold TNS left. The setup misses after repair are data pins (112, worst
-67.9 ps from ``cpl_data[428]`` into ``rob_write_data[428]``, the latest port
register of review V1), clock-gate enables (93, worst -58.3 ps into
``_182696_/ENA`` from ``slot_valid[4]``, review row T1), ring macro addresses
(16, worst -23.0 ps) and reorder macro read enables (3, worst -49.1 ps). No
path from ``cap_tready``, ``rdreq_ready`` or ``db_ready`` is among them.

A trial that moved late port registers up past their leaf buffer and gave
early ones a delay cell of their own made the band worse (688 of 1,877 port
registers over 50 ps at SS, against 63), because the moved clock pins loaded
the nets above and delayed every register below them. It was not adopted.

Global route
------------

Global routing ended with a small overflow after its 30 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              602178        351796           58.42%             0 /  0 /  0
    M3             1046808        626380           59.84%             0 /  0 /  0
    M4             1078592        579326           53.71%             1 /  0 /  7
    M5             1131936        428404           37.85%             0 /  0 /  0
    M6              806352        302315           37.49%             1 /  0 /  6
    M7              850704         96153           11.30%             0 /  0 /  0
    Total          5516570       2384374           43.22%             2 /  0 / 13

with 1,648 mm of wire, against 40.5% and 1,550 mm in run r14 (which had
4,807 hold buffers and no T2 change). On global-route parasitics setup read
-596.4 ps (-538.1 ns) and hold -90.0 ps (-11.8 ns). The setup repair ended at
-239.6 ps (endpoint TNS -15.0 ns, 760 endpoints, worst
``u_sgl.record_two_q[2]/D``), and hold repair then found 1,818 endpoints.

The jump from -57.8 ps on placement parasitics to -596.4 ps on global-route
parasitics, seen in run r14 too (-92.8 to -550.3 ps), is the largest single
loss of the flow. A second global route of the same database, with the
stage's repair reordered after review row U2, printed the worst path before
repair. It runs from ``u_sgl.walk_state_q[0]`` to ``walk_state_q[1]``
through two gates that drive long nets::

    381.2 1112.0 v _103574_/Y (OA211x2_ASAP7_75t_SL)
    322.1 1434.1 v _103575_/Y (AO21x1_ASAP7_75t_SL)
           -596.4   slack (VIOLATED)

and the register clock arrivals spread wider than on placement parasitics::

    register clock arrival at global route: SS p5 512 med 543 p95 618; FF p5 274 med 291 p95 354
    port band at global route: 1877 port registers, SS mean 561.8 ps, worst 117.9 ps from it, 318 over 50 ps

So most of the jump is in data nets whose routed length far exceeds the
placement estimate, which the repair after global routing partly buffers,
and the tree loses part of its balance once its nets are routed.

First detailed-route iteration
------------------------------

Since the stage's own database was not saved, the global route was run again
from the repaired tree database without the repair after it (the same
congestion report, 13 overflow), and the first iteration of the detailed
route was started on it at six threads. It was stopped at 30% of the
iteration, when the machine's memory was used up::

    Completing 20% with 0 violations.
    elapsed time = 00:07:15, memory = 26419.07 (MB).
    Completing 30% with 16431 violations.
    elapsed time = 00:12:25, memory = 32738.25 (MB).

Run r11 reached 16,101 violations and 31.6 GB at the same point on eleven
threads. So neither the changes of this pass (hold by delay cells, the T2
change, the fixed outline) nor the thread count change the first iteration's
violations or its memory, which grows by about 1 GB for each percent of the
iteration whatever the thread count. Review finding C1 (the route's time and
memory) is therefore still open, with its cause not found.

Global-route stage with the repair reordered
--------------------------------------------

The global-route stage of commit 9b3f95f, which repairs before it opens the
incremental route (review row U2), ran to its end on the same repaired tree
database at eight threads in 71 minutes (4.8 GB) and saved its database::

    after global route: max worst -596.4 ps, total -538065.8 ps
    after global route: min worst -90.0 ps, total -11836.2 ps
    [INFO RSZ-0046] Found 1817 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    after repair: max worst -248.6 ps, total -52845.0 ps
    after repair: min worst -91.8 ps, total -3447.2 ps

The hold left after it is that of review row U1: input-port paths whose hold
the repair cannot fix without breaking their setup. This database is the
start for the next detailed route; no detailed route of it has run.

Layout
------

The placement of the saved global-route database, coloured by unit (macros
dark grey, the slots blue, the capsule unit red), drawn by
flow/scripts/layout_picture.py:

.. image:: ../doc/images/r16_global_route.png
