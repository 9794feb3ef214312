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

The sign-off figures come from the first full pass, run r11: `make place` and `make signoff` in a
clean clone of main, finished at commit 1126391 of that clone, whose content is that of main's
ad7f218 for every file of the flow, and the idle-power script rerun at the clone's 82d9260 (main's
7aa81a5), on the RTL of the first freeze (d3bf934). Its detailed route
was bounded at two iterations. The function figures come from `signoff run --only
lock,design,bench,mutants,coverage` on the tree of commit 15d42e2, the RTL now frozen. Setup is at
SS and hold at FF, with 5% derates and the specification's uncertainty. The design is **not
signed off**: `signoff run` ended SIGNOFF FAIL, with rtl, routing, ir, drc, lvs, slack, clocks and
electrical failing (runs/r11).

| target | specification | measured | source |
|---|---|---|---|
| sustained output, 512-byte inline writes at 128 cycles | at least 99.5% | 100.00% | bench, 15d42e2; r11 |
| keyed capsule latency | at most 8 cycles | 8 | bench, 15d42e2; r11 |
| throughput cases of the review (rates run) | full rate at the derived latency | all met | bench, 15d42e2; r11 |
| core clock at SS | 1.0 GHz, no negative slack at sign-off | placed WNS +0.29 ps (0.00 ps with the synthesis of 2e26247); sign-off setup -536.5 ps (-1,185 ns) at SS, -253.7 ps at TT, -97.1 ps at FF | r14; r11 |
| hold | no negative slack | sign-off -313 ps at FF (-380 ns), output hold -99.4 ps | r11 |
| port registers | within 50 ps of the mean clock arrival at every corner | up to 304 ps at SS (1,146 of 1,767 over); 43.2 ps on the balanced tree before repair | r11; r13 |
| clock-pin slew | at most 60 ps at TT | up to 234 ps (86 of 26,486 pins over) | r11 |
| electrical | Liberty's limits | 3,237 pins over the slew limit at SS, 11 over capacitance | r11 |
| routing | M2 to M7, M8 and M9 supply only, clean | no open net, 12,110 rule violations and 1,532 shorts after two iterations | r11 |
| DRC, LVS | clean | 515 DRC markers on 90 of 450 windows; 727 shorts | r11 |
| static IR drop | within 2% per rail | 2.17% VDD, 3.02% VSS | r11 |
| I/O budgets (base) | 400, 450, 400, 450 ps | set by interface in the SDC; sdc, constrained and exceptions pass | r11 |
| outline | rectangle 1.4:1, long sides north and south | die 247.8 x 176.9 um (1.4009:1) | r11 |
| starting utilisation | 53% | 53.00% at floorplan | r11 |
| pin edges | command west, read request and completion south, capsule and doorbell east | 0 of 1,720 ports off their edge | r11 |
| SLVT share | at most 28% of cells | 9.80% | r11 |
| idle power | at most 15% of full load | 18.00% (5.309 of 29.499 mW of standard-cell power at TT) | r11 |
| power | reported | 113.3 mW at TT on the workload, 84.9 mW of it in the macros | r11 |
| size | about 50,000 cells (estimate) | 98,975 logic cells at synthesis (107,931 with buffers), 116,977 placed | r11 (see runs/r02) |
| scan | full scan, 16 chains, every ICG's SE on scan_en | 16 chains of up to 1,656 flops, all shift correctly on the final netlist | r11 |
| equivalence, gate-level simulation | pass | equiv passes, the bench passes on both netlists from four starts | r11 |
| RTL match | pass | 3,201 of 24,438 registers not proved, 2,268 RTL registers without a partner | r11 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control | 15d42e2 |
| coverage | 90% of lines and branches | 99.86% of lines, 99.54% of branches | 15d42e2 |
| ECO revision | moved read-request bus, 550 and 500 ps | not started | - |

## Status

Closed:
- The specification (doc/spec.rst, doc/interface.rst) and the review table (doc/design_review.rst,
  R1 to R8, S1 to S16, T1 to T6), the Python reference model, the directed cases and the Murphi
  models (`make model` passes; each fault version gives its counterexample).
- The RTL of every unit with the 13 macros at mission size and `NUM_TAGS` = 32, and the
  twelve-run testbench, every run of which passes, the freed-slot case of review row S16 included.
  Coverage passes and CI runs it.
