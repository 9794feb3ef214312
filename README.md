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

The picture is drawn from the GDS of run r34 (the current RTL of c7ff23f after the fix stage and
the final stage, a development build) by flow/scripts/routed_picture.py: the eight reorder-buffer macros along the south edge,
the region table in the north-west, the ring and context macros on the west, the standard-cell
density in shades of grey, and the M7 to M9 supply straps. Signal wires are left out.

## Targets and results

The design is **not signed off**, and the layout of its current RTL (run r34, a development build)
has not been judged by a whole `signoff run`. Commits 0c8e0b1
and c7ff23f changed the frozen RTL to mend two reported defects and a third that their review found
(section RTL freeze of the specification; review rows Z27, Z28 and Z31), and the constraints now give
the SRAM macros' setup and hold checks their 10% margin (Z29). The table's layout figures
marked "current RTL" come from runs r31 to r34 on c7ff23f; every sign-off figure of the layout
comes from run r29, which was made on the RTL of 3b8094a with the earlier constraints, and
describes that layout only, unless a row names the partial sign-off runs of r33 or r34. Run r31, the flow from synthesis on c7ff23f's content (`make gds` at 12
threads on this machine, from an empty build folder, a development build), gives the new synthesis
and floorplan figures and reached the detailed route: no router violation after 7 iterations (1 h 08
min, 47.4 GB), -118.4 ps of setup, -5.30 ns of TNS and +1.5 ps of hold on its extraction (r22 read
-175.6 ps, -6.9 ns and +1.0 ps at the same point). Route repair then read -73.6 ps and -9.5 ps of
hold, but its route, run again after a pin without an access point (DRT-1231), stalled at 193
router violations for 60 iterations, so the flow was stopped as the closing ECO began (runs/r31).
Run r32 continued that build folder: route repair now routes every net from its guides (82e8906)
and ended with no violation after 7 iterations (1 h 12 min), -68.9 ps of setup, -0.62 ns of TNS and
-7.0 ps of hold on its extraction. The closing ECO's edits met setup and hold before their route
(0.0 ps and +0.3 ps on estimates), but its route of 297 nets among kept wires stalled the same way at
249 violations (runs/r32). Run r33 continued the same build folder with the flow of 374000a: the
closing ECO's route from the guides (05be6c7) ended with no violation after 7 iterations (1 h 04 min,
47.1 GB), -2.8 ps of setup and -9.6 ps of hold at FF on 13 endpoints; the trim took setup to +0.4 ps
but left hold at -9.5 ps. The band stage now repairs hold with the flow's 12 ps margin before its
route (4e6f00b): it resized the clock buffers above the port registers over 46 ps (0 of 1,846 over
50 ps on the old extraction), added 386 delay cells, and read +2.0 ps of setup and +12.0 ps of hold
before its route. Its route from the guides ended clean (1 h 15 min, 47.4 GB) at -8.3 ps and +7.7 ps, and its trim
ended at +0.2 ps of setup, +4.7 ps of hold and port registers within 46.2 ps of the mean, 0 of 1,846
over 50 ps (the flow's own figures on its extraction, runs/r33). The final stage and GDS followed.
No whole `signoff run` has judged that layout; runs of `signoff run --only` found setup at SS 1.5 ps
short on three endpoints, 21 slew misses and one M4 routing marker, with `lvs`, `drc`, `ir` and hold
at every corner passing. Run r34 continued the same build folder with a new fix stage after the band
stage (65eba24, a57644e): it buffered the 47 nets with loads over 272 ps, routed the whole die from the
guides with no net held (52 min, 47.5 GB, no violation) and swapped thresholds to 6 ps of setup and
2 ps of hold on the new extraction (+6.3 ps and +7.1 ps, port registers within 43.5 ps, the flow's own
figures, runs/r34). Sign-off in part on r34's layout (`signoff run --only`) passes `slack` (setup +6.3
ps at SS, hold +7.2 ps at FF), `routing`, `lvs` and `ir`, and `electrical` has one pin left over the
slew limit (339 ps at SS) on a net that the fix stage's single buffer cannot serve.

