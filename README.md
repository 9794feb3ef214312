# Quinault-SQP

Quinault-SQP is the NVMe-oF over RDMA send-queue capsule packer of a storage initiator NIC.
It takes 64-byte NVMe submission entries from the host, one per beat and tagged with one of
64 queue pairs, and sends NVMe-oF command capsules to the RDMA transport. Writes at or under a
queue pair's in-capsule threshold have their data read from host memory and byte-packed behind
the entry; every other transfer leaves with keyed data block descriptors matched against four
registered regions per queue pair. Capsules leave in command order within each queue pair, and a
doorbell announces every eight work requests or an idle queue pair. The block is one flat level
in ASAP7 at 1.0 GHz with 13 SRAM macros, and the NIC carries two instances.

![Placed layout, standard cells coloured by unit](doc/images/placed.png)

The picture shows the placed design of run r07 (commit 4cbdad0): macros in dark grey (the eight
reorder-buffer macros in one row along the south edge, the region table in the north-west, ring
and context macros on the west), entry slots blue, byte packer orange, capsule output red,
batcher teal, walker green and cells without a unit name light grey.

## Targets and results

Bench, coverage and mutant figures come from `make function` (`signoff run --only
lock,design,bench,mutants,coverage`) on a clean checkout of commit 6cc4816, whose RTL is the frozen
RTL of d3bf934. Placement figures come from run r07 on commit 4cbdad0 (runs/r07), whose RTL differs
from the frozen RTL only in the reset of the capsule output's sideband fields and in the walker's
generation register, and the figures after the clock tree from run r11, the first full pass on the
frozen RTL (`make signoff` in a clean clone, runs/r11). Setup is at SS and hold at FF, with 5%
derates and 30 ps setup uncertainty, scan flops and clock gates in. The design is **not signed
off**.

| target | specification | measured | source |
|---|---|---|---|
| sustained output, 512-byte inline writes at 128 cycles | at least 99.5% | 100.00% | bench, 6cc4816 |
| keyed capsule latency | at most 8 cycles | 8 | bench, 6cc4816 |
| throughput cases of the review (rates run) | full rate at the derived latency | all met (host lists at 76 cycles, review S13) | bench, 6cc4816 |
| core clock at SS | 1.0 GHz, no negative slack at sign-off | placed WNS +0.8 ps, TNS 0 (target at placement: within 50 ps); after the tree and repair -197.9 ps, -60.0 ns; at global route -479.9 ps, -841.5 ns | r07, r11 |
| hold at FF | no negative slack | -9.8 ps at placement with ideal clocks; -169.1 ps, -302.7 ns after the tree and capped hold repair; -307.9 ps at global route | r07, r11 |
| clock tree | port registers within 50 ps of the mean arrival, clock-pin slew at TT within 60 ps | register arrivals at SS from 252 to 672 ps (three classes by gate level); 769 clock pins over 60 ps at TT on the r07 placement | r10, r12 |
| I/O budgets (base) | 400, 450, 400, 450 ps | set by interface in the SDC; `--early` sdc, constrained and exceptions pass | CI early run |
| outline | rectangle 1.4:1, long sides north and south | die 247.6 x 176.9 um (1.400:1) | r07 |
| starting utilisation | 53% | 53.0% at floorplan | r07 |
| pin edges | command west, read request and completion south, capsule and doorbell east | placed by script and checked by `check_floorplan.tcl` | r07, CI |
| signal layers | M1 to M7, M8 and M9 power only | global route on M2 to M7 without overflow (41.3% use); detailed route bounded at four iterations, 70,254, 14,163 and 10,471 violations after the first three | r11 |
| static IR drop | within 2% per rail | not measured | - |
| SLVT share | at most 28% of cells | 6.4% | r07 |
| idle power | at most 15% of full load | script in `make signoff`; 10.5% on the r07 netlist in its development run, whose bench failed on the older RTL's sideband reset, so that figure does not count | r11 |
| size | about 50,000 cells (estimate) | 106,911 synthesised, 107,164 placed | r07 (see runs/r02) |
| scan | full scan, 16 chains, every ICG's SE on scan_en | 16 chains of up to 1,656 flops, SE checked in CI, reordered by clock arrival after the tree; the shift simulation passes all 16 on the r07 netlist | r07, r11, CI |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control | signoff mutants, 6cc4816 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.5% of branches | signoff coverage, 6cc4816 |
| ECO revision | moved read-request bus, 550 and 500 ps | not started | - |

