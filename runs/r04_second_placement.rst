r04: placed timing after the first RTL fixes
============================================

The RTL of 07:07 (between commits e1b5835 and 0045871), through the same flow
as r03. Synthesis gave 110,509 cells (101,159 without buffers and ties),
26,238 flip-flops and 592 clock gates; after repair and detailed placement the
design holds 114,880 standard cells in 18,296 um2, 13.7% of them SLVT.

::

    worst slack       -75.7 ps
    total negative slack  -132958.4 ps
    violating endpoints  4043

    worst   count  endpoint
    -75.7    2385  u_slots.g_entry[*].entry[*]/D
    -75.5      60  u_slots.kind_q[*][*]/D
    -75.2       1  _189714_/ENA
    -70.2      80  u_slots.code_q[*][*]/D
    -65.3      30  u_sgl.result_code_q[*][*]/D
    -64.8       5  free_tag[*]/D
    -64.2      58  u_fetch.data_address_q[*]/D

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Setup WNS at SS
     - -181.5 ps
     - -75.7 ps
   * - Setup TNS at SS
     - -571.3 ns
     - -133.0 ns
   * - Violating endpoints
     - 4,266
     - 4,043
   * - Hold WNS at FF (ideal clock)
     - -14.1 ps
     - -11.9 ps

The slot writes still lead, now with the walker's result fields and the slot
clock-gate enables close behind. The walker-to-slot rewrite is the next RTL
change: its outputs are registered and the slot is written a cycle later,
which costs nothing on the keyed path because the walker does not serve
commands with the descriptor in the entry.
