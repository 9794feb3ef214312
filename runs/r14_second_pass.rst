r14: second pass, the frozen RTL with the balanced tree
=======================================================

The second pass runs the flow of main on the RTL frozen at 15d42e2, in the
development build with ``FLOW_THREADS`` 4 through placement and 10 after it.
It is not a clean-checkout run. Its aim is a routed database that meets
timing well enough for a detailed route that runs to its end.

Placement
---------

Synthesis and the stages through detailed placement (commit 690be43) gave
107,110 standard cells at synthesis, 12.6% of them SLVT, and a placed setup
WNS of +0.29 ps at SS with ideal clocks.

First attempt, commit 690be43
-----------------------------

The tree stage split 72 leaf gates by location and balanced the early
branches in four passes (833 delay cells and 459 group buffers at the end),
with one clock buffer and lead per macro. The repair stage read the
constraints again once parasitics were estimated::

    after the tree:    max worst -453.2 ps, total -159022.4 ps
    after the tree:    min worst -133.7 ps, total -281320.2 ps
    after scan order:  max worst -452.0 ps, total -189985.6 ps
    after scan order:  min worst -133.5 ps, total -137635.2 ps
    after repair:      max worst  -92.8 ps, total   -4966.3 ps
    after repair:      min worst  -97.0 ps, total  -82530.7 ps

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - Run r11 (form a)
     - This pass
   * - Setup WNS, TNS at SS
     - -197.9 ps, -60.0 ns
     - -92.8 ps, -5.0 ns
   * - Hold WNS, TNS at FF
     - -169.1 ps, -302.7 ns
     - -97.0 ps, -82.5 ns
   * - Hold buffers (cap 4%)
     - 4,741
     - 4,807

Hold repair again stopped at its cap of 4% of the instances with 10,561
endpoints found, so the hold figure is that of a capped repair.

Global routing with the adjustments of 0.65 on M2 and 0.5 on M3 (0.15
above) had not removed its overflow after 30 extra iterations. The router
then took the non-default rule off one clock net (``GRT-0273``) and started
another 30, so the stage was stopped after 33 minutes. M2 carries most of the
pin access in this library, and 0.65 left it 31% of its tracks.

Second attempt, commit c2c812f
------------------------------

The adjustments are 0.45 on M2 and 0.35 on M3, and the tree builder's slew
target is 65 ps at SS, to leave margin under 60 ps at TT (review row T5).
Since both settings are common to every stage, the flow reran from the
floorplan. The tree came out the same as in the first attempt (833 delay
cells, 459 buffers, the same skew report), so the builder's slew target did
not bind, and the repair stage gave the same figures. Global routing then
removed its overflow within 30 extra iterations, in 15 min 47 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              604399        361832           59.87%             0 /  0 /  0
    M3             1049763        594983           56.68%             0 /  0 /  0
    M4             1082000        539412           49.85%             0 /  0 /  0
    M5             1134688        375012           33.05%             0 /  0 /  0
    M6              808216        295962           36.62%             0 /  0 /  0
    M7              850428         71106            8.36%             0 /  0 /  0
    Total          5529494       2238307           40.48%             0 /  0 /  0

Against run r11 (flat 0.25), the demand on M2 fell from about 517,000 to
361,832 and on M3 from about 708,000 to 594,983, and the wire from 1,629 mm
to 1,550 mm. On global-route parasitics setup read -550.3 ps (-221.2 ns)
and hold -176.1 ps (-91.4 ns), against -92.8 ps and -97.0 ps with placement
parasitics after the repair of the tree stage. The setup repair after global
routing ended at -133.7 ps (endpoint TNS -18.4 ns, ``RSZ-0062``: not every
violation repaired), and hold repair then found 7,275 endpoints. It was
still inserting hold buffers, at most 2% of the instances, when this record
was written (07:30), so the stage has not saved its database.

Third attempt, commit 2e26247
-----------------------------

The synthesis now maps register arrays one flip-flop per RTL word, which the
``rtl`` check needs, so a third attempt started in a build of its own. It has
106,571 cells at synthesis (12.5% SLVT), placed setup WNS 0.00 ps at SS, 645
delay cells and 367 group buffers in the tree, and after the tree::

    after the tree:    max worst -572.2 ps, total -125991.2 ps
    after the tree:    min worst -151.6 ps, total -270172.2 ps
    after scan order:  max worst -552.4 ps, total -139329.5 ps
    after scan order:  min worst -152.6 ps, total -133847.4 ps

The repair of the tree stage then gave::

    after repair:      max worst  -72.7 ps, total   -1647.6 ps
    after repair:      min worst -140.7 ps, total  -76693.6 ps

Its global route had just started when this record was written.

What the next session starts from: the repaired tree database of the third
attempt, its global route, and a detailed route run to its end, followed
by a scripted repair on the routed database. The second attempt's global
route shows that 0.45 and 0.35 on M2 and M3 route without overflow.
