# Quinault-SQP

Quinault-SQP is the NVMe-oF over RDMA send-queue capsule packer of a storage initiator NIC.
It takes 64-byte NVMe submission entries from the host, one per beat and tagged with one of
64 queue pairs, and sends NVMe-oF command capsules to the RDMA transport. Writes at or under a
queue pair's in-capsule threshold have their data read from host memory and byte-packed behind
the entry; every other transfer leaves with keyed data block descriptors matched against four
registered regions per queue pair. Capsules leave in command order within each queue pair, and a
doorbell announces every eight work requests or an idle queue pair. The block is one flat level
in ASAP7 at 1.0 GHz with 13 SRAM macros, and the NIC carries two instances.

![Routed layout of run r34](doc/images/r34_routed.png)

The picture is drawn by flow/scripts/routed_picture.py from the GDS of run r34, the last layout
of the current RTL (commit c7ff23f): the eight reorder-buffer macros along the south edge, the
region table in the north-west, the ring and context macros on the west, the standard-cell
density in shades of grey, and the M7 to M9 supply straps. Signal wires are left out.

## Targets and results

The design is **not signed off**. No run has printed SIGNOFF PASS, and the layout of the current
RTL has been judged only in part. Its figures below come from run r34, a development build of
the RTL of c7ff23f that continued the build folder of runs r31 to r33 with the fix stage of
a57644e, judged by `signoff run --only` (slack, electrical,
lvs, drc, ir, routing) and the project's own scripts. Function figures come from run r31's
`signoff run --only lock,design,bench,mutants,coverage` on the RTL of c7ff23f. Where a check has
not run on the current RTL's layout, the row gives the last figure of the earlier RTL (commit
3b8094a, run r29, whose whole `signoff run` passed every check) and says so. Setup is at SS and
hold at FF, with 5% derates and the specification's uncertainty. Run r38, `make signoff` from
an empty build folder on the checkout of 2df5a63, routed the die and was stopped in the fix
stage's threshold swaps, at -63.0 ps of setup, before any sign-off check; no row below comes from it.
The runs are recorded in runs/, one file each, with the table in runs/README.rst.

| target | specification | measured | run |
|---|---|---|---|
| sustained output, 512-byte inline writes at 128 cycles | at least 99.5% | 100.00% | r31, bench |
| keyed capsule latency | at most 8 cycles | 8 | r31, bench |
| throughput cases of the review | full rate at the derived latency | all met | r31, bench |
| tag deadlocks and stale slot updates (review Z27, Z28, Z31) | every command leaves, none starts before its data | the four `tags` cases pass at 32 tags and at 24 (`make bench-tags24`); each fails on the RTL before its mend | r31, bench |
| core clock | 1.0 GHz, no negative slack | met in both modes: +6.3 ps at SS, +129.8 ps at TT, +191.4 ps at FF | r34, sign-off `slack` |
| hold | no negative slack | met in both modes: +7.2 ps at FF, +15.4 ps at SS, +12.6 ps at TT | r34, sign-off `slack` |
| port registers | within 50 ps of the mean clock arrival | 43.5 ps, 0 of 1,846 over, by the flow's own measure at SS and FF; sign-off's `clocks` not run (earlier RTL: 44.7 ps at SS, r29) | r34, flow |
| clock-pin slew | at most 60 ps at TT | not run on the current RTL (earlier RTL: 47.2 ps, r29) | r29 |
| electrical | the libraries' limits | **fails**: one pin over the 320 ps slew limit at SS in both modes, the `SE` pin of clock gate `_182944_` at 339.2 ps (305.3 ps at TT, 294.4 ps at FF); capacitance passes | r34, sign-off `electrical` |
| routing | M2 to M7 signal, M8 and M9 supply only, clean | passes | r34, sign-off `routing` |
| DRC, LVS | clean | both pass (`drc`: 90 of 450 windows, 115,440 markers in 16 rules that stock blocks break too; `lvs`: 0 of 128,798 nets open, 0 shorts) | r34, sign-off |
| static IR drop | within 2% per rail | 1.20% VDD, 1.39% VSS | r34, sign-off `ir` |
| I/O budgets (base) | 400, 450, 400, 450 ps | set by interface in the SDC; `sdc`, `constrained` and `exceptions` pass | r31, `signoff run --early` |
| outline | rectangle 1.4:1, long sides north and south, die at most 44,000 um2 | 246.942 x 176.580 um (1.3985:1), 43,605 um2 | r34, own floorplan script |
| starting utilisation | 53% | 53.39% of the fixed core | r31, own floorplan script |
| pin edges | command west, read request and completion south, capsule and doorbell east | 0 of 1,720 ports off their edge | r34, own floorplan script |
| SLVT share | at most 28% of cells | 13.10% of 126,518 standard cells | r34, own script |
| idle power | at most 15% of full load | 14.34% (5.144 of 35.880 mW of standard-cell power at TT) | r34, own script |
| power | reported | not measured on the current RTL (earlier RTL: 118.7 mW at TT on the workload, r29) | r29 |
| size | about 50,000 cells (estimate) | 107,239 cells at synthesis (98,137 without buffers and ties), 126,518 standard cells routed | r31; r34 |
| scan | full scan, 16 chains, every clock gate's SE on `scan_en` | all 16 chains shift, longest 1,655 flops | r34, own script |
| equivalence, gate-level simulation, RTL match | pass | not run on the current RTL (earlier RTL: all pass, r29) | r29 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control (r31); two one-bit slips of the region compare's high-word field outside that set, which passed every test, fail the vectors and both random runs since case 13 and the random runs' regions across 4 GiB boundaries (`make bench-region-faults`, review Z70) | r31; CI |
| coverage | 90% of lines and branches | 99.86% of lines, 99.54% of branches | r31 |
| CI | about 20 minutes | 24 min 39 s (the landing of 2df5a63) | CI |
| ECO revision | read-request bus moved to the west edge's lower third, 550 and 500 ps budgets | not run on the current RTL (earlier RTL, r30 on r29's base: completion inputs -34.3 ps and `rdreq_ready` -36.6 ps at SS by the own budget script, no sign-off) | r30 |

