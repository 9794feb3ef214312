r25: the closing ECO with its slew guard, and three ways to route it
====================================================================

Run r24's delay cells drove up to 13 clock pins each and gave them 149.8 ps
of slew at SS. This run reran the closing ECO stage on run r23's route
repair database, by hand in a build folder of its own, with the fixes that
r24 and its review asked for: a clock-pin slew guard of 60 ps at SS on the
band cells, ``BUFx4`` among them and a second cell ahead of the first, hold
buffers that may also become shorter delay cells, and the supply rules set
again once the database is read from the DEF. The stage's first session ran
the code of commit a6d1411 but for the ``global_connect`` that it adds before
writing the DEF (the load session sets the rules instead), and its route was
then tried three ways, the last with the route and load sessions of commit
c450284. It is a development build, not a clean-checkout sign-off run.

The stage before its route
--------------------------

Four threads, beside r24's sign-off run, 49 min 15 s, 5.9 GB peak::

    band: skew_829220 (BUFx4_ASAP7_75t_L) at 13 registers on clknet_2_2__leaf_u_batcher.u_port_gate.u_icg_split1_gclk, 113.9 to 80.0 ps from the mean, clock slew 36.5 ps
    band: skew_929221 (HB4xp67_ASAP7_75t_L) at 13 registers on clknet_2_2__leaf_u_batcher.u_port_gate.u_icg_split1_gclk, 80.0 to 18.8 ps from the mean, clock slew 36.6 ps
    after the clock delay cells: max worst -137.2 ps, total -1746.1 ps
    after the clock delay cells: min worst -22.9 ps, total -50.9 ps
    after hold repair at the delayed registers: min worst 0.3 ps, total 0.0 ps
    after the clock delay cells: port registers at SS up to 45.8 ps from the mean of 509.3 ps (u_cmd_in.arrival_q$_DFF_P_), 0 of 1815 over 50 ps
    after the clock delay cells: port registers at FF up to 23.5 ps from the mean of 270.9 ps (rob_write_data\[223\]$_DFF_P_), 0 of 1815 over 50 ps
    faster_flavour pass 4, 5 swapped: max worst -17.9 ps, total -34.0 ps
    stronger pass 4, 1 swapped: max worst -17.8 ps, total -18.3 ps
    closing ECO: 58 new or resized cells, 38 flavour swaps (7 in the clock tree), 16 clock delay cells
    closing ECO: 104 wires removed, 125 changed nets to route, 645 unchanged nets to restore

The slew at the delayed clock pins stays at or below 53.0 ps at SS, and the
large delays now come from an ``HB4xp67`` ahead of a ``BUFx4``. The launches
of the delayed registers still lose the delay (TNS -1,342.7 to -1,746.1 ps
after the cells), which the swaps mend only in part (review Y1).

Routing it
----------

.. list-table::
   :header-rows: 1

   * - Route
     - Nets held
     - Result
   * - every other net held as special wiring
     - 128,651
     - violations by iteration 300, 35, 29, 26, 26, then 2 to 9 on M2
       (end-of-line and spacing against held wires) for 23 more iterations;
       stopped after 27 minutes
   * - nets sharing a 1 um square with a new net's guides kept as routed
       nets
     - 114,282 (14,369 kept)
     - iteration 0 at about 4 minutes for each tenth of the die, 3,211
       violations after three tenths, 38.5 GB; stopped
   * - no net held
     - 0
     - violations by iteration 418, 18, 1, 0; 1 h 04 min 51 s at 14 threads
       (pin access 10 min, routing 51 min 20 s), 48.8 GB peak

The first two were stopped, and the stage now holds no net by default. With
no net held, the router visits the whole die in its first two iterations,
as route repair's route does, so this route costs about as much as route
repair's (1 h 00 min in run r23) however few nets changed, and its memory
is a whole route's. The two held routes were run beside other work (six
threads each); the third ran alone.

Reading the spliced DEF, with the guides and the supply rules, and
extraction took 7 min 27 s, and the final stage 1 min 32 s. The final
database holds 126,538 standard cells besides fill, decap and taps::

    after the closing ECO: max worst -17.8 ps, total -38.8 ps
    after the closing ECO: min worst -0.0 ps, total -0.0 ps

Sign-off
--------

