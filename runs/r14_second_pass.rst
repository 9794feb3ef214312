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
floorplan. Its results follow when the stages end.
