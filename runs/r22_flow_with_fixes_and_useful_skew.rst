r22: the flow from the floorplan with run r21's fixes, and useful skew on the routed tree
========================================================================================

This run rebuilt the block in the build folder of run r21 on the same
machine, from the floorplan on, with the flow of commit 5107c4d: the scan
order fix and its restitch check, the scan-enable repair after the tree and
at global route, the electrical margins, the global-route stage's setup
margin of 35 ps and the route repair's handling of DRT-1231. Synthesis was
unchanged (same content hash). Every stage ran through ``make`` at 14
threads up to the detailed route. Route repair, with the useful skew of
commit 3fe0244, ran by hand on the routed database, because that commit
changes the flow's settings and ``make`` would otherwise have rebuilt every
stage. It is a development build, not a clean-checkout sign-off run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - floorplan to detailed placement
     - 14
     - 35 min 03 s
   * - clock tree
     - 14
     - 8 min 47 s
   * - tree repair (with the scan-enable repair)
     - 14
     - 39 min 00 s
   * - global route and its repair (35 ps margin)
     - 14
     - 69 min 05 s
   * - detailed route with extraction
     - 14
     - 2 h 02 min 51 s (the route 1 h 50 min 32 s)
   * - route repair (useful skew, sizing, hold, incremental route)
     - 12
     - stopped after 1 h 19 min, in its detailed route

The stages to the detailed route took 4 h 35 min, against about 4 h 25 min
in runs r20 and r21, which ran placement and the tree at eight threads. The
tree repair and the global-route stage are serial for most of their time and
gained nothing from the extra threads, and the detailed route took 11 minutes
longer than in r21.

Detailed route
--------------

It ended with no violation, as in run r21, after eight iterations::

    pin access                        7 min 26 s
    iteration 0   45,599 violations   32 min 04 s   44.1 GB peak
    iteration 1    7,460              35 min 24 s   47.8 GB peak
    iteration 2    5,769              25 min 31 s
    iteration 3      196              11 min 42 s
    iterations 4 to 7   8, 5, 5, 0     5 min 36 s
    [INFO DRT-0267] cpu time = 22:44:46, elapsed time = 01:50:32, memory = 39718.12 (MB), peak = 47781.09 (MB)

The process's resident peak was 48.9 GB, 1.0 GB of it in swap, with nothing
else running on the machine from iteration 0 on (a timing trial of 4 GB was
stopped to make room).

Timing by stage
---------------

The flow's STA at SS and FF after each stage (placement parasitics up to the
global route, then global-route and extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - after the tree
     - -373.7 ps
     - -93.2 ns
     - -169.5 ps
   * - tree repair (3,384 hold buffers)
     - -113.4 ps
     - -17.3 ns
     - -15.1 ps
   * - global route, before its repair
     - -119.8 ps
     - -32.3 ns
     - -9.4 ps
   * - global-route stage, after its repair (483 hold buffers)
     - -96.0 ps
     - -4.0 ns
     - +7.9 ps
   * - detailed route (extracted)
     - -175.6 ps
     - -6.9 ns
     - +1.0 ps
   * - useful skew, before the new nets are routed
     - -103.3 ps
     - -2.5 ns
     - -32.6 ps
   * - route repair, extracted
     - not reached
     - not reached
     - not reached

The global-route stage repaired to the new 35 ps margin and still ended at
-96.0 ps, worse than the -63.7 ps of run r20, whose tree repair lacked the
scan-enable repair. The detailed route then lost 80 ps on one path, the
worst of the sign-off run below::

    u_sgl.walk_fill_q[3]$_SDFF_PP0_/QN to u_fetch.data_ones_q[1]$_DFF_P_/D   -175.6 ps
      place8193/Y (BUFx5_ASAP7_75t_L)    fanout 19, 40.9 fF, 94 ps slew   135.2 ps
      hold27722/Y (HB4xp67_ASAP7_75t_L)  8.1 fF, 123 ps slew              162.6 ps

A hold buffer of the global-route stage sits on this setup path and drives
8.1 fF of routed wire with the weakest delay cell, so the route added most
of its delay there. The capture register is clocked through the leaf gate
``_182458_``, whose enable was the worst endpoint before the useful skew.

Useful skew on the block
------------------------

