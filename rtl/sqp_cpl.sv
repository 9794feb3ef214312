// Completion intake: port register, per-tag beat count, reorder-buffer write and tag status
module sqp_cpl
  import sqp_pkg::*;
#(
  parameter int NUM_TAGS = 32
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       tag_work,

  input  logic                       cpl_valid,
  output logic                       cpl_ready,
  input  logic [511:0]               cpl_data,
  input  logic [4:0]                 cpl_tag,
  input  logic                       cpl_last,
  input  logic                       cpl_err,

  input  logic                       alloc_valid,
  input  logic [NUM_TAGS-1:0]        alloc_select,
  input  logic                       taken_valid,
  input  logic [TAG_W-1:0]           taken_tag,
  input  logic [NUM_TAGS*SLOT_W-1:0] tag_owner,
  input  logic [NUM_TAGS-1:0]        tag_gen,
  input  logic [NUM_TAGS-1:0]        tag_list,
  input  logic [NUM_TAGS-1:0]        tag_discard,

  output logic                       rob_write_enable,
  output logic [6:0]                 rob_write_address,
  output logic [511:0]               rob_write_data,
  output logic                       rob_write_last,

  output logic [NUM_TAGS-1:0]        tag_ended,
  output logic [NUM_TAGS-1:0]        tag_error,
  output logic                       data_end_valid,
  output logic [SLOT_W-1:0]          data_end_slot,
  output logic                       data_end_gen,
  output logic                       data_fail_valid,
  output logic [SLOT_W-1:0]          data_fail_slot,
  output logic                       data_fail_gen
);

  logic gated_clk;

  logic         ready_q;
  logic         ready_taken_q;
  logic         valid_q;
  logic [511:0] data_q;
  logic [4:0]   tag_q;
  logic         last_q;
  logic         err_q;

  logic [NUM_TAGS-1:0]   outstanding_q;
  logic [NUM_TAGS-1:0]   ended_q;
  logic [NUM_TAGS-1:0]   error_q;
  logic [1:0]            beat_q [NUM_TAGS];

  logic       beat_live;
  logic       beat_end;
  logic [1:0] beat_index;

  // Tag tables run on the fetch root clock
  sqp_clock_gate u_gate (
    .clk       (clk),
    .enable    (tag_work),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      ready_taken_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      ready_taken_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    valid_q <= cpl_valid;
  end

  always_ff @(posedge clk) begin
    if (cpl_valid) begin
      data_q <= cpl_data;
      tag_q <= cpl_tag;
      last_q <= cpl_last;
      err_q <= cpl_err;
    end
  end

  assign cpl_ready = ready_q;

  // Beats of a tag that is not outstanding are dropped
  assign beat_live = valid_q & ready_taken_q & (int'(tag_q) < NUM_TAGS) & outstanding_q[tag_q];
  assign beat_end = beat_live & (last_q | err_q);
  assign beat_index = beat_q[tag_q];

  // Reorder-buffer write
  assign rob_write_enable = beat_live & ~err_q;
  assign rob_write_address = {tag_q, beat_index};
  assign rob_write_data = data_q;
  assign rob_write_last = last_q;

  // Tag status. A tag is cleared when it is allocated but takes beats only from its
  // rdreq handshake on, so a stale beat sent while the request is still on offer is dropped.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      outstanding_q <= '0;
      ended_q <= '0;
      error_q <= '0;
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (alloc_valid && alloc_select[t]) begin
          outstanding_q[t] <= 1'b0;
          ended_q[t] <= 1'b0;
          error_q[t] <= 1'b0;
        end else if (taken_valid && int'(taken_tag) == t) begin
          outstanding_q[t] <= 1'b1;
        end else if (beat_end && int'(tag_q) == t) begin
          outstanding_q[t] <= 1'b0;
          ended_q[t] <= 1'b1;
          error_q[t] <= err_q;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (alloc_valid && alloc_select[t]) begin
        beat_q[t] <= 2'd0;
      end else if (beat_live && int'(tag_q) == t) begin
        beat_q[t] <= beat_q[t] + 2'd1;
      end
    end
  end

  assign tag_ended = ended_q;
  assign tag_error = error_q;

  // Slot events for data tags; a discarded tag belongs to a command that has left
  assign data_end_valid = beat_end & ~tag_list[tag_q] & ~tag_discard[tag_q];
  assign data_end_slot = tag_owner[SLOT_W*tag_q +: SLOT_W];
  assign data_end_gen = tag_gen[tag_q];
  assign data_fail_valid = beat_end & err_q & ~tag_list[tag_q] & ~tag_discard[tag_q];
  assign data_fail_slot = tag_owner[SLOT_W*tag_q +: SLOT_W];
  assign data_fail_gen = tag_gen[tag_q];

endmodule
