r02: choosing NUM_TAGS
======================

The specification accepts 24 to 32 read tags after trial synthesis, to come
nearest the estimated 50,000 cells. We synthesised the same RTL (the work tree
of 06:00, between commits 904e84f and 172f9d0) at both ends of the range.

.. list-table::
   :header-rows: 1

   * - ``NUM_TAGS``
     - Slots
     - Standard cells
     - Standard-cell area
   * - 32
     - 20
     - 105,867
     - 15,591 um2
   * - 24
     - 16
     - 97,513
     - 13,780 um2

Twenty-four tags and four fewer slots remove 8,400 cells (8%) and leave the
design at 1.95 times the estimate, so no setting in the range comes near
50,000. Most of the design does not depend on the tag count: the byte
rotator, the output FIFO, the per-queue-pair tables and the input and
completion registers stay as they are, and each remaining slot keeps its
512-bit register with its write and header multiplexers.

Below 32 tags the sustained workload cannot reach full rate at 128 cycles of
host latency (at 24 tags the tag turnaround allows about 92 cycles), and that
figure is one of the specification's locked goals. We keep ``NUM_TAGS`` = 32,
and record here that the cell estimate misstates the design rather than
shrinking a function that the goals need. The README says the same.
