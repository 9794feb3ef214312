r26: delay at the captures in the closing ECO, withdrawn before its route
=========================================================================

Run r25's worst endpoints after the closing ECO were ``u_order.held_q``
registers. Its sign-off path shows why: ``slot_valid[2]`` is clocked at
526.3 ps at SS and ``u_order.held_q[4]`` at 322.2 ps, while the mean arrival
of all registers is 509.4 ps. This run tried route repair's capture-side
useful skew inside the closing ECO, after its clock delay cells at early
port registers (review Y1), with hold repair at a 3 ps margin before the
swaps and once more after them. It ran the stage's first session by hand on
run r23's route repair database, four threads, 33 min 02 s, 5.9 GB peak. It is
a development build. Its route, which the build script started once the
sign-off run beside it had ended, was stopped 15 minutes in.

What the stage printed
----------------------

::

    after the clock delay cells: max worst -137.2 ps, total -1746.1 ps
    useful skew: leaf clkbuf_leaf_20_clk, miss 93.2 ps, BUFx2_ASAP7_75t_SL adds 23.6 ps at SS, 12.9 at FF
    useful skew: leaf clkbuf_leaf_20_clk, miss 72.7 ps, BUFx2_ASAP7_75t_SL adds 15.6 ps at SS, 8.4 at FF
    useful skew: leaf clkbuf_leaf_20_clk stops at launch 14.0 ps
    useful skew: 34 cells at 18 of 22 clock inputs behind setup misses
    after delay at the captures: max worst -98.0 ps, total -855.8 ps
    after delay at the captures: min worst -24.2 ps, total -608.4 ps
    after hold repair at the delayed registers: min worst 3.1 ps, total 0.0 ps
    buffer_for pass 1, 18 swapped: min worst -39.6 ps, total -252.1 ps
    stronger pass 1, 2 swapped: max worst 0.0 ps, total 0.0 ps
    stronger pass 1, 2 swapped: min worst -39.6 ps, total -358.4 ps
    after the final hold repair: max worst -40.6 ps, total -175.0 ps
    after the final hold repair: min worst 3.1 ps, total 0.0 ps
    closing ECO: 237 new or resized cells, 29 flavour swaps (7 in the clock tree), 16 clock delay cells, 34 at captures

The leaf of ``u_order.held_q`` took 39.2 ps before the launch guard
stopped it, so the step did not mend the path it was meant for. The swaps
then reported setup at 0.0 ps with hold at -39.6 ps, although every swap is
checked against a hold floor, and the last hold repair reported setup at
-40.6 ps again. The stage was stopped before its route, and the change was
withdrawn: the closing ECO stays as in run r25.

Why the figures cannot be trusted
---------------------------------

Two faults were found in the figures that the stage's guards read (review
Z1 and Z6). A swap and its undo on a net whose parasitics the resizer had
estimated left that net with none, which changed hold with no check. And
after a single threshold swap on run r25's extracted layout, the tool's own
worst slack, which every guard of the stage reads, gave -614.4 ps and a
total of -1,261.7 ps, while ``report_checks`` still found the worst path at
-17.8 ps, and it stayed there after the swap was undone::

    loaded: max worst -17.8 ps, total -37.7 ps
    slack Y after swap: -26.127878
    probe: max worst -614.4 ps, total -1261.7 ps
    slack Y after undo: -17.808643

So the stage's printed figures after its swaps are not reliable, in this
run or in r25, although r25's after its route (a fresh session) agreed with
sign-off. The trim stage of run r27 reads its figures from the paths.

Not run: the rest of the route, the extraction and the sign-off of this
stage.