## Status

Closed:
- The specification (doc/spec.rst, doc/interface.rst) and the review table (doc/design_review.rst,
  R1 to R8, S1 to S16), the Python reference model, the directed cases and the Murphi models
  (`make model` passes; each fault version gives its counterexample).
- The RTL of every unit with the 13 macros at mission size and `NUM_TAGS` = 32, and the
  twelve-run testbench, every run of which passes. Coverage passes.
- Constraints for `func` and `scan_shift`, synthesis with leaf clock gates, and the stages
  through detailed placement with scan swap, power grid, 16 scan chains, timing-driven placement
  and timing repair. Placed setup at SS meets the placement target (run r07).
- CI: lock, design, bench, mutant and coverage sign-off checks, the flow through scan stitching
  with its checks, `signoff run --early` on the stitched database, and the floorplan and scan
  check script. A clean-checkout rehearsal of `.ci/run` took 49 minutes, against an aim of 20,
  most of it timing-driven global placement.
- The stage scripts after placement (clock tree, repair, global and detailed routing, fill, GDS)
  and `make signoff`, which runs the whole sign-off and the project's own scripts: scan shift
  simulation, four-state reset simulation, floorplan and outline, SLVT share and idle power.
  After the tree the scan chains are reordered by clock arrival. Hold repair is capped, and
  the first full pass bounds global-route congestion and detailed routing (run r11).

RTL freeze is declared at commit d3bf934. A later RTL change cites the report, review row or
failing test that calls for it.

Open (each stands in signoff/pending or below):
- One mutant survives, the inverted generation reset of slot 4. No port can show it, because
  every generation compare is within one slot and every compared copy is taken after the reset.
- Review rows S15 (the bench draws different random traffic in the plain and the coverage builds)
  and S16 (a suspected walker hazard, not seen to fail) have no fix yet.
- The clock tree is not balanced. Register arrivals fall into three classes by the number of
  clock gates above them, 252 to 672 ps at SS (run r10), so hold repair needs thousands of buffers
  and setup misses by about 200 ps after repair (run r11). A balanced form that delays early
  branches and hangs the macros on the register tree (run r12) is not in the flow yet, and no
  form meets the 60 ps clock-pin slew at TT.
- Two constraint faults show only after the tree (run r11): the `rst_n` bound counts from the
  mean clock arrival, and the scan-in checks stay timed at 1 GHz in func mode.
- The first full pass (run r11, `make signoff` in a clean clone) routed globally without
  overflow. Its detailed route, bounded at four iterations of about an hour each,
  left 70,254, 14,163 and 10,471 violations after the first three, and the fourth could not
  end within the session. So no routed database, GDS or whole sign-off report exists yet, and routing, DRC,
  LVS, IR drop, power and the final timing are not measured.
- The idle-power script has been seen to fail on its planted bad input (the idle window given
  as the workload, 100%), but has not run on a final netlist of the frozen RTL. Each of the other
  own scripts has been seen to fail once: the four-state simulation on the RTL before commit
  573138e, the scan shift simulation on the r07 netlist with one flop's SE tied low (chain 11
  fails from cycle 2,647), and the floorplan and SLVT scripts on their planted bad inputs
  (`make own-checks-bad-inputs`).
- The size is about twice the estimate of 50,000 cells; runs/r02 explains why `NUM_TAGS`
  stays at 32.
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
| `make signoff` | the level from a clean checkout to GDS, the whole `signoff run` in both modes, then the project's own scripts |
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
