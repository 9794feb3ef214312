# Quinault-SQP

Quinault-SQP is the NVMe-oF over RDMA send-queue capsule packer of a storage initiator NIC.
It takes 64-byte NVMe submission entries from the host, one per beat and tagged with one of
64 queue pairs, and sends NVMe-oF command capsules to the RDMA transport. Writes at or under a
queue pair's in-capsule threshold have their data read from host memory and byte-packed behind
the entry; every other transfer leaves with keyed data block descriptors matched against four
registered regions per queue pair. Capsules leave in command order within each queue pair, and a
doorbell announces every eight work requests or an idle queue pair. The block is one flat level
in ASAP7 at 1.0 GHz with 13 SRAM macros, and the NIC carries two instances.

![Routed layout of the first full pass](doc/images/routed.png)

The picture is drawn from the routed GDS of the first full pass (run r11) by
flow/scripts/routed_picture.py: the eight reorder-buffer macros along the south edge, the region
table in the north-west, the ring and context macros on the west, the standard-cell density in
shades of grey, and the M7 to M9 supply straps. Signal wires are left out.

## Targets and results

The sign-off figures still come from the first full pass, run r11: `make place` and `make signoff`
in a clean clone of main, finished at commit 1126391 of that clone, whose content is that of
main's ad7f218 for every file of the flow, on the RTL of the first freeze (d3bf934), with its
detailed route bounded at two iterations. No sign-off run has been made since, so each sign-off
figure below is r11's. Figures marked "dev" come from development builds of later commits and
are not sign-off figures: run r16 (commits 3b8094a, 8fe2ece, d3c7489, and 9b3f95f for its
global-route stage; placement parasitics up to the tree stage, global-route parasitics after it),
run r17 (commit 35a8659 for the scan swap), runs r18 and r19 on r11's routed database (ECO
revision of f4ee689 and hand-off views of 8fd45c7; grid of fb48e0f), and run r20 (stages up to the tree from commit 4a3a96a, the global-route
and detailed-route stages of d926934, rebuilt from an empty build folder on a new machine; a
development build, not signed off).
The function figures come from `signoff run --only lock,design,bench,mutants,coverage` on the RTL
of commit 3b8094a. Setup is at SS and hold at FF, with 5% derates and the specification's
uncertainty. The design is **not signed off**: `signoff run` ended SIGNOFF FAIL in r11, with rtl,
routing, ir, drc, lvs, slack, clocks and electrical failing.

| target | specification | measured | source |
|---|---|---|---|
| sustained output, 512-byte inline writes at 128 cycles | at least 99.5% | 100.00% | bench, 3b8094a |
| keyed capsule latency | at most 8 cycles | 8 | bench, 3b8094a |
| throughput cases of the review (rates run) | full rate at the derived latency | all met | bench, 3b8094a |
| core clock at SS | 1.0 GHz, no negative slack at sign-off | sign-off -536.5 ps (-1,185 ns) at SS, -253.7 ps at TT, -97.1 ps at FF (r11); dev: placed +1.82 ps, -57.8 ps after the tree, -248.6 ps (-52.8 ns) after the global-route stage's repair (r16); -123.3 ps (-31.3 ns) on global-route parasitics before repair and -63.7 ps (-1.9 ns) after it (r20) | r11; r16; r20 |
| hold | no negative slack | sign-off -313 ps at FF (-380 ns), output hold -99.4 ps (r11); dev: +10.1 ps after the tree with 9,462 delay cells, -91.8 ps (-3.4 ns) after the global-route stage, input ports of review U1 (r16); +11.3 ps after the global-route stage (r20) | r11; r16; r20 |
| port registers | within 50 ps of the mean clock arrival at every corner | up to 304 ps at SS (1,146 of 1,767 over) (r11); dev: 39 of 1,815 over at SS, worst 62.8 ps (r16, review V1) | r11; r16 |
| clock-pin slew | at most 60 ps at TT | up to 234 ps (86 of 26,486 pins over) (r11); dev: 72 clock-network pins over, 13 sink pins (r16 tree) | r11; r16 |
| electrical | Liberty's limits | 3,237 pins over the slew limit at SS, 11 over capacitance | r11 |
| routing | M2 to M7, M8 and M9 supply only, clean | no open net, 12,110 rule violations and 1,532 shorts after two iterations (r11); dev: global route 13 overflow at 43.2% use (r16); no overflow at 40.3% use, 1,548 mm (r20); first detailed-route iteration 45,223 violations in 29 min at 14 threads, 44.0 GB peak, over 47 GB in the second (r20) | r11; r16; r20 |
| DRC, LVS | clean | 515 DRC markers on 90 of 450 windows; 727 shorts | r11 |
| static IR drop | within 2% per rail | 2.17% VDD, 3.02% VSS (r11); the grid of fb48e0f gives 1.43% and 1.48% on r11's routed database in an own reproduction of the analysis | r11; r19 |
| I/O budgets (base) | 400, 450, 400, 450 ps | set by interface in the SDC; sdc, constrained and exceptions pass | r11; sdc also r17 |
| outline | rectangle 1.4:1, long sides north and south; die at most 44,000 um2 | fixed at 246.942 x 176.580 um (1.3985:1), 43,605 um2 | r16, r17 |
| starting utilisation | 53% | 53.36% of the fixed core with the synthesis of 3b8094a | r16 |
| pin edges | command west, read request and completion south, capsule and doorbell east | 0 of 1,720 ports off their edge (r11); every port on its side and segment (r16, r17) | r11; r16 |
| SLVT share | at most 28% of cells | 9.80% (r11); 13.0% at synthesis (3b8094a) | r11 |
| idle power | at most 15% of full load | 18.00% (5.309 of 29.499 mW of standard-cell power at TT) (r11); dev: 13.90% (4.883 of 35.130 mW) on the repaired tree database of the current RTL, placement parasitics (r20) | r11; r20 |
| power | reported | 113.3 mW at TT on the workload, 84.9 mW of it in the macros | r11 |
| size | about 50,000 cells (estimate) | 107,251 cells at synthesis (98,114 without buffers and ties), 122,908 after the tree and hold repair (r16), 123,845 (r20) | 3b8094a; r16, r20 (see runs/r02) |
| scan | full scan, 16 chains, every ICG's SE on scan_en | 16 chains of up to 1,656 flops, all shift correctly on the final netlist (r11); SE of all 615 gates on scan_en (r17) | r11; r17 |
| equivalence, gate-level simulation | pass | equiv passes, the bench passes on both netlists from four starts | r11 |
| RTL match | pass | 3,201 of 24,438 registers not proved, 2,268 RTL registers without a partner (r11); passes on the floorplan database since 2e26247 | r11 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control | 3b8094a |
| coverage | 90% of lines and branches | 99.86% of lines, 99.54% of branches | 3b8094a |
| CI | about 20 minutes | 33 min 07 s in a rehearsal of the parallel CI at 4 and 4 threads (r17) | r17 |
| ECO revision | moved read-request bus, 550 and 500 ps | dev, tried on run r11's routed database: 0.09% of standard cells disturbed (limit 3%), worst completion-input slack at 550 ps 16.2 ps at SS, 115.6 ps at TT, 169.1 ps at FF (own scripts); not yet run on a base of the current commit, and its sign-off not run | r18 (f4ee689 on r11's database) |

