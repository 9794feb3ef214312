r13: the balanced tree in the flow, on the placement of run r11
================================================================

The tree stage was rewritten from form k of run r12 and tried on the placed
database of run r11 before it went into the flow (commit 116ef2d). The
changes against form k are three. Leaf gates whose registers number more
than 64 or spread over more than 120 µm of half-perimeter are cloned by
location before the tree, the tree builder is given 75 ps of slew at SS,
and long clock wires are buffered at 80 µm. The scan chains are grouped by
clock leaf instead of sorted by arrival, and the ``rst_n`` bound now counts
from the clock edge at the port. The placement of the second pass, rebuilt
from the committed flow with the new constraints, came out byte for byte
equal to that of run r11, so these figures hold for it.

Tree
----

The clone step split 72 gates into 552 more copies. The balance then took
four passes::

    balance pass 1: 48 delay cells, 17 buffers
    balance pass 2: 393 delay cells, 187 buffers
    balance pass 3: 710 delay cells, 372 buffers
    balance pass 4: 898 delay cells, 468 buffers

The clock network holds 5,012 BUFx12f, 898 HB4xp67 and 1,137 clock gates.
Arrivals at SS with placement parasitics, by the number of gates above the
register (F) and for the macros (M)::

    class F0 n=750   p01 505 p10 507 med 533 p90 565 p99 582
    class F1 n=11850 p01 490 p10 513 med 539 p90 575 p99 596
    class F2 n=13886 p01 492 p10 519 med 546 p90 590 p99 607
    class M0 n=13    min 401 med 441 max 462

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r11 (form a)
     - This tree
   * - Register arrivals, p01 to p99
     - 252 to 672 ps (three classes)
     - 492 to 605 ps
   * - Macro clock pins
     - 293 to 379 ps, on the builder's macro tree
     - 401 to 462 ps, about 100 ps ahead of the registers
   * - Hold at FF before repair, with the new chain order
     - -751.4 ns (after the arrival order)
     - -164.5 ns, 5,742 D and 1,994 SI endpoints
   * - Setup at SS after ``repair_design``
     - not measured
     - -299.5 ps, -66.2 ns

Before ``repair_design`` the worst setup endpoints are the enable checks of
the cloned gates (567 endpoints, worst -600.7 ps). The clones share the
original enable net, which then drives 16 loads from one ``NOR2x1`` with a
slew near 1 ns, and ``repair_design`` buffers it. The rst_n bound now has
+251 ps of slack.

What is open
------------

The root gates still see the clock near 173 ps while every register,
their enable flops included, now sees it near 530 ps, so the root-gate
enables have about 350 ps less time than in form a. Clock-pin slew at TT,
setup and hold after repair, and routed figures are not measured on this
tree yet; the second pass measures them.

A review of this trial (rows T1 to T6 of the design review) found the
cloned gates' enables and the ring, context and reorder macro inputs short of
setup, scan-in hold misses where a chain changes leaf, and ten reorder macro
clock pins over 60 ps at TT, where one buffer drove three macros. After it,
each macro got a clock buffer of its own and a lead of its own (none for the
ring and context macros, 40 ps for the reorder macros, 120 ps for the
regions). These two changes were not tried on this placement; the second
pass measures them.
