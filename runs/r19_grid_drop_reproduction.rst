r19: static drop reproduced on run r11's database, old and new grid
=====================================================================

Run r11's sign-off read 2.17% on VDD and 3.02% on VSS (limit 2% per rail,
each SRAM at 2 mW). The analysis script that the sign-off command generated
for each net was rerun on r11's routed database with the same instance
powers, layer resistances and sources (the M9 pin shapes). It gave the same
15.2 mV and 21.1 mV, and again after rebuilding the grid from the committed
script, so a rebuilt grid compares fairly.

The worst VSS point (21.1 mV, ``clkbuf_leaf_59_clk`` at 210.5, 36.72 µm) lay
on the first VSS rail above the reorder macros, which pdngen had left
without M2 to M5 via stacks along the macros because the macro grid's halo
ended at y = 36.704 µm, 7 nm below the rail. With the rails' resistance set
near zero, VSS fell to 14.5 mV. The worst VDD points were the reorder macros,
five of which had no full M7 pair over them at a 16 µm pitch; M6 and M7
together gave 9.7 of VDD's 15.2 mV.

.. list-table:: Drop on r11's routed database with the grid rebuilt
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - As built (r11)
     - 2.17%
     - 3.02%
   * - Macro grid one row inside the halo above and below
     - 2.17%
     - 2.07%
   * - and M8 at 8 µm
     - 1.83%
     - 1.70%
   * - and M7 and M8 at 8 µm (committed, fb48e0f)
     - 1.43%
     - 1.48%

The denser M7 takes 15.7 to 15.9% of the M7 tracks, against 8% before. These
are own reproductions of the analysis, not sign-off figures; no sign-off run
has read the new grid, and no layout has been routed with it.
