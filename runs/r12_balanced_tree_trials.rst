r12: balanced clock-tree trials on the r07 placement
====================================================

After r10, ten more forms of the tree were built on the placed database of
run r07, each with the SDC read again after the tree, setup at SS after
``repair_design`` only and hold at FF in a two-corner session, all with
placement parasitics. The arrival figures are late arrivals at SS at every
register clock pin, from a script that walks each pin back to the clock
port; ``report_clock_skew`` stays near 400 ps in every form, because its
ends are clock-gate pins and macros, so it is not used to compare them. None
of these forms is in the flow yet.

.. list-table::
   :header-rows: 1

   * - Form
     - Median by gate level (ps)
     - Registers p01 to p99 (ps)
     - Setup WNS, TNS
     - Hold endpoints at FF, D-pin TNS
     - Added cells
   * - a: committed stage (BUFx24 root on every net)
     - 266 / 408 / 566
     - 263 to 635
     - -245.6 ps, -165.5 ns
     - 19,375, -529 ns
     - 1,981 BUFx24, 1,610 BUFx12f
   * - b: BUFx12f root on every net
     - 252 / 389 / 536
     - 250 to 603
     - -219.7 ps, -151.3 ns
     - 18,270
     - 3,591 BUFx12f
   * - c: b, no tree below gated nets of under 30 sinks
     - 252 / 389 / 545
     - 250 to 627
     - -273.9 ps, -197.7 ns
     - 19,327, -504 ns
     - 2,112 BUFx12f
   * - f: b, early branches delayed to 520 ps, macros on the builder's tree
     - 534 / 513 / 517
     - 484 to 572
     - -275.5 ps, -100.5 ns
     - 15,609, -109 ns
     - 546 HB4xp67, 369 BUFx4f
   * - k: b, early branches delayed to 520 ps, macros hung on the register tree 120 ps ahead
     - 559 / 544 / 569
     - 506 to 618
     - -285.9 ps, -128.3 ns
     - 16,288, -151 ns
     - 590 HB4xp67, 324 BUFx12f

The gate levels are no gate, one and two gates above the register. Form k
is the best balance of setup, hold and macro timing. It drops the BUFx24
root buffers, takes the macro clock pins off the tree before it is built and
feeds each macro group from a BUFx12f beside the nearest ungated leaf, and
then delays early branches top down, in four timed passes, by chains of
HB4xp67 cells (about 55 ps each) shared among siblings that want the same
delay. A lead of 60 ps for the macros gave better hold and worse setup, and
200 ps the reverse. Its register arrivals lie within 69 ps from p10 to p90
(525 to 594 ps), against 263 to 635 ps now, and the D-pin hold total at FF
falls from -529 ns to -151 ns. The late tail stays, because the method only
delays early branches.

What these trials leave open:

- Scan-in hold gets worse with the balanced tree (12,260 endpoints in form
  k). With the arrivals in a narrow band, the 10 ps bins of the chain order
  no longer separate neighbours, and the 5% derate on about 550 ps of
  unshared clock path exceeds the clock-to-QN delay. The chains should then
  be ordered by leaf and location instead.
- The worst setup endpoint in every form is the ``rst_n`` bound, which gets
  worse one for one with insertion delay (see run r11), and the next is the
  gating check of a gate that drives 519 sinks through its own die-wide tree,
  whose clock pin arrives near 200 ps while its enable flop's clock is near
  580 ps. Such gates need splitting with buffered enables.
- At TT, 769 clock pins of form a and 461 of the best form have a slew over
  the specification's 60 ps, so the slew target is not met by any form.
- HB4xp67 falls under the platform's ``*xp*`` bar. ``insert_buffer`` placed it,
  and whether the sign-off accepts it has not been checked.
- Not measured: the port-register band at each corner, scan-in hold after
  reordering form k, and anything with routed parasitics.