## Status

Closed:
- The specification (doc/spec.rst, doc/interface.rst), the review table (doc/design_review.rst,
  R1 to Z70), the Python reference model, the directed cases and the Murphi models (`make model`).
- The RTL of every unit with the 13 macros at mission size and `NUM_TAGS` = 32, frozen at
  c7ff23f (section RTL freeze of the specification), with the mends of review rows Z27, Z28 and
  Z31. The twelve-run testbench passes, and so do coverage and mutants.
- Constraints for `func` and `scan_shift`, with the SRAM macros' setup and hold checks derated by
  10% (Z29). The ECO revision's sessions read the constraints after the parasitics (Z30).
- The flow as make stages, each rerun when the content of its inputs changes: synthesis, floorplan,
  scan swap, taps, power grid, placement, scan stitch, repair, clock tree and its repair, global
  route, detailed route, route repair, closing ECO, trim, band stage, fix stage, final stage and GDS.
  Since 13730e6 the die is routed once more after the detailed route, in the fix stage, instead of
  in each post-route stage (`FLOW_ROUTE_EACH_STAGE=1` gives the flow of runs r31 to r34).
- On r34's layout of the current RTL: `slack`, `routing`, `drc`, `lvs` and `ir` pass, and so do
  the own floorplan, pin-edge, SLVT, scan-shift, reset and idle-power scripts.
- The stop of a clean-checkout `make signoff` in the band stage on EST-0104 (review Z69): the band
  stage and the closing ECO set their parasitics again between their master swaps and their hold
  repair. `make parasitics-state-cases` runs the orders of swaps and repair on a small routed
  design, EST-0104 on the order without the mend included, and reads the post-route scripts for
  a repair after a swap without it. It does not run the stages themselves: the band stage runs
  only on the routed design, about three hours into a clean build, which CI cannot hold.
- The region compare's high-word slips that passed every test (review Z70): directed case 13 and
  the random runs place regions across 4 GiB boundaries with odd lengths, and
  `make bench-region-faults` requires the testbench to fail on both slips.

Open (each failing check stands in signoff/pending):
- `electrical` on r34's layout: one slew miss behind a fix-stage buffer that served 55 loads over
  108 um. The fix stage now splits such a net's loads among buffers within 30 um of their loads
  (8113758, 8d9420f; review Z46 to Z54), but has not yet run on a layout.
