r21: the first detailed route of the current RTL to its end, and a development sign-off run on it
=================================================================================================

This run continued run r20's build folder on the same machine. Its stages up
to the tree are those of commit 4a3a96a, its global-route stage that of
d926934 (run r20), and its detailed-route stage that of 8b84b79, whose
command is d926934's with the extraction moved after the save. The route
repair stage of 3d73eef then ran on the routed database and stopped (see
below), so the final stage of 3d73eef was run by hand on the detailed
route's database, with the route repair's input linked to it, and the GDS
was streamed by the flow's own commands, by hand. ``signoff run`` (1.6d) then
ran on that layout with ``-j 9`` into a development folder, beside the own
scripts on four threads. It is a development build, not a clean-checkout
sign-off run, and its final database skipped route repair.

Detailed route
--------------

The committed stage ran at 14 threads on the global-route stage's database
of run r20 and ended with no violation::

    pin access                     6 min 44 s      2.2 GB
    iteration 0   45,223 violations   26 min 47 s   43.8 GB peak
    iteration 1    7,279              35 min 08 s   47.8 GB peak
    iteration 2    5,809              23 min 43 s
    iteration 3      173              11 min 23 s
    iteration 4        5               1 min 25 s
    iterations 5 and 6   1              25 s
    iteration 7        0                  47 s
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 20:17:49, elapsed time = 01:39:51, memory = 40723.34 (MB), peak = 47808.50 (MB)

The process's resident peak (VmHWM) was 48.96 GB on a machine of 47.2 GB:
0.6 GB went to swap in the second iteration, and the iteration's pace did
not fall. The stage with its extraction took 1 h 50 min. The last markers
were M3 spacing between signal nets and the VSS rails beside the reorder
macros (x 179 to 217 µm, y 6 to 16 µm) and in the ring channel (x 44.6,
y 91.2 µm).

Stage times
-----------

Wall-clock times of this run and of run r20's stages that it continued,
against the five hours that a clean-checkout ``make signoff`` of this level
has to fit:

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - synthesis to detailed placement (r20)
     - 8
     - 35 min 52 s
   * - tree and its repair (r20)
     - 8
     - about 50 min
   * - global route and its repair (r20)
     - 8
     - 64 min
   * - detailed route with extraction
     - 14
     - 1 h 50 min
   * - route repair, stopped at DRT-1231
     - 14
     - 25 min (not ended)
   * - fill and final database, GDS
     - 14
     - 3 min
   * - ``signoff run``
     - 9
     - 1 h 48 min (SDC audits of the ports the longest)
   * - own scripts beside it (idle power the longest)
     - 4
     - 66 min

So the stages alone took about 4 h 25 min before route repair and the
sign-off run, which leaves too little of the five hours for both; the
detailed route and the global-route stage are the largest.

Memory and the allocator
------------------------

Before the stage, three probes of its first iteration (seven threads each,
same database) tested whether the memory of the first iteration is heap
fragmentation rather than data:

.. list-table::
   :header-rows: 1

   * - Allocator
     - Pin access
     - Resident memory
   * - glibc, as run (run r20 probe)
     - 14 min, 3.8 GB
     - 15.7 GB at 4 min into iteration 0, 27.0 GB at 9 min
   * - jemalloc (``LD_PRELOAD``)
     - 10 min 29 s, 1.0 GB
     - 28.4 GB about 7 min after pin access; stopped
   * - glibc, ``MALLOC_MMAP_THRESHOLD_=131072``
     - 14 min 03 s, 1.0 GB
     - 24.3 GB about 8 min after pin access; stopped
   * - glibc, ``MALLOC_ARENA_MAX=2``
     - not ended after 40 min
     - stopped

Both other allocators lowered pin access's memory to a quarter but gave the
same growth in the first iteration, so that memory is the router's data, not
fragmentation, and the flow keeps the default allocator. Two arenas made
pin access at least three times slower. The growth comes in the first 30% of
the iteration's work regions, which cover the die once, and then flattens.

Timing on the routed database
-----------------------------

