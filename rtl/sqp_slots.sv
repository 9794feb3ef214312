// Entry slots: the accepted entries, their free list and the outcome of each command.
// Every entry register has its own clock gate and is written whole at acceptance; byte 1
// and the SGL1 field are rewritten in place once the outcome is known, so the header beat
// is the slot as it stands. The metadata tracks the tags of inline commands and tells the
// ordering unit which slots may be released.
module sqp_slots
  import sqp_pkg::*;
#(
  parameter int NUM_TAGS = 32,
  parameter int NUM_SLOTS = NUM_TAGS / 2 + 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      alloc_valid,
  input  logic [511:0]              alloc_entry,
  input  logic [QP_W-1:0]           alloc_qp,
  output logic                      free_any,
  output logic [SLOT_W-1:0]         free_slot,
  output logic                      slots_empty,

  input  logic                      ingress_valid,
  input  logic [NUM_SLOTS-1:0]      ingress_select,
  input  logic [2:0]                ingress_kind,
  input  logic                      ingress_keyed,
  input  logic [3:0]                ingress_code,
  input  logic [127:0]              ingress_sgl,

  input  logic [NUM_SLOTS-1:0]      walk_select,
  input  logic [2:0]                walk_kind,
  input  logic [3:0]                walk_code,
  input  logic [3:0]                walk_index,
  input  logic                      walk_rewrite,
  input  logic [127:0]              walk_sgl,
  input  logic [LEN_W-1:0]          walk_total,
  input  logic [4:0]                walk_count,
  input  logic [RING_W-1:0]         walk_ring,
  input  logic                      walk_ready,

  input  logic                      tag_issue_valid,
  input  logic [SLOT_W-1:0]         tag_issue_slot,
  input  logic                      tag_issue_gen,
  input  logic [TAG_W-1:0]          tag_issue_tag,
  input  logic                      tag_issue_first,
  input  logic                      tag_issue_last,
  input  logic [5:0]                tag_issue_offset,
  input  logic [8:0]                tag_issue_length,
  input  logic                      stop_ack_valid,
  input  logic [SLOT_W-1:0]         stop_ack_slot,
  input  logic                      stop_ack_gen,
  input  logic [NUM_SLOTS-1:0]      exception_select,
  input  logic                      data_end_valid,
  input  logic [SLOT_W-1:0]         data_end_slot,
  input  logic                      data_end_gen,
  input  logic                      data_fail_valid,
  input  logic [SLOT_W-1:0]         data_fail_slot,
  input  logic                      data_fail_gen,
  input  logic                      release_valid,
  input  logic [NUM_SLOTS-1:0]      release_select,

  output logic [NUM_SLOTS-1:0]      slot_valid,
  output logic [NUM_SLOTS-1:0]      slot_gen,
  output logic [NUM_SLOTS-1:0]      slot_ready,
  output logic [NUM_SLOTS-1:0]      slot_capsule,
  output logic [NUM_SLOTS*QP_W-1:0] slot_qp,

  input  logic [NUM_SLOTS-1:0]      header_select,
  output logic [511:0]              header_entry,
  input  logic [NUM_SLOTS-1:0]      sgl_read_select,
  output logic [95:0]               sgl_read_data,

  output logic [2:0]                release_kind,
  output logic [3:0]                release_code,
  output logic [3:0]                release_index,
  output logic [LEN_W-1:0]          release_total,
  output logic [4:0]                release_count,
  output logic [RING_W-1:0]         release_ring,
  output logic [TAG_W-1:0]          release_tag,
  output logic [5:0]                release_offset,
  output logic [8:0]                release_length,
  output logic                      release_gen
);

  localparam int OUT_W = $clog2(NUM_TAGS + 1);

  logic gated_clk;
  logic work_q;

  logic [NUM_SLOTS-1:0] valid_q;
  logic [511:0]         entry_q [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] gen_q;

  logic [2:0]           kind_q [NUM_SLOTS];
  logic [3:0]           code_q [NUM_SLOTS];
  logic [3:0]           index_q [NUM_SLOTS];
  logic [LEN_W-1:0]     total_q [NUM_SLOTS];
  logic [4:0]           count_q [NUM_SLOTS];
  logic [RING_W-1:0]    ring_q [NUM_SLOTS];
  logic [TAG_W-1:0]     tag_q [NUM_SLOTS];
  logic [5:0]           offset_q [NUM_SLOTS];
  logic [8:0]           length_q [NUM_SLOTS];
  logic [OUT_W-1:0]     outstanding_q [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] alloc_done_q;
  logic [NUM_SLOTS-1:0] stopped_q;
  logic [NUM_SLOTS-1:0] failed_q;
  logic [NUM_SLOTS-1:0] ready_flag_q;

  logic [NUM_SLOTS-1:0] free_first;
  logic [NUM_SLOTS-1:0] allocate;
  logic [NUM_SLOTS-1:0] rewrite;
  logic [NUM_SLOTS-1:0] valid_next;

  // Free list, lowest first, also one-hot for the allocation
  always_comb begin
    free_slot = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (!valid_q[s]) begin
        free_slot = SLOT_W'(s);
      end
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      free_first[s] = ~valid_q[s];
      for (int t = 0; t < s; t++) begin
        free_first[s] = free_first[s] & valid_q[t];
      end
    end
  end

  assign free_any = ~&valid_q;
  assign slots_empty = ~|valid_q;

  // Slot valid, on the free-running clock. A keyed entry is rewritten whether or not its
  // region matched, which keeps the region result off the clock gates; after a miss the slot
  // is an error, and its report reads only bytes 0 to 3 of the entry.
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      allocate[s] = alloc_valid & free_first[s];
      rewrite[s] = (ingress_valid & ingress_select[s] & ingress_keyed) |
                   (walk_select[s] & walk_rewrite);
      valid_next[s] = (valid_q[s] & ~(release_valid & release_select[s])) | allocate[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  // Entry registers, one clock gate each
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_entry
    logic entry_clk;
    logic [127:0] sgl;

    sqp_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate[s] | rewrite[s] | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    assign sgl = walk_select[s] ? walk_sgl : ingress_sgl;

    logic [511:0]    entry;
    logic [QP_W-1:0] qp;
    logic            gen;

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        gen <= 1'b0;
      end else if (allocate[s]) begin
        gen <= ~gen;
      end
    end

    // Only a free slot is allocated, so the rewrite of a taken slot picks the source
    // from registers and the allocation decode drives only the gate enable
    always_ff @(posedge entry_clk) begin
      if (rewrite[s] & valid_q[s]) begin
        entry[15:14] <= 2'b01;
        entry[319:192] <= sgl;
      end else begin
        entry <= alloc_entry;
        qp <= alloc_qp;
      end
    end

    assign entry_q[s] = entry;
    assign gen_q[s] = gen;
    assign slot_qp[QP_W*s +: QP_W] = qp;
  end

  // Metadata under the block's root clock, which runs while any slot is taken
  sqp_clock_gate u_gate (
    .clk       (clk),
    .enable    (work_q),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      work_q <= 1'b1;
    end else begin
      work_q <= |valid_next;
    end
  end

  // A tag event counts in a slot only for the command that holds it now: the slot must be taken
  // and of the same generation. An exception command is released while the fetch engine still
  // issues its reads, and its slot may be taken again by then; those issues, and the ends and
  // fails of its tags, then belong to no slot. One generation bit tells the two commands apart,
  // because the release engine streams the exception command until its last row, after its last
  // read was issued, so no other command is released and the slot is taken at most once meanwhile.
  logic [NUM_SLOTS-1:0] issue_own;
  logic [NUM_SLOTS-1:0] end_own;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      issue_own[s] = tag_issue_valid & (int'(tag_issue_slot) == s) & (tag_issue_gen == gen_q[s]) & valid_q[s];
      end_own[s] = data_end_valid & (int'(data_end_slot) == s) & (data_end_gen == gen_q[s]) & valid_q[s];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (reset || (release_valid && release_select[s])) begin
        kind_q[s] <= KIND_NONE;
        outstanding_q[s] <= '0;
        alloc_done_q[s] <= 1'b0;
        stopped_q[s] <= 1'b0;
        failed_q[s] <= 1'b0;
        ready_flag_q[s] <= 1'b0;
      end else begin
        if (ingress_valid && ingress_select[s]) begin
          kind_q[s] <= ingress_kind;
          code_q[s] <= ingress_code;
          index_q[s] <= 4'd0;
          ready_flag_q[s] <= 1'b1;
        end
        if (walk_select[s]) begin
          kind_q[s] <= walk_kind;
          code_q[s] <= walk_code;
          index_q[s] <= walk_index;
          total_q[s] <= walk_total;
          count_q[s] <= walk_count;
          ring_q[s] <= walk_ring;
          ready_flag_q[s] <= walk_ready;
        end
        if (issue_own[s]) begin
          if (tag_issue_first) begin
            tag_q[s] <= tag_issue_tag;
            offset_q[s] <= tag_issue_offset;
            length_q[s] <= tag_issue_length;
          end
          if (tag_issue_last) begin
            alloc_done_q[s] <= 1'b1;
          end
        end
        outstanding_q[s] <= outstanding_q[s] + OUT_W'(issue_own[s]) - OUT_W'(end_own[s]);
        if (stop_ack_valid && int'(stop_ack_slot) == s && stop_ack_gen == gen_q[s] && valid_q[s]) begin
          stopped_q[s] <= 1'b1;
        end
        if (data_fail_valid && int'(data_fail_slot) == s && data_fail_gen == gen_q[s] && valid_q[s] &&
            kind_q[s] == KIND_INLINE && !failed_q[s]) begin
          failed_q[s] <= 1'b1;
          kind_q[s] <= KIND_ERROR;
          code_q[s] <= ERR_COMPLETION;
          index_q[s] <= 4'd0;
        end
      end
    end
  end

  // Release conditions
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_ready
    assign slot_ready[s] = ready_flag_q[s] |
                           ((kind_q[s] == KIND_INLINE) & alloc_done_q[s] & (outstanding_q[s] == '0)) |
                           (failed_q[s] & (alloc_done_q[s] | stopped_q[s])) |
                           ((kind_q[s] == KIND_INLINE) & exception_select[s]);
    assign slot_capsule[s] = kind_q[s] != KIND_ERROR;
  end

  assign slot_valid = valid_q;
  assign slot_gen = gen_q;

  // Header read, an AND-OR on the packer's registered one-hot select
  always_comb begin
    header_entry = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      header_entry = header_entry | (entry_q[s] & {512{header_select[s]}});
    end
  end

  // SGL1 address and length for the walker and the list fetcher
  always_comb begin
    sgl_read_data = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      sgl_read_data = sgl_read_data | (entry_q[s][287:192] & {96{sgl_read_select[s]}});
    end
  end

  // Fields of the slot being released, an AND-OR on the one-hot grant
  always_comb begin
    release_kind = '0;
    release_code = '0;
    release_index = '0;
    release_total = '0;
    release_count = '0;
    release_ring = '0;
    release_tag = '0;
    release_offset = '0;
    release_length = '0;
    release_gen = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      release_kind = release_kind | (kind_q[s] & {3{release_select[s]}});
      release_code = release_code | (code_q[s] & {4{release_select[s]}});
      release_index = release_index | (index_q[s] & {4{release_select[s]}});
      release_total = release_total | (total_q[s] & {LEN_W{release_select[s]}});
      release_count = release_count | (count_q[s] & {5{release_select[s]}});
      release_ring = release_ring | (ring_q[s] & {RING_W{release_select[s]}});
      release_tag = release_tag | (tag_q[s] & {TAG_W{release_select[s]}});
      release_offset = release_offset | (offset_q[s] & {6{release_select[s]}});
      release_length = release_length | (length_q[s] & {9{release_select[s]}});
      release_gen = release_gen | (gen_q[s] & release_select[s]);
    end
  end

endmodule
