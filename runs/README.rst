Runs
====

One row a run. Setup figures are at SS (0.63 V, 100 C) and hold at FF, with
5% derates and the specification's uncertainty, scan flops and clock gates
in. Up to placement they use placement parasitics and ideal clocks; a cell
names the stage or the sign-off run where a figure comes from later. A dash
means the stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Std-cell area
     - Record
   * - r01
     - before 172f9d0
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 16,578 um2
     - `r01 <r01_first_synthesis.rst>`_
   * - r02
     - before 172f9d0
     - synthesis, ``NUM_TAGS`` 32 and 24
     - -
     - -
     - -
     - -
     - -
     - 15,591 and 13,780 um2
     - `r02 <r02_num_tags.rst>`_
   * - r03
     - before 172f9d0
     - detailed placement
     - -181.5 ps
     - -571.3 ns
     - -14.1 ps
     - -
     - -
     - not recorded
     - `r03 <r03_first_placement.rst>`_
   * - r04
     - before 0045871
     - detailed placement
     - -75.7 ps
     - -133.0 ns
     - -11.9 ps
     - -
     - -
     - 18,296 um2
     - `r04 <r04_second_placement.rst>`_
   * - r05
     - c384336
     - detailed placement, global route
     - -181.0 ps
     - -201.7 ns
     - -13.0 ps
     - 821
     - -
     - 17,926 um2
     - `r05 <r05_committed_placement.rst>`_
   * - r06
     - f049c4b
     - detailed placement, global route
     - -197.7 ps
     - -260.6 ns
     - -12.1 ps
     - 998
     - -
     - 17,953 um2
     - `r06 <r06_final_placement.rst>`_
   * - r07
     - 4cbdad0
     - detailed placement, global route
     - +0.8 ps
     - 0.0 ns
     - -9.8 ps
     - 0
     - -
     - 17,657 um2
     - `r07 <r07_timing_driven_placement.rst>`_
   * - r08
     - 4cbdad0
     - clock tree, repair stopped
     - -326.2 ps
     - -164.0 ns
     - -339.6 ps
     - -
     - -
     - not recorded
     - `r08 <r08_first_clock_tree.rst>`_
   * - r09
     - 4cbdad0
     - global route, detailed route (first iteration)
     - -352.7 ps
     - -313.3 ns
     - -313.7 ps
     - 0
     - 51,402 (first iteration)
     - not recorded
     - `r09 <r09_first_route.rst>`_
   * - r10
     - 4cbdad0
     - clock tree only, five forms
     - -302.4 ps (form a)
     - -104.3 ns
     - -454.6 ps (SS)
     - -
     - -
     - not recorded
     - `r10 <r10_clock_tree_trials.rst>`_
   * - r11
     - d3bf934 (first freeze), flow of ad7f218
     - whole sign-off (detailed route bounded at two iterations)
     - -536.5 ps (sign-off, SS)
     - -1,185 ns
     - -313 ps (sign-off, FF)
     - 0
     - 12,110 router violations, 515 DRC markers
     - 19,536 um2
     - `r11 <r11_first_full_pass.rst>`_
   * - r12
     - 4cbdad0
     - clock tree only, ten forms
     - -285.9 ps (form k)
     - -128.3 ns
     - not recorded (D-pin hold TNS -151 ns, form k)
     - -
     - -
     - not recorded
     - `r12 <r12_balanced_tree_trials.rst>`_
   * - r13
     - d3bf934, flow of 116ef2d
     - clock tree only, on the placement of r11
     - -299.5 ps (after ``repair_design``)
     - -66.2 ns
     - -110.2 ps (-164.5 ns, before hold repair)
     - -
     - -
     - not recorded
     - `r13 <r13_balanced_tree_in_flow.rst>`_
   * - r14
     - 15d42e2 (frozen RTL), flow of 690be43, c2c812f and 2e26247
     - global route and its repair (c2c812f); repair after the tree (2e26247)
     - -133.7 ps after global-route repair (c2c812f); -72.7 ps after the tree (2e26247)
     - -18.4 ns; -1.6 ns
     - -176.1 ps at global route before hold repair; -140.7 ps after the tree
     - 0 (c2c812f, 40.5% use)
     - -
     - not recorded
     - `r14 <r14_second_pass.rst>`_
   * - r15
     - 15d42e2, flow of 2e26247
     - clock tree trials only, on the placement of r14's third attempt
     - -
     - -
     - -
     - -
     - -
     - -
     - `r15 <r15_tree_balance_trials.rst>`_
   * - r16
     - 3b8094a (T2), flow of 8fe2ece and d3c7489
     - global route and its repair (first attempt stopped at GRT-0116; the reordered stage of 9b3f95f saved its database); first detailed-route iteration to 30%
     - +1.82 ps placed; -57.8 ps after the tree; -248.6 ps after the global-route stage
     - 0; -3.5 ns; -52.8 ns
     - +10.1 ps after the tree (9,462 delay cells); -91.8 ps after the global-route stage
     - 13 (43.2% use)
     - 16,431 router violations at 30% of the first iteration
     - 15,655.7 um2 at synthesis
     - `r16 <r16_closure_pass.rst>`_
   * - r17
     - 3b8094a (T2), flow of fb48e0f with the scan swap of 35a8659
     - scan stitching, flow checks and ``signoff run --early``
     - -
     - -
     - -
     - -
     - -
     - -
     - `r17 <r17_placement_time_and_ci.rst>`_
   * - r18
     - the database of r11 (d3bf934), ECO of f4ee689, views of 8fd45c7
     - ECO revision to global route, changed nets routed alone; hand-off views
     - +16.2 ps on the completion inputs at 550 ps (SS)
     - -
     - -15.5 ps on the completion inputs (base's, not repaired)
     - -
     - 0 on the 190 changed nets
     - 0.09% of cells disturbed
     - `r18 <r18_eco_and_views_trial.rst>`_
   * - r19
     - the database of r11 (d3bf934), grid of fb48e0f
     - power grid rebuilt and static drop reproduced
     - -
     - -
     - -
     - -
     - -
     - 1.43% VDD, 1.48% VSS (own reproduction)
     - `r19 <r19_grid_drop_reproduction.rst>`_
   * - r20
     - 4a3a96a, global-route stage of the commit that adds this record
     - global route with repair; probes of the first detailed-route iterations
     - -63.7 ps after the global-route stage (SS)
     - -1.9 ns
     - +11.3 ps
     - 0
     - 45,223 after the first iteration
     - 123,845 cells; idle power 13.90% (placement parasitics)
     - `r20 <r20_global_route_timing_and_congestion.rst>`_
   * - r21
     - r20's database to global route; detailed route of 8b84b79, final stage of 3d73eef
     - detailed route to 0 violations, final, GDS, development ``signoff run``
     - -96.6 ps (sign-off, SS)
     - -9.5 ns
     - met at every corner (sign-off)
     - 0
     - 0 router violations; sign-off drc and lvs pass
     - 124,440 cells; idle power in the record
     - `r21 <r21_first_routed_layout.rst>`_
   * - r22
     - 5107c4d from the floorplan to the detailed route; route repair of 3fe0244 by hand
     - flow with r21's fixes to the detailed route, ``signoff run --only`` on its layout; route repair with useful skew stopped in its detailed route
     - -175.6 ps (sign-off, SS, detailed route); -103.3 ps after the useful skew, before its route
     - -6.9 ns
     - met at every corner (sign-off)
     - 0
     - 0 router violations
     - 125,394 cells after the detailed route; equiv, gatesim and electrical pass (sign-off)
     - `r22 <r22_flow_with_fixes_and_useful_skew.rst>`_
   * - r23
     - r22's detailed route; route repair of 3fe0244 by hand (its route after fc9f46a's fix)
     - route repair with useful skew to 0 router violations, final, GDS, ``signoff run --only`` on its layout
     - -137.2 ps (sign-off, SS); -41.6 ps in a timing-only probe with 15 hold buffers swapped
     - -1.35 ns
     - met at every corner (sign-off)
     - 0
     - 0 router violations; sign-off lvs passes
     - 126,517 cells; equiv, gatesim and electrical pass (sign-off)
     - `r23 <r23_route_repair_with_useful_skew.rst>`_
   * - r24
     - r23's route repair; closing ECO stage of a6d1411 (before its supply-rule fix) by hand
     - closing ECO with its held route to 0 router violations, final, GDS, ``signoff run`` stopped after 1 h 04 min
     - -30.5 ps (sign-off, SS)
     - -0.124 ns
     - met at every corner (sign-off)
     - 0
     - 0 router violations; sign-off drc 3 M3.S.6 markers, lvs passes
     - 126,535 cells besides fill, decap and taps; equiv, gatesim and electrical pass, grid and ir fail on lost supply rules (sign-off)
     - `r24 <r24_closing_eco.rst>`_
   * - r25
     - r23's route repair; closing ECO edits of a6d1411, route (no net held) and load of c450284, by hand
     - closing ECO to 0 router violations, final, GDS, ``signoff run --only slack,grid,lvs,electrical``, then a whole ``signoff run`` in the next session
     - -17.8 ps (sign-off, SS)
     - -0.038 ns
     - -0.02 ps at FF, 1 endpoint (sign-off)
     - 0
     - 0 router violations; sign-off routing, drc and lvs pass (whole run)
     - 126,538 cells besides fill, decap and taps; ir, rtl, equiv, gatesim, electrical and grid pass; band 67.6 ps at SS and 50.9 ps at TT (sign-off)
     - `r25 <r25_closing_eco_with_slew_guard.rst>`_
   * - r26
     - r23's route repair; the closing ECO with a capture step and a 3 ps hold margin, by hand (withdrawn)
     - the stage's first session only; its route stopped after 15 minutes
     - 0.0 ps after its swaps and -40.6 ps after its last hold repair (the stage's own figures, which review Z6 found unreliable)
     - -0.175 ns (stage)
     - -39.6 ps after the swaps, +3.1 ps after the last repair (stage)
     - not routed
     - not routed
     - 237 new or resized cells; change withdrawn
     - `r26 <r26_capture_skew_in_the_closing_eco.rst>`_
   * - r27
     - r25's closing ECO database; trim stage of be2095e, final stage and GDS, by hand
     - trim (threshold swaps only, no wire change), final, GDS, whole ``signoff run``
     - +1.5 ps (sign-off, SS)
     - 0
     - +0.2 ps at FF (sign-off)
     - 0 (r25's route)
     - sign-off routing, drc and lvs pass
     - 126,538 cells besides fill, decap and taps; every check but clocks (51.9 ps at SS, 1 register) and record passes; own scripts pass
     - `r27 <r27_trim_after_the_closing_eco.rst>`_
   * - r28
     - r25's final database and extraction; ECO revision script of dae9db9, by hand
     - ECO edits, held route of 2,204 nets, stopped at iteration 4
     - -4.1 ps on the completion inputs at 550 ps before the route (probe)
     - n/a
     - -0.5 ps at FF on one completion input before the route (probe)
     - 1,853 after iteration 4 (stopped)
     - not routed
     - 502 of 126,538 standard cells disturbed (0.40%), from the DEFs
     - `r28 <r28_eco_revision_on_r25.rst>`_
   * - r29
     - r27's trimmed database; band stage of a2a3cc3 (edits) and 44b81f8 (route, load, trim), final stage and GDS, by hand
     - band stage (4 clock buffers resized, whole-die route with no net held, extraction, trim), final, GDS, whole ``signoff run --record``
     - +1.5 ps (sign-off, SS)
     - 0
     - +0.2 ps at FF (sign-off)
     - 0 (band route)
     - sign-off routing, drc and lvs pass
     - 126,538 cells besides fill, decap and taps; every check passes, clocks and record failing only on their stale pending rows (band 44.7, 37.8, 35.4 ps); own scripts pass; runs/signoff.csv recorded
     - `r29 <r29_band_stage_after_the_trim.rst>`_
   * - r30
     - r29's final database and the band stage's extraction; ECO revision script of 44b81f8 and the make rule's sessions, by hand
     - ECO edits, route with no net held (1,355 nets), load, final, GDS, own checks
     - -8.2 ps (load session, revision's constraints); budget check -34.3 ps on the completion inputs and -36.6 ps on ``rdreq_ready`` at SS (probe)
     - -0.070 ns (load session)
     - -0.0 ps (load session)
     - 0 after 9 iterations
     - not judged
     - 286 of 126,538 standard cells disturbed (0.23%); pins on the west edge's lower third
     - `r30 <r30_eco_revision_on_r29.rst>`_
   * - r31
     - c7ff23f (mend of Z27, Z28, Z31; macro check derate)
     - route repair, whose route stalled at 193 violations after a DRT-1231 rerun; stopped as the closing ECO began
     - -118.4 ps (detailed route, extracted); -73.6 ps after route repair
     - -5.30 ns (detailed route); -0.54 ns after route repair
     - +1.5 ps (detailed route); -9.5 ps after route repair
     - 0 at global route
     - 0 after the detailed route; 193 router markers after route repair
     - 124,318 cells after the global-route stage
     - `r31 <r31_flow_on_the_mended_rtl.rst>`_

   * - r32
     - c7ff23f; flow of 82e8906, b8a4693, b9099dc on r31's stages
     - route repair routed from guides; closing ECO edits, whose route stalled at 249 violations
     - -68.9 ps after route repair (extracted); 0.0 ps after the closing ECO's edits, before its route
     - -0.62 ns after route repair
     - -7.0 ps after route repair; +0.3 ps after the closing ECO's edits
     - -
     - 0 after route repair; 249 router markers in the closing ECO's route
     - 151 cells new or resized by the closing ECO
     - `r32 <r32_route_repair_from_guides.rst>`_

   * - r33
     - c7ff23f; flow of 374000a and 4e6f00b on r32's stages
     - closing ECO routed from guides, trim, band stage with hold repair, final stage and GDS
     - -2.8 ps after the closing ECO's route; -8.3 ps after the band stage's route; +0.2 ps after its trim (extracted); -1.5 ps at sign-off (partial run)
     - 0.0 ns after the band stage's trim; sign-off (partial run): -1.8 ps at SS over 3 endpoints
     - -9.6 ps after the closing ECO's route; +7.7 ps after the band stage's route; +4.7 ps after its trim; +5.5 ps at sign-off (partial run)
     - -
     - 0 router markers after the closing ECO's and the band stage's routes; sign-off (partial run): drc passes, routing finds 1 M4 marker
     - 151 cells by the closing ECO, 397 by the band stage (386 delay cells)
     - `r33 <r33_closing_eco_from_guides.rst>`_

   * - r34
     - c7ff23f; fix stage of 65eba24 and a57644e on r33's stages
     - fix stage: 47 slew buffers, whole-die route from guides, threshold swaps to margins; final stage and GDS
     - -4.9 ps after the fix stage's route; +6.3 ps after its swaps (extracted); +6.3 ps at sign-off (partial run)
     - 0.0 ns at sign-off (partial run)
     - +7.0 ps after the route; +7.1 ps after the swaps; +7.2 ps at sign-off (partial run)
     - -
     - 0 router markers after the fix stage's route; sign-off (partial run): routing and drc pass
     - 47 buffers by the fix stage, 15 threshold swaps
     - `r34 <r34_fix_stage.rst>`_

   * - r35
     - c7ff23f; flow of 9522478 from an empty build folder
     - global route; detailed route stopped by the end of the session
     - -80.6 ps after the global-route stage's repair, as r31
     - -1.17 ns after the global-route stage's repair, as r31
     - +5.5 ps after the global-route stage's repair, as r31
     - -
     - -
     - 107,239 cells at synthesis, as r31
     - `r35 <r35_clean_build_with_grouped_slew_repair.rst>`_

   * - r36
     - c7ff23f; flow of 3fa7072 and 5595d25 from an empty build folder, one route after the detailed route
     - trim of the closing ECO, stopped by the end of the session
     - -118.4 ps after the detailed route, as r31; -39.7 ps before the trim and -13.4 ps after its first pass, on placement estimates for changed nets
     - -5.30 ns after the detailed route; -0.05 ns after the trim's first pass (estimates)
     - +1.5 ps after the detailed route; -7.8 ps before the trim (estimates)
     - -
     - 0 router violations after the detailed route
     - 107,239 cells at synthesis, as r31
     - `r36 <r36_one_route_after_detailed_route.rst>`_
   * - r37
     - c7ff23f; flow of 8a27912 on r36's build folder, parasitics set again before the band stage's hold repair
     - fix stage's detailed route, stopped by the end of the session
     - -28.7 ps after the band stage, -40.2 ps as the fix stage read it (estimates)
     - -0.45 ns after the band stage (estimates)
     - +12.0 ps after the band stage's and the fix stage's hold repair (estimates)
     - -
     - 48,023 router violations after the fix stage's first iteration
     - 107,239 cells at synthesis, as r31
     - `r37 <r37_band_stage_after_the_parasitics_mend.rst>`_
   * - r38
     - c7ff23f; make signoff from an empty build folder on the checkout of 2df5a63
     - fix stage's threshold swaps after its route; final stage, GDS and sign-off not reached
     - -63.0 ps after the fix stage's route, on its extraction
     - -0.85 ns after the fix stage's route
     - +2.8 ps after the fix stage's route
     - -
     - 0 router violations after the fix stage's route
     - 107,252 cells at synthesis with the 13 macros
     - `r38 <r38_make_signoff_from_an_empty_build.rst>`_
