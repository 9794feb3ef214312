r06: placed timing of commit f049c4b
====================================

Commit f049c4b widens the fetch root-gate enable (``tag_work``) to one OR
level of registered terms and loads the ring staging register from registered
selects only. The committed flow ran from synthesis to detailed placement in
a build folder of its own (``make place`` and ``make flow-report``, eight
threads, 22 minutes). This is the run that the README quotes.

::

    Floorplan: cells and macros 22729.4 um2, core 245.484 x 174.690 um, die 247.644 x 176.850 um
    Scan stitch: chain 0 has 1642 flops
    worst slack      -197.7 ps
    total negative slack  -260559.9 ps
    violating endpoints  4402
    standard cells 111717, area 17952.6 um2, SLVT 12.6%
    -197.7      55  u_rob.g_macro[*].u_sram.u_macro/raddr_in[*]
    -165.5      20  u_order.held_q[*]/D
    -163.8     278  tag_length[*]/D
    -162.6       1  _183173_/ENA
    -151.5       9  rdreq_len[*]/D
    Total          5567158       2174231           39.05%            11 /  5 / 998

Both targeted paths left the top (``tag_work`` at -150 ps, the staging
register below -100 ps), but the worst slack did not improve. The leaders
are now the reorder-buffer read address from the release engine to the eight
macros along the south edge, the batcher's hold flags into the order unit,
the tag length table and a root clock-gate enable. Global routing of the
placed design ends with 998 overflows, so detailed routing would not start
from this state either.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0045871 (control)
     - r05, c384336
     - r06, f049c4b
   * - Setup WNS at SS
     - -193.0 ps
     - -181.0 ps
     - -197.7 ps
   * - Setup TNS at SS
     - -626.5 ns
     - -201.7 ns
     - -260.6 ns
   * - Violating endpoints
     - 6,054
     - 4,604
     - 4,402
   * - Hold WNS at FF (ideal clock)
     - -10.2 ps
     - -13.0 ps
     - -12.1 ps

The three committed revisions land within 17 ps of each other at the top
while TNS moved by a factor of three, so the worst slack is now set less by
one path than by the spread of the release engine, the batcher and the
fetch tables across a 247 um die. A work-tree revision between 0045871 and
c384336, placed with the same settings at six threads, read -48.5 ps at SS
(TNS -13.0 ns on 880 endpoints). No commit holds that state, so the figure is
not claimed, but it shows how much of the gap is placement spread rather than
logic depth.

The placed-timing target of 50 ps is not met. The next attempt should fence
the release engine beside the reorder-buffer macros, register the read
address once more at the macros with the release decision moved a cycle
earlier where the one-cycle loop allows it, and turn on timing-driven global
placement for the final run (2.5 minutes off, 26 on). Hold at FF is judged
only after the clock tree, which no run has built yet.
