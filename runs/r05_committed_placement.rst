r05: placed timing of commit c384336
====================================

Commit c384336 registers the walker's slot rewrite and turns the slot, grant
and tag selects one-hot. Its synthesised slack at SS with ideal clocks and no
wires was +62 ps. We ran the committed flow on it from synthesis to detailed
placement (``make place`` then ``make flow-report``, eight threads, 18 minutes
in all), in a build folder of its own.

::

    Floorplan: cells and macros 22708.5 um2, core 245.268 x 174.690 um, die 247.428 x 176.850 um
    [INFO IFP-0104] Effective utilization:                0.530
    Scan stitch: chain 0 has 1642 flops
    worst slack      -181.0 ps
    total negative slack  -201712.7 ps
    violating endpoints  4604
    -181.0       1  tag_work/D
    -166.9     512  u_sgl.staging_q[*]/D
    -150.8      55  u_rob.g_macro[*].u_sram.u_macro/raddr_in[*]
    Total          5562786       2127064           38.24%            12 /  9 / 821

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Synthesised cells
     - 110,509
     - 107,453
   * - Placed standard cells
     - 114,880
     - 111,688
   * - Standard-cell area
     - 18,296 um2
     - 17,926 um2
   * - SLVT share
     - 13.7%
     - 13.2%
   * - Setup WNS at SS
     - -75.7 ps
     - -181.0 ps
   * - Setup TNS at SS
     - -133.0 ns
     - -201.7 ns
   * - Violating endpoints
     - 4,043
     - 4,604
   * - Hold WNS at FF (ideal clock)
     - -11.9 ps
     - -13.0 ps
   * - Global-route overflow
     - not run
     - 821

The slot writes fell from first place to -125 ps, as intended, but placed
timing got worse overall. The new leaders are a root clock-gate enable flop
(``tag_work``, about 25 cells from the order unit's ring-room register) and the
512-bit staging register of the ring copy, whose load select comes from the
completion path through 12 cells and then fans out over the die. The
synthesis estimate saw neither, because both paths are mostly wire and
buffering: on the staging path about 470 ps of the 1,090 ps are buffers driving
512 loads. Ideal-clock synthesis slack is no guide for these paths, so the
next change registers both decisions a cycle earlier.

Global routing ends with 821 overflows after its extra iterations, most of
them on M4 and M6 around the region-table macros and the ingress tail
register. Detailed routing is not started at this state.

As a control we ran the same committed flow on commit 0045871, the RTL just
before these changes: -193.0 ps, TNS -626.5 ns on 6,054 endpoints, 594
global-route overflows, with the walker's result totals, the reorder-buffer
read address and the slot writes at the top. The -75.7 ps of r04 came from a
work tree and a flow state that no commit holds, so it does not compare; the
committed RTL of r05 is 12 ps better than its predecessor on the same flow.
