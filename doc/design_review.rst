Quinault-SQP design review
==========================

The plan was reviewed against the requirements before any design work.
Concrete cases were worked through it step by step and its budgets were
recomputed, and only faults that could be shown with a failing case were
kept. The plan was fixed for each of them (R1 to R8), and a second review of
the fixed plan added four more cases (S1 to S4). A third review, of the plan
as changed by S1 to S4, added eight more (S5 to S12). A rate miss found in
the testbench later is kept as S13, and a fourth review, of the balanced
clock tree and the scan order by clock leaf, added six (T1 to T6). A fifth, of
the power grid at 8 µm and the tree without the builder's dummy loads, added
V1 to V4, and a sixth, of the change of T2, the fixed outline, hold repair
with delay cells and the route repair stage, added U1 to U6. A seventh, of
the global-route stage, added W1 to W3, and an eighth, of the useful skew on
the routed tree, added X1 to X7. A ninth, of the closing ECO stage after
route repair, added Y1 to Y4, and the first sign-off run on that stage's
layout Y5. A tenth review, of a capture step in the closing ECO that was
withdrawn after its first run (r26), added Z1 to Z5, and that run and the
whole sign-off run of r25 added Z6 and Z7. An eleventh, of the trim stage
on the closing ECO, added Z8 to Z13, and a twelfth, of the ECO revision's
route as tried in run r28, added Z14 to Z21. A thirteenth, of the band stage
after the trim and of the ECO revision's hold repair, added Z22 to Z26. A
report of two RTL defects and two constraint faults on the frozen design
added Z27 to Z30, and a fourteenth review, of their mend, added Z31 to Z36.
A fifteenth, of the fix stage after the band stage as tried in run r34,
added Z37 to Z45, and a sixteenth, of that stage's grouped slew repair,
added Z46 to Z54. Its cases were small placed designs run outside the
project. A probe of the stage on the placed database added Z55, and a
seventeenth review, of the ECO revision's swaps after its route, added Z56
to Z61. An eighteenth, of the single route after the post-route stages,
added Z62 to Z66, and run r36 itself Z67 and Z68. The review read the changed scripts and traced which nets each
stage leaves unwired and which guides they keep, without an OpenROAD session
on the design. A report of a stop of ``make signoff`` in the band stage and
of a region fault that the testbench missed added Z69 and Z70.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - 512-byte inline writes starting at a 64-byte offset were split at the
       256-byte host boundaries into three requests (192, 256 and 64 bytes).
       Full rate at 128 ns then needs 47 tags, and 32 give about 69%. The
       workload ran at a host latency of 64 cycles, where all cases reach
       full rate, and did not show it.
     - A request ends at the fourth aligned beat after its start, and such a
       buffer takes two tags. The workload runs at 128 cycles. The
       specification derives the latency held for byte offsets and long
       writes (section Throughput).
     - ``workload`` (``output_beat_pct``), and ``rates`` at offsets 0x40 and
       0x10 and with 1 KiB and 4 KiB writes
   * - R2
     - high
     - Queue pair 0 sends S (inline, host list) and then T1 to T16 (inline,
       descriptor in the entry). The T commands take all the tags while S waits
       for its list. They cannot be released before S, S never gets a tag,
       and ``cmd_tready`` stays low for good.
     - The walker hands commands to fetch in acceptance order and the
       allocator serves one command at a time. A capsule takes the output
       only with all its data, except the allocator's current command (S2).
       A list read is issued only with room for it in the ring.
     - Murphi pipeline model (deadlock), ``r2``
   * - R3
     - medium
     - A 16-element list came back as four beats in a row into a one-beat
       staging register in front of the single-port ring. ``cpl_ready``
       dropped for about 12 cycles and stalled all tags. One such list per
       four inline writes ran at about 85%.
     - List completions land in reorder rows like data, the copy engine moves
       them into the ring in free reorder read cycles, and the tag is freed
       after the copy. ``cpl_ready`` never falls out of reset.
     - ``random`` seeds 1 and 2 (host lists mixed in, ``cpl_ready`` checked),
       ``rates`` host list
   * - R4
     - medium
     - Twenty slots are each held about 141 cycles at 128 ns. 256-byte writes
       need 28 and run at about 71%. Inline writes alternating with keyed
       reads on one queue pair need about 30, and host-list writes about 31.
     - None in the sizing, since the slots are sized for the full-rate case,
       which they cover. The specification derives the latency that holds
       full rate for each mix (section Throughput).
     - ``rates`` for 256-byte writes, host lists and alternation, each at its
       stated latency
   * - R5
     - high
     - A 1 KiB inline write holds tags 4 to 7 and tag 5 returns ``cpl_err``.
       The report replaces the capsule and no row is read, and the tags were
       never freed and eight such commands hung the block. Freeing them when
       the report leaves instead lets late beats of tag 6 land in a reused
       tag 6 and corrupt another queue pair's capsule.
     - A beat with ``cpl_err`` ends its tag. A failed command's tags are freed
       without a read, each once its own completion has ended, and the report
       may leave first.
     - ``errors`` (other pieces delayed past the report, more than
       ``NUM_TAGS`` failed commands), Murphi message model
   * - R6
     - high
     - Yosys ``clockgate`` ties ``SE`` of its gates low. In scan shift a slot
       register's gate passes only the pulses in which its enable flop holds
       1. The chains through such registers shift out corrupted data,
       while timing still sees a clock.
     - The scan script connects ``SE`` of each ICG, found by its master, to
       ``scan_en``, and the CI scan check fails on any other. Datapath
       registers carry no reset, so that Yosys gates them.
     - Scan shift simulation through all chains on the final netlist, CI
       scan check
   * - R7
     - medium
     - Queue pair 3 sends a slow inline write C1, a configuration packet that
       changes region 0 from key K1 to K2, and a keyed C2 inside region 0. C2
       reads its region in cycle 3 with K1, while the packet waits for C1 and
       applies some 200 cycles later. C2 leaves with the old key, or as a
       capsule of a queue pair that was just disabled.
     - Ingress holds ``cmd_tready`` low from a configuration packet until it
       has applied, after at most one more beat, which is held. Each later
       command sees the new values.
     - ``config`` (region rewrite, disable and threshold change between two
       commands of one queue pair, the earlier one slow)
   * - R8
     - medium
     - The transport holds ``db_ready`` low while ``cap_tready`` stays high.
       Queue pair 5's doorbell for eight waits while its capsules keep
       leaving, its count passes what ``db_count`` can carry, and work
       requests are never announced.
     - A queue pair whose count stands at eight, with its doorbell not yet
       taken, releases no further capsule (refined in S4).
     - ``doorbell`` (``db_ready`` low across 40 capsules of one queue pair,
       ``db_count`` sums checked)
   * - S1
     - high
     - A 4 KiB inline write of 16 unaligned elements needs 35 requests and
       starts under the early-start exception. A ``cpl_err`` then arrives for
       a tag that has not been streamed yet. The plan had no way to end a
       capsule that had started, and the transport would take the cut
       capsule as good.
     - The capsule ends with an abort beat (``cap_tuser`` = 3, ``cap_tlast``,
       no bytes kept), the error report follows in the queue pair's order,
       and the aborted capsule is not counted for the doorbell.
     - ``errors``
   * - S2
     - medium
     - The allocator's command heads its queue pair holding 2 of the 35 tags
       it needs, while the other 30 sit in finished capsules of other queue
       pairs waiting for the output. It takes the output and then runs on
       its two tags, one host latency for each two requests. All queue pairs
       are stopped for over 2,000 cycles at 128 ns.
     - The exception applies only once the command holds all ``NUM_TAGS``
       tags. Until then it waits without the output, and the other holders
       finish and free their tags.
     - ``errors`` (a 33-request write that starts early, once good and
       twice with a late completion error). The commands of ``random`` are
       too short to reach the exception.
   * - S3
     - high
     - With ``cap_tready`` registered at the port, the block sees the sink's
       ready a cycle late. The sink takes a beat in a cycle where valid and
       ready are 1, the block holds the same beat for one more cycle, and the
       sink takes it twice. ``rdreq_ready`` and ``db_ready`` have the same
       fault.
     - ``cap_tready``, ``rdreq_ready`` and ``db_ready`` act in the same cycle
       on the load enable of their output registers. ``cmd_tready`` and
       ``cpl_ready`` are flip-flop outputs. The three ready paths are
       budgeted from the pin with 450, 400 and 450 ps of input delay.
     - ``random`` seeds 1 and 2 (back-pressure on all readies, each beat
       checked once)
   * - S4
     - medium
     - Under the first R8 fix, a queue pair that released its eighth capsule
       may release no ninth until the doorbell has been taken, which is after
       the eighth capsule's last beat. A single queue pair of 512-byte writes
       then loses about 4 cycles in every 76 and streams at about 95%, below
       the 99.5% that the workload must show.
     - A work request is counted at release, but the doorbell rings only
       after the eighth capsule's last beat has been accepted. That batch is
       kept as pending and a new count starts at once. The queue pair stops
       only if the new count also reaches eight before the pending doorbell
       has been taken (changed by S5).
     - ``doorbell`` and ``workload``
   * - S5
     - high
     - Queue pair 4 has seven capsules counted. Its eighth, a 35-request
       inline write released under the exception, closes the batch when it
       is released. A late ``cpl_err`` then aborts it, and the doorbell
       (4, 8) announces a work request that the transport has discarded.
       The same happens when the aborted capsule is the sixteenth while the
       first doorbell waits, or part of an idle doorbell.
     - A capsule is counted when its last beat is accepted, so an aborted
       capsule is never counted. A queue pair is held while sixteen of its
       capsules are released but not yet announced, which is one full batch
       waiting and one more open. An aborted capsule leaves that number when
       its abort beat is accepted.
     - ``errors`` (aborted early-start capsules) and ``doorbell`` (exactly
       16 capsules with ``db_ready`` low). Every run checks each doorbell
       against the accepted capsules and the sums at its end. No run places
       the abort at the eighth or sixteenth capsule of a queue pair.
   * - S6
     - high
     - A 35-request write heads queue pair 0 as the allocator's command with
       31 tags, while keyed reads on other queue pairs bring a host-list read
       every 100 cycles at *L* = 128. Each freed tag goes to a waiting list
       read, which keeps it for about 140 cycles. The write never holds all
       32 tags and never starts, and inline commands of every queue pair
       wait behind it for the allocator.
     - Data requests take a freed tag ahead of list requests. A list read
       gets a tag only in a cycle in which the allocator issues no request.
     - ``errors`` (33-request early start, alone). No run sends list reads
       against the exception command, and the pipeline model checks
       deadlock but not a bounded wait, so the starvation itself is not
       tested.
   * - S7
     - medium
     - The transport keeps seven send-queue entries for queue pair 2 and frees
       one only after a doorbell has announced it. C1 to C7 are accepted, and
       C8, counted at its release, closes the batch. ``cap_tready`` stays low
       with C8's header at the output, so the batch never rings, and the idle
       doorbell does not apply to a full batch. Both sides then wait for
       good.
     - Counting at last-beat acceptance (S5) leaves C8 out of the count, and
       the idle doorbell announces the seven accepted capsules while C8 is
       still waiting.
     - ``doorbell``, seven capsules announced by the idle doorbell while the
       eighth waits with ``cap_tready`` at 0
   * - S8
     - low
     - An early-start capsule whose first element starts at 0x1_0000_0010
       leaves 48 bytes of a partial beat in the packer, and a completion
       error then aborts it. The plan did not say whether the abort beat
       carries those bytes, whether they leave as a beat of their own (two
       beats from one item, beyond the credits), or whether the report that
       follows straddles two beats.
     - The abort beat has ``cap_tkeep`` and ``cap_tdata`` 0. The packer's
       partial beat is discarded and the fill level restarts at 0 in the
       packer and in the release engine, so the report is one whole beat.
     - ``errors`` (the aborted 33-request writes reach the abort with 31 bytes
       in the packer)
   * - S9
     - low
     - Queue pair 5 is held by its doorbell with ``db_ready`` low. One more
       command on it, a 35-request inline write, becomes the allocator's
       command and collects every tag that others free. It cannot be released
       while its queue pair is held, so no inline command of any queue pair
       gets a tag, and the slots fill until ``cmd_tready`` falls for all.
     - None. The stall lasts only while the held queue pair's command is the
       allocator's current one and ends when the doorbell is taken. The
       interface document states it.
     - Not tested. ``doorbell`` holds ``db_ready`` low with keyed reads
       only.
   * - S10
     - low
     - ``db_ready`` is low with (20, 8) on offer. Queue pair 10's batch
       completes and moves into the doorbell skid entry, and then queue pair
       3's batch completes. The block sends (20, 8), (10, 8) and (3, 8),
       against the stated rule that the lowest queue pair goes first.
     - The order of doorbells across queue pairs is free, and the doorbells of
       one queue pair keep their order. The skid entry stays.
     - ``doorbell`` (waiting doorbells of three queue pairs), ``random``
       seeds 1 and 2 (``db_ready`` at random), and the sums of every run
   * - S11
     - low
     - The ECO tightens the read-request budget to 500 ps and the completion
       budget to 550 ps, but the plan applied them to the outputs and the
       inputs only. ``rdreq_ready``, which ends at leaf clock-gate enables
       that the ECO may not move, kept 400 ps, ``cpl_ready`` kept 450 ps, and
       the ECO sign-off would not report either.
     - The ECO revision's own constraints set its port budgets, and the ready
       signals of both interfaces take the tightened budgets there
       (``rdreq_ready`` 500 ps of input delay, ``cpl_ready`` 550 ps of output
       delay). The path from the ``rdreq_ready`` pin keeps about 350 ps.
     - ECO sign-off, worst slack on both tightened budgets. Open until the
       ECO revision is built.
   * - S12
     - low
     - The pipeline model left out the batcher's hold of the release engine,
       the abort with the discard of a started command's tags, and the
       competition of list reads and the allocator for a freed tag. S6, S7
       and S9 run through these parts, and S6 is a starvation that a deadlock
       check cannot show.
     - In part. The model now has the per-queue-pair count with a pending
       full batch, a free ``db_ready`` and the hold, the abort item with the
       discard of the remaining tags, and list reads that take a tag only
       in a cycle in which the allocator takes none. It still counts a
       capsule at release (the early-start capsule at its last row), not at
       last-beat acceptance as built, no run has the doorbell and completion
       errors together, and it has no bounded-wait property.
     - Murphi pipeline model, its doorbell, inline and list runs
   * - S13
     - medium
     - The host-list case of the rates run read 97.96% at the stated 75
       cycles (98.2% at 74). The derivation counted a reorder-read wait that
       the copy of a one-row list does not have, and left out the completion
       stream, which this mix keeps busy in every cycle (one list beat and
       eight data beats per capsule). The run also opened its window about
       310 cycles after the case's first capsule, while the mix settles only
       after about 1,000.
     - The derivation now counts 2\ *L* + 23 cycles without waits and 4
       cycles of waits on the full stream, which gives 76 cycles. The window
       of each rate case opens after a warm-up counted from that case's first
       capsule, 1,500 cycles for the host-list case (section Throughput of the
       specification).
     - ``rates``, case ``host_list`` at 76 cycles
   * - S14
     - high
     - A host-list command (slot 2, generation 0) got a completion error while
       the walker streamed its list. The slot was released and reallocated
       (generation 1), and the walker sent the rest of the old list with the
       slot's new generation, so the fetch engine's drop register for
       generation 0 was never cleared. When slot 2 came back at generation 0,
       every element of that command was dropped and the block hung.
     - The walker sends the generation that the slot had when the walk
       started, kept in its own register.
     - ``random`` seed 1, in both builds since the fix of S15 (before it, only
       the coverage build's random stream reached the case)
   * - S15
     - low
     - The plain and the coverage builds of the bench draw different random
       traffic from the same seed. In the plain build Verilator evaluates both
       arms of a conditional whose arms each call the bench's random function,
       so ten more values are drawn. S14 showed only in the coverage build.
     - The bench draws its values into variables before any branch whose
       arms would each assign one variable from a draw. The keyed command of
       the random mix drew both a read and a write entry in the plain build
       (24 values against 14). It now draws 14 in both, and the other
       branches of the mix and of the element generator follow the same rule.
       The coverage build's traffic is unchanged, so the plain build of
       ``random`` seed 1 now runs the traffic that showed S14.
     - Every run. The two builds gave the same number of draws, the same
       final random state and the same port trace in all twelve runs
       (compared once with ``+trace``, which CI does not repeat).
   * - S16
     - medium
     - Found by reasoning and then driven at the ports. When a list stream
       ends, the walker clears ``result_done_q`` of its slot. If the slot has
       meanwhile gone to a new host-list command whose list copy has already
       finished, that command's result is lost and the walker waits for good.
       C1 fails on its first read while 14 of its 16 elements wait, its slot
       is released with its report, and C2 takes it and has its one-element
       list copied while the copy engine's writes of another list keep the
       walker from dropping C1's elements. The stream of C1 then ends and C2
       is never walked.
     - The walker clears the result of a slot in the idle cycle in which it
       acts on it (the head is a host list with ``head_done`` set), on the
       one-hot ``head_select``, instead of on ``walk_pop`` at the end of the
       stream. This is the one RTL change after the first freeze (section RTL
       freeze of the specification).
     - ``errors``, freed-slot case, tried at seven error delays. It hung on
       the RTL of the first freeze (C2 of queue pair 6 never left).
   * - T1
     - high
     - A cloned leaf gate keeps its original's enable net, so the enable
       has to reach copies spread over the die, while each copy's clock
       arrives about one gate level (110 ps or more) ahead of its
       registers. Before ``repair_design``, 344 of the 552 copies and
       223 of the 579 other leaf gates fail their gating check at SS,
       the worst by 600.7 ps (``_184377__split4`` from
       ``u_sgl.walk_state_q[2]``), and the largest shared enable net has
       52 loads. After ``repair_design``, 203 copies (worst -299.5 ps,
       -12.9 ns in total) and 207 leaf gates (worst -284.3 ps) still
       fail. In the worst case the enable of ``_184377__split5`` leaves
       ``u_region.walker_request_length[18]`` at 578 ps and reaches the
       copy at 1,624 ps through four wire buffers, while the copy's
       clock edge is at 1,383 ps. Splitting has moved the die-wide
       spread from the gate's own tree onto its enable wire. The
       Clocking section gives cloning as the cure for these enable
       checks, and it is not.
     - None yet. A gate should be split only as far as its enable
       reaches in time, with the spread of a group bounded by the
       enable's slack at the farthest copy, and each copy should get its
       own copy of the enable's last gate. Where that still fails, the
       enable must be computed a cycle early and registered beside each
       group, as for the root gates, which is an RTL change that names
       this row.
     - Gating checks in the slack report of the repair stage after the
       tree, and sign-off ``slack`` (gating) at SS
   * - T2
     - high
     - ``cap_tready`` acts in the same cycle on 89 leaf-gate enables, 82
       of them cloned copies. Its input delay of 450 ps counts from a
       reference register clocked at 548 ps (577 ps in the repair stage's
       own session), but the copies' clocks arrive at about 406 ps, and
       each copy needs 46 to 65 ps of setup and 30 ps of uncertainty.
       That leaves about 330 ps for the input buffer, about 190 ps of
       enable logic and the spread to 16 copies. Before
       ``repair_design`` the path to ``_184243__split2/ENA`` fails by
       238.0 ps against sign-off's reference, with one NOR2x1 driving 16
       copies. After ``repair_design`` the path to
       ``_184241__split2/ENA`` still fails by 127.8 ps in the repair
       stage's session, about 99 ps against sign-off's reference. The
       Timing budget section leaves about 500 ps for this path.
     - No gate takes a ready at its enable any more. Each ready selects
       a hold multiplexer at the data pins of its output bank, so it
       still acts in the same cycle (S3) and is timed to the registers'
       own clock, with the whole budget of about 500 ps. The capsule
       output and accept registers, the read-request port and taken
       tag, and the doorbell port and taken queue pair each sit behind
       an RTL clock gate of their own, enabled from valid registers, the
       FIFO count and the incoming beat or splitter state, so they are
       not clocked in idle. Synthesis turns the flip-flops whose enable
       depends on a ready back into multiplexer flops before
       ``clockgate`` (764 of them, 682 of which would have had a leaf
       gate) and stops if a gate's enable still contains one. The bank
       gates are cloned by location like other leaf gates, but their
       enables leave registers and have most of a cycle. This is an RTL
       change after the freeze (section RTL freeze of the
       specification).
     - The synthesis check on gate enables, ``random`` seeds 1 and 2
       and ``doorbell`` (back-pressure on every ready), sign-off
       ``slack`` (setup) at SS from the three readies
   * - T3
     - high
     - The macro lead costs more setup than the macro inputs have. The
       ring macros' clock arrives at 401 ps, the earliest of all, and
       after ``repair_design`` their inputs fail at SS on ``addr_in``
       (16 endpoints, worst -198.8 ps from ``u_sgl.walk_fill_q[0]``),
       ``wd_in`` (110 endpoints, worst -132.9 ps from
       ``u_sgl.copy_quad_q[0]``) and ``ce_in`` (-127.3 ps). ``ren_in``
       fails on all eight reorder macros, worst -191.1 ps at
       ``u_rob.g_macro[6]``, where the launching register (``_184406_``)
       is clocked at 572 ps and the macro at 413 ps, with 15 gates and
       four buffers between them. The release loop's ``raddr_in[5]``
       misses by 14.7 ps at the same macro, and the context macro's
       ``ce_in`` by 39.8 ps. The Timing budget section says each macro
       input is driven from a flop close by and can give up 100 ps,
       which is not true of these.
     - The lead is set for each macro (section Clocking of the
       specification): none for the ring and context macros, whose inputs
       take hold buffers, 40 ps for the reorder macros and 120 ps for the
       region macros.
     - Macro input checks in the slack report of the repair stage after
       the tree, and sign-off ``slack`` (setup) at SS
   * - T4
     - medium
     - Ordering the chains by clock leaf leaves 5,688 leaf changes in
       the 16 chains (230 to 485 a chain), because a chain passes
       through some 350 leaves of about 20 flops. At FF, 1,982 of those
       changes fail scan-in hold before hold repair (about -38 ns in
       total), and no scan-in path within one leaf fails. The worst is
       ``u_cmd_in.hold_data_q[458]`` to ``u_sgl.result_total_q[4][13]``
       (SI), two neighbouring flops whose clocks arrive 128 ps apart at
       FF, which fails by 100.5 ps. The tree is balanced at SS only, and
       an ``HB4xp67`` shrinks more at FF (27 to 42 ps, against 46 to 75
       ps at SS) than the buffers and gates do. The section Scan and
       test says that a shift path then sees almost no skew. The order
       still helps, since the same placement had 9,214 scan-in misses
       before it.
     - In part. Every remaining leaf change now gets hold buffers: hold
       repair takes the ``HB`` delay cells and is not capped, and in run
       r16 hold at FF was met after the tree (+10.1 ps, scan inputs
       included, 9,462 delay cells for all hold endpoints). Ordering the
       leaves of a chain by the tree, and counting the leaf changes in the
       section Scan and test and the CI scan check, are open.
     - Hold at FF in the slack report of the repair stage after the
       tree, sign-off ``slack`` (hold) in ``scan_shift`` at FF, and the
       scan shift simulation through every chain
   * - T5
     - medium
     - At TT, 12 clock sink pins are slower than the 60 ps that sign-off
       allows. Ten are the ``rclk`` and ``wclk`` pins of five reorder
       macros, up to 136.1 ps at ``u_rob.g_macro[5]``, because one
       ``BUFx12f`` (``clkbuf_macro_3``) is placed at the centre of the
       six clock pins of macros 5, 6 and 7 and drives them over about 50
       µm, and ``clkbuf_macro_5`` feeds macros 2 and 3 at 64 ps. The
       other two are leaf-gate clock pins of slot entries (``_184352_``,
       66.9 ps, driven from 68 µm away). Of all 35,465 pins of the clock
       network, 88 exceed 60 ps at TT, 35 of them driven by ``HB4xp67``
       cells, and the worst (142.1 ps) is a ``CKINVDCx20`` dummy load of
       the tree builder driven by a delay cell. The builder's 75 ps at
       SS was taken as 60 ps at TT, which leaves no margin.
     - Each macro gets a clock buffer of its own at its clock pins. A
       lower slew target for the builder and a slew check at TT in the flow
       are still open.
     - Sign-off ``clocks`` (clock-pin slew at TT)
   * - T6
     - low
     - The Clocking section no longer describes the tree. It places each
       root gate's enable flop beside the gate, and two paragraphs later
       leaves it in its unit with most of a cycle on the wire (the
       ``u_sgl`` enable reaches its gate over 96 µm). It says that with
       no traffic only the port valid registers, the tick counter, the
       synchroniser and the root enable flops are clocked, but 750
       registers have no gate above them, and 233 ``HB4xp67`` delay
       cells and 220 buffers of the tree toggle in every cycle. It still
       keeps port registers behind at most one leaf gate, which the
       balanced tree no longer needs. The ECO revision section says that
       the path from ``rdreq_ready`` keeps about 350 ps at 500 ps of
       input delay, but it has 216.7 ps at 400 ps in the repair stage's
       session (to ``_184388_/ENA``), about 246 ps against sign-off's
       reference, so about 146 ps at 500 ps.
     - The Clocking, Scan and test, Timing budget and ECO revision
       sections now give where the enable flop sits, what is clocked in
       idle, the measured band of the port registers, the usable cycle of
       about 880 ps and the measured ``rdreq_ready`` slack.
     - The ``idle`` run and sign-off ``power`` for idle power, and the
       ECO revision's sign-off for the ``rdreq_ready`` slack
   * - U1
     - high
     - With the HB cells, hold repair puts chains of ``HB4xp67`` on the input
       ports, and they take more setup than the port budgets have. An input
       port is checked for hold from an early reference (468.2 ps at SS, 311.0
       ps at FF) to the register's late clock, with a minimum input delay of
       0. Before hold repair, every command and completion port register fails
       hold. This is on the tree database of the flow on the frozen RTL
       (8fe2ece, 107,251 cells, placement parasitics). All 520 completion
       registers fail, worst -130.2 ps at FF and -145.5 ps at SS at
       ``rob_write_data[428]``, whose clock is at 439.6 ps (FF) and 623.8 ps
       (SS). That register is also the latest one of review row V1. All 520
       command registers fail too (worst -84.1 and -121.5 ps). The repair
       stage then put five ``HB4xp67`` in front of ``rob_write_data[428]``,
       each giving 36 to 43 ps at FF and 93 to 107 ps at SS. Hold ends at
       +84.5 ps at FF, where 12 ps was asked for, and setup ends at -67.9 ps,
       the block's worst path after the stage. 23 of the 520 completion
       endpoints fail at 450 ps. At the ECO's 550 ps, 247 fail (worst -167.9
       ps) before any pin moves. At 450 ps four cells would meet both checks.
       At 550 ps the path must have at least 131 ps at FF and at most 376 ps
       at SS. Three cells meet that, with 2 to 10 ps of hold and 21 to 40 ps
       of setup, but the repair's 12 ps hold margin then asks for a fourth,
       and with four the path misses setup by about 70 ps. The ready inputs
       are hit in the same way. One ``HB4xp67`` ahead of the fan-out tree of
       ``db_ready`` (``hold19432``, 112.4 ps at SS) makes 5 of its 81
       endpoints fail (-9.0 ps at ``u_batcher.taken_select_q[46]``).
       ``rdreq_ready`` falls from 132.4 to 50.8 ps at 400 ps (``hold19061``,
       76.5 ps), which gives -49.2 ps at the ECO's 500 ps (37 of 86
       endpoints). These figures come from the stage's saved database read
       again with the flow's own corners and constraints. The stage's own
       report, taken before its closing detailed placement, lists no ready
       path (run r16).
     - None yet. Suggested: take the hold delay of the input ports out of
       the plain repair. Size it
       per endpoint from both windows, with ``HB1xp67`` to ``HB3xp67`` or
       ``BUFx2`` for the last step and no extra margin where setup has none,
       and place it after a ready's fan-out rather than ahead of it. Hold
       repair must not take setup slack at SS below the setup margin. The
       Timing budget section should give an input port's hold window (minimum
       input delay 0, early reference, late capture) next to its setup budget,
       for the base and for the ECO.
     - Slack report of the repair stage after the tree (completion and ready
       endpoints, setup at SS and hold at FF), sign-off ``slack`` in both
       revisions
   * - U2
     - high
     - The repair after global routing removes buffers inside an open
       incremental global route, and the router then stops. The block's own
       global-route script, run with the tool's small ``gcd`` design (ASAP7,
       built to its tree with the installed flow), stops at ``global_route
       -end_incremental`` with ``[ERROR GRT-0228] Horizontal edge usage
       exceeds the maximum allowed. (5, 10) usage=65533 limit=3300``. It did
       so in both runs, each time after the setup repair had reported
       ``Removed 1 buffers``. The same script with ``-skip_buffer_removal``,
       or with ``-start_incremental`` moved after the two repairs as in the
       stock ORFS global route, finishes in 9 s. Commit 5a0b1e0 added
       ``-allow_congestion`` to that line, and the current script still stops
       on gcd with GRT-0228. On the block, the repair after global routing
       removes buffers: 11 in the second attempt of run r14, and 30 in run
       r16. Run r16 then stopped at the same line with GRT-0116, the
       congestion error that the commit works around. So the stage has never
       saved a database with its repair.
     - The repair now runs first, and the incremental route opens only
       around ``detailed_placement``, as the stock global-route step does.
       The stage has not yet run to its end on the block.
     - The global-route stage of ``make signoff``. A small routed design in
       the flow tests would catch it in minutes.
   * - U3
     - high
     - The route repair stage does not get past its setup repair with the
       installed OpenROAD. On a routed ``gcd`` (the stock ORFS route, and
       again one routed by the block's own global- and detailed-route
       scripts), the script as committed prints ``[WARNING EST-0027] no
       estimated parasitics. Using wire load models.`` at ``repair_design``,
       and then stops in ``repair_timing -setup`` with ``[ERROR RSZ-0074]
       Failed to build tree from global routes for pin '_370_/Y' and net
       '_171_' ... found route to 1 pins, expected 2``. The resizer builds its
       buffer trees from the guides stored with the routed database. With
       ``-start_incremental`` moved after the repairs, it crashes with signal
       11 in ``grt::GlobalRouter::addDirtyNet``, from a pin swap. With
       ``-skip_pin_swap`` added, it crashes in ``getPinGridPositions``, from a
       rebuffer. With ``-skip_pin_swap -skip_buffering -skip_gate_cloning`` it
       stops on RSZ-0074 again. Only ``-sequence "sizeup"`` gets through the
       repair. On gcd, detailed placement then cannot place the resized cells
       with the others locked, because gcd is much denser than the block. The
       warning also means that every net the repair changes is timed without
       wire, so the stage does not repair on extracted parasitics as the flow
       says. A second point concerns the clock network. A detailed route run
       again on an unchanged routed ``gcd`` keeps 477 of 479 nets, and the two
       it reroutes are the clock nets with the tree's non-default rule
       (``clk``, ``clknet_0_clk``, pin access and tapers redone). So the
       stage's detailed route also changes clock wiring, even where no cell
       has moved.
     - Setup repair after detailed routing now only resizes
       (``-sequence sizeup``), and hold insertion stays. The stage has not yet
       run on the block. Timing the changed nets with estimates, and keeping
       unchanged clock nets out of its detailed route, are open.
     - The route repair stage of ``make signoff``, and sign-off ``slack`` and
       ``clocks`` on its database
   * - U4
     - medium
     - The budget for ``cap_tready`` is about 90 ps smaller than the Timing
       budget section says, and the path has no margin left before routing.
       The input delay counts from the mean late arrival at SS (553.5 ps). The
       capsule bank captures on its own early arrival (450 to 464 ps). So the
       input buffer, the select tree and setup get 430.7 ps, where the section
       gives about 500 ps. ``cap_tready`` goes through ``BUFx2``, ``OR2``,
       ``OA21``, two buffer levels (16 loads each), ``OA211``, a ``BUFx3`` on
       a long D wire and ``AOI21`` to ``cap_tdata[510]``. On the saved
       database of the repair stage after the tree (placement parasitics) it
       misses by 0.7 ps, and 275 of its 606 endpoints have less than 20 ps.
       Before the repair it missed by 36.1 ps, and at global placement with
       ideal clocks it had +54.2 ps. Global and detailed routing will add wire
       to a tree that spans the 165 µm of the east edge.
     - The Timing budget section now states about 430 ps from the early
       capture. The select tree is not changed yet. Suggested (``cap_tready``
       cannot be registered, since the ready acts in the same cycle, S3): fix
       the tree in placement: place the select buffers in groups by bank position,
       with one ``OA21`` per group rather than a shared one, or split ``fill``
       so that the 512 data flops take ``cap_tready`` through a single level
       of fan-out. The other terms of ``fill`` come from registers and can be
       decoded one cycle early. If that is still not enough, the capsule
       bank's clock can be skewed later, as far as its output paths allow.
     - Sign-off ``slack`` (setup at SS) from ``cap_tready``. The repair
       stage's report should list the ready endpoints.
   * - U5
     - low
     - The ECO revision section still says that ``rdreq_ready`` ends at leaf
       clock-gate enables and keeps about 146 ps at 500 ps. After T2, in the
       synthesis of the frozen RTL, its cone ends at 86 flip-flop D pins and
       at no ICG enable (synthesis checks this). On the tree database it keeps
       50.8 ps at 400 ps, so -49.2 ps at the ECO's budget (U1).
     - The ECO revision section restates the figure from run r16 and names
       the path as the ECO's to repair.
     - ECO sign-off (``rdreq_ready`` slack)
   * - U6
     - low
     - The section Floorplan derives the outline from "the synthesis of the
       frozen RTL (run r14, third attempt)", 22,630.5 µm\ :sup:`2`, and gives
       53.0%. That synthesis is of 2e26247, before T2. The frozen RTL with T2
       synthesizes to 22,780.7 µm\ :sup:`2` (floorplan log: ``Effective
       utilization: 0.534``). That is 53.36% of the fixed core of 42,694.9 µm\
       :sup:`2`, which leaves 61 µm\ :sup:`2` (0.14 point) before the
       floorplan check fails and forces a new outline and new pins.
     - The section Floorplan gives 53.36% for the frozen RTL with T2 and the
       61 µm\ :sup:`2` left before the check fails. The outline stays, since
       it must not move for the ECO.
     - Floorplan check (utilisation at floorplan)
   * - V1
     - high
     - Run r16's tree (the committed script on the current RTL) does not
       meet the port-register band. Of 1,815 port registers, 39 lie over
       50 ps from their mean at SS and 7 at FF. The worst is
       ``rob_write_data[428]`` at 623.8 ps against a mean of 561.0
       (+62.8 ps) at SS and +55.7 ps at FF. Of the others, 35 are
       ``rob_write_data`` (512 registers at 539 to 624 ps, most of them
       behind one gate, 2 delay cells and 12 buffers), and ``rdreq_valid``,
       ``cmd_tready``, ``tag_taken_valid`` and ``u_fetch.skid_valid_q``
       lie 56 ps early. Against the mean of all 26,485 sinks, 162 port
       registers are over at SS and at FF (+70.4 and +65.7 ps). The
       dummy loads do not cure it. With them, on the same placement, 59
       are over at SS and 13 at FF (+71.6 ps, ``rob_write_data[96]``). On
       the placement of run r14's third attempt the counts are 103 and 1
       with dummy loads, and 51 and 11 without
       (``cap_tvalid`` and ``u_capsule.read_q`` up to 136 ps early at SS). The
       Clocking section still says that the balance at SS holds the port
       registers within 50 ps at every corner (43.2 ps in r13).
     - A suggestion. The balance pass looks only at the latest register
       of a branch and only adds delay, in steps of about 55 ps rounded to
       the nearest whole cell. A branch that needs 30 ps therefore gets 55
       ps, and early registers beside a late one stay early. Give the port
       registers leaf nets of their own, balance those leaves to the mean
       within ±25 ps (round down, and take a smaller HB cell for the rest),
       and check the band in the tree stage at SS and FF. Restate the
       Clocking section with the measured band.
     - Sign-off ``clocks`` (``port_skew`` at SS, TT and FF). A band
       check at the tree stage is still to be written.
   * - V2
     - low
     - The plan does not describe the tree that is now built. The Clocking
       section does not mention the dummy loads, and its step 3 still
       gives 75 ps of slew at SS, where the settings give 65 ps (commit
       c2c812f). Run record r15 and the commit message call the tree with
       dummy loads "committed" (SS 509 / 544 / 593 ps, spread 84 ps). They
       report ``-balance_levels`` with four passes as a variant that
       narrows nothing. But that database is identical to the committed
       script's (md5 above), so the flag does nothing with
       ``-no_insertion_delay``. That row (494 / 533 / 587 ps, spread 93 ps
       at SS, 59 at FF) is the committed tree, and the difference it shows
       comes only from the dummy loads.
     - Label r15's rows again: dummy loads on, and the committed tree
       without them. Then state the committed tree's spread and the 65 ps
       in the Clocking section.
     - None, since this is documentation
   * - V3
     - low
     - The construction fault that the change repairs above and below the
       macros remains at the sides, where the halo is still 2.0 µm. The
       right halo of reorder macro 0 ends at x = 109.336 µm. The core's VSS
       M5 strap at 109.320 to 109.440 µm crosses that edge by 16 nm, so it
       stops at y = 36.697 µm. This happens in both grids. In the channel
       between macros 0 and 1 (rows at x 109.35 to 119.29 µm), the VSS
       rails therefore have one strap (x = 114.72 µm), against two VDD
       straps there and two of each net in the other three channels. The
       rail ends at x = 109.35 µm are fed over 5.4 µm from one side. On
       r11 with the new grid, this channel has the second-worst VSS drop,
       8.73 mV at (110.75, 4.86). Channels 2/3 and 6/7 read 5.76 and
       4.44 mV. The VSS strap at x = 201.12 µm, between macros 5 and 6,
       is cut the same way, but no rows lie there. It is under the limit,
       and no failure follows from it.
     - Move the core M5 offset, or give the side halo a value, so that no
       strap of either net crosses a side halo edge of any macro. In the
       power grid script, list the nearest strap of each net on each macro
       side, so that a strap that crosses the edge is seen.
     - IR analysis on the routed database (channel 0/1 VSS)
   * - V4
     - low
     - The Power grid section gives the V8 arrays a cut pitch of 97 nm.
       The script sets 0.114 µm (``add_pdn_connect`` M8 to M9), and the
       database holds 14 × 14 arrays of 40 nm cuts at 114 nm. The V7
       arrays are 78 nm, as the section says.
     - Write 114 nm
     - None, since this is documentation
   * - W1
     - high
     - The route repair stage crashes at its first resize, so the fix of
       row U3 (setup repair by ``-sequence sizeup`` only) does not hold. The
       tool's ``gcd`` (ASAP7, ORFS to ``4_cts.odb``, clock set to 800 ps)
       was taken through the block's own ``global_route.tcl``,
       ``detail_route.tcl`` and ``route_repair.tcl`` (copies with the R-VT
       libraries added, 2 threads). The detailed route ended with
       ``Number of violations = 0``. The repair stage then printed
       ``Repair move sequence: SizeUpMove``, ``Found 40 endpoints with setup
       violations``, the iteration 0 line at -306.157 ps, and ``Signal 11
       received`` in ``grt::GlobalRouter::addDirtyNet`` from
       ``grt::GRouteDbCbk::instItermsDirty`` from ``odb::dbInst::swapMaster``
       from ``rsz::SizeUpMove::doMove``. The same crash happens with the
       global- and detailed-route scripts of 4a3a96a (before this change), so
       the change does not cause it. A bare ``swapMaster`` on the same
       database, with or without ``extract_parasitics`` first, does not
       crash, so the router's callback is armed inside ``repair_timing``. In
       U3's trial the repair probably resized nothing. On the block, setup is
       negative after the global-route stage (-63.7 ps), so the repair will
       resize. The stage has never saved a database, and ``final.odb`` in
       ``make signoff`` depends on it.
     - None tested. The route repair stage must get a small routed test in
       the flow's own tests that resizes at least one cell. Options to
       try: load the stored guides into the router before the repair
       (``read_guides``, or a ``global_route`` in the session), or do the
       post-route sizing outside the resizer's move loop. Fixed: on a routed
       database the resizer reports each net it changes to the global router,
       so the incremental route now opens before the repair. That exposed a
       second fault: ``extract_parasitics`` rewrites the stored wires in path
       order, and a detailed route on them then stops with ``pin not
       visited`` and signal 11 whatever the repair did. The detailed-route
       stage now extracts after it has saved its database, and route repair
       reads that SPEF. On gcd the stage then resized one cell, routed the 38
       nets whose wires the resizer had dropped (it drops the wire of every
       net it tries, undone moves included), ended with 0 violations and
       saved its database (-306.2 to -301.7 ps). Not yet run on the block.
     - ``route_repair.tcl`` on a routed gcd with failing setup runs to
       ``save_stage``. The route repair stage of ``make signoff``.
   * - W2
     - medium
     - With the double-spacing rules removed, the clock's wire capacitance
       rises, and the new paragraph in the Clocking section says that sign-off's
       extracted parasitics take care of it. They do not fully, because the
       flow's STA counts coupling only as grounded capacitance and nothing
       in the flow analyses crosstalk on the clock. On gcd, built
       the same way as in W1 once with the change and once with the scripts of
       4a3a96a (rules kept), ``extract_parasitics`` and ``report_net`` after
       the detailed route gave ``clk`` 0.87 fF of wire with the rule and 1.09
       fF without it (+25%), and ``clknet_0_clk`` 0.88 and 0.99 fF (+12%).
       On the block, ``cts_repair.odb`` has 2,195 nets with a rule (all
       ``CLOCK``). Their drivers are 1,077 ``BUFx12f``, 1,053 ``ICGx1``
       (two sinks each), 61 ``HB4xp67``, 3 others and the ``clk`` port. Their
       rules double the spacing on M1 to M9 and keep the width. Together they
       come to 20.6 mm of half-perimeter, 1.3% of the 1,548 mm routed, and
       only 12 are over 50 µm (``clknet_0_clk`` 70.7 µm, the others gated
       roots of 55 to 62 µm). ``global_route.odb`` has no net with a rule,
       but it still holds 1,054 unused ``CTS_NDR`` rules. Neither the 60 ps
       clock-pin slew at TT (whose margin review T5 showed to be thin) nor
       the 50 ps port-register band has been measured with the higher
       capacitance.
     - Keep the rule on the long trunks (the ungated trunk and any root net
       over about 50 µm, a dozen nets) and drop it from the rest. Or build
       the tree with ``clock_tree_synthesis -apply_ndr none`` so that no
       rule is created. Correct the sentence to say that coupling is counted
       as grounded capacitance and that crosstalk is not analysed. Measure the TT slew and the
       port band on the routed database before the paragraph claims the
       change is covered. The sentence is corrected; the rest is open.
     - Sign-off ``clocks`` (slew at TT, ``port_skew`` at every corner) on the
       routed database. A global route of the block that keeps the rule on
       only the long trunks should still end without overflow.
   * - W3
     - low
     - The resistance-aware layer assignment is made in the global-route
       stage, but the two later incremental routes drop it. Those routes
       are ``global_route -end_incremental`` in ``route_repair.tcl`` and in
       ``eco/eco.tcl``. The ``global_route`` command sets the flag from the
       call in every call (``grt::set_resistance_aware [info exists
       flags(-resistance_aware)]``), so a call without the flag turns it
       off. On gcd, the incremental route honours it. The global-route stage
       as changed ends with ``after repair: max worst -361.3 ps, total
       -9833.9 ps``. The same stage with the flag left off ``-end_incremental``
       ends with -364.2 ps and -9917.2 ps. In a new session, plain
       ``global_route`` gives -359.9 ps. ``-resistance_aware`` alone gives
       -358.9 ps, the same as with ``-critical_nets_percentage 10`` added.
       The nets that these two stages route again are the repaired paths
       and the ECO's ``rdreq`` and ``cpl`` cones, which run at the tightened
       budgets, so these are the nets that most need the assignment.
       Estimating parasitics before the first route does not change the
       choice (-358.9 ps either way).
     - Added ``-resistance_aware`` to the ``-end_incremental`` calls of the
       route repair stage and the ECO script.
     - ECO sign-off ``slack`` on the completion and read-request budgets.
       The route repair stage's report after its route.
   * - X1
     - high
     - The useful-skew step of route repair takes its figures before the
       route that follows it and nothing measured them again. Every cell
       changes the pin list of the routed net that drives the element's
       input, a trunk or leaf net with other sinks, so route repair routes
       that whole net again and the siblings' arrivals move; a trial on run
       r21's routed database made 249 such insertions. ``insert_buffer``
       places each cell on its load's origin, and legalization moves it only
       after it has been measured. If DRT-1231 repeats, the third run of
       ``detailed_route_change`` removes every signal wire, the clock's
       included. Reasoned from the code; no route was run.
     - The step prints the port-register band at SS and FF before and after
       itself, and route repair reports setup and hold after its final
       extraction. A stop on a band over 50 ps is not added; the sign-off
       run judges it.
     - The route repair stage's report after its route, and the ``clocks``
       item of the next sign-off run on a routed database.
   * - X2
     - medium
     - The -70 ps hold floor for macros rests on write data with most of a
       cycle of setup. That holds for the reorder buffer (``wdata_in`` setup
       571.6 ps, hold 32.6 ps) but not for the ring: on run r21 ring 0's
       ``addr_in`` has -28.5 ps of setup and 24.6 ps of hold, and ``wd_in``
       -15.8 and 22.5 ps. One ``HB4xp67`` there (+60.7 ps at SS, +31.3 ps
       at FF) leaves ``addr_in`` at about +32 ps of setup and -6.7 ps of
       hold, and the hold buffers then take the setup back to about -8 ps.
     - The floor is judged by pin group: only a macro input with at least
       200 ps of setup at SS may go down to -70 ps; every other input keeps
       the -25 ps of the registers.
     - The step's log on run r21's database: the ring takes at most one cell.
   * - X3
     - medium
     - The guards were checked on a per-cell estimate before the cell went
       in and never afterwards. In the first trial a cell estimated at 60 ps
       added 362.3 ps at SS and 161.8 ps at FF at each macro, and hold went
       to -248.2 ps. The macro case was fixed (the cells go ahead of the
       macro's own clock buffer), but not the mechanism: ``BUFx2`` cells
       added 6.4 to 22.5 ps at SS against an estimate of 9.2 ps, and
       ``HB4xp67`` up to 31.7 ps at FF against 27.0 ps.
     - Each cell goes in first and the guards are then read from timing;
       a cell that breaks one is taken out again.
     - The step's log: every element ends with its launch, hold and band
       guards met, or with the guard that stopped it.
   * - X4
     - medium
     - The cell choice differed from the specification. A miss of up to 30 ps
       was to take a ``BUFx2``, but the threshold was 1.5 times the measured
       ``BUFx2`` delay (13.8 ps), so 61 ``HB4xp67`` cells went to misses of
       30 ps or less (``_182937_``: -17.4 ps, +52.7 ps). A refused
       ``HB4xp67`` ended the element without trying a ``BUFx2``, and no reason
       was printed. On a small case (an outer gate whose enable misses by
       38.1 ps with 52.6 ps of launch slack) no cell went in, where a
       ``BUFx2`` gives -21.6 ps with 31.8 ps of launch slack. On the block the
       worst endpoint ``_182981_/ENA`` (-86.15 ps) got no cell.
     - The miss is compared with 30 ps, a refused ``HB4xp67`` is tried once
       as a ``BUFx2``, and the guard that stops an element is printed. A
       miss whose own launch is bound, as at ``_182981_``, is taken by the
       second pass, which swaps the nearest tree delay cell above the
       launching register for a buffer.
     - The step's log on run r21's database.
   * - X5
     - medium
     - The band was measured against the wrong mean. The step took the mean
       of the port registers' late arrivals at SS once, before any cell;
       sign-off takes the mean of every register, midway between early and
       late, at SS, TT and FF. The step only adds delay, so the sign-off mean
       rises while the step keeps its old edges, and TT and FF are not looked
       at (54.3 ps at FF and 65.4 ps at TT in run r21). Reasoned from the
       code.
     - The mean is that of every register's late arrival at SS, taken again
       before each pass, and the band is printed at SS and FF. TT is not
       read by the flow.
     - The ``clocks`` item of the next routed sign-off run at SS, TT and FF.
   * - X6
     - medium
     - The ECO revision keeps the step's cells but not its margins. The step
       guards against the base budgets, while the ECO tightens the
       read-request outputs and ``cpl_ready`` by 100 ps and freezes the clock
       tree, so a read-request register delayed to 25 ps of launch slack at
       400 ps misses by 75 ps at 500 ps, and the ECO cannot take the cell out.
       The trial moved no ``u_fetch`` element, so this is reasoned only.
     - Paths from an element to ``rdreq_valid``, ``rdreq_addr``,
       ``rdreq_len``, ``rdreq_tag`` and ``cpl_ready`` keep 125 ps.
     - The step's log, and the ECO's ``slack`` on the read-request outputs.
   * - X7
     - low
     - The hold guard read the data pins of registers only. A gate below the
       element, nested or among a leaf's sinks, is delayed with it, but its
       ``ENA`` was not checked. On a small case three ``HB4xp67`` cells at an
       outer gate took the inner gate's ``ENA`` hold from +24.9 to -75.1 ps at
       FF while the guarded pins stayed at +7.9 ps.
     - The gates below an element are among its sinks, so their ``ENA`` and
       ``SE`` count as captures.
     - The small case stops at one cell.
   * - Y1
     - high
     - The closing ECO's clock delay at early port registers took no guard on
       the paths that they launch. On run r23's routed database, the 13
       batcher port-gate registers on one leaf went from 20.3 to -80.6 ps of
       launch slack at SS, ``clkgrp_153_net15511`` from -4.6 to -74.3 ps and
       the other batcher leaf from 65.2 to -36.6 ps, all into
       ``u_order.held_q[4]``; TNS went from -1,342.7 to -1,746.1 ps. The later
       swaps keep the worst slack but do not restore these paths, and run
       r25's worst endpoint after the stage is such a path.
     - Not fixed. The band and those launches conflict: the registers sit
       about 114 ps early with 20 ps to spare. The fix is a delay at the
       capture (``u_order.held_q``) as well, under route repair's guards, or
       a launch guard that leaves the band open; either needs a run.
     - The stage's band lines and its slack report after the route; the
       ``slack`` check.
   * - Y2
     - medium
     - The database read back from the spliced DEF has no routing guides
       (1,619,228 on 128,755 nets in route repair's, 0 after the round trip),
       so the ECO revision's incremental global route on the final database
       starts without the base's routes.
     - The guides written after the stage's incremental route are read back
       with the DEF.
     - The guide count of the stage's database (not yet counted); ``make eco``
       on the new base (not yet run).
   * - Y3
     - medium
     - The held route checked only that each net got a wire. The router
       returns normally with violations left, and against held wiring it
       cannot mend them, so a stalled route (about 100 violations in the
       2,932-net trial of run r23) would have gone on to the final database.
     - The stage stops when the router's violation report is not empty.
       Run r25's held route then stalled at 2 to 9 violations for 25
       iterations; it was stopped by hand with the old script, so the check
       has not yet been seen to stop a run.
     - The route session's violation check (not yet seen to stop a run).
   * - Y4
     - low
     - The plan said that hold at the delayed group's inputs may fall to
       -25 ps, but the code compares the worst hold of the whole design with
       that floor.
     - The plan now says the whole design's hold, which hold repair then
       mends (run r25: -22.9 ps, mended to +0.3 ps).
     - The stage's log.
   * - Y5
     - high
     - The router does not check every spacing rule against held special
       wiring: on run r24's layout sign-off ``drc`` found three M3.S.6
       corner-to-corner markers, each between a line end of a newly routed
       net and one of a held net.
     - Keeping the nets near the new ones as routed nets (14,369 in run r25)
       slowed the route to about 4 minutes for each tenth of the die and was
       stopped. The stage now holds no net by default, so the router checks
       every rule as in a normal incremental route.
     - Run r25's route with no net held (0 violations); sign-off ``drc`` on
       such a layout passes (run r25's whole sign-off run).
   * - Z1
     - high
     - A swap and its undo on a net with estimated parasitics leave the net
       with none. On a small case annotated from a SPEF, a buffer placed by
       ``repair_timing -hold`` was swapped to ``BUFx2_ASAP7_75t_L`` and back,
       ``report_parasitic_annotation`` then found one unannotated driver,
       and the endpoint's hold fell from 31.0 to 19.5 ps with the original
       cell in place. In run r26 the closing ECO's swaps went from +3.1 to
       -39.6 ps of hold (total -358.4 ps) although each swap is checked
       against a floor of 0 ps, after a hold repair of 73 buffers; run r25,
       with 5 such buffers, stayed at +0.3 ps.
     - Not fixed in the closing ECO, whose figures after its swaps are only
       guides (see Z6); its hold is judged after its route. The trim stage
       swaps threshold flavours on extracted nets only, which keep their
       annotation (run r25's layout: 40 unannotated drivers before and
       after a swap and its undo), and reads the extraction again at its
       end.
     - The trim stage's annotation report; the ``slack`` check.
   * - Z2
     - high
     - The last hold repair of the change came after the last setup step
       and cost setup: run r26's swaps ended at 0.0 ps of setup, the repair
       added 37 buffers, and the stage reported -40.6 ps (total -175.0 ps)
       before its route, against -17.8 ps in run r25 at the same point.
     - The change was withdrawn after run r26, so the closing ECO has one
       hold repair with no margin, as in run r25. The last hold misses are
       left to the trim stage, which swaps data cells on hold paths to LVT
       only where setup does not get worse.
     - Run r26's record; the trim stage's log.
   * - Z3
     - medium
     - The capture step ran before the swaps, on misses that the swaps mend
       without a clock change: route repair's own misses through
       ``HB4xp67`` hold buffers took 13 of its 34 cells (47.0 to 66.5 ps at
       SS each), hold fell from -50.9 to -608.4 ps in total, and the hold
       repair then needed 73 buffers, against 5 in run r25.
     - The change was withdrawn (Z2).
     - Run r26's record.
   * - Z4
     - medium
     - The capture step did not mend review Y1. ``u_order.held_q[4]``'s leaf
       buffer drives 20 clock pins, so the launch guard read the paths of all
       20 registers, and the leaf stopped at ``launch 14.0 ps`` after 39.2 ps
       of delay, about 47 ps short.
     - The change was withdrawn. The trim stage swaps the clock cells above
       a failing capture to LVT, under the same setup and hold guard as
       every other swap, and those above its launch to SLVT.
     - The trim stage's log; the ``slack`` check.
   * - Z5
     - low
     - The hold repair's cap is caught with one printed line. On a small case
       with 300 endpoints at 0.2 to 2.8 ps and two at -25 ps, ``RSZ-0060``
       came after 101 buffers and left 201 endpoints under a 3 ps margin,
       down to 1.07 ps.
     - The change with the 3 ps margin was withdrawn. The closing ECO's
       single repair has no margin, and its cap stands in the specification
       (0.1% of the cells).
     - The stage's log.
   * - Z6
     - high
     - The tool's own worst and total negative slack, which every guard of
       the closing ECO reads, is wrong after a cell swap. On run r25's
       extracted layout one threshold swap on the worst path
       (``_129083_``, ``AOI211x1`` from SLVT to LVT) took that path from
       -17.8 to -26.1 ps, and the worst slack then read -614.4 ps with a total
       of -1,261.7 ps; after the swap was undone it still read -614.4 ps
       while ``report_checks`` found the worst path at -17.8 ps again.
     - Not fixed in the closing ECO, whose figures after its swaps are
       therefore not reliable; its figures after its route come from a new
       session and agreed with sign-off in run r25. The trim stage takes the
       worst and total slack of both sides from the failing paths
       themselves.
     - The probe in run r26's record; the trim stage's log against the
       ``slack`` check.
   * - Z7
     - high
     - The closing ECO measures the port-register band differently from
       sign-off. It leaves out the registers at the scan ports and compares
       each register's late arrival at SS with the mean of the late
       arrivals (509.4 ps in run r25). Sign-off counts 1,845 port registers,
       the scan-port ones included, and takes each latency midway between
       the early and late arrival at the corner against the mean of all
       registers' latencies (472.6 ps at SS). On run r25 the stage read
       45.7 ps while sign-off found 67.6 ps at SS and 50.9 ps at TT, at
       ``u_slots.length_q[8][2]``, which drives ``scan_out[7]``.
     - The trim stage measures the band with the same procedure that the
       SDC's port budgets use (the mean clock arrival of the sign-off
       command's SDC helper), counts the scan-port registers, and swaps the
       clock cells above a register outside 45 ps. The closing ECO's band
       step keeps its measure, not rerun since.
     - The trim stage's band lines against the ``clocks`` check.
   * - Z8
     - high
     - The trim stage cannot close the band on run r25's layout.
       ``u_sgl.copy_select_q[1]`` lay 57.5 ps after the mean at SS, and of
       the 19 clock cells above it only its leaf gate ``_182983_`` and the
       unit's root gate ``u_sgl.u_gate.u_icg`` were LVT. The stage swapped
       the leaf gate and stopped at 52.7 ps, 1 of 1,845 port registers over
       50 ps, while setup and hold closed (run r27).
     - Not fixed. A late register moves earlier only through LVT cells above
       it, and none are left. The balance delay cell ``clkdly_35415755``
       (``HB4xp67``) above it clocks 71 registers, all 57 to 99 ps late at SS
       and none another port register. A shorter delay cell there, in the
       closing ECO, which may resize and route, is the likely fix under that
       stage's guards, and its band step needs sign-off's measure (Z7).
     - The trim stage's band lines; the ``clocks`` check (run r27).
   * - Z9
     - medium
     - A clock gate at the end of a failing path was swapped as a data cell,
       without the band and slew guards, since the path's points include its
       ``ENA``. On a small case an LVT ``ICGx1`` that missed setup at ``ENA``
       by 3.0 ps went to SLVT, and its seven registers, one a port register,
       moved 6.4 ps earlier at SS with neither guard checked. An ``ICGx1``
       into one ``BUFx12f`` is 7.3 ps later as LVT at SS and its output slew
       rises from 58.0 to 67.4 ps.
     - A clock cell or gate on a failing path now takes the clock guards.
       Made after run r27, whose swaps did not include such a gate.
     - The small case; the trim stage's band lines.
   * - Z10
     - low
     - Offsets were read from the timing graph, which an undone swap leaves
       stale until the timing is updated, so after each refused trial the
       band step read the trial's figure: it printed
       ``u_sgl.copy_select_q[1]`` at 46.4 ps where its band line found
       52.7 ps, and a refused trial that reached the limit ended the walk up
       the tree.
     - Fixed before run r27: every offset updates the timing first.
     - The trim stage's register lines against its band line (run r27).
   * - Z11
     - low
     - The band means were taken once. On run r27's layout the kept clock
       swaps sit above 2,431 sinks and move the mean at SS about 0.65 ps
       later (estimated), so ``u_slots.length_q[8][2]``, read at 49.2 ps,
       lies about 49.9 ps from sign-off's mean. At the top of the tree the
       fixed frame fails outright: ``clkbuf_0_clk`` and ``wire15128`` clock
       all 26,493 sinks, so a swap there changes no figure that sign-off
       reads but moves every port register in the stage's frame.
     - The walk stops below the trunk (the cells that are the only load of
       their input net, from the clock port down), and the means are
       measured again after each kept clock swap. Made after run r27.
     - The trim stage's band lines against the ``clocks`` check.
   * - Z12
     - low
     - When the closing ECO has no net to route or restore it saves its
       database directly, and nothing writes ``route_eco.spef``, which the
       trim stage reads: from a clean checkout the stage would stop on a
       missing file, and in an older build folder it would time the new
       database with the old extraction.
     - The closing ECO copies route repair's extraction in that case (no
       wire changed), and its make rule removes the old file first and
       fails without a new one. Not yet exercised.
     - A rebuild with nothing to change (not run).
   * - Z13
     - low
     - The specification's trim paragraphs left out the band step and its
       measure, named data cells where the code takes every cell on the
       path (registers and gates included), named the cells above the
       capture where the code walks to the root, gave the slew limit without
       its exception, and gave a reason for reading the extraction again
       that cannot arise in a session that estimates no parasitics.
     - The paragraphs now give the band step, its measure, the cells of
       each step, the trunk and the slew exception. The extraction is still
       read again as a check, and run r27's 40 unannotated drivers stayed
       40.
     - The specification's Clocking section.
   * - Z14
     - high
     - The ECO revision sets the hold of the completion inputs false only
       after its setup repair, whose threshold swaps turned 344
       ``HB4xp67_ASAP7_75t_L`` hold buffers on those paths into
       ``BUFx4_ASAP7_75t_SL`` (counted from the DEF before the edits against
       the patch DEF). The session's ``after repair: min worst 17.8 ps``
       leaves these paths out, but the revision's constraints keep a minimum
       input delay of 0 on ``cpl_*``, so sign-off times their hold. A probe
       of the legalized DEF read 26.7 ps at FF on the base and -0.5 ps after
       the ECO; hold at SS was not measured.
     - Hold is no longer set false. Setup repair may still turn the hold
       buffers into buffers, which the completion inputs' setup needs (with
       them held the inputs stayed at -51.2 ps at SS on run r27's base), and
       hold repair then times and repairs both interfaces at SS and FF. On
       r27's base 170 hold buffers became buffers, repair added 5 delay
       cells, and the session read setup 0.0 ps and hold +12.8 ps before
       legalization.
     - The ECO session on r27's base; the revision's ``slack`` check (not
       run).
   * - Z15
     - high
     - The revision routes clock nets again. Any net with M1 or M2 wiring
       within 0.1 µm of a new, moved or resized cell loses its whole wire,
       and clock nets are not skipped: in run r28, 59 ``USE CLOCK`` nets
       without wires, none on a changed cell, drive 199 register and gate
       clock pins (124 of them ``rob_write_data`` port registers) and 71
       clock buffers and delay cells. Their new wires are never timed in
       the session.
     - Partly. The route now holds no net, so the router checks every rule
       among them, as in the closing ECO. The cells, sizes and connections
       of the tree stay; its wires do not, and nothing times them before
       sign-off (Z18).
     - The revision's ``clocks`` and ``frozen`` checks (not run).
   * - Z16
     - high
     - The held route cannot converge. Its violations ran 6,142, 3,112,
       2,691, 2,054 and 1,853 over the first five iterations of 12 to 14
       minutes each, with M2 and M3 shorts and end-of-line keep-outs against
       held wiring that the router cannot move (review Y3), and the script
       sets no iteration limit, so the default 64 iterations would take
       about 13 hours before the violation check stops ``make eco``.
     - The revision's route holds no net, the closing ECO's default, which
       reached 0 violations in 1 h 05 min at 48.8 GB on run r25's base. Not
       yet run on the revision.
     - ``make eco`` (not run end to end).
   * - Z17
     - medium
     - A neighbour square of 0 held every routed net, so no route guarded
       against the M3.S.6 corner-to-corner markers of review Y5, which 95
       held-route nets left three of in run r24, while the revision routes
       23 times as many.
     - Fixed with Z16: with no net held the router checks every rule, and
       run r25's layout so routed passed ``drc``.
     - The revision's ``drc`` check (not run).
   * - Z18
     - medium
     - The revision judges its timing before legalization, and nothing after
       its route repairs timing. The session printed ``after repair: max
       worst 0.6 ps``; legalization then moved 448 cells (up to 21.9 µm),
       and a probe of the legalized DEF read -4.1 ps at SS on 5 completion
       inputs and -0.5 ps of hold at FF (with the base's parasitics on two
       nets that repair had split, so neither figure is exact).
     - In part. After its load session the revision runs the fix stage's
       threshold swaps on its own extraction with its own constraints, to
       6 ps of setup and 2 ps of hold. Timing between legalization and the
       route is still not judged, and the swaps alone may not recover the
       misses of run r30, the first routed revision (on r29's base), at SS
       by 34.3 ps on the completion inputs and 36.6 ps on ``rdreq_ready``
       (own budget script on the load session's extraction).
     - The next routed revision's own budget check and ``slack`` check
       (neither has run since the swaps were added).
   * - Z19
     - medium
     - ``make signoff`` ran ``$(MAKE) eco`` as a plain line before the base's
       sign-off and its own scripts, so a failed ECO ended the recipe and the
       base got no verdict either.
     - The ECO's exit status is kept; the base's sign-off and scripts run in
       any case, the revision's sign-off only after a built ECO, and the
       recipe fails at the end.
     - ``make -n signoff``; a failing ECO (not run).
   * - Z20
     - low
     - The revision's route settings and the order of its sessions live in
       ``eco/eco.mk``, which its content hash left out, so a change of them
       left ``make eco`` up to date on the old database.
     - The make file is among the hash inputs.
     - ``make -n eco`` after a change of the settings (not run).
   * - Z21
     - low
     - The specification's ECO revision section said nothing of the route,
       its timing basis or the completion hold, and its "repairs only their
       nets and cones" no longer held for the wires of 1,347 other nets.
     - The section now gives the route, the timing basis, the rerouted
       clock nets and the open completion hold (Z14, Z15, Z18).
     - The specification's ECO revision section.
   * - Z22
     - medium
     - A failed session after the band stage's route leaves a database that
       make takes as built. The load session writes ``route_band.odb`` before
       the trim runs on it, so a trim that fails or is stopped leaves the
       untrimmed layout, newer than its stamp, and the final stage is then
       built from it. The closing ECO's rule has the same gap between its
       load session and its extraction.
     - ``.DELETE_ON_ERROR`` in the flow's make file removes the target of
       any recipe that fails.
     - ``make -n`` after a failed recipe (not run).
   * - Z23
     - medium
     - The band stage routes the whole die. With no net held the route
       session keeps 128,768 nets as routed nets and routes 8, but the router
       may rewire any of them, so the band and timing figures of the edit
       session (44.7 ps, +1.5 and +0.2 ps) are not protected, and the
       specification's "the nets of the changed cells are routed" misstates
       it. The flow now runs three whole-die routes after the detailed route.
     - No change to the route, since a held route broke M3.S.6 in run r24
       (Y5) and stalled in run r28 (Z16). The trim runs again on the new
       extraction and prints the band, and the specification says that the
       route is a whole one.
     - Run r29's trim after the band route and its sign-off run.
   * - Z24
     - low
     - Where the band stage changes nothing it copies the trimmed database,
       and the copy keeps the source's date, which is older than the stage's
       stamp, so every later make reran the 18-minute session.
     - The copies get the current date.
     - The unchanged path (not run).
   * - Z25
     - low
     - The band stage swapped each cell once and back before its trials to
       drop the parasitics of its two nets, but a swap keeps the extracted
       parasitics: ``clkbuf_1_1__f__102038_`` as ``BUFx2_ASAP7_75t_L`` read
       49.0 ps of slew at its eight clock pins, which needs the 3.63 fF of
       the extracted leaf wire; without it the slew would read about 26 ps.
       The trials are therefore timed on the old wires.
     - The swap and back is removed, the comment says that the trials use
       the old wires' extraction, and the session reports the annotation
       before and after the trials. The removed swap changed no figure.
     - Run r29's edit session (with the swap, same figures as argued).
   * - Z26
     - low
     - The specification and comments misstated the stage. The unit's root
       gate above ``u_sgl.copy_select_q[1]`` is ``ICGx1_ASAP7_75t_L``, so the
       branch was not all SLVT (the trim's guards refused that swap); the
       kept master is the one with the smallest worst offset among the port
       registers below the cell's input net, not the one nearest the mean;
       all four changes of run r29 were buffers, none a delay cell; and a
       register left over the limit was not named.
     - The specification and comments are corrected, and the log names a
       register still over the limit.
     - The specification's Clocking section.
   * - Z27
     - high
     - An exception command's reads after its release were applied to its
       freed slot by index. At 32 tags, a 16-element write of 35 reads on
       queue pair 2 and a 500-byte write on queue pair 3 leave, but a
       300-byte write on queue pair 3 that takes the old slot never leaves,
       since the three late issues keep its count above 0. At 24 tags the
       late issues and a 22-read write's own 21 wrap the count to 0 and the
       stale allocation-done flag releases it before its data, so a beat
       carries bytes of another read's reorder rows.
     - A tag issue, a data end and a stop count in a slot only while the
       slot is taken and of the same generation (section RTL freeze).
     - The ``tags`` cases of the ``r2`` run, and ``make bench-tags24`` at
       24 tags; both fail on the RTL before the change (four errors each).
   * - Z28
     - high
     - A host list of two reads deadlocked against a command of
       ``NUM_TAGS`` or more reads. With a 35-read write on queue pair 0 and
       a keyed read on queue pair 1 whose 256-byte list sits at byte 16, the
       240-byte list read takes tag 0 and the write takes tags 1 to 31. The
       write waits for a 32nd tag to start early, the list waits for a tag
       for its 16-byte read, and nothing leaves.
     - While a list's second read waits, a data request is issued only when
       two or more tags are free (section Read tags and host lists).
     - The ``tags`` cases; the last one hangs on the RTL before the change.
   * - Z29
     - medium
     - The macros' setup and hold checks got none of the 10% margin that
       section Memories gives them. ``-cell_delay`` scales only delay arcs
       in OpenSTA: into ``fakeram7_128x64`` at TT the setup check at
       ``we_in`` stayed at 50.0 ps while clock to ``rd_out`` went from 218.0
       to 239.8 ps.
     - Both modes add ``-cell_check`` derates of 1.10, late and early; the
       same case then reads 55.0 ps of setup and of hold.
     - A one-flop OpenSTA case at TT, before and after; the layout of the
       next run is timed with it.
   * - Z30
     - medium
     - The ECO session and the closing ECO's load session read the SDC
       before any parasitics, so ``at_mean_arrival`` picked the port
       budgets' reference register on unwired timing. In run r30 the load
       session read -8.2 ps where the own budget script on the same
       extraction read -34.3 ps on the completion inputs and -36.6 ps on
       ``rdreq_ready``.
     - Both sessions read the SDC once the parasitics are in.
     - The next ECO run's load session against the own budget script.
   * - Z31
     - high
     - The reserve of Z28 guarded only a list's second read, so the list's
       first read could still take the last tag. With queue pair 1 held by
       its doorbell behind a keyed 16-element list and a 35-read write on
       queue pair 0, a two-read list on queue pair 3 arrives as the write's
       first read is on offer. When the doorbell is taken, the held list's
       ring reads starve the walker, the write's reads 0 to 30 take tags 0
       to 30 before its element 14 arrives, and the new list's first read
       takes tag 31. No request follows (at 24 tags, tag 23).
     - A list of two reads issues its first read only while two tags are
       free (commit c7ff23f).
     - The fourth ``tags`` case, at 32 and at 24 tags; it fails on the RTL
       of 0c8e0b1 at release points 20 and 21 (32 tags) and 12 and 13 (24
       tags).
   * - Z32
     - medium
     - The scoreboard never checked when a capsule starts, so the 24-tag
       form of Z27 passed: a 22-read write's header was offered two cycles
       after its last request and before any of its data.
     - The scoreboard fails a capsule of fewer than ``NUM_TAGS`` reads that
       starts before all its reads have completed.
     - The ``tags`` cases at 24 tags.
   * - Z33
     - low
     - At 24 tags the testbench's own model failed ``random`` on seed 143
       of 400 with an unexpected read request (and on four more seeds in an
       earlier copy of the testbench). The second read of a failed list,
       issued after a data read, had been dropped from the expected list
       reads while that data read was matched.
     - The model skips a failed command's pieces only when a match lies
       behind them.
     - ``random``, seeds 1 to 400, at 24 tags.
   * - Z34
     - low
     - The interface's Tags row still gave every freed tag to a data
       request, against the reserve.
     - The row names the exception.
     - The interface document.
   * - Z35
     - low
     - The order between list reads and data reads depends on when tags come
       free inside the block: in the case of Z31, whether the list's read
       goes ahead of the write's read 31 turns on whether the write's next
       element has reached the walker, which no port shows. The pipeline
       model keeps one read per list, so neither deadlock was modelled.
     - The interface leaves the order between the two streams free, each
       keeping its own. The pipeline model offers lists of two reads with an
       element stall, and its fault switch with the old allocation rule
       gives the deadlock in 7 cycles at 2 tags.
     - The testbench matches the two streams apart; ``make model`` runs
       ``ordering_split_lists`` (and its liveness run) and
       ``ordering_list_reserve_fault``.
   * - Z36
     - low
     - The specification's RTL freeze section did not record the mend.
     - It names the changes, their rows and the frozen commit.
     - The specification.
   * - Z37
     - high
     - The fix stage's held route does not work at this size. In run r34
       the 95 changed nets kept 35,678 near nets as routed nets (92,983
       held), and iteration 0 stood at 5,441 violations at 70% of the die
       with 44.6 GB in use, as the held routes of r25 and r28 had.
     - The fix stage routes with no net held, as the band stage does.
     - Run r34's first route session, stopped.
   * - Z38
     - medium
     - Routing the listed net again does not by itself keep the M4 marker
       away. ``_083412_`` keeps its guides, and with no net held the same
       router that left r33's patch next to the VDD via routes all 128,661
       nets again, so a like marker on this net or another passes the
       stage and shows only at sign-off.
     - No change in the flow. Sign-off's ``routing`` check judges the
       result, and a new marker is listed in ``flow/route_fix_nets.txt``
       and in the pending list.
     - Run r34's sign-off.
   * - Z39
     - medium
     - The buffer trials time the driver's half of each net without a
       wire: after a swap of the new buffer that net loses its estimate
       (``fix_11``: 11.9 ps of slew on the trial against 67.6 ps once
       estimated again). Hold read -0.4 ps before the hold repair, which
       then added nothing and read +6.4 ps after its own parasitic update.
     - No change. The route's extraction and the swaps after it decide
       the figures, and the stage reports the slew misses on it.
     - A probe of r33's band layout reproduced r34's logged slews for 46
       of the 47 buffers.
   * - Z40
     - medium
     - A buffer is placed at the midpoint between driver and loads, which
       can fall inside a macro or its halo (``fix_33`` in
       ``u_region.g_macro[0]``, ``fix_3939`` in a ring macro, ``fix_1717``
       between two reorder-buffer macros). Detailed placement then moves it
       up to 20.6 um, and its slew is not checked again before the route.
     - No change. The slew after the route's extraction is reported by the
       stage and judged by sign-off's ``electrical`` check.
     - Run r34's edit session (maximum displacement 20.6 um).
   * - Z41
     - low
     - The stage never fails on a target it misses. The trim session
       prints the setup and hold figures and the nets still over 320 ps,
       then saves, and the final stage follows.
     - No change. Sign-off judges the layout, as after every other stage.
     - Read only.
   * - Z42
     - low
     - The fix stage's hash does not cover ``flow/flow.mk``, which holds its
       route setting and session order, so an edit there keeps an existing
       result. The other stages share the gap.
     - Listed. After the edit of r34 the route and the sessions after it
       were run again by hand from the edit session's output.
     - Read only.
   * - Z43
     - low
     - The slew query lowers the design's limit and sets it back to
       320 ps, which puts a limit on ports and macro inputs that had none
       for the rest of the session, so the stage's count of nets over
       320 ps can include them.
     - Listed. The count is a guide in the log; sign-off reads the
       libraries' limits.
     - The libraries and the functional constraints, read.
   * - Z44
     - high
     - The first version of the slew repair stopped on a net whose name
       holds brackets (``u_cmd_in.tail_data_q[511]``), because it looked the
       net up by the name that the timing report prints. The session log
       stops before the error, which only the make output shows.
     - The net is taken from the pin's database object.
     - Run r34's second edit session.
   * - Z45
     - low
     - The specification had no section on the fix stage, its margins live
       in its own script rather than the flow's settings, and the edit
       script builds a list of cells that it never reads.
     - The specification's Clocking section gives the stage and its
       margins. The settings stay in the stage's script, since every stage
       hashes the shared settings file and a move would rerun the flow
       from synthesis; the unused list stays until the script next changes
       for another reason.
     - The specification.
   * - Z46
     - high
     - A reorder-buffer macro stands on the core's south edge, so its
       keep-out reaches 2.2 um below the die. A buffer point in it moved
       to that edge, and the buffer insertion stopped the session with
       RSZ-0086 (a negative location). On the north edge a buffer landed
       outside the core and legalisation moved it 19.8 um.
     - A buffer's centre is kept inside the core, shrunk by the largest
       buffer, and the stage stops with the point in its message where no
       place is left.
     - Review cases of a macro on the south and on the north edge.
   * - Z47
     - medium
     - The reorder-buffer pairs stand 4 um apart, so their keep-outs
       overlap. A group centre in that gap was pushed from one keep-out
       into the other until the rounds ran out, and two buffers overlapped
       their macros by 0.19 um, as in Z40.
     - The point is the nearest one outside every keep-out among the
       projections onto every edge and corner. After legalisation the
       stage prints each buffer's move and stops on a buffer that lies on
       a halo, which was seen to fail on a buffer set onto one.
     - Review case of the reorder-buffer row.
   * - Z48
     - medium
     - Later passes buffered loads that were not over the target. A net
       over the target only at an output port 188 um away got eight
       buffers stacked in front of three near flops and still read
       330 ps, and a flop whose output feeds its own input got three
       buffers on that input.
     - Only the loads over the target are grouped, or every load where the
       driver's own pin is over. Loads within 10 um of the driver stay on
       it unless no other load is over, and a net over the target only at
       ports is left and logged.
     - Review cases of a port load and of a feedback flop.
   * - Z49
     - medium
     - Each pass put a buffer level in front of every load, so the wide
       case's flops sat seven buffers deep, and with the case scaled by
       1.2 the last pass ended at 413 ps with nothing printed. The repair
       does not look at timing, and a net such as the reorder buffer's
       read address in the release loop can gain levels.
     - Buffers of earlier passes are grouped within the radius under
       repeaters placed halfway toward the driver and within 60 um of
       them, and nets still over the target after the last pass are
       printed. The timing of the added levels is left to the hold repair,
       the swaps after the route and sign-off.
     - Review case of the wide net at two scales.
   * - Z50
     - medium
     - Load positions were cell centres, so a buffer placed 30 um from a
       macro's centre stood 44 um from its address pin, and the move out of
       the keep-outs added up to 50 um unchecked.
     - Pin positions are used, and the distance is checked after the move,
       with shorter steps tried and more groups where it fails.
     - Review cases of a macro pin and of macros 4 um apart.
   * - Z51
     - medium
     - The first slew-repair case passed with the parasitic refresh
       removed and with the group size limit opened, and its macro net no
       longer reached the keep-out.
     - The case is withdrawn (Z54). The stage's own report after
       legalisation judges the real design.
     - Review mutants of the stage script.
   * - Z52
     - low
     - Loads at one position (pins of one cell) fell into one group per
       load, since k-means cannot separate them.
     - A group over 24 loads is cut into groups of 24.
     - Review case of 30 loads at one point.
   * - Z53
     - low
     - The stage's comment said a master must bring both of its nets
       under the target, and the specification said every net over it gets
       groups, where ports and clock nets are skipped.
     - Both corrected.
     - Read only.
   * - Z54
     - low
     - The slew-repair case was a test of a build script on a reduced
       design, which the requirements put out of scope. The useful-skew
       and DEF-routing cases are of the same kind.
     - The slew-repair case is withdrawn. The other two stay listed, and
       open.
     - The requirements' scope.
   * - Z55
     - medium
     - On run r35's placed database with the target lowered to 192 ps, a
       net whose driver is slow with any load (``_007046_``, 215 ps at a
       single buffer 0.2 um away) got one more buffer in each of the eight
       passes, stacked at the driver.
     - A net whose worst slew fell by less than 5% since its last buffers
       is left and logged. The same probe then added 356 buffers at
       192 ps and 30 at the stage's 272 ps, moved by at most 1.1 um in
       legalisation, with no load over 30.8 um from its buffer.
     - Probe of the stage's repair on r35's placed database.
   * - Z56
     - high
     - The revision's swaps took the base stage's clock-cell swaps along.
       Sign-off's frozen check compares each clock buffer's and gate's
       library cell, and the revision's exceptions cover only the
       ``rdreq_*`` pins, so one kept clock swap (run r34 kept five on the
       base) fails ``frozen``.
     - In the revision's session every cell that drives a clock net is
       left as it is, and the clock-cell loop is skipped.
     - Sign-off's frozen comparison on two small netlists, one with a
       clock buffer swapped; the revision's next ``signoff run``.
   * - Z57
     - medium
     - The swaps reach any path below the margins on the whole die, not
       only the two interfaces' cones that the specification said the
       revision repairs.
     - Kept, because the revision's route rewires every net, and the
       specification now says so. Each swap counts as a disturbed cell
       against the 3% limit.
     - Read only.
   * - Z58
     - low
     - The revision's SLVT share and idle power were never measured,
       though the swaps move both and the base's idle power stands at
       14.34% against 15%.
     - The revision's own checks run the SLVT and idle-power scripts on
       its final database and netlist.
     - The revision's next ``make eco-checks``.
   * - Z59
     - low
     - The pending row of the revision's slack, review row Z18 and the
       specification still said that nothing repairs timing after the
       route.
     - All three now describe the swaps and say that they have not run.
     - Read only.
   * - Z60
     - low
     - Row Z55 cited run r35, which had no record.
     - Run r35 has a record and a row in the runs table.
     - The runs table.
   * - Z61
     - low
     - A net over the target only at an output port was marked as buffered
       before the port test, so a later pass logged it as having gained too
       little from buffers it never got.
     - A net is marked only once it has buffers.
     - Read only.
   * - Z62
     - medium
     - With the route left to the fix stage, each later stage read the
       detailed route's extraction again. A net whose loads moved to a new
       cell (a useful-skew cell at port registers, a hold buffer) keeps its
       name, so it was timed on its old wire to pins it no longer has, and
       the new cell's input had no wire at all. The trim and band stages
       steer those port registers to a few ps.
     - Every net without wires is estimated again from placement after each
       read of the extraction (106,824 nets in 18 s on the stitched
       database of run r36).
     - Run r36's stage logs print the count of such nets.
   * - Z63
     - medium
     - The band stage's hold repair to 12 ps and the fix stage's to 4 ps
       now time every net changed since the detailed route on estimates,
       the closing ECO's delay cells included. In run r33 the route behind
       those cells took hold at FF to -9.6 ps, which swaps to LVT did not
       mend, and after the one route only the fix stage's swaps act.
     - The fix stage's hold repair takes the band stage's 12 ps margin too
       when no stage has routed since the detailed route. Open until a
       layout of the single route shows its hold.
     - Run r38's one route left hold at FF at +2.8 ps on its extraction
       before the fix stage's swaps, 9.2 ps below the 12 ps margin; hold
       after the swaps and at sign-off has not been measured.
   * - Z64
     - low
     - The closing ECO and the band stage start an incremental global route
       on a database in which some nets have guides but no wires, which no
       earlier run did, and the one route starts from guides made in three
       stages. Whether either stops or fails to converge was not found
       without running the tools.
     - None needed for the first part. On run r36 the closing ECO started
       and ended its incremental route with 2,971 nets unwired, and a probe
       did so on the global-route database, whose nets all lack wires. The
       one route has not yet run.
     - Run r36's closing ECO; run r38's one route, from guides made in
       three stages, converged to no violation in eight iterations.
   * - Z65
     - low
     - The trim reads the extraction again after its swaps to restore the
       nets that a swap leaves without parasitics (Z1), but a net with only
       an estimate is not in it and stayed unannotated.
     - The estimates are set before that read and the nets without wires
       estimated after it.
     - Read only.
   * - Z66
     - low
     - The make file's note said that the trim leaves its changed nets
       unwired, but it swaps flavours only.
     - Corrected.
     - Read only.
   * - Z67
     - medium
     - With the route left to the fix stage, the closing ECO's last figures
       on run r36 (setup +0.1 ps, hold -15.0 ps) and the trim's first on the
       same database and extraction (setup -39.7 ps, total -124.8 ps, hold
       -7.8 ps) disagree. The probable cause is Z1, the swaps taking the
       parasitics off their nets, which the trim restores by reading the
       extraction again. So the closing ECO chose its swaps on figures that
       no later stage confirmed.
     - The closing ECO's hold repair now follows a fresh read of the
       extraction (Z69); its setup swaps after that repair still choose on
       figures without one. The trim's figures are the ones that the later
       stages act on.
     - Open. On run r37 the same two readings are setup +0.1 ps, hold
       -15.0 ps, against setup -39.7 ps, total -124.6 ps, hold -13.4 ps.
   * - Z68
     - medium
     - On run r36 the trim's hold pass ran for over an hour on the closing
       ECO's hold misses, each swap timed on the whole design, with the band
       stage's hold repair by delay cells still to come on the same
       estimates.
     - With the route left to the fix stage, the trim leaves hold to the
       band stage's repair.
     - Run r36's second trim.
   * - Z69
     - high
     - From a clean checkout, ``make signoff`` stopped in the band stage
       with EST-0104, "inconsistent parasitics state", at its hold repair.
       Since the single route that repair runs in every build, after the
       band trials swap clock-cell masters on parasitics set by placement
       estimates and the passed-on SPEF. On a small routed design,
       OpenROAD's ``repair_timing`` and ``insert_buffer`` stop on EST-0104
       after any such swap, undone or not, unless ``insert_buffer`` ran
       earlier in the session. The closing ECO's SLVT swaps precede its
       hold repair too, and it ran only because its delay cells were
       inserted first. No test ran the post-route stages' order of swaps
       and repair.
     - Both stages set their parasitics again (``stage_parasitics``:
       placement estimates, the SPEF at both corners, estimates for nets
       without wires) after their swaps and before the hold repair. The fix
       stage's swaps size buffers that ``insert_buffer`` placed first, an
       order that OpenROAD accepts, and the ECO revision edits before it
       sets its parasitics. The flow test ``parasitics-state-cases`` runs
       six orders on a routed 60-flop chain, the band stage's order without
       the call (EST-0104) included, and reads the post-route scripts for a
       ``repair_timing`` after a ``swapMaster`` without the call; it fails
       on the band stage's script before the mend and on an empty
       ``stage_parasitics``.
     - CI; on the design, run r37's closing ECO repaired hold after the
       call (122 delay cells, 189 endpoints), and its band stage did too,
       with no EST-0104 (521 endpoints, 127 delay cells, hold +12.0 ps on
       estimates). The test runs the procedure on a small design, not the
       stages themselves, whose order it reads as text only.
   * - Z70
     - medium
     - A one-bit slip of the region compare's base high-word field (the
       field taken one bit up, so that the length's bit 0 becomes its top
       bit) passed every test, in ``high_greater`` and in
       ``high_equal_less``. It shows at the ports only for a region whose
       base low word plus an odd length passes a 4 GiB boundary, with an
       access above the boundary, and every case placed regions on 256 MiB
       steps with 256 MiB lengths.
     - Directed case 13 places four regions across or at 4 GiB boundaries
       (one across 2\ :sup:`63`) with odd lengths, with buffers above,
       below and across each boundary, at both edges and one byte past
       them, and host lists. The random runs place half their regions
       across a boundary of their own with an odd length and draw buffers
       there. ``make bench-region-faults`` builds the testbench on two
       copies of the RTL with the slips, and the vectors run and both
       random runs must fail on each and pass on the RTL.
     - CI. On the earlier testbench all three runs pass with either slip;
       the same slips of the low word, the high word's equality compare,
       the limit and the key fields were caught before and are caught now.

The review also recomputed the macro area (7,125 µm\ :sup:`2`) and the core
at 53%, the macro rows against the edges, the pins per edge including the
ECO's 80 read-request pins, the cell count, the SRAM read path, the 8-cycle
keyed path, the one-cycle release loop, the root-gate enable slack, idle
power, the ECO's paths and the reorder geometry, and found them sound. It
corrected the number of macro input pins to 1,901. Static IR drop, SLVT share,
port-register skew and clock slew could not be recomputed from the plan, so
the first layout measures them.

A fourth review, of the balanced clock tree and the order of the scan chains
by clock leaf, worked on the trial tree of run r13 with placement parasitics
and the functional constraints read again after the tree, before
``repair_timing`` and hold repair, and added T1 to T6. It recomputed and found sound the root-gate enable
checks, with 391 to 571 ps of setup slack at SS and 140 to 239 ps of hold slack at FF, with the root
gates' clocks at 228 to 341 ps and the ``u_sgl`` enable flop's at 547 ps.
The port registers (1,765 of them, the chain ends included) lie within 50 ps
of the mean arrival at SS, FF and TT, before and after the scan order, the
worst by 43.2 ps at SS (``rob_write_data[127]``, from ``cpl_data[127]``), so
the balance at SS alone holds the band at the other corners. The macros'
clocks arrive at 401 to 464 ps at SS, about 100 ps ahead of the registers'
median, as the Clocking section then said, and macro hold at FF is met but for
one input by 1.3 ps before hold repair, with 73 inputs inside 20 ps. The
reset synchroniser's first stage drives only its second stage (its scan
input and, through an inverter, its data input), the pair stays together in
the new order, and no chain ends on it. The copies of a split gate keep the
original's ``CLK``, ``ENA`` and ``SE`` nets, so the CI scan check's rule on
``SE`` holds, and sign-off's equivalence check proves clock gates as enables
(by its documentation, not run here), so the copies need no entry. The
platform bars the ``*xp*`` cells to ease congestion, and the 898 ``HB4xp67``
cells take about 92 µm\ :sup:`2`, but T5 shows their weak drive. The
always-clocked part of the tree costs about 4 mW at TT (0.5 mW of it in
delay cells), about 3% of the 137 mW of standard-cell power at the default
activity, so the delay cells add little toward the idle limit. The order by
leaf cuts the scan-in hold misses at FF from 9,214 to 1,982. The ready
outputs keep their budgets for the ECO (``cpl_ready`` has about 349 ps at
450 ps against sign-off's reference, so about 249 ps at 550 ps). With an
insertion delay of about 540 ps at SS and the tree splitting near its root,
the 5% derate on the unshared clock paths costs about 40 ps (estimated from
the reported paths), so the usable cycle is nearer 880 ps than the 900 ps of
the Timing budget section. One detail of the flow was found without a
failing case. The repair stage after the tree reads the constraints before
it estimates parasitics, so the reference register of its port budgets is
clocked about 30 ps later than the one that sign-off picks (577 against 548
ps at SS). It therefore times inputs about 30 ps tighter and outputs about
30 ps looser than sign-off, which the outputs absorb, since the worst
functional output keeps 260.2 ps (``db_qp[0]``). Not recomputed: routed
parasitics, setup after ``repair_timing``, hold after hold repair, the
``scan_shift`` mode (OpenSTA passes no edge through a gate whose ``SE`` is
held at 1), and full-load power.

A fifth review, of the power grid with M7 and M8 straps at 8 µm and of the
tree built without the builder's dummy loads, compared the new grid shape by
shape with the old on the same database and ran the flow's KLayout deck on
the grid layers of both (the same stock rule classes, no V6 to V8 spacing,
M7 or M8 width or M8 wide-metal marker). Every one of the 2,106 rail segments
has a via, every new shape stays at least 1.99 µm from every macro, and the
static drop on run r11's routed database with the grid rebuilt is 1.43% on
VDD and 1.48% on VSS, and 1.39% and 1.48% with the ECO's trial cells and
fill placed again. A drop read before fill is pessimistic, because the
analysis counts the filler and decap pin shapes as rail. On the placement of
the current RTL the dummy loads did nothing for the spread (5th to 95th
percentile 520 to 589 ps at SS without them, 512 to 589 with), and they cost
1.8 mW of clock power at full activity. Not checked: routing against the new
straps, DRC of a routed layout, routed parasitics, the port band at TT, and
the drop with the final tree placed and routed.

A sixth review, of the change of row T2, the fixed outline, hold repair with
delay cells and the route repair stage, added U1 to U6. It recomputed and
found sound the following. The outline: 22,630.5 / 0.53 =
42,699.1 µm\ :sup:`2`, h = 176.49 µm from the quadratic (the text's 176.6 is
after rounding), 646 rows (174.420 µm) and 4,533 sites (244.782 µm). That
gives a core of 42,694.9 µm\ :sup:`2` and a die of 246.942 by 176.580 µm
(43,605.0 µm\ :sup:`2`, 1.3985 to 1). The new synthesis is within half a
point, and the die is under the goal of 44,000 µm\ :sup:`2`. The pins number
1,756 (520 + 80 + 521 + 587 + 12 + 36). The ECO's 80 read-request pins run
from 1.980 to 56.844 µm on M4 at a pitch of 0.67 to 0.72 µm, under the third
at 58.86 µm and clear of the command pins (60.876 to 174.588 µm). The west
edge then holds 600 pins against about 3,600 M4 tracks. The top 20 of them
face ring macro 0 across a channel of 10.9 µm.

The T2 RTL was checked in lock-step with the RTL before T2, on Icarus with the
ICG model, using random inputs and random resets. There was no mismatch on any
output qualified by its valid: ``sqp_capsule`` for 400,000 cycles with the
credit limit kept, and again with a slow sink and the FIFO full in 264,034
cycles; ``sqp_batcher`` for 400,000 cycles (927 doorbells in 100,000);
``sqp_fetch`` for 200,000 cycles (73,901 requests in 100,000). So no beat,
request or doorbell is lost, taken twice or acted on late. Every load is
inside its gate's enable by construction (``fill`` needs the FIFO or a beat,
``push`` an active splitter, ``ring`` a pick), reset is in each enable, ``SE``
is on ``scan_en``, and no bank is clocked in idle. The synthesis has 594, 83
and 78 flip-flops behind the three gates and 668 on the free clock. The bank
gates' gating checks fail before repair (9 of the 16 copies of
``u_bank_gate``, worst -39.3 ps, where the enable carries the internal reset
through the reset buffer tree and one ``INVx1`` drives all 16 copies at 387 ps
of slew). After ``repair_design`` they pass with 122.4 ps or more, and the
port gates of fetch and the batcher with 140.6 and 212.3 ps. In the tree
stage, hold repair with the HB cells found 9,156 endpoints. It reported 4,917
insertions (9,462 ``HB4xp67`` cells, 7.7%, by run r16's count) and ended with
hold at +10.1 ps, so the 15% guard was not reached. The cost of those cells is
U1. The route repair stage's choice of nets to route again (changed pin lists,
and changed master or place of an attached cell) is right, and a detailed
route of a routed database keeps the nets that are unchanged. The tree
database of run r14 has 43,297 free gaps of 7 sites or more, so the block
should have room for the new cells with the others locked.

Not checked: routed parasitics and sign-off corners, whether GRT-0228 itself
appears on the block now that GRT-0116 is allowed, TT, the ``scan_shift``
mode, the ECO script (not in the repository yet), the equivalence and ``rtl``
checks (only reasoned), the bench of the signoff command (the lock-step runs
stand for it), and power and IR drop. The timing figures come from
the databases of run r16 (flow of 8fe2ece on the frozen RTL), read with the
flow's own constraints and corners after the tree. U2 and U3 were run again
with the scripts of 5a0b1e0 and fail in the same way.

A seventh review, of the global-route stage of run r20 (critical nets first on
the low-resistance layers, and the tree's double-spacing rules removed before
routing), added W1 to W3. It took ORFS's ``gcd`` for ASAP7 to its clock tree
and through copies of the block's global-route, detailed-route and route
repair scripts, with the R-VT libraries and cells added and gcd's constraints
at 800 ps, once with the change and once with the scripts of 4a3a96a. On the
block it only queried copies of the tree and global-route databases, with no
detailed route. It found the removal of the rules written to the saved
database (2,195 nets before, none after), no later script that creates rules
again, the fix of U2 still holding, and one extra marker file per iteration
from the new report option. Not checked: anything that needs a detailed route
of the block, the clock slew at TT and the port band, and whether route repair
still reroutes unchanged clock nets, since the stage crashes first (W1).

An eighth review, of the useful skew that route repair adds on the routed
tree, added X1 to X7. It read the step's trials on run r21's routed database
(timing only, no route of the new cells) and built small cases of nested
gates in OpenROAD at SS, TT and FF. With no wire, an ``HB4xp67`` ahead of a
gate's clock pin adds 58.3, 43.0 and 34.9 ps at SS, TT and FF, a ``BUFx2``
17.7, 13.2 and 10.7 ps and a ``BUFx12f`` 14.7, 11.3 and 9.5 ps, so a move of
60 ps at SS keeps to within about 3 ps of the tree's own proportions at TT
and FF. The clock-pin slew behind an ``HB4xp67`` is 43.9 ps at SS and 31.0 ps
at TT, under the 60 ps limit at TT. Behind the macro's own buffer a cell adds
about 60 ps at a macro, not 360. The step's 1,845 port registers are the
sign-off count. Negative hold is about 1.5 times worse at SS than at FF in
the small case, with TT between, so the same hold repair mends every corner.
The scan cell's SI has a hold arc without a condition, so the functional
hold repair covers the shift paths (read from the Liberty, not run). The step
took 772 to 989 s on one thread. Not checked: the route of the new cells,
DRT-1231 on the block, how far the rerouted nets move, the ECO run, the
sign-off run, and which guard refused ``_182981_`` before the guard reasons
were printed.

A ninth review, of the closing ECO stage after route repair, added Y1 to Y4.
It ran the stage's band step and its hold repair twice on route repair's
database of run r23 in OpenROAD with SS, TT and FF loaded, tried a DEF round
trip of that database, fill on the result and an incremental global route
from it, swapped six cells and back to see that the SPEF's figures stay,
and ran the stage's DEF tool on small DEFs and on route repair's 295,426
patch rectangles. The slew guard keeps the delayed groups' clock-pin slew
at or below 36.0 ps at TT, against 106.1 ps before it, and the band after
the step is 45.8 ps at SS and 23.5 ps at FF. The L and SL cell views differ
only in their threshold layers, so a flavour swap keeps the wires. Not
checked: the swap passes, the route and extraction of the changed nets, the
band at TT, and scan shift for most of the delayed registers.

A tenth review, of the capture step and the hold margin tried in the closing
ECO, added Z1 to Z5. It read the stage's log of run r26 and ran small cases
in OpenROAD (two threads) for the loss of estimated parasitics on a swap and
its undo, for the hold repair's cap, and for the repair's setup check on a
single path. It found that the step's split of route repair's useful skew
kept route repair's behaviour (the split was withdrawn with the step) and
that the names of inserted cells stay unique. Not checked: r26's route, the
band at TT and scan shift.

An eleventh review, of the trim stage, added Z8 to Z13. It read the stage's
logs of run r27 and its attempts before it, rebuilt the port-register set
from the netlist (1,845, as sign-off counts), recomputed the SS and FF means
from sign-off's latencies of run r25 (472.6 and 292.0 ps), and ran small
cases in OpenROAD (two threads) for a gate's flavour swap and a second read
of the SDC. It found that SS and FF bound TT in r25's figures (every port
register's offset at TT is at most 0.84 of its larger SS or FF offset, and
no endpoint has its worst setup or hold at TT), that hold in scan shift is
within 0.22 ps of functional hold, that the design has no recovery or
removal check, that the gating checks are among the stage's figures, and
that the loop cannot cycle. Not checked: the final stage and sign-off of the
trimmed layout, the exact mean drift, whether a kept clock swap sits above
the reference register of the port budgets, the ECO revision on the trimmed
base, DRC of the new flavour neighbours, power and IR drop.

A twelfth review, of the ECO revision's script and route as tried in run
r28, added Z14 to Z21. It read the trial's logs and compared the DEF before
the edits, the patch DEF and the held DEF in small scripts, without an
OpenROAD session on the design. It recomputed the disturbed share from the
DEFs (502 of 126,538 cells, 0.40%), found that no changed cell is a clock
buffer, gate, delay cell or register, that the 161 nets left out of the
base's extraction are exactly the moved pins' and buffers' nets, that none
of the 129 restored nets has wiring over a changed cell, and that the base's
flow is unchanged with the revision's variables unset. Not checked:
completion hold at SS, how far the rerouted clock nets move the arrivals,
the revision's band, TT and scan shift, its SLVT share, a route with no net
held, and everything after the route.