## Status

Closed:
- The specification (doc/spec.rst, doc/interface.rst) and the review table (doc/design_review.rst,
  R1 to R8, S1 to S16, T1 to T6, U1 to U6, V1 to V4, W1 to W3), the Python reference model, the directed cases and the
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

Open (each stands in signoff/pending or below):
- No sign-off run has been made on the current commit. The next is a clean-checkout `make signoff`.
- Setup: -63.7 ps (-1.9 ns) after the global-route stage in r20. The loss of about 540 ps from
  placement to global-route parasitics of runs r14 and r16 is gone: critical nets are now routed
  first on the low-resistance layers, and the tree's 2,195 double-spacing rules, with which the
  global route did not converge, are removed before it (r20). Clock-gate enables of cloned leaf
  gates (review T1) and the latest port registers were among the misses in r16; the misses of
  r20 have not yet been sorted.
- Clocks: the port-register band (review V1, 39 of 1,815 over 50 ps at SS on r16's tree) and the
  clock-pin slew at TT. The tree's spread (520 to 589 ps at SS, 289 to 337 ps at FF from the 5th
  to the 95th percentile) is that of its leaf level, and none of the balance trials of run r15
  narrowed it. Hold at FF is met by delay cells, 9,462 of them (7.7% of the cells, review T4's
  leaf changes among their causes).
- Routing, DRC and LVS: no detailed route has run to its end. Global routing now ends with no
  overflow (r20). The detailed route's time and memory are still too large: on the tree's
  database its first iteration took 67 minutes at seven threads and 43.7 GB, against 19 minutes
  and 18 GB on the placed database without the tree, with 15% more nets. Its densest violations
  lie in the ring macros' channel and below it, in the west column of macros, which blocks M1 to
  M4 (r20). The cause of the memory is not found.
- Electrical rules, IR drop and the `rtl` check: not yet measured on a layout of the current
  commit.
- The route repair stage crashed at its first resize and, behind that, in its detailed route
  after extraction (review W1). Both are fixed and the stage runs to its end on a routed `gcd`
  with the block's scripts, but it has not yet run on the block. Without the
  tree's spacing rules the clock carries more wire capacitance, and its slew at TT and the
  port-register band have not been measured on a routed database (review W2).
- Idle power: 13.90% of full load on the repaired tree database of the current RTL (r20, placement
  parasitics), within the 15% limit, against 18.00% in r11; not yet measured on a final database.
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
  yet, and no release has been made.
- The design is one flat level, so no flat timing across a hierarchy applies.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which alone decides
what is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Python 3, KLayout's Python module (for the layout picture) and, outside CI,
`rumur` for the Murphi models. `.ci/run` installs the Debian packages that it uses.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks and the README's test command: lock, design, bench, mutant and coverage sign-off checks, the flow through global placement and scan stitching with its constraint, macro, supply, floorplan and scan checks, and `signoff run --early` of both revisions on the stitched database |
| `make place` | the flow through detailed placement, then `make flow-report` for placed timing at SS and FF |
| `make route`, `make gds` | the clock tree, repair, routing and fill stages, then the GDS |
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
