r10: clock-tree trials on the r07 placement
===========================================

Before the second full pass, five forms of the tree were built on the placed
database of run r07 (RTL of 4cbdad0) with a copy of ``flow/scripts/cts.tcl``,
each in a session of its own at SS with placement parasitics. Only the tree
stage was run, without repair. The figures below are from those sessions,
and the arrival classes from a script that walks each register's clock pin
back through buffers and counts the clock gates on the way.

.. list-table::
   :header-rows: 1

   * - Form
     - Setup WNS
     - Setup TNS
     - Hold WNS (SS)
     - Latency min to max
   * - a: enable flops left in their units, ``-no_insertion_delay``
     - -302.4 ps
     - -104.3 ns
     - -454.6 ps
     - 199 to 576 ps
   * - b: as a, with ``-balance_levels``
     - -302.4 ps
     - -104.3 ns
     - -454.6 ps
     - 199 to 576 ps
   * - c: ``-balance_levels`` with latency balancing
     - -346.5 ps
     - -247.1 ns
     - -622.2 ps
     - not read
   * - d: gates split by location, ``-no_insertion_delay``
     - -1128.7 ps
     - -890.1 ns
     - -436.0 ps
     - 213 to 573 ps
   * - e: gates split by location, latency balancing
     - -1005.6 ps
     - -1102.7 ns
     - -689.5 ps
     - 442 to 754 ps

``-balance_levels`` changed nothing without latency balancing. Form a was
kept. Its late arrivals at SS fall into three classes by the number of clock
gates above the register::

    no gate     677 flops   252 to 295 ps, median 266
    one gate  11,922 flops  333 to 528 ps, median 408
    two gates 13,886 flops  416 to 672 ps, median 566
    macros        13        293 to 379 ps

Each gate level costs about 110 ps, since the builder gives every gated net
a tree of its own (a BUFx24 root and two BUFx12f levels under an ICGx1), and
the gates that synthesis shares between registers spread over a unit give
those trees long leaf wires (``clkbuf_leaf_14__101930_`` 121 ps at FF for 15
sinks). Form d cloned each shared gate once per group of at most 24 nearby
sinks (128 gates, 2,435 copies). The medians of the gated classes fell to
387 and 481 ps, but the spread inside each class stayed, and the enables,
now fanning out to the copies without buffers, broke setup until repair.
The split was not kept. Balancing the classes needs the free and once-gated
branches delayed at their leaves by about 100 and 200 ps, or gates without
a tree of their own below them, and that is left to the next pass.

The scan chains were then reordered by clock arrival on form a, keeping each
chain's flops and its synchroniser pair (``flow/scripts/scan_order.tcl``).
Hold at FF with both corners loaded::

    stitched by location    SI 10,095 endpoints  -321.1 ns   D 9,192 endpoints  -529.3 ns
    ordered by SS arrival   SI  7,782 endpoints  -108.2 ns   D 8,874 endpoints  -490.4 ns
    ordered by FF arrival   SI  8,127 endpoints  -111.6 ns   D 8,852 endpoints  -491.4 ns

The order took the scan-in hold misses from up to -305 ps down to about
-30 ps, except where a chain starts at its port. What is left comes from
neighbours in one 10 ps bin on different branches, where the 5% derate on
the unshared clock path exceeds the clock-to-QN delay. Ordering by the SS
arrival put pairs in one bin whose FF arrivals differ by 73 ps (long leaf
wires scale with the corner differently from cells), so the committed stage
sorts on the FF arrival.
