r08: first clock tree and repair after it
=========================================

The first clock tree was built on the placed database of run r07 (RTL of
4cbdad0) with ``flow/scripts/cts.tcl``. The unit root gates and their enable
flops are moved under the clock pin on the north edge, and the macros stay on
the tree, where the builder groups them with the clock gates. Sinks are
clustered by 20 within 30 um, with a BUFx24 root and BUFx12f buffers, and the
clock wires are estimated on M5.

Three forms of the tree were compared on the r06 placement. With the builder's
latency balancing across the gate levels, it inserted 433 delay buffers in
chains of up to 17 (``CTS-0036 inserted 433 delay buffers``) and clock
arrivals at the flops reached about 650 to 1,000 ps, with a setup skew of
512 ps. Every unshared buffer of such a chain carries the 5% derate. The
derate factor of the delay buffers (0 and 0.5) changed nothing. With
``-no_insertion_delay`` the arrivals fell to about 350 ps for flops behind one
leaf gate and 440 ps behind a root and a leaf gate, and that form was kept.
The measurement of arrivals at single pins in those trials took the worse of
the rising and falling edges, so only the path reports above are quoted.

On r07's placement the kept form reports::

     555.11 source latency slot_qp[93]$_DFF_P_/CLK ^
    -199.69 target latency u_order.nonempty_q[16]$_SDFF_PP0_/CLK ^
      30.00 clock uncertainty
     -12.40 CRPR
     373.02 setup skew

    after the tree: max worst -326.2 ps, total -163951.1 ps
    after the tree: min worst -339.6 ps, total -800907.5 ps

Two causes lead. The root-gate enable flops, moved to the clock pin, now take
their inputs across the die (``tag_work`` -326 ps, the batcher's and the
slots' enables -258 and -238 ps). The spread between branches with one and
two gate levels, 200 ps or more, gives the hold misses, led by scan-in pins
of chain neighbours on different branches (``slot_qp[94]/SI`` -305 ps).

Setup repair after the tree took 660 iterations in 16 minutes to reach
-190.8 ps. Hold repair then inserted over 11,000 buffers in 24 minutes (4.6%
more area) and held at -305 ps on that scan-in pin, so the run was stopped.
The ``-max_iterations`` bound of 60 did not stop setup repair, which counts
its iterations otherwise.

The next tree should keep each root gate at the edge of its unit nearest the
clock pin with its enable flop in the unit, order the scan chains by clock
branch so that neighbours share a leaf gate, and balance the gated and free
branches by hand (one buffer level per gate level) instead of by the
builder's delay chains.
