Quinault-SQP design review
==========================

The plan was reviewed against the requirements before any design work.
Concrete cases were worked through it step by step and its budgets were
recomputed, and only faults that could be shown with a failing case were
kept. The plan was fixed for each of them (R1 to R8), and a second review of
the fixed plan added four more cases (S1 to S4).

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
     - ``errors`` and ``random`` (4 KiB writes of unaligned elements)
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
       has been taken.
     - ``doorbell`` and ``workload``

The review also recomputed the macro area (7,125 µm\ :sup:`2`) and the core
at 53%, the macro rows against the edges, the pins per edge including the
ECO's 80 read-request pins, the cell count, the SRAM read path, the 8-cycle
keyed path, the one-cycle release loop, the root-gate enable slack, idle
power, the ECO's paths and the reorder geometry, and found them sound. It
corrected the number of macro input pins to 1,901. Static IR drop, SLVT share,
port-register skew and clock slew could not be recomputed from the plan, so
the first layout measures them.
