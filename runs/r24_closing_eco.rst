r24: the first closing ECO on run r23's routed database
========================================================

Run r23 left setup at -137.2 ps, through hold buffers that route repair had
timed with no wire, and the port registers up to 116.3 ps from the mean clock
arrival. This run put a closing ECO stage (commit a6d1411, without its
supply-rule fix) on r23's route repair database by hand, in a build folder
of its own: clock delay cells at early port registers, Vt swaps at late
ones, hold-guarded swaps on the failing paths, and a route of the changed
nets with every other net held. The final stage and the GDS followed by the
flow's commands, and ``signoff run -j 9`` (1.6d) judged the layout until it
was stopped after 1 h 04 min. It is a development build, not a
clean-checkout sign-off run.

The stage
---------

Before its route, the stage ran 31 min at eight threads (mostly on one),
5.9 GB peak::

    after route repair: max worst -137.2 ps, total -1342.7 ps
    after route repair: port registers at SS up to 116.3 ps from the mean of 509.4 ps (accept_valid$_SDFF_PP0_), 60 of 1815 over 50 ps
    after the clock delay cells: port registers at SS up to 45.7 ps from the mean of 509.4 ps (u_cmd_in.arrival_q$_DFF_P_), 0 of 1815 over 50 ps
    after the clock delay cells: port registers at FF up to 23.7 ps from the mean of 270.9 ps (accept_valid$_SDFF_PP0_), 0 of 1815 over 50 ps
    buffer_for pass 1, 20 swapped: max worst -88.9 ps, total -766.4 ps
    faster_flavour pass 4, 3 swapped: max worst -17.9 ps, total -25.9 ps
    stronger pass 1, 6 swapped: max worst -17.8 ps, total -17.8 ps
    closing ECO: 45 new or resized cells, 41 flavour swaps (7 in the clock tree), 13 clock delay cells
    closing ECO: 77 wires removed, 95 changed nets to route, 682 unchanged nets to restore

Hold stayed at +0.3 ps. The clock delay cells cost TNS (-1,342.7 to
-1,936.7 ps), since the registers that they delay launch tight paths
(review Y1).

A first try of the route, before the restore step existed, found 530 nets
without wires where the stage had unwired 66: the incremental global route
takes the wires off every net of a swapped cell, undone trial swaps
included. It was stopped at 1,922 violations after iteration 0. The stage
now gives the 682 unchanged ones their wiring back from a DEF written
before the ECO.

The held route, read from the DEF, held 128,678 nets and routed the 95 at
twelve threads in 19 min 08 s, 21.1 GB peak, with no crash on writing back::

    pin access                                   about 8.5 min
    violations by iteration   286, 31, 22, 21, 21, 0

Reading the spliced DEF and extraction took 5 min 53 s, the final stage
1 min 17 s::

    after the closing ECO: max worst -30.5 ps, total -124.7 ps
    after the closing ECO: min worst 0.3 ps, total 0.0 ps

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - r23
     - r24
   * - slack
     - -137.2 ps at SS, 35 endpoints, -1.343 ns
     - -30.5 ps at SS, 7 endpoints, -0.124 ns (``u_batcher.taken_count_q[0]``
       to ``u_order.held_q[3]``); hold and every other corner and mode met
   * - electrical, equiv, lvs, gatesim
     - pass
     - pass
   * - grid
     - pass (r21)
     - fail: 277,028 supply pins on no net
   * - ir
     - pass (r21)
     - error: 18 cells on no supply net
   * - drc
     - not run
     - fail: 3 M3.S.6 corner-to-corner markers (90 of 450 windows)
   * - rtl
     - not run
     - 33 of 26,664 registers' next states differ (``u_packer.a_rotate_q[0..4]``
       and 28 more), 8 macro inputs undecided

Placement, structure, bench, coverage, crossings, parasitics, corners,
macros, power and mutants passed. The run was stopped before routing, the
SDC audits, clocks and record, to make room for run r25.

The grid and ir failures have one cause: a database read from a DEF has no
global connection rules, so the final stage's fill and the stage's new
cells were tied to no supply. The stage now sets the rules again after
reading the DEF. The three DRC markers each stand between a line end of a
newly routed net and one of a held net, within about 40 nm diagonally
(review Y5): the router does not check corner spacing against held special
wiring. The ``rtl`` figure differs from run r21's (8 registers) and was not
analysed; ``equiv`` passes, so the final netlist matches synthesis.

The worst path after the ECO starts at a port register that the stage
delayed. Its clock pin saw 149.8 ps of slew at SS behind an ``HB3xp67`` that
drove 13 clock pins, so the clock-pin slew at TT would have broken its
60 ps limit as well; the stage now keeps the slew at the delayed pins under
60 ps at SS (run r25). ``clocks`` was not reached.
