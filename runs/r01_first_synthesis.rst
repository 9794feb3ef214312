r01: first synthesis
====================

The first synthesis of the whole RTL, with ``NUM_TAGS`` = 32, ran through the
flow's Yosys script (flat, leaf clock gates from ``clockgate``, ABC mapping to
LVT and SLVT cells at the WC corner, DFFHQx4 barred). The RTL was the work tree
just before commit 172f9d0, with every unit written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 124,334
   * - Without buffers and ties
     - 114,382
   * - Flip-flops
     - 26,341
   * - Clock gates
     - 551
   * - SLVT share
     - 8.9%
   * - Standard-cell area
     - 16,578 um2
   * - Macro area
     - 7,125 um2

The count is about 2.3 times the 50,000 cells that the specification
estimates. Flip-flops alone are 26,000: twenty 512-bit entry slots (10,240),
the output FIFO behind the capsule port, the packer's row, accumulator and beat
registers, the input skid buffer, the completion register and the ring's
staging register, with about 3.4 logic cells for every flip-flop. The size
check allows 1.5 times the specification's planned figure of 100,000 cells,
so the count passes there, but it is far from the estimate. Nothing was padded
or cut. The next run (r02) compares ``NUM_TAGS`` settings.
