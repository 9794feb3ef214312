r03: first placed timing
========================

The RTL of 06:00 (the work tree before commit 172f9d0) went through the whole
flow to detailed placement: floorplan at 53% utilisation and 1.4:1, scan flop
swap, taps, power grid, timing-driven global placement, scan stitching into 16
chains, repair_design and repair_timing at SS, and detailed placement. Timing
was read at SS (0.63 V, 100 C) with placement parasitics, 5% derates, 30 ps of
setup uncertainty, scan flops and clock gates in, ideal clocks.

::

    worst slack      -181.5 ps
    total negative slack  -571284.4 ps
    violating endpoints  4266
    -181.5  _180431_  u_slots.g_entry[16].entry[286]$_DFF_P_/D  32: SDFHx4 BUFx12f BUFx12f BUFx3 NAND2x1 OA211x2 ...

Every one of the 40 worst paths started at the walker's state register in
``sqp_sgl`` and ended on the SGL1 bytes, the error code or the kind of one of
the twenty entry slots. The walker's outputs went straight into the write
decode and the field multiplexers of all twenty slots, and the slots spread
over most of the core (the layout picture shows them in blue from the west
edge to the output registers). Repair could not help a path of 33 cells.

Hold at FF read -14.1 ps on 527 endpoints, all of them reorder-buffer write
data behind an ideal clock; hold is repaired after the clock tree, which this
run does not build.

The fix went into the RTL: the fetch address adder, the region compares, the
batcher hold and the "holds every tag" flag were restructured, and the
walker's slot rewrite is registered (r04 and later).