The final stage's database and netlist and the GDS streamed by the flow's
commands were judged by ``signoff run -j 4 --only slack,grid,lvs,electrical``
(1.6d), 13 min 26 s::

    FAIL  grid         7 of 8 items passed, 152 s
            fail pending/*: nothing fails under the pending row quinault_sqp:grid: remove the row
    PASS  lvs          7 of 7 items passed, 586 s
    PASS  electrical   13 of 13 items passed, 802 s
    OPEN  slack        33 of 36 items passed, 806 s
            fail setup/func/SS: -0.017809 ns (at least 0), slot_valid[2]$_SDFF_PP0_/QN to u_order.held_q[4]$_DFF_P_/D; 4 of 55356 endpoints miss, by 0.03766 ns in all
            fail hold/func/FF: -2.1e-05 ns (at least 0), u_slots.g_entry[19].entry[215]$_DFF_P_/QN to u_fetch.data_address_q[23]$_DFF_P_/D; 1 of 55354 endpoints miss
            fail hold/scan_shift/FF: -2.1e-05 ns (at least 0), the same path

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24
     - r25
   * - setup at SS (sign-off)
     - -137.2 ps, 35 endpoints
     - -30.5 ps, 7 endpoints
     - -17.8 ps, 4 endpoints, -0.038 ns
   * - hold (sign-off)
     - +0.3 ps
     - met
     - -0.02 ps at FF, 1 endpoint, both modes
   * - grid
     - pass (r21)
     - fail, supply rules lost
     - pass
   * - lvs, electrical
     - pass
     - pass
     - pass
   * - port band at SS and FF (stage's measure)
     - 116.3, 61.3 ps
     - 45.7, 23.7 ps
     - 45.8, 23.5 ps

The grid row of the pending list is removed. The hold miss of 0.02 ps is
on a path that the stage did not touch, timed against parasitics from the
new route; the stage's hold guard works on the figures before its route.

Not run on this layout: drc, ir, routing, clocks (so the band at TT and the
clock-pin slew at TT are unmeasured on an ECO layout), equiv, gatesim, rtl,
the SDC audits and the own scripts, for lack of time in the session. The
launches of the delayed port registers (review Y1) remain the worst paths.

Whole sign-off run
------------------

The next session judged the same final database, netlist and GDS with a
whole ``signoff run -j 9`` (1.6d), 1 h 49 min::

    PASS  grid         7 of 7 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  electrical   13 of 13 items passed, 998 s
    OPEN  slack        33 of 36 items passed, 1006 s
    PASS  lvs          7 of 7 items passed, 1015 s
    PASS  gatesim      24 of 24 items passed, 1857 s
    FAIL  ir           2 of 3 items passed, 1904 s
            fail pending/*: nothing fails under the pending row quinault_sqp:ir: remove the row
    FAIL  drc          3 of 4 items passed, 2309 s
            fail pending/*: nothing fails under the pending row quinault_sqp:drc: remove the row
    PASS  routing      5 of 5 items passed, 3086 s
    FAIL  rtl          7 of 8 items passed, 3780 s
            fail pending/*: nothing fails under the pending row quinault_sqp:rtl: remove the row
    OPEN  clocks       8 of 10 items passed, 6515 s
            fail port_skew/func/SS/core_clk: 0.067621 ns (at most 0.05), u_slots.length_q[8][2]$_DFF_P_/CLK at 0.405, mean 0.4726; 5 of 1845 port registers over
            fail port_skew/func/TT/core_clk: 0.050916 ns (at most 0.05), u_slots.length_q[8][2]$_DFF_P_/CLK at 0.3046, mean 0.3555; 1 of 1845 port registers over
    SIGNOFF FAIL quinault_sqp (not signed off): 23 passed; failed: rtl, ir, drc; open: slack, clocks, record

``drc`` (on 90 of 450 windows), ``ir`` and ``rtl`` pass on this layout, and
fail only because their pending rows still stood, so the rows are removed.
The route with no net held left no corner-to-corner marker (review Y5). The
``rtl`` proof leaves 63 of 82,268 compare points to 20,000 random cycles,
among them the ring macros' address inputs, and finds no difference, where
run r24 reported 33 registers.

The band is open at SS and TT. Its worst register, ``u_slots.length_q[8][2]``,
drives ``scan_out[7]``: sign-off counts the registers at scan ports among
the port registers (1,845 of them), and takes each register's latency
midway between its early and late arrival at the corner, against the mean
of all registers' latencies (472.6 ps at SS). The closing ECO's measure
leaves out the scan-port registers (1,815) and compares late arrivals with
their mean (509.4 ps), which is why it read 45.7 ps. FF passes at 44.1 ps,
and the clock-pin slew at TT passes at 47.2 ps.

