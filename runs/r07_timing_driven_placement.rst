r07: timing-driven placement and a compact reorder-buffer row
==============================================================

Run r06 left the reorder-buffer read address 197 ps short and global route
with 998 overflows. Two causes were found in the floorplan and the placer.
The four reorder-buffer pairs were spread over 70% of the south edge, so the
read address reached macros 141 um apart, and the context macro sat under the
mouth of the region-table channel, where about 600 of the overflows were. The
congestion report also stopped after 5 rip-up iterations, while M7 was only 5%
used.

The pairs now stand back to back at the halo (``rob_gap`` 4 um) and end 12 um
short of the east core edge, under the packer and the capsule output, which
cuts the address span to 104 um. The context macro moved over the east ring
macro. That alone (run A, on the r06 netlist) took the overflow to zero but
left timing where it was, because the order unit still sat 90 um north of the
row. Global placement was then made timing driven as well as routability
driven, with reweights only at overflows 0.64 and 0.29 on 10% of the nets
(run B). Its global placement takes 26 minutes at two threads against 2.5.

With that flow the RTL of commit 4cbdad0, which registers the reorder read
port and the other far-reaching decisions, was placed with eight threads in a
build folder of its own (``make place flow-report``)::

    worst slack         0.8 ps
    total negative slack        0.0 ps
    violating endpoints  0
    standard cells 107164, area 17657.0 um2, SLVT 6.4%
    Total          5542722       1750518           31.58%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (f049c4b)
     - run A (07fac0e)
     - run B (07fac0e)
     - r07 (4cbdad0)
   * - Setup WNS at SS
     - -197.7 ps
     - -207.6 ps
     - -5.9 ps
     - +0.8 ps
   * - Setup TNS at SS
     - -260.6 ns
     - -269.9 ns
     - -7.7 ps
     - 0.0 ps
   * - Violating endpoints
     - 4,402
     - 3,928
     - 3
     - 0
   * - Hold WNS at FF (ideal clock)
     - -12.1 ps
     - not reported
     - -13.0 ps
     - -9.8 ps (344 endpoints)
   * - Global-route overflow
     - 998
     - 0
     - 0
     - 0
   * - Standard cells
     - 111,717
     - 111,753
     - 107,891
     - 107,164
   * - SLVT share
     - 12.6%
     - 12.4%
     - 6.6%
     - 6.4%

Timing repair closes the RTL of 07fac0e and of 4cbdad0 alike once placement
is timing driven, so the run does not separate the RTL changes. Before repair
the two read -106 ps and -121 ps, figures that move by tens of picoseconds
from one placement to the next. The placed-timing target of 50 ps is met.
Hold is still judged with an ideal clock. Runs A and B used a copy of commit
07fac0e with the new scripts. The bad-input cases of the floorplan check were
not rerun against the new row and context checks.