The stage's extraction, read at SS and FF by the flow's STA (5% derates, the
specification's uncertainty), gave::

    detail_route: max worst -96.6 ps, total -9526.9 ps
    detail_route: min worst 1.4 ps, total 0.0 ps

against -63.7 ps (-1.9 ns) and +11.3 ps after the global-route stage: the
detailed route took 33 ps from the worst setup slack and 7.6 ns from its
total. Of the 400 worst setup endpoints, 80 are clock-gate enables, 26 macro
inputs and 294 register inputs. The two classes at the top:

- Clock-gate enables (review T1), worst ``_182811_/ENA`` at -96.6 ps: the
  gate's clock arrives at 373.7 ps at SS against 562.6 ps at its launching
  register, so the enable loses 189 ps of the cycle, and the gate's setup
  takes another 53.5 ps.
- The reorder macros' read enables, worst ``u_rob.g_macro[7]...ren_in`` at
  -90.5 ps: the capture clock reaches ``rclk`` at 364.1 ps against 558.0 ps
  at the launching register. The tree's late arrivals at the macros' clock
  pins (SS) are 407.6 to 564.3 ps: reorder macros 5 to 7 at 417 to 418 ps,
  0 and 1 at 471 to 474, 2 to 4 at 498 to 502, the ring macros at 516, the
  context macro at 564 and the region macros at 408, where the tree stage
  aims at 480 ps for the reorder macros and 400 for the region macros
  (``clock_macro_lead``). So the tree's balance of macros 5 to 7, set on
  placement parasitics, is about 60 ps early once routed.

Route repair
------------

The route repair stage (3d73eef) repaired setup by sizing only, from
-96.6 ps (-9.5 ns) to -64.7 ps (-3.5 ns) on its estimate, with 891 cells
resized (227 up, 664 to another threshold voltage), and hold on 115
endpoints with about 110 delay cells; 1,955 nets lost their wires. Its
detailed route then stopped at 20% of the first iteration::

    [ERROR DRT-1231] Pin u_slots.g_entry\[17\].entry\[31\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin cap_tdata\[89\]$_DFF_P_/SE does not have access point
    Error: route_repair.tcl, 98 DRT-1231

Both pins lie on nets that the stage had not touched. The stage now removes
the wires of the nets that the router names and routes again, and after two
such runs removes every wire and routes from the kept guides (3dacdfb); that
has not yet run on the block. The stage also saves its database before its
extraction now (3d73eef), as the detailed-route stage does.

Development sign-off run
------------------------

``signoff run -j 9 signoff/quinault_sqp.toml`` (1.6d) on the final database,
GDS and synthesised netlist of this run, with the pending list of the commit
before this record. Results by check, with the time at which each ended::

    PASS  lock, placement, size, structure, design, bench, grid, coverage, crossings,
          parasitics, corners, macros, power, mutants
    FAIL  equiv        4 of 6 items passed, 732 s
    FAIL  lvs          7 of 8 items passed, 1039 s    (only: nothing fails under its pending row)
    OPEN  electrical   7 of 13 items passed, 1067 s
    OPEN  slack        35 of 36 items passed, 1079 s
    FAIL  gatesim      19 of 24 items passed, 1672 s
    FAIL  ir           2 of 3 items passed, 2436 s    (only: nothing fails under its pending row)
    FAIL  drc          3 of 4 items passed, 2643 s    (only: nothing fails under its pending row)
    OPEN  rtl          4 of 6 items passed, 3013 s
    FAIL  routing      5 of 6 items passed, 3532 s    (only: nothing fails under its pending row)
    PASS  exceptions, constrained, sdc, goals              6462 to 6467 s
    OPEN  clocks       7 of 10 items passed, 6465 s
    FAIL  record       24 of 30 items passed (figures differ from r11's runs/signoff.csv)
    SIGNOFF FAIL quinault_sqp (not signed off): 18 passed; failed: gatesim, equiv, routing, ir,
    drc, lvs, record; open: rtl, slack, clocks, electrical

So routing, DRC, LVS and static IR drop pass on this layout, and their
pending rows are removed:

- ``routing``: no open, no short, layers M2 to M7 for signals.
- ``drc``: the deck ran on 90 of the die's 450 windows; 114,046 markers lie in
  17 rules that stock blocks break too and are not judged.
- ``lvs``: the GDS's metal and vias traced to the cells' pins (the kit has no
  LVS deck); the four SRAM views are black boxes with their LEF pins.
- ``ir``: 1.20% on VDD and 1.33% on VSS, each SRAM at 2 mW, static, over the
  M9 pin shapes.

The failures:

- ``slack``: setup -96.6 ps at SS in func (452 of 55,356 endpoints,
  -9.524 ns), the same worst path and figure as the flow's STA above. Every
  other item passes: hold at SS, TT and FF in both modes, output hold, setup
  at TT and FF, scan shift.
- ``electrical``: slew over the limit on 1,012 pins at SS in func (worst
  ``_183034__split14/SE``, 1.261 ns against 0.32), 555 at TT and 569 at FF,
  and the same at SS in scan shift.
- ``equiv``: ``u_sgl.walk_sgl[16]`` and the ring's ``wd_in[16]`` differ from
  the synthesised netlist (below).
- ``gatesim``: every run passes on the synthesised netlist; on the final
  netlist five of the twelve runs (random with two seeds, r2, reset, vectors)
  fail from every start, first at cycles 219 to 1,953, from the same fault.
- ``clocks``: the port-register band misses at every corner: 86.5 ps at SS
  (275 of 1,845 port registers over 50 ps), 65.4 ps at TT and 54.3 ps at FF
  (3 over each), worst ``u_capsule.read_q[2]`` at 384.3 ps against a mean of
  470.8 ps at SS. The clock-pin slew at TT passes: 49.2 ps, 0 of 26,472 pins
  over 60 ps, with the tree's spacing rules removed (review W2).
- ``record``: this run was not recorded (no ``--record``), and its figures
  differ from run r11's in runs/signoff.csv: setup -96.6 against -536.5 ps,
  hold +1.4 against -312.7 ps, cell area 20,353 against 19,536 um2, wire
  1,278 against 1,323 mm, power 118.0 against 113.3 mW.
- ``rtl``: 8 of 26,708 registers and 1 of 1,922 macro inputs: the fault's
  register and macro input, and ``u_packer.b_row_q[0]`` to ``[6]`` unmatched,
  whose RTL partners ``u_packer.open_q[504]`` to ``[510]`` synthesis no longer
  keeps (with ``open_q[511]`` and ``b_wrap_mask_q[63]``); not yet analysed. 63
  registers are undecided.

The survivor of the mutants is again the inverted generation reset of slot 4.

Own scripts
-----------

Run by hand with the commands of the flow's own-check rules, on the final
database and netlist:

- floorplan and pin edges: PASS, utilisation 53.36%, outline 1.3985:1, 0 of
  1,720 ports off their edge;
- SLVT share: PASS, 12.52% of 124,440 standard cells (11.87% with fill,
  decap and tap cells);
- four-state reset: PASS, all 8 control outputs known in each of 500 cycles;
- scan shift: PASS, 16 of 16 chains shift correctly, longest 1,655 flops
  (build 3,037 s, simulation 493 s);
- idle power: PASS, idle 4.904 mW is 13.93% of the workload's 35.209 mW of
  standard-cell power at TT (limit 15%); no clock gate's clock runs in the
  idle window (0 of 1,066); 3,940 s, of which 3,324 s building the simulator.
  The netlist carries the scan order fault above (one functional net), so the
  figure is that of this database, not of a correct one.

Flow faults found
-----------------

- ``equiv`` found one register (``u_sgl.walk_sgl[16]``) and one macro input
  (the ring's ``wd_in[16]``) that differ from the synthesised netlist. The
  NOR gate behind them takes ``u_region.walker_request_address[16]`` through
  a buffer in the synthesised netlist and on every database up to the tree,
  and ``u_slots.g_entry[0].entry[218]`` from the tree's repair stage on. The
  scan order script, which regroups the chains by clock leaf in that stage,
  walked back from each ``scan_out`` port to the buffer nearest the last
  flop and moved that buffer's input to the new last flop. Here that buffer
  (``load_slew14043``, from the electrical repair) also drove the NOR gate
  and another gate, so the functional net moved with the chain. The script
  now stops at the nearest buffer that drives nothing but the path, or at the
  port (6f1c7c2), and checks its own restitch (5fd6a8b): every input pin off
  the scan paths keeps its driver, and each moved chain end reaches its port
  through buffers that drive nothing else. On the tree database of run r20
  the fixed script moves 9 chain ends and no other pin; a copy with the old
  walk moves ``load_slew14043/A`` instead of ``wire14042/A``, and the guard
  stops it (``make scan-order-bad-input``). The fix has not yet run through
  the whole flow.
- The tree stage's gate copies take their original's SE net, which the
  repairs after the tree leave alone, because ``scan_en`` is constant under
  case analysis: 610 gate SE pins were at up to 1.26 ns of slew at SS
  (limit 320 ps). The repairs after the tree and at global route now run the
  scan-enable repair with the case lifted, as the timing repair stage did.
- 449 other pins were over the slew limit at SS after the route, most by
  under 30%, the worst 416.9 ps at a gate enable. Electrical repair after the
  tree now keeps 25% of the slew and 20% of the capacitance limit in hand.
- The global-route stage now repairs setup to a margin of 35 ps, the loss
  seen in the detailed route. These three are in 3dacdfb.
- A trial of the tree's repair stage with these fixes (from the tree database,
  eight threads) was stopped in its hold repair after 48 minutes to free the
  machine at the end of the session; it gave no figure, so the fixes have not
  been shown on the block.
- ``make signoff`` ran the ECO revision's script, whose detailed route holds
  the whole die's router data as the base's does, beside the base's sign-off
  run; this run's sign-off and own scripts alone used 46 GB and 20 GB of
  swap. The ECO's database and GDS are now built first (9185b71).
