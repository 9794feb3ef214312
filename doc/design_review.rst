Quinault-SQP design review
==========================

The plan was reviewed against the requirements before any design work.
Concrete cases were worked through it step by step and its budgets were
recomputed, and only faults that could be shown with a failing case were
kept. The plan was fixed for each of them (R1 to R8), and a second review of
the fixed plan added four more cases (S1 to S4). A third review, of the plan
as changed by S1 to S4, added eight more (S5 to S12). A rate miss found in
the testbench later is kept as S13.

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
       still waiting. The RTL as built rings the idle doorbell only when no
       capsule of the queue pair is in flight, so the case stays open there.
     - None yet. ``doorbell`` checks the idle doorbell only with
       ``cap_tready`` held at 1.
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
     - ``random`` seed 1 in the coverage build, whose random stream reaches the
       case (the plain build's does not, see S15)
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

The review also recomputed the macro area (7,125 µm\ :sup:`2`) and the core
at 53%, the macro rows against the edges, the pins per edge including the
ECO's 80 read-request pins, the cell count, the SRAM read path, the 8-cycle
keyed path, the one-cycle release loop, the root-gate enable slack, idle
power, the ECO's paths and the reorder geometry, and found them sound. It
corrected the number of macro input pins to 1,901. Static IR drop, SLVT share,
port-register skew and clock slew could not be recomputed from the plan, so
the first layout measures them.