- Constraints for `func` and `scan_shift`, synthesis with leaf clock gates, and the stages
  through detailed placement with scan swap, power grid, 16 scan chains, timing-driven placement
  and timing repair. Placed setup at SS meets the placement target.
- CI: lock, design, bench, mutant and coverage sign-off checks, the flow through scan stitching
  with its checks, `signoff run --early` on the stitched database, and the floorplan and scan
  check script.
- The first full pass (run r11): `make signoff` from a clean clone built the routed database and
  the GDS and ran the whole sign-off in both modes at every corner, with the own scripts beside it.
  Its figures and failures are recorded by class in runs/r11 and stand in signoff/pending.

RTL freeze is declared at commit 15d42e2 (section RTL freeze of the specification). The one
change after the first freeze at d3bf934 is the fix of review row S16. A later RTL change cites
the report, review row or failing test that calls for it.

Open (each stands in signoff/pending or below):
- Timing, clocks and electrical rules miss at sign-off (run r11). That pass used the unbalanced
  tree, capped hold repair at 4% of the instances and had no repair after global routing.
  The balanced tree of run r13 (registers p01 to p99 within 113 ps, port registers within 43.2 ps
  of the mean) is in the flow, with one clock buffer and lead per macro after review rows T3 and
  T5, and the second pass on the frozen RTL (run r14) is under way. With the synthesis of 2e26247 it is
  placed at 0.00 ps of setup WNS at SS and gives -72.7 ps (-1.6 ns) of setup and -140.7 ps
  (-76.7 ns) of hold after the tree and its capped repair; an earlier attempt routed globally
  without overflow at 40.5% use.
  Review rows T1 (cloned gates' enables), T2 (`cap_tready` budget) and T4 (scan-in hold where a
  chain changes leaf) have no fix beyond timing repair yet.
- Routing, DRC and LVS: the detailed route of run r11 was bounded at two iterations and left
  12,110 violations and 1,532 shorts, most on M2 to M4. Each iteration took about an hour at
  47 GB on eleven threads. The second pass routes M2 and M3 with more headroom (layer
  adjustments of 0.45 and 0.35) and runs the detailed route to its end.
- IR drop is 2.17% on VDD and 3.02% on VSS, against 2% (run r11).
- The `rtl` check could not pair 2,268 RTL registers with netlist registers in run r11, so 3,201
  registers' next states stayed unproved. Synthesis had merged register arrays that are read and
  written at fixed indices into wide words, and named their flip-flops after those words. Since
  commit 2e26247 the arrays are mapped one flip-flop per RTL word, and on the floorplan database
  the check passes with the seven constant flip-flops of the configuration response's first byte
  listed as retimed. A routed database of that synthesis has not been checked yet.
- One mutant survives, the inverted generation reset of slot 4. No port can show it, because
  every generation compare is within one slot and every compared copy is taken after the reset.
- Idle standard-cell power is 18.00% of full load against 15% (own script, run r11). Which part
  of the always-clocked tree and registers makes it up is not yet broken down, and the balanced
  tree adds delay cells that toggle in idle (review T6).
- The size is about twice the estimate of 50,000 cells; runs/r02 explains why `NUM_TAGS`
  stays at 32.
- CI takes 44 to 49 minutes against an aim of 20, most of it timing-driven global placement.
- Not started: the ECO revision. The design is one flat level, so no flat timing across a
  hierarchy applies.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which alone decides
what is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Python 3, KLayout's Python module (for the layout picture) and, outside CI,
`rumur` for the Murphi models. `.ci/run` installs the Debian packages that it uses.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks and the README's test command: lock, design, bench, mutant and coverage sign-off checks, the flow through global placement and scan stitching with its constraint, macro, supply, floorplan and scan checks, and `signoff run --early` on the stitched database |
| `make place` | the flow through detailed placement, then `make flow-report` for placed timing at SS and FF |
| `make route`, `make gds` | the clock tree, repair, routing and fill stages, then the GDS |
| `make signoff` | the level from a clean checkout to GDS, the whole `signoff run` in both modes, and beside it the project's own scripts (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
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
| doc/ | the specification, the interface and the design review |
| runs/ | the table of runs and a record of each run that decided something |
