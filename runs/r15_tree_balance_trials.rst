r15: clock balance trials at SS and FF, and delay cells for hold
=================================================================

Review row T4 found neighbouring clock leaves 128 ps apart at FF on a tree
balanced at SS. This run measured the register clock arrivals of the tree
stage at SS and FF on the placed database of run r14's third attempt (commit
2e26247, 106,571 cells), for the committed tree and four variants, each
built from the same detailed placement with four threads. Arrivals are
``arrival_max_rise`` at SS and ``arrival_min_rise`` at FF of every
flip-flop and macro clock pin (26,485), on placement parasitics.

Arrival spread
--------------

.. list-table:: Register clock arrival in ps, 5th percentile / median / 95th percentile
   :header-rows: 1

   * - Tree
     - Delay cells, group buffers
     - SS
     - FF
   * - Target 520 ps, tolerance 25 ps, four passes, with the builder's
       dummy loads (the tree before commit d3c7489)
     - 645, 367
     - 509 / 544 / 593
     - 280 / 307 / 338
   * - Target 580 ps, tolerance 15 ps
     - 314, 170
     - 526 / 588 / 656
     - 296 / 327 / 374
   * - Target 600 ps, tolerance 15 ps
     - 307, 160
     - 550 / 607 / 680
     - 301 / 337 / 392
   * - Builder's own balance (``-balance_levels``, insertion delay on), no passes
     - none
     - 538 / 587 / 641
     - 308 / 337 / 373
   * - As the first row without dummy loads (commit d3c7489; the
       ``-balance_levels`` also given here changes nothing beside
       ``-no_insertion_delay``, the database is identical)
     - 560, 304
     - 494 / 533 / 587
     - 277 / 301 / 336

None of the variants narrows the spread. The spread of the first row, about
84 ps at SS and 58 ps at FF, lies inside every unit alike (``u_slots``
509 to 591 ps, ``u_sgl`` 534 to 599 ps at SS), and registers behind zero, one
and two gates differ by less than 10 ps in their medians. The spread is
therefore that of the leaf level, and not a difference between gate levels
or between the delay cells and the gates, whose delay ratios from SS to FF
in the libraries are close (about 1.7 for ``HB4xp67`` and ``BUFx12f``, 1.9 for
``ICGx1``). A higher target with a tighter tolerance did not converge in four
passes: the chains of one pass move the arrivals that the next pass reads,
and the spread grew to 130 ps. The builder's own balance gave no better
spread, with a later median. Leaving out the dummy loads widened the spread
at SS by 15 ps on this placement and by none on that of run r16 (review row
V2).

The tree of the last row is committed for the next pass. What it needs is a finer
balance at the leaves, which is open under review row T4 (C2 of the
closure work).

Delay cells for hold
--------------------

The committed repair stage capped hold buffers at 4% and used ``BUFx2_L``
(4,765 of them), since the platform bars the ``*xp*`` cells. On its
database, the hold repair was run again with the ``HB`` delay cells allowed::

    [INFO RSZ-0046] Found 9502 endpoints with hold violations.
        0 | ... | -139.633 | -70907.820 | u_sgl.record_tag0_q[6][4]$_DFF_P_/SI
    final | ... |  -57.872 | -61478.980 | rob_write_data[473]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 373 hold buffers.
    hold master HB4xp67_ASAP7_75t_L 373

The resizer picks ``HB4xp67_L`` and takes about 25 ps of hold TNS per cell
(9.4 ns for 373), against about 13 ps for a ``BUFx2_L``. The hold endpoints
before repair at FF were 4,199 data pins and 9,312 scan inputs (worst
-151.6 ps); after the capped repair 2,828 and 1,942 were left. The repair
stages now take the delay cells for hold (commit 8fe2ece), with 15% of the
instances as a guard only.

Not measured here: routed parasitics, and the hold after an uncapped repair.