Run r29 is a development build on this machine. It starts from run r23's route repair database (run
r22's detailed route of commit 5107c4d's stages through route repair of 3fe0244, by hand), its
closing ECO of run r25 (edits of a6d1411, route with no net held and load of c450284, by hand) and
that database's trim of run r27 (be2095e, by hand). Run r29 took r27's trimmed database through the
band stage (edits of a2a3cc3, route, load and trim of 44b81f8, by hand) and the final stage, and was
judged by a whole `signoff run -j 10 --record` (1.6d), which renewed runs/signoff.csv. Every check
of that run passed on r29's layout, and it ended SIGNOFF FAIL only because the `clocks` and `record`
rows still stood in signoff/pending when it began. No run has printed SIGNOFF PASS, and no
clean-checkout run of the flow has been made since the first full pass. Earlier figures name their
runs: r27 and r25 (whole `signoff run`), r24 (the closing ECO with a held route), r23 and r22
(`signoff run --only`), r21 (whole `signoff run`), and the only clean-checkout sign-off run, the
first full pass, run r11 (commit 1126391 with the content of ad7f218, RTL of the first freeze
d3bf934). Figures marked "dev" come from the flow's own reports in development builds: runs r16
(3b8094a, 8fe2ece, d3c7489, 9b3f95f), r17 (35a8659), r18 and r19 on r11's routed database (ECO of
f4ee689, views of 8fd45c7, grid of fb48e0f), r20 to r34 (r32 with the flow of 82e8906 to b9099dc, r33 with that of 374000a and 4e6f00b, r34 with the fix stage of 65eba24 and a57644e). The function figures come from `signoff
run --only lock,design,bench,mutants,coverage` on the RTL of c7ff23f with the testbench of 45ef504
(run r31's function run). Setup is at SS and hold at FF, with 5% derates and the specification's
uncertainty.

| target | specification | measured | source |
|---|---|---|---|
| sustained output, 512-byte inline writes at 128 cycles | at least 99.5% | 100.00% | bench, c7ff23f (r31) |
| keyed capsule latency | at most 8 cycles | 8 | bench, c7ff23f (r31) |
| throughput cases of the review (rates run) | full rate at the derived latency | all met | bench, c7ff23f (r31) |
| tag deadlocks and stale slot updates (review Z27, Z28, Z31) | every command leaves, none starts early before its data | the four `tags` cases pass at 32 tags (bench) and at 24 (`make bench-tags24`); each fails on the RTL before its mend | bench, c7ff23f (r31) |
| core clock at SS | 1.0 GHz, no negative slack at sign-off | current RTL: sign-off's `slack` (r34, partial run, dev layout): met in both modes at SS, TT and FF, worst +6.3 ps at SS in func (`u_batcher.taken_count_q[1]` to `u_order.held_q[4]`), TT +129.8 ps, FF +191.4 ps; the fix stage's swaps read +6.3 ps on the flow's extraction, -4.9 ps after its route; r33 (partial run): -1.5 ps in func at SS on 3 of 55,350 endpoints from `cap_tready`, TT +128.8 ps and FF +193.9 ps, scan shift met; the flow's trim read +0.2 ps on its own extraction; -68.9 ps after r32's route repair; -118.4 ps on r31's detailed route; earlier RTL, sign-off (dev layout): met in both modes at SS, TT and FF after the band stage, worst +1.5 ps at SS in func (r29, and r27 after the trim stage); -17.8 ps, 4 endpoints, after the closing ECO (r25); -137.2 ps after route repair (r23); -175.6 ps on the detailed route (r22); -536.5 ps in the first pass (r11) | r34; r33; r32; r31; r29; r27; r25; r23; r22; r11 |
| hold | no negative slack | current RTL: sign-off's `slack` (r34, partial run): met at every corner in both modes, worst +7.2 ps at FF (+15.4 at SS, +12.6 at TT); +7.1 ps after the fix stage (flow's STA); r33 (partial run): met at every corner in both modes, worst +5.5 ps at FF (+12.3 at SS, +12.8 at TT); +4.7 ps after r33's band stage and trim (flow's STA), -9.6 ps after r33's closing ECO before the band stage's hold repair, -7.0 ps after r32's route repair and +1.5 ps on r31's detailed route (flow's STA); earlier RTL, sign-off (dev layout): met at every corner in both modes, worst +0.2 ps at FF (r29 and r27); -0.02 ps at FF on one endpoint after the closing ECO (r25); first pass -313 ps at FF (r11) | r34; r33; r32; r31; r29; r27; r25; r11 |
| port registers | within 50 ps of the mean clock arrival at every corner | current RTL: 43.5 ps, 0 of 1,846 over 50 ps, after r34's fix stage (flow's own measure at SS and FF; sign-off's `clocks` not run); 46.2 ps, 0 of 1,846 over 50 ps, after r33's band stage and trim (flow's own measure at SS and FF; no sign-off run yet); earlier RTL, sign-off (dev layout): 44.7 ps at SS, 37.8 ps at TT and 35.4 ps at FF, 0 of 1,845 over, after the band stage resized four clock buffers (r29); 51.9 ps at SS (1 over, `u_sgl.copy_select_q[1]`), 44.9 and 42.1 ps after the trim stage (r27); 67.6, 50.9 and 44.1 ps after the closing ECO (r25), whose own measure read 45.7 ps because it left out the scan-port registers and compared late arrivals (review Z7); 86.5 ps at SS in r21; 304 ps in r11 | r34; r33; r29; r27; r25; r21; r11 |
| clock-pin slew | at most 60 ps at TT | sign-off (dev layout): 47.2 ps, 0 of 26,472 pins over (r29, r27 and r25); 49.2 ps (r21); 234 ps in r11 | r29; r27; r25; r21; r11 |
| electrical | Liberty's limits | current RTL, sign-off (r34, partial run, dev layout): fails on slew at SS only, 1 pin over 320 ps in both modes (the `SE` pin of clock gate `_182944_`, 339.2 ps; 305.3 ps at TT, 294.4 ps at FF), at the far end of a net of 55 loads over 108 um behind the fix stage's buffer `fix_88`; capacitance passes; r33 (partial run): fails on slew, 21 pins over 320 ps at SS (worst 352 ps, the loads of `place9930`) and 20 at FF (333 ps, the 88 loads of `place9897`) in both modes, capacitance passes; earlier RTL: sign-off (dev layout): passes at every corner in both modes (r29, r27, r25, r24, r23 and r22); 1,012 slew misses at SS in r21, 3,237 in r11 | r34; r33; r29; r27; r25; r11 |
| routing | M2 to M7, M8 and M9 supply only, clean | current RTL: sign-off `routing` passes after the fix stage (r34, partial run, dev layout), whose route from the guides with no net held ends with 0 violations (52 min at 12 threads, 47.5 GB); r33: sign-off `routing` fails on one M4 spacing and end-of-line marker between VDD and `_083412_` (r33, partial run, dev layout); the closing ECO's route from guides ends with 0 violations after 7 iterations (1 h 04 min, 47.1 GB) and the band stage's after 10 (1 h 15 min, 47.4 GB) (r33); r31's detailed route ends with 0 violations after 7 iterations (1 h 08 min at 12 threads, 47.4 GB peak), route repair's route from guides ends with 0 after 7 iterations (1 h 12 min, 47.8 GB peak, r32), where with the other wires kept it stalled at 193 (r31), and the closing ECO's route among kept wires stalled at 249 (r32); earlier RTL: sign-off `routing` passes after the band stage, the trim stage and the closing ECO: no open, no short (r29, r27 and r25, whole runs; also r21); the band stage's route of 8 changed nets with no net held took 57 min at 14 threads, 48.8 GB peak, 0 violations after 2 iterations (r29); the detailed route ended with 0 violations after 8 iterations, 1 h 51 min at 14 threads, 47.8 GB peak (r22); route repair's route after it also ended with 0 (1 h 00 min, 47.8 GB peak, r23), and the closing ECO's route with no net held (1 h 05 min, 48.8 GB peak, r25) | r34; r33; r32; r31; r29; r27; r25; r22; r23; r21 |
| DRC, LVS | clean | current RTL: lvs passes (r34, partial run: 0 of 128,798 nets open, 0 shorts), drc passes (r34, partial run: 90 of 450 windows; 115,440 markers in 16 rules that stock blocks break too, not judged); lvs passes (r33, partial run: 0 of 128,751 nets open, 0 shorts); drc passes (90 of 450 windows; 115,311 markers in 16 rules that stock blocks break too, not judged) (r33, partial run); earlier RTL: sign-off (dev layout): drc and lvs pass after the band stage (r29) and drc after the trim stage (r27) and after the closing ECO with its route that holds no net (90 of 450 windows; 116,827 markers in 18 rules that stock blocks break too, not judged) and lvs passes (metal and vias traced to the cells' pins; the kit has no LVS deck) (r25, whole run); drc found 3 M3.S.6 corner-to-corner markers after the held route of r24 (review Y5); 515 markers and 727 shorts in r11 | r34; r33; r29; r27; r25; r24; r11 |
| static IR drop | within 2% per rail | current RTL: `ir` passes, 1.20% VDD and 1.39% VSS (r34, partial run, dev layout), and passes on r33; earlier RTL: sign-off (dev layout): 1.20% VDD and 1.34% VSS with each SRAM at 2 mW after the band stage (r29), the same after the trim stage (r27), passes after the closing ECO (r25); 1.20% VDD, 1.33% VSS (r21); 2.17% and 3.02% in r11 | r34; r33; r29; r27; r25; r21; r11 |
| I/O budgets (base) | 400, 450, 400, 450 ps | set by interface in the SDC; sdc, constrained and exceptions pass | r11; sdc also r17 |
| outline | rectangle 1.4:1, long sides north and south; die at most 44,000 um2 | fixed at 246.942 x 176.580 um (1.3985:1), 43,605 um2 | r16, r17 |
| starting utilisation | 53% | 53.39% of the fixed core with the synthesis of c7ff23f (own floorplan script on r31's stitched database); 53.36% with that of 3b8094a | r31; r16 |
| pin edges | command west, read request and completion south, capsule and doorbell east | current RTL: 0 of 1,720 ports off their edge, outline 1.3985:1, utilisation 53.39% (own script on the final databases of r34 and r33); earlier RTL: 0 of 1,720 ports off their edge, outline 1.3985:1, utilisation 53.36% (own script on r29's final database; also r27, r23 and r21) | r34; r33; r29; r27; r23; r21 |
| SLVT share | at most 28% of cells | current RTL: 13.10% of 126,518 standard cells (own script on r34's final database); 13.10% of 126,471 (r33); earlier RTL: 13.53% of 126,538 standard cells (own script on r29's final database, and r27's); 13.51% (r23); 9.80% (r11) | r34; r33; r29; r27; r23; r11 |
| idle power | at most 15% of full load | current RTL: 14.34% (5.144 of 35.880 mW of standard-cell power at TT; own script on r34's final database, dev layout); earlier RTL: own script on the final database: 14.08% (5.037 of 35.779 mW of standard-cell power at TT) (r29, dev layout); 14.07% (r27); 14.06% (r23); 18.00% in r11 | r34; r29; r27; r23; r11 |
| power | reported | 118.7 mW at TT on the workload (r29, r27 and r25, dev layouts); 113.3 mW in r11, 84.9 mW of it in the macros | r29; r27; r25; r11 |
| size | about 50,000 cells (estimate) | 107,239 cells at synthesis of c7ff23f (98,137 without buffers and ties, r31); 107,251 at synthesis of 3b8094a, 125,394 standard cells after the detailed route (r22), 126,517 after route repair (r23's final database), 126,538 besides fill, decap and taps after the closing ECO (r25) | r31; 3b8094a; r22; r23; r25 (see runs/r02) |
| scan | full scan, 16 chains, every ICG's SE on scan_en | current RTL: all 16 chains shift correctly, longest 1,655 flops (own script on the final netlists of r34 and r33); earlier RTL: own script on the final netlist: all 16 chains shift correctly, longest 1,655 flops (r29, r27, r23 and r21, dev layouts); SE of all 615 gates on scan_en (r17) | r34; r33; r29; r27; r23; r21; r17 |
| equivalence, gate-level simulation | pass | sign-off (dev layout): equiv passes, and all twelve bench runs pass on the final netlist, after the band stage (r29), after the trim stage (r27), after the closing ECO (r25 whole run, r24), after route repair (r23) and before it (r22); both failed in r21 from the scan order fault fixed since | r29; r27; r25; r24; r23; r22; r21 |
| RTL match | pass | sign-off (dev layout): passes after the band stage (r29), after the trim stage (r27) and after the closing ECO, with 63 of 82,268 compare points (the ring macros' address inputs among them) resting on 20,000 random cycles (r25, whole run); r24's run reported 33 registers | r29; r27; r25; r24 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control (c7ff23f, r31; also 3b8094a) | r31; 3b8094a |
| coverage | 90% of lines and branches | 99.86% of lines, 99.54% of branches (c7ff23f, r31; also 3b8094a) | r31; 3b8094a |
| CI | about 20 minutes | 33 min 07 s in a rehearsal of the parallel CI at 4 and 4 threads (r17) | r17 |
| ECO revision | moved read-request bus, 550 and 500 ps | dev, on r29's base with the script of 44b81f8, routed with no net held (1 h 14 min, 48.7 GB, 0 violations): 286 of 126,538 standard cells disturbed (0.23%, own script), read-request pins on the lower third of the west edge (own floorplan script passes); completion inputs -34.3 ps and `rdreq_ready` -36.6 ps at SS, TT and FF met (own budget script on the load session's extraction, a probe); no sign-off run (r30); r28 on r25's base and r18 on r11's before | r30; r28; r18 |

## Status

Closed:
- The specification (doc/spec.rst, doc/interface.rst) and the review table (doc/design_review.rst,
  R1 to R8, S1 to S16, T1 to T6, U1 to U6, V1 to V4, W1 to W3, X1 to X7, Y1 to Y5, Z1 to Z45), the Python reference model, the directed cases and the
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

RTL freeze is declared at commit 15d42e2 (section RTL freeze of the specification). The changes
that followed it each cite their review rows: S16 (the freed-slot case), T2 (commit 3b8094a), and the
mend of a report of two defects (0c8e0b1, Z27 and Z28) with the fault that its review found (c7ff23f,
Z31). The frozen RTL is that of c7ff23f.

Closed since run r30 (function checks, models and documents; r31's layout has reached the detailed route only):
- Z27: an exception command's reads after its release no longer count in its freed slot. A tag
  issue, a data end and a stop count in a slot only while it is taken and of the same generation.
- Z28 and Z31: a host list of two reads can no longer deadlock against a command of `NUM_TAGS` or
  more reads, since its first read needs two free tags and its second gets the last one.
- The testbench's `tags` cases replay the reported inputs and the review's case; each fails on the
  RTL before its mend (at 32 and at 24 tags) and passes on c7ff23f, and the scoreboard now fails an
  early start of a command of fewer than `NUM_TAGS` reads. `make bench-tags24` runs them, and both
  `random` seeds, at 24 tags in CI; 400 random seeds pass at each size (a probe outside CI).
- Z35: the pipeline model offers host lists of two reads with an element stall; it passes with the
  mended rule, and its fault switch with the old rule gives the deadlock (`make model`, 13 runs, about
  13 minutes at two threads).
- Z29: both modes derate the SRAM macros' setup and hold checks by 10% (`-cell_check`), so a macro
  input is held to 55 ps as the specification says. Run r31 is timed with it; no layout timed with
  it has reached sign-off.
- Z30: the ECO session and the closing ECO's load session read the constraints once the parasitics
  are in. No ECO run has been made since.
- Route repair now stops when its route leaves router violations, and keeps its database as
  route_repair_failed.odb, rather than handing them to the closing ECO (r31's route left 193).
- Route repair routes every net from its guides after its repair and ends clean (r32, 82e8906).
  The closing ECO and the trim skip port pins before asking whether a pin is a clock, which crashed
  OpenSTA on `cap_tready` (b8a4693), and the closing ECO's route handles a pin without an access
  point as route repair does (b9099dc).
- The interface document and the specification state the idle doorbell's count and bounds, the
  ring as a resource a held queue pair can fill, the host-list rate at 24 tags (54), stale beats
  and the idle doorbell as built, when a configuration packet applies, and the outcome of PSDT 11,
  large thresholds, unlisted payload bits, reserved SGL bytes and a change of *T*; the doorbell
  cycle figures of section Doorbell batcher are measured at the ports.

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
-137.2 to -17.8 ps after its route (r25). Its route holds no net, and on that layout r25's whole
sign-off run passes `drc`, `ir`, `rtl`, `routing`, `lvs`, `grid`, `electrical`, `equiv` and
`gatesim`; their pending rows are removed.

Closed in run r27 (development layout, whole sign-off run): a trim stage after the closing ECO
(flow/scripts/route_trim.tcl; the specification, section Clocking; review Z6 to Z13) swaps
threshold flavours only, so no cell moves and no wire changes, and takes setup to +1.5 ps and hold
to +0.2 ps in both modes at every corner and the band from 67.6 to 51.9 ps at SS; `slack` passes
and its pending row is removed. TT and FF pass the band and the clock-pin slew passes at TT. The
own scripts pass on r27's final database: floorplan and pin edges, SLVT share 13.53%, four-state
reset, scan shift through all 16 chains and idle power 14.07%.

Closed in run r29 (development layout, whole sign-off run): a band stage after the trim
(flow/scripts/route_band.tcl; the specification, section Clocking; review Z22 to Z26) resized four
clock buffers above the three port registers that the trim left over 46 ps, routed the whole die
with no net held and trimmed again, and took the band from 51.9 to 44.7 ps at SS (37.8 ps at TT,
35.4 ps at FF) with setup (+1.5 ps) and hold (+0.2 ps) unchanged. Every check of the whole run
passed on that layout; `clocks` and `record` failed only on their stale pending rows, which are
removed, and runs/signoff.csv holds this run's figures. The own scripts pass on r29's final
database.

Closed in run r33 (development layout of the current RTL, flow's own figures): the closing ECO's
route from the guides ends clean (05be6c7), and the band stage repairs hold with the flow's 12 ps
margin before its route (4e6f00b), since the closing ECO's route had moved hold at FF to -9.6 ps;
after the band stage's route and trim setup is +0.2 ps, hold +4.7 ps and the port registers within
46.2 ps of the mean.

Closed in run r34 (development layout of the current RTL, sign-off command's figures from
`signoff run --only`): a fix stage after the band stage (flow/scripts/route_fix.tcl; the
specification, section Clocking; review Z37 to Z45) buffers the nets with loads over 85% of the
slew limit, routes the whole die from the guides and swaps thresholds to 6 ps of setup and 2 ps
of hold. `slack` now passes in both modes at SS, TT and FF (setup +6.3 ps, hold +7.2 ps), and
`routing` passes (r33's M4 marker is gone), so both pending rows are removed; `lvs` and `ir`
still pass. The own floorplan, SLVT, scan-shift, reset and idle-power scripts pass on r34's final database and netlist (idle 14.34% of full load).

Open (each stands in signoff/pending or below):
- Sign-off of the layout of the frozen RTL of c7ff23f with the current constraints. Run r34
  finished it in a development build (r31's stages through the detailed route, r32's route repair,
  r33's closing ECO, trim and band stage, and r34's fix stage, final stage and GDS). Its sign-off is
  partial (`signoff run --only slack,electrical,lvs` and `drc,ir,routing`, runs/r34): `electrical`
  finds one pin over the 320 ps slew limit at SS, the `SE` pin of the clock gate `_182944_` at 339 ps,
  at the far end of a net of 55 loads over 108 um that the fix stage gave one buffer at the loads'
  centre (`fix_88`); the stage does not yet split a wide net's loads among several buffers. That
  miss is in signoff/pending. The checks other than slack, electrical, lvs, drc, ir and routing
  have not run on this layout. The ECO
  revision on this base, the hand-off views and the power figures of the current design are still
  to come; the figures of r29 in the table are of the RTL of 3b8094a with the macro checks at the
  library's 50 ps. The band stage's hold repair runs only where some port register is over its
  limit (the specification, section Clocking). The fix stage's weaknesses stand in review rows Z38
  to Z43: a marker like r33's can reappear on any net of its whole-die route, its buffer trials time
  the driver's half of a net without a wire, a buffer can be placed inside a macro and moved by up
  to 20 um unchecked, it does not fail on a target it misses, and its hash leaves out the make file.
- No clean-checkout `make signoff` has been made on the current commit, and the flow does not fit
  the 5 hours that the whole run has to take. In r22 the stages took 4 h 35 min to the detailed
  route at 14 threads (placement 35 min, tree and its repair 48, global route 69, detailed route
  with extraction 123); route repair took about 1 h 31 min (r23), the closing ECO 31 to 49 minutes
  before its route and 1 h 05 min for the route with no net held (r25), the trim stage 38 minutes
  at four threads (r27), the band stage 18 minutes before and 1 h 12 min with its route, extraction
  and trim (r29), the fix stage 12 minutes before and 1 h 28 min with its route, extraction and
  swaps at 12 threads (r34), and the sign-off run 1 h 53 min (r29), about 13 h in all. The router
  visits the whole die in its first two iterations however few nets changed, so each repair round
  that changes a footprint costs nearly a route, and the routed design has about 2.5 times the
  estimated 50,000 cells.
- The closing ECO's guards read the tool's own worst slack, which is wrong after a swap (review
  Z6), and a swap and its undo can drop a net's estimated parasitics (Z1); its figures after its
  swaps are therefore guides only. A capture-delay step tried there (r26) was withdrawn.
- The SIGNOFF PASS verdict itself: r29's run ended SIGNOFF FAIL on two pending rows whose checks
  passed, since it read the list before they were removed. No run has printed SIGNOFF PASS, and
  runs/signoff.csv was recorded from a development build, not from a clean checkout.
- One mutant survives, the inverted generation reset of slot 4. No port can show it, because
  every generation compare is within one slot and every compared copy is taken after the reset.
- The size is about twice the estimate of 50,000 cells; runs/r02 explains why `NUM_TAGS`
  stays at 32.
- CI takes about 33 minutes in rehearsal against an aim of 20; global placement stays its
  critical path.
- The ECO revision: its repair and load sessions read the constraints before the parasitics in
  run r30 (review Z30), so their budgets counted from a reference register picked on unwired
  timing, the likely cause of the load session's -8.2 ps against the own budget script's -36.6 ps
  (no run has confirmed it). Both sessions read them on the parasitics now, and the revision has not
  run since. Its pin order, script (`make eco`, eco/), sign-off configuration and own checks
  are committed. Its script now times and repairs the completion inputs' hold (review Z14). On r29's
  base (r30, by hand) it was routed for the first time, with no net held, and disturbed 286 cells
  (0.23%). After the route it misses its budgets at SS (completion inputs -34.3 ps, `rdreq_ready`
  -36.6 ps by the own budget script on the load session's extraction, -8.2 ps by the load session's
  own figure; the two disagree and the cause is not found), since nothing repairs timing after
  legalization or the route (Z18); 59 and more clock nets lose their wires for the route (Z15). Its
  `signoff run` has not been made. The sign-off command takes the first matching port entry, so the
  locked 450 and 400 ps entries bind before the revision's 550 and 500 ps ones (read from its code,
  not tested); the own budget check holds every port to the revision's budgets. `make signoff` runs
  the revision beside the base, keeps the base's verdict if the revision fails, and CI runs its early
  check; no release has been made, and the base's hand-off views exist only as a trial from r29's
  development layout.
- The design is one flat level, so no flat timing across a hierarchy applies.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which alone decides
what is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Python 3, KLayout's Python module (for the layout picture) and, outside CI,
`rumur` for the Murphi models. `.ci/run` installs the Debian packages that it uses.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks and the README's test command: lock, design, bench, mutant and coverage sign-off checks, the flow through global placement and scan stitching with its constraint, macro, supply, floorplan and scan checks, and `signoff run --early` of both revisions on the stitched database, the useful-skew cases on two small gated trees (`make useful-skew-cases`) and the testbench at 24 tags (`make bench-tags24`) |
| `make place` | the flow through detailed placement, then `make flow-report` for placed timing at SS and FF |
| `make route`, `make gds` | the clock tree, repair, routing, closing ECO, trim, band and fill stages, then the GDS |
| `make signoff` | both revisions: the base from a clean checkout to GDS, then its whole `signoff run` in both modes and the project's own scripts, and beside them the ECO revision's GDS, `signoff run` and own scripts (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make eco` | the ECO revision as a script on the base's routed database, into build/flow/eco (eco/) |
| `make handoff` | the hand-off views of both revisions into build/: GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, the netlists and the SDC of each mode (doc/integration.rst) |
| `make pin-orders` | regenerates the committed pin orders of both revisions (flow/pins) from the placement rules |
| `make bench-tags24` | the testbench built with `NUM_TAGS` = 24 (Verilator), running the `tags` cases and both `random` seeds |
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
