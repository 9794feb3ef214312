# Quinault-SQP

Quinault-SQP is the NVMe-oF over RDMA send-queue capsule packer of a storage initiator NIC.
It takes 64-byte NVMe submission entries from the host, one per beat and tagged with one of
64 queue pairs, and sends NVMe-oF command capsules to the RDMA transport. Writes at or under a
queue pair's in-capsule threshold have their data read from host memory and byte-packed behind
the entry; every other transfer leaves with keyed data block descriptors matched against four
registered regions per queue pair. Capsules leave in command order within each queue pair, and a
doorbell announces every eight work requests or an idle queue pair. The block is one flat level
in ASAP7 at 1.0 GHz with 13 SRAM macros, and the NIC carries two instances.

![Routed layout of run r25](doc/images/r25_routed.png)

The picture is drawn from the GDS of run r25 (r23's route repair after the closing ECO stage,
final stage by hand) by flow/scripts/routed_picture.py: the eight reorder-buffer macros along the
south edge, the region table in the north-west, the ring and context macros on the west, the
standard-cell density in shades of grey, and the M7 to M9 supply straps. Signal wires are left out.

## Targets and results

The latest sign-off figures come from runs r25 and r24, development builds on this machine and not
clean-checkout sign-off runs, so none of them signs anything off. Both took run r23's route repair
database (run r22's detailed route of commit 5107c4d's stages through route repair of 3fe0244, by
hand) through the closing ECO stage and the final stage by hand: r24 with the stage of a6d1411 and
its route holding every other net, judged by `signoff run -j 9` (1.6d) until it was stopped after
1 h 04 min, before routing, the SDC audits, clocks and record; r25 with the stage's later fixes and
its route and load of c450284, judged by `signoff run --only slack,grid,lvs,electrical`. Runs r23
and r22 were judged by `signoff run --only`. Every other sign-off figure comes from run r21 (stages
to the tree of 4a3a96a, global route of d926934, detailed route of 8b84b79, final stage of 3d73eef,
whole `signoff run`), and the only clean-checkout sign-off run is the first full pass, run r11
(commit 1126391 with the content of ad7f218, RTL of the first freeze d3bf934). Figures marked "dev"
come from the flow's own reports in development builds: runs r16 (3b8094a, 8fe2ece, d3c7489,
9b3f95f), r17 (35a8659), r18 and r19 on r11's routed database (ECO of f4ee689, views of 8fd45c7,
grid of fb48e0f), r20 to r25. The function figures come from `signoff run --only
lock,design,bench,mutants,coverage` on the RTL of commit 3b8094a, and again from r21's and r24's
runs. Setup is at SS and hold at FF, with 5% derates and the specification's uncertainty. The design
is **not signed off**: r25's checks left setup and hold open, r24's left drc, ir and rtl failing or
open, and r21's whole run ended SIGNOFF FAIL (see the table and runs/r21 to runs/r25).