The route repair stage's new step (3fe0244) ran first on this database::

    useful skew: 195 cells at 114 of 138 clock inputs behind setup misses
    useful skew: 73 cells for port registers before the band
    useful skew: 2 tree delay cells swapped for earlier launches
    after useful skew, before the new nets are routed: max worst -103.3 ps, total -2465.8 ps
    after useful skew, before the new nets are routed: min worst -32.6 ps, total -3668.0 ps

The elements that stopped did so at the hold guard (-25 ps at FF) in most
cases and at the launch guard in the rest. The step's band figures of this
run counted the clock gates on port paths as port registers, which the
sign-off check does not, so they are not comparable with its band (617 of
1,845 over 50 ps at SS before the step, 89 after); the script has left the
gates out since.

After the step the stage resized 436 cells (125 up, 311 to another threshold
voltage) for 145 setup endpoints, added 691 hold buffers for 1,079 hold
endpoints, and removed the wires of 1,919 nets. Its detailed route then
found access for every pin (no DRT-1231 this time, so the new fallback of
``detailed_route_change`` did not run), but it rerouted much of the die::

    pin access                       10 min 15 s
    iteration 0    7,130 violations  29 min 56 s   44.7 GB peak
    iteration 1    5,287 at 50%      stopped

It was stopped at half of its second iteration, 1 h 19 min into the stage,
to land this record within the session, so the stage saved no database and
the useful skew has no routed or sign-off figure yet. Its first iteration
alone took as long as the full route's, because the cells at 187 clock
inputs and the 691 hold buffers touch nets all over the die; an hour of
route repair does not fit the five hours either.

Before the block, the step was tried on run r21's routed database with
timing only (no route of its cells), one thread. The first version put its
cells at the macros' clock pins, where an ``HB4xp67`` added 362 ps at SS and
161.8 ps at FF, and hold fell to -248.2 ps; it now goes ahead of the macro's
own clock buffer (about 60 ps). With that fix and before the review's fixes
the delays took setup from -96.6 to -86.2 ps and TNS from -9.5 to -2.7 ns in
16 minutes. A version that also swapped tree delay cells crashed in OpenSTA
(signal 11 in ``Properties::getProperty``), because path objects die at the
next search; the endpoints are now taken out of the path list first, and the
swap pass runs on two small cases (``make useful-skew-cases``), not yet on
r21's database.

The layout picture of this run (doc/images/r22_routed.png) is drawn from the
detailed route's GDS.

Sign-off on the detailed route's layout
---------------------------------------

The final stage of this commit was run by hand on the detailed route's
database, the GDS streamed by the flow's commands, and ``signoff run -j 3
--only slack,electrical,equiv,gatesim,rtl`` (1.6d) judged that layout beside
the route repair::

    FAIL  equiv        6 of 7 items passed, 120 s    (only: nothing fails under its pending row)
    FAIL  electrical   13 of 14 items passed, 1344 s (only: nothing fails under its pending row)
    OPEN  slack        35 of 36 items passed, 1358 s
          fail setup/func/SS: -0.17561 ns, u_sgl.walk_fill_q[3]$_SDFF_PP0_/QN to
          u_fetch.data_ones_q[1]$_DFF_P_/D; 277 of 55356 endpoints miss, by 6.911 ns in all
    FAIL  gatesim      24 of 25 items passed, 1706 s (only: nothing fails under its pending row)
    rtl          stopped after 49 minutes, no figure

So the scan order fix holds on the block: ``equiv`` and ``gatesim`` pass
(every one of the bench's twelve runs on the final netlist), and their
pending rows are removed. ``electrical`` passes at every corner in both
modes: the scan-enable repair and the margins cleared the 1,012 slew misses
of run r21, and its row is removed. Hold passes at SS, TT and FF in both
modes, output hold included. Setup at TT and FF and in scan shift passes.
``rtl`` was stopped after 49 minutes, with no figure, because the machine
had put 15 GB in swap beside route repair's detailed route and that route had
almost stalled. ``clocks`` (with the SDC audits, about 1 h 45 min) was not
run on this layout, so the port-register band after the route has no
sign-off figure in this run.

Not run or not checked
----------------------

- The whole sign-off run, with ``clocks``, ``drc``, ``lvs``, ``ir`` and the
  rest, on either layout of this run.
- The own scripts on either final database.
- A clean-checkout ``make signoff``; the run would take about 4 h 35 min to
  the detailed route, about an hour of route repair and 1 h 48 min of
  sign-off, against the 5 hours that the whole clean-checkout run has to fit.
- The ECO revision on this base.
