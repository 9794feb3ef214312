r17: placement time and CI
==========================

CI took 44 to 49 minutes against an aim of 20. Each step was timed in a
clean clone at commit 83aa847 with an empty home folder, steps one after the
other at eight threads, while other work kept six to eight cores busy:

.. list-table::
   :header-rows: 1

   * - Step
     - Serial, 8 threads
     - Side by side (flow 4, checks 4)
   * - Lock, design, bench, mutants, coverage
     - 5:42
     - 7:57, beside the flow
   * - Synthesis and cell count
     - 4:30
     - 4:50
   * - Floorplan to power grid
     - 0:31
     - 0:35
   * - Global placement
     - 26:41
     - 24:54
   * - Scan stitching
     - 0:12
     - 0:08
   * - Flow checks
     - 2:35
     - 2:09
   * - Early sign-off run
     - 2:21
     - 2:34, beside the flow checks
   * - Whole
     - 42:36
     - 33:07

The function checks need no layout, so ``make ci`` now runs them beside the
flow with ``-j2``, at 8 threads for the flow and 7 for the sign-off command
(its own ``-j``), and the early run beside the flow checks. Every check that
CI ran before still runs, and a failing one fails CI after the others have
reported. Under a parallel make the ORFS synthesis rule, which has two
outputs, started Yosys twice and cost 5 minutes; ORFS now runs at ``-j1``.

Global placement stayed the critical path at about 25 minutes whatever its
thread count (24:54 at 4 threads, 26:41 at 8). A profile of it found about
22 of its 30 minutes single-threaded, most of it in a routine that counts
the pins of a net, and the placer warned about one net::

    [WARNING GRT-0281] Net scan_tie_lo has a large fanout of 52945 terminals.

That net tied SI and SE of all 26,472 scan flops low from the scan swap to
the stitching. The swap now leaves both pins open until the chains are
stitched after global placement, where SE goes to ``scan_en`` and SI into
its chain. On the current RTL and grid (commit fb48e0f), global placement
took 21:11 at 4 threads without the tie net (this run), against 38 minutes
at 6 threads with it (run r16), both on a loaded machine. The flow checks in
both modes and ``signoff run --early`` pass on the stitched database of this
run (sdc 20 of 20 items). CI at the commit that carries the change has not
been timed yet.