| target | specification | measured | source |
|---|---|---|---|
| sustained output, 512-byte inline writes at 128 cycles | at least 99.5% | 100.00% | bench, 3b8094a |
| keyed capsule latency | at most 8 cycles | 8 | bench, 3b8094a |
| throughput cases of the review (rates run) | full rate at the derived latency | all met | bench, 3b8094a |
| core clock at SS | 1.0 GHz, no negative slack at sign-off | sign-off (dev layout): -17.8 ps at SS in func after the closing ECO, 4 of 55,356 endpoints, -0.038 ns, worst `slot_valid[2]` to `u_order.held_q[4]`; TT, FF and scan shift met (r25); -30.5 ps, 7 endpoints (r24); -137.2 ps, 35 endpoints after route repair (r23); -175.6 ps on the detailed route (r22); -536.5 ps in the first pass (r11) | r25; r24; r23; r22; r11 |
| hold | no negative slack | sign-off (dev layout): -0.02 ps at FF in func and scan shift on one endpoint, output hold met (r25); met at every corner in both modes (r24, r23, r22 and r21); first pass -313 ps at FF (r11) | r25; r24; r11 |
| port registers | within 50 ps of the mean clock arrival at every corner | sign-off (dev layout): up to 86.5 ps at SS (275 of 1,845 over), 65.4 ps at TT and 54.3 ps at FF (3 over each) (r21); 304 ps in r11; dev, the closing ECO stage's own measure (not the sign-off check): 116.3 ps at SS before it, 45.7 ps at SS and 23.7 ps at FF after it (0 of 1,815 over), but with 149.8 ps of clock slew at SS at 13 delayed pins (r24), and 45.8 and 23.5 ps with the slew guard (r25, before its route) | r21; r11; r24; r25 |
| clock-pin slew | at most 60 ps at TT | sign-off (dev layout): 49.2 ps, 0 of 26,472 pins over, with the tree's spacing rules removed (r21, review W2); 234 ps in r11; dev: the closing ECO's delay cells gave 13 pins 149.8 ps at SS (r24), which its slew guard keeps under 60 ps at SS (r25, before its route) | r21; r11; r24; r25 |
| electrical | Liberty's limits | sign-off (dev layout): passes at every corner in both modes (r25, r24, r23 and r22); 1,012 slew misses at SS in r21, 3,237 in r11 | r25; r24; r11 |
| routing | M2 to M7, M8 and M9 supply only, clean | detailed route ended with 0 violations after 8 iterations, 1 h 51 min at 14 threads, 47.8 GB peak (r22; 1 h 40 min in r21); route repair's route after it also ended with 0 (1 h 00 min, 47.8 GB peak, r23), and the closing ECO's route with no net held (1 h 05 min, 48.8 GB peak, r25); sign-off `routing` passes: no open, no short (r21; not run on r22 to r25) | r22; r23; r25; r21 |
| DRC, LVS | clean | sign-off (dev layout): lvs passes after the closing ECO (r25, r24) and after route repair (r23) (metal and vias traced to the cells' pins; the kit has no LVS deck); drc fails after the closing ECO with its held route: 3 M3.S.6 corner-to-corner markers in 90 of 450 windows, between new and held line ends (r24, review Y5), and was not run on r25, whose route held no net; drc passed on r21 (114,046 markers in 17 rules that stock blocks break too, not judged); 515 markers and 727 shorts in r11 | r25; r24; r21; r11 |
| static IR drop | within 2% per rail | sign-off (dev layout): 1.20% VDD, 1.33% VSS with each SRAM at 2 mW (r21); r24 could not run it, since 18 of the ECO's cells had no supply net (fixed since, not rerun); 2.17% and 3.02% in r11 | r21; r24; r11 |
| I/O budgets (base) | 400, 450, 400, 450 ps | set by interface in the SDC; sdc, constrained and exceptions pass | r11; sdc also r17 |
| outline | rectangle 1.4:1, long sides north and south; die at most 44,000 um2 | fixed at 246.942 x 176.580 um (1.3985:1), 43,605 um2 | r16, r17 |
| starting utilisation | 53% | 53.36% of the fixed core with the synthesis of 3b8094a | r16 |
| pin edges | command west, read request and completion south, capsule and doorbell east | 0 of 1,720 ports off their edge, own script on the final database (r23 and r21) | r23; r21 |
| SLVT share | at most 28% of cells | 13.51% of 126,517 standard cells (own script, r23); 12.52% (r21); 9.80% (r11) | r23; r21; r11 |
| idle power | at most 15% of full load | own script on the final database: 14.06% (5.031 of 35.771 mW of standard-cell power at TT) (r23, dev layout); 13.93% (r21); 18.00% in r11 | r23; r21; r11 |
| power | reported | 118.0 mW at TT on the workload (r21, dev layout); 113.3 mW in r11, 84.9 mW of it in the macros | r21; r11 |
| size | about 50,000 cells (estimate) | 107,251 cells at synthesis (98,114 without buffers and ties), 125,394 standard cells after the detailed route (r22), 126,517 after route repair (r23's final database), 126,538 besides fill, decap and taps after the closing ECO (r25) | 3b8094a; r22; r23; r25 (see runs/r02) |
| scan | full scan, 16 chains, every ICG's SE on scan_en | own script on the final netlist: all 16 chains shift correctly, longest 1,655 flops (r23 and r21, dev layouts); SE of all 615 gates on scan_en (r17) | r23; r21; r17 |
| equivalence, gate-level simulation | pass | sign-off (dev layout): equiv passes, and all twelve bench runs pass on the final netlist, after the closing ECO (r24), after route repair (r23) and before it (r22); both failed in r21 from the scan order fault fixed since | r24; r23; r22; r21 |
| RTL match | pass | sign-off (dev layout): 33 of 26,664 registers' next states differ (`u_packer.a_rotate_q[0..4]` and 28 more) and 8 macro inputs are undecided, not analysed, while equiv passes on the same netlist (r24); 8 registers in r21, among them `u_packer.b_row_q[0..6]`, whose RTL loads `response_beat[6:0]`, a register only ever loaded with ones that synthesis replaces by constants | r24; r21 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control (3b8094a); passes again in r21 | 3b8094a; r21 |
| coverage | 90% of lines and branches | 99.86% of lines, 99.54% of branches | 3b8094a |
| CI | about 20 minutes | 33 min 07 s in a rehearsal of the parallel CI at 4 and 4 threads (r17) | r17 |
| ECO revision | moved read-request bus, 550 and 500 ps | dev, tried on run r11's routed database: 0.09% of standard cells disturbed (limit 3%), worst completion-input slack at 550 ps 16.2 ps at SS, 115.6 ps at TT, 169.1 ps at FF (own scripts); not yet run on a base of the current commit, and its sign-off not run | r18 (f4ee689 on r11's database) |

## Status

Closed:
- The specification (doc/spec.rst, doc/interface.rst) and the review table (doc/design_review.rst,
  R1 to R8, S1 to S16, T1 to T6, U1 to U6, V1 to V4, W1 to W3, X1 to X7, Y1 to Y5), the Python reference model, the directed cases and the
  Murphi models (`make model` passes; each fault version gives its counterexample).
- The RTL of every unit with the 13 macros at mission size and `NUM_TAGS` = 32, and the
  twelve-run testbench, every run of which passes. Coverage and mutants pass and CI runs them.
- Constraints for `func` and `scan_shift`, synthesis with leaf clock gates, and the stages
  through detailed placement with scan swap, power grid, 16 scan chains, timing-driven placement
  and timing repair.
- The outline is fixed as numbers (section Floorplan of the specification), and both revisions
  have a committed pin order (flow/pins), from which the base's pins are placed.
- Review row T2: no ready reaches a clock-gate enable. Each ready selects hold multiplexers at its
  output bank, which has an RTL clock gate of its own (section RTL freeze). Synthesis stops if a
  gate's enable still contains a ready.
- The power grid's construction fault behind the VSS drop (a rail without vias along the reorder
  macros) is fixed, and the M7 and M8 straps stand at 8 um (1.43% and 1.48% reproduced on r11's
  database).