- A whole `signoff run` of the current RTL's layout, with equivalence, the gate-level testbench
  and the RTL match on its final netlist. The last finished layout of the current RTL is r34's
  (c7ff23f, judged only in part, above); the last whose whole `signoff run` passed is r29's, of
  3b8094a, which still has the defects of review Z27, Z28 and Z31. Run r38 (runs/r38) is
  `make signoff` from an empty build folder on the checkout of 2df5a63: it passed the band stage's
  hold repair (Z69) and routed the die once more in the fix stage to no router violation, and
  was stopped in the fix stage's threshold swaps at the end of its session, so the final stage,
  the GDS, the ECO revision and every sign-off check did not run.
- Setup after the one route: on r38's extraction of the fix stage's route, setup at SS is
  -63.0 ps (total -846.5 ps) and hold at FF +2.8 ps, against -40.2 ps that the placement estimates
  of the changed nets gave before the route, and +6.3 ps at sign-off on r34, whose stages each
  routed the die (`FLOW_ROUTE_EACH_STAGE=1`). Whether the fix stage's threshold swaps recover it
  is open; the closing ECO's figures disagree with the trim's on the same estimates (review Z67).
- A clean-checkout `make signoff` does not fit a working session. In run r38 at 12 threads the
  stages from synthesis to the detailed route took 2 h 17 min (the detailed route 59 min), route
  repair and the closing ECO 24 min, the trim 1 h 32 min (each swap timed on the whole design),
  the band stage 19 min and the fix stage to its extraction 1 h 13 min (its route 1 h 4 min). The
  sign-off run took about 2 h on run r29, and the ECO revision routes the whole die again.
- The ECO revision on the current base, its sign-off and the hand-off views. Its only figures are
  r30's on the earlier RTL, which missed both budgets (above). It now runs threshold swaps to
  margins after its route (f95738f, 9522478; review Z18 in part), which have not run.
- Listed weaknesses of the fix stage: a routing marker can reappear on any net of its whole-die
  route (Z38), it does not fail on a target it misses (Z41), its hash leaves out the make file
  (Z42), its slew query leaves a design limit set (Z43), and its buffering does not look at timing
  (Z49). The useful-skew and DEF-routing cases test build scripts on reduced designs (Z54).
- One mutant survives, the inverted generation reset of slot 4. No port can show it, because every
  generation compare is within one slot and every compared copy is taken after the reset.
- The size is about 2.5 times the estimate of 50,000 cells; runs/r02 explains why `NUM_TAGS`
  stays at 32. CI takes about 25 minutes against an aim of 20.
- The design is one flat level, so no flat timing across a hierarchy applies.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which alone decides
what is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Python 3, KLayout's Python module (for the layout picture) and, outside CI,
`rumur` for the Murphi models. `.ci/run` installs the Debian packages that it uses.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks and the README's test command: lock, design, bench, mutant and coverage sign-off checks, the flow through global placement and scan stitching with its constraint, macro, supply, floorplan and scan checks, and `signoff run --early` of both revisions on the stitched database, the useful-skew cases on two small gated trees (`make useful-skew-cases`), the parasitics state cases on a small routed design (`make parasitics-state-cases`), the DEF patch cases (`make def-routing-cases`), the testbench at 24 tags (`make bench-tags24`) and the testbench against the region compare's slips (`make bench-region-faults`) |
| `make place` | the flow through detailed placement, then `make flow-report` for placed timing at SS and FF |
| `make route`, `make gds` | the clock tree, repair, routing, route repair, closing ECO, trim, band, fix and final stages, then the GDS |
| `make signoff` | both revisions: the base from a clean checkout to GDS, then its whole `signoff run` in both modes and the project's own scripts, and beside them the ECO revision's GDS, `signoff run` and own scripts (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make eco` | the ECO revision as a script on the base's routed database, into build/flow/eco (eco/) |
| `make handoff` | the hand-off views of both revisions into build/: GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, the netlists and the SDC of each mode (doc/integration.rst) |
| `make pin-orders` | regenerates the committed pin orders of both revisions (flow/pins) from the placement rules |
| `make bench-tags24` | the testbench built with `NUM_TAGS` = 24 (Verilator), running the `tags` cases and both `random` seeds |
| `make parasitics-state-cases` | a 60-flop chain routed and extracted, six orders of master swaps, buffer insertion, `stage_parasitics` and hold repair, and a text check of the post-route stage scripts |
| `make bench-region-faults` | the testbench on the RTL and on two copies with one-bit slips of the region compare, running the vectors and both `random` seeds |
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