- Hold repair takes the `HB` delay cells and is no longer capped; hold is met after the tree (r16).
- CI runs the function checks beside the flow; scan flops no longer share one tie net before
  stitching, and global placement took 21 minutes against 38 with the tie net (r17).
- The first full pass (run r11), with its figures and failures recorded by class in runs/r11.

RTL freeze is declared at commit 15d42e2 (section RTL freeze of the specification). Two changes
followed it, each citing its review row: S16 (the freed-slot case) and T2 (commit 3b8094a).

Closed in run r21 (development layout, sign-off command's figures): the detailed route reaches no
violation (1 h 40 min at 14 threads, 47.8 GB peak on a machine of 47 GB with 40 GB of swap); hold
is met at every corner in both modes; the clock-pin slew at TT is met; `routing`, `drc`, `lvs`
and `ir` (1.20% VDD, 1.33% VSS) pass on the layout, and their pending rows are removed, as is
the idle-power row (13.93% on the final database). The sign-off run took 1 h 48 min at nine
threads, most of it in the SDC audits of the 1,753 ports.

Closed in run r22 (development layout to the detailed route, sign-off command's figures): the
scan order fix holds on the block, so `equiv` and `gatesim` pass again (every bench run on the final
netlist); the scan-enable repair after the tree and the electrical margins clear every slew,
capacitance and fanout miss, so `electrical` passes at every corner in both modes; hold stays met.
Their pending rows are removed. The detailed route again ends with no violation (1 h 51 min, 47.8 GB
peak).

Closed in run r23 (development layout, sign-off command's figures): route repair with the useful
skew routes to no violation (its route 1 h 00 min, 47.8 GB peak) and keeps `equiv`, `gatesim`,
`electrical` and `lvs` passing and hold met at every corner; setup went from -175.6 to -137.2 ps
and TNS from -6.9 to -1.34 ns (35 endpoints). The stage's DRT-1231 fallback, which failed on
escaped instance names, is fixed (fc9f46a).

Closed in runs r24 and r25 (development layouts): a closing ECO stage after route repair
(flow/scripts/route_eco.tcl; the specification, section Clocking; review Y1 to Y5) takes setup from
-137.2 to -17.8 ps after its route (sign-off, 4 endpoints, -0.038 ns, r25) and the port band from
116.3 to 45.8 ps at SS in its own measure, with the clock-pin slew at its delay cells under 60 ps at
SS; `electrical`, `lvs` and `grid` pass on its layout (r25), and `equiv` and `gatesim` on r24's.
Most of its swaps change threshold flavour in place and need no new wire; the nets of its new and
resized cells (125 in r25) are routed in a session read from its DEF and spliced back.

Open (each stands in signoff/pending or below):
- No clean-checkout `make signoff` has been made on the current commit. In r22 the stages took
  4 h 35 min to the detailed route at 14 threads (placement 35 min, tree and its repair 48, global
  route 69, detailed route with extraction 123), and in r23 route repair took about 1 h 31 min
  (repair 25 min, route 60 min, extraction 6 min), before the sign-off run (1 h 48 min in r21, most
  of it in the SDC audits of the 1,753 ports), against the 5 hours that the whole clean-checkout
  run has to fit. The tree repair and the global-route stage are mostly serial; the detailed route
  is the largest single stage, and the router visits the whole die in its first two iterations
  however few nets changed, so a repair round costs nearly a route. The closing ECO stage adds
  31 to 49 minutes before its route, and its route from the DEF with no net held took 1 h 05 min
  (r25; 19 minutes for 95 nets with every other net held in r24, which left DRC markers).
- Setup: -17.8 ps at SS in func after the closing ECO (r25, 4 endpoints, -0.038 ns; r24: -30.5 ps,
  7 endpoints). The stage's band delay cells take launch slack from the port registers that they
  delay by about 90 ps, which launch into `u_order.held_q`, and the stage has no guard on those
  launches (review Y1): the band and those launches conflict, and a delay at their capture
  (`u_order.held_q`) or a launch guard that leaves the band open is the next step. Hold on r25:
  -0.02 ps at FF on one endpoint that the stage did not touch, timed on the new route's parasitics.
- The closing ECO's route: holding every other net as special wiring left three M3.S.6
  corner-to-corner markers at sign-off `drc` (r24, review Y5) and stalled at 2 to 9 violations in
  r25, so the stage now holds no net. That route reached 0 violations in 1 h 05 min at 14 threads
  and 48.8 GB (r25), about as long as route repair's own route, because the router visits the whole
  die in its first two iterations. `drc` and `ir` have not run on such a layout; `grid` passes on
  r25 with the supply rules set again after the DEF is read.
- `rtl`: on r24, 33 of 26,664 registers' next states differ from the RTL (`u_packer.a_rotate_q[0..4]`
  and 28 more) and 8 macro inputs are undecided; not analysed, while `equiv` passes on the same
  netlist. On r21, 8 registers differed, among them `u_packer.b_row_q[0..6]`, whose RTL loads
  `response_beat[6:0]`, a register without reset in the configuration unit that is only ever
  loaded with ones and that synthesis replaces by constants; driving `response_beat[7:0]` from a
  constant in the RTL would remove that mismatch, an RTL change after freeze that has not been made.
- Clocks: `clocks` last ran on r21 (86.5 ps at SS, 65.4 at TT, 54.3 at FF; clock-pin slew 49.2 ps at
  TT). The closing ECO brings the band to 45.8 ps at SS and 23.5 ps at FF in its own measure with
  the clock-pin slew under 60 ps at SS (r25, before its route); the band at TT and the sign-off
  check on an ECO layout are not yet measured.
- The own scripts pass on r23's final database (floorplan and pin edges, SLVT share 13.51%,
  four-state reset, scan shift through all 16 chains, idle power 14.06%); they were not run on r24
  or r25, and every one of them stands to be run on a clean-checkout sign-off.
- Clocks on an ECO layout, `routing`, `drc`, `ir`, `equiv`, `gatesim` and `rtl` were not run on r25.
- `record`: r21 was run without `--record`, and its figures differ from r11's in runs/signoff.csv,
  which only a clean-checkout sign-off run with `--record` renews.
- One mutant survives, the inverted generation reset of slot 4. No port can show it, because
  every generation compare is within one slot and every compared copy is taken after the reset.
- The size is about twice the estimate of 50,000 cells; runs/r02 explains why `NUM_TAGS`
  stays at 32.
- CI takes about 33 minutes in rehearsal against an aim of 20; global placement stays its
  critical path.
- The ECO revision: its pin order, script (`make eco`, eco/), sign-off configuration and own checks
  are committed and were tried on run r11's routed database only. In that trial the script's own
  detailed route was stopped (it rerouted the whole die, about 3.3 hours at three threads); the 190
  changed nets were routed with the other nets held as fixed wiring, with no violation, so the
  script has not run end to end. The completion inputs keep the base's hold misses (-15.5 ps at SS,
  -39.9 ps at FF on r11). The sign-off command takes the first matching port entry, so the locked
  450 and 400 ps entries bind before the revision's 550 and 500 ps ones (read from its code, not
  tested); the own budget check holds every port to the revision's budgets. `make signoff` now runs
  the revision's sign-off beside the base's and CI its early check, but neither has run as a whole
  yet, and no release has been made. The revision's detailed route holds the whole die's router
  data (about 45 GB, as the base's in r21), so `make signoff` now builds it before the sign-off
  runs. r11's base, on which it rerouted the whole die, still had 12,783 router violations for it to
  repair; r21's base has none, but an ECO route on it has not been run. A DRT-1231 stop, seen in
  r21's route repair, is handled as there.
- The design is one flat level, so no flat timing across a hierarchy applies.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which alone decides
what is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Python 3, KLayout's Python module (for the layout picture) and, outside CI,
`rumur` for the Murphi models. `.ci/run` installs the Debian packages that it uses.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks and the README's test command: lock, design, bench, mutant and coverage sign-off checks, the flow through global placement and scan stitching with its constraint, macro, supply, floorplan and scan checks, and `signoff run --early` of both revisions on the stitched database, and the useful-skew cases on two small gated trees (`make useful-skew-cases`) |
| `make place` | the flow through detailed placement, then `make flow-report` for placed timing at SS and FF |
| `make route`, `make gds` | the clock tree, repair, routing, closing ECO and fill stages, then the GDS |
| `make signoff` | both revisions: the base from a clean checkout to GDS, then its whole `signoff run` in both modes and the project's own scripts, and beside them the ECO revision's GDS, `signoff run` and own scripts (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make eco` | the ECO revision as a script on the base's routed database, into build/flow/eco (eco/) |
| `make handoff` | the hand-off views of both revisions into build/: GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, the netlists and the SDC of each mode (doc/integration.rst) |
| `make pin-orders` | regenerates the committed pin orders of both revisions (flow/pins) from the placement rules |
| `make model` | the Murphi models of the read protocol and the ordering pipeline (outside CI) |
| `make cases` | regenerates the directed cases in tests/cases from the Python reference model |

`build/` holds every result and is never committed. Each flow stage reruns when the content of
its inputs changes.

## Repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file (`quinault_sqp` and the `sqp_` units) |
| models/ | behavioural models of the four SRAM macros with the pins of their LEFs |
| tb/ | the self-checking testbench (twelve runs) |
| model/ | the Python reference model and the Murphi models |
| tests/cases/ | directed cases written by the reference model's generator |
| flow/ | constraints by mode, synthesis and the OpenROAD stages, and the CI checks |
| signoff/ | the sign-off configuration, the specification's locked limits and the pending list |
| doc/ | the specification, the interface, the design review and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |
