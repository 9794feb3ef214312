// Ordering unit: per-queue-pair lists of slots and the release engine.
// Each queue pair keeps its slots in acceptance order, and only the head of a list may be
// released. The engine streams one command at a time: in an idle cycle it picks a ready head
// by round robin and issues its header, then one row, descriptor or bubble item a cycle.
// It counts beats issued but not yet taken at the output and never issues past the storage.
module sqp_order
  import sqp_pkg::*;
#(
  parameter int NUM_TAGS = 32,
  parameter int NUM_SLOTS = NUM_TAGS / 2 + 4
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic [NUM_SLOTS-1:0]       slot_valid,
  input  logic [NUM_SLOTS-1:0]       slot_ready,
  input  logic [NUM_SLOTS-1:0]       slot_capsule,
  input  logic [NUM_SLOTS*QP_W-1:0]  slot_qp,
  input  logic                       append_valid,
  input  logic [SLOT_W-1:0]          append_slot,
  input  logic [QP_W-1:0]            append_qp,
  input  logic [NUM_QP-1:0]          hold_next,
  input  logic [NUM_QP-1:0]          near_next,

  output logic                       release_valid,
  output logic [NUM_SLOTS-1:0]       release_select,
  output logic [QP_W-1:0]            release_qp,
  output logic                       release_capsule,
  input  logic [2:0]                 release_kind,
  input  logic [3:0]                 release_code,
  input  logic [3:0]                 release_index,
  input  logic [LEN_W-1:0]           release_total,
  input  logic [4:0]                 release_count,
  input  logic [RING_W-1:0]          release_ring,
  input  logic [TAG_W-1:0]           release_tag,
  input  logic [5:0]                 release_offset,
  input  logic [8:0]                 release_length,
  input  logic                       release_gen,

  input  logic [NUM_TAGS-1:0]        tag_ended,
  input  logic [NUM_TAGS-1:0]        tag_error,
  input  logic [NUM_TAGS*6-1:0]      tag_offset,
  input  logic [NUM_TAGS*9-1:0]      tag_length,
  input  logic [NUM_TAGS*TAG_W-1:0]  tag_link,
  input  logic [NUM_TAGS-1:0]        tag_link_valid,
  output logic                       free_valid,
  output logic [TAG_W-1:0]           free_tag,
  output logic                       kill_valid,
  output logic [SLOT_W-1:0]          kill_slot,
  output logic                       kill_gen,

  output logic                       rob_read_owned,
  output logic [6:0]                 rob_read_address,
  output logic                       ring_read_enable,
  output logic [RING_W-1:0]          ring_read_address,
  output logic                       ring_free_valid,
  output logic [3:0]                 ring_free_area,

  input  logic                       response_valid,
  input  logic [QP_W-1:0]            response_qp,
  output logic                       response_taken,

  input  logic                       accept_valid,

  output logic                       item_valid,
  output logic [2:0]                 item_kind,
  output logic [SLOT_W-1:0]          item_slot,
  output logic [QP_W-1:0]            item_qp,
  output logic [5:0]                 item_rotate,
  output logic [5:0]                 item_fill,
  output logic [6:0]                 item_count,
  output logic                       item_emit,
  output logic                       item_last,
  output logic [3:0]                 item_code,
  output logic [3:0]                 item_index,
  output logic                       order_idle
);

  localparam int CREDIT_W = $clog2(OUT_CREDITS + 1);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_ROWS = 3'd1;
  localparam logic [2:0] STATE_DESC = 3'd2;
  localparam logic [2:0] STATE_BUBBLE = 3'd3;
  localparam logic [2:0] STATE_REPORT = 3'd4;

  // Queue-pair lists
  logic [SLOT_W-1:0]    tail_q [NUM_QP];
  logic [NUM_QP-1:0]    nonempty_q;
  logic [SLOT_W-1:0]    next_q [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] has_next_q;
  logic [NUM_SLOTS-1:0] is_head_q;
  logic [NUM_SLOTS-1:0] held_q;

  // Engine
  logic [2:0]           state_q;
  logic [NUM_SLOTS-1:0] upper_q;
  logic [SLOT_W-1:0]    slot_q;
  logic                 gen_q;
  logic [QP_W-1:0]      qp_q;
  logic [TAG_W-1:0]     tag_q;
  logic [1:0]           row_q;
  logic [5:0]           start_q;
  logic [6:0]           room_q;
  logic [8:0]           tag_left_q;
  logic [LEN_W-1:0]     bytes_left_q;
  logic [5:0]           fill_q;
  logic [3:0]           ring_area_q;
  logic [RING_W-1:0]    ring_address_q;
  logic [4:0]           desc_left_q;
  logic [CREDIT_W-1:0]  credit_q;

  logic [NUM_SLOTS-1:0] candidate;
  logic [NUM_SLOTS-1:0] candidate_upper;
  logic                 candidate_any;
  logic [SLOT_W-1:0]    pick;
  logic [NUM_SLOTS-1:0] pick_select;
  logic [NUM_SLOTS-1:0] lower_candidate;
  logic [NUM_SLOTS-1:0] lower_upper;
  logic [NUM_SLOTS-1:0] above_pick;
  logic                 credit_ok;
  logic                 idle;
  logic                 take_response;
  logic                 take_slot;
  logic                 pick_error;
  logic                 pick_last;
  logic [QP_W-1:0]      pick_qp;

  logic [TAG_W-1:0]     link_now;
  logic [5:0]           link_offset;
  logic [8:0]           link_length;
  logic                 tag_ok;
  logic                 tag_bad;
  logic [6:0]           row_bytes;
  logic                 tag_last_row;
  logic                 command_last;
  logic [7:0]           fill_sum;
  logic                 row_emit;
  logic                 row_bubble;
  logic                 issue_row;
  logic                 issue_abort;
  logic                 issue_report;
  logic                 issue_bubble;
  logic                 issue_desc;
  logic                 desc_last;
  logic [7:0]           desc_sum;
  logic                 beat_issued;
  logic                 pop_has_next;
  logic [SLOT_W-1:0]    pop_next;
  logic [QP_W-1:0]      pop_qp;
  logic                 append_empty;
  logic [SLOT_W-1:0]    append_tail;

  // Candidates: valid, head of its queue pair, ready, and not held back by the batcher
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_candidate
    assign candidate[s] = slot_valid[s] & is_head_q[s] & slot_ready[s] & ~(slot_capsule[s] & held_q[s]);
    assign candidate_upper[s] = candidate[s] & upper_q[s];
  end

  assign candidate_any = |candidate;

  // Batcher hold per slot, registered. A slot cannot be ready in the cycle after its
  // allocation, so the queue pair it had before is never used.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      held_q[s] <= hold_next[slot_qp[QP_W*s +: QP_W]] |
                   (near_next[slot_qp[QP_W*s +: QP_W]] & take_slot & ~pick_error & (pick_qp == slot_qp[QP_W*s +: QP_W]));
    end
  end

  // Round robin, lowest index above the last grant first. The grant is also kept one-hot,
  // because the slot fields are read with it and an encode and decode would sit in between.
  // The slots above the last grant are kept as a registered mask for the same reason.
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      lower_candidate[s] = 1'b0;
      lower_upper[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        lower_candidate[s] = lower_candidate[s] | candidate[t];
        lower_upper[s] = lower_upper[s] | candidate_upper[t];
      end
    end
    pick_select = (|candidate_upper) ? (candidate_upper & ~lower_upper) : (candidate & ~lower_candidate);
    pick = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      pick = pick | (SLOT_W'(s) & {SLOT_W{pick_select[s]}});
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      above_pick[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        above_pick[s] = above_pick[s] | pick_select[t];
      end
    end
  end

  assign credit_ok = credit_q < CREDIT_W'(OUT_CREDITS);
  assign idle = state_q == STATE_IDLE;
  assign take_response = idle & credit_ok & response_valid;
  assign take_slot = idle & credit_ok & ~response_valid & candidate_any;

  always_comb begin
    pick_qp = '0;
    pop_has_next = 1'b0;
    pop_next = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      pick_qp = pick_qp | (slot_qp[QP_W*s +: QP_W] & {QP_W{pick_select[s]}});
      pop_has_next = pop_has_next | (has_next_q[s] & pick_select[s]);
      pop_next = pop_next | (next_q[s] & {SLOT_W{pick_select[s]}});
    end
  end
  assign pick_error = release_kind == KIND_ERROR;
  assign pick_last = (release_kind == KIND_NO_DATA) | (release_kind == KIND_KEYED) | pick_error |
                     ((release_kind == KIND_INLINE) & (release_total == '0));

  // The slot is freed here although the packer reads its entry in the next cycle. That is
  // safe because a new entry can be written into it at the end of that cycle at the earliest.
  assign release_valid = take_slot;
  assign release_select = pick_select;
  assign release_qp = pick_qp;
  assign release_capsule = ~pick_error;
  assign response_taken = take_response;

  // Current tag
  assign link_now = tag_link[TAG_W*tag_q +: TAG_W];
  assign link_offset = tag_offset[6*link_now +: 6];
  assign link_length = tag_length[9*link_now +: 9];
  assign tag_ok = tag_ended[tag_q] & ~tag_error[tag_q];
  assign tag_bad = tag_ended[tag_q] & tag_error[tag_q];

  // Row of the current tag
  assign tag_last_row = {2'd0, room_q} >= tag_left_q;
  assign row_bytes = tag_last_row ? tag_left_q[6:0] : room_q;
  assign command_last = bytes_left_q == {6'd0, row_bytes};
  assign fill_sum = {2'd0, fill_q} + {1'd0, row_bytes};
  assign row_emit = (fill_sum >= 8'd64) | command_last;
  assign row_bubble = command_last & (fill_sum > 8'd64);

  // The link is needed before the last row of a tag that is not the last of the command
  assign issue_row = (state_q == STATE_ROWS) & tag_ok & (credit_ok | ~row_emit) &
                     (~tag_last_row | command_last | tag_link_valid[tag_q]);
  assign issue_abort = (state_q == STATE_ROWS) & tag_bad & credit_ok;
  assign issue_report = (state_q == STATE_REPORT) & credit_ok;
  assign issue_bubble = (state_q == STATE_BUBBLE) & credit_ok;

  // Descriptors of a keyed list
  assign desc_last = desc_left_q == 5'd1;
  assign desc_sum = {2'd0, fill_q} + 8'd16;
  assign issue_desc = (state_q == STATE_DESC) & (credit_ok | ~((desc_sum == 8'd64) | desc_last));

  assign beat_issued = take_response | take_slot | issue_abort | issue_report | issue_bubble |
                       (issue_row & row_emit) | (issue_desc & ((desc_sum == 8'd64) | desc_last));

  // Macro reads and tag release
  // The engine holds the reorder read port for as long as it streams rows, and the
  // macros read the current row in every such cycle. The port select and the address
  // then come from registers, so the far macros see no release logic in front of them.
  assign rob_read_owned = state_q == STATE_ROWS;
  assign rob_read_address = {tag_q, row_q};
  assign ring_read_enable = issue_desc;
  assign ring_read_address = ring_address_q;
  assign ring_free_valid = issue_desc & desc_last;
  assign ring_free_area = ring_area_q;
  assign free_valid = issue_row & tag_last_row;
  assign free_tag = tag_q;
  assign kill_valid = (take_slot & pick_error) | issue_abort;
  assign kill_slot = take_slot ? pick : slot_q;
  assign kill_gen = take_slot ? release_gen : gen_q;

  // Item to the packer
  always_comb begin
    item_valid = 1'b0;
    item_kind = ITEM_HEADER;
    item_slot = slot_q;
    item_qp = qp_q;
    item_rotate = 6'd0;
    item_fill = 6'd0;
    item_count = 7'd64;
    item_emit = 1'b1;
    item_last = 1'b1;
    item_code = ERR_COMPLETION;
    item_index = 4'd0;
    if (take_response) begin
      item_valid = 1'b1;
      item_kind = ITEM_RESPONSE;
      item_qp = response_qp;
    end else if (take_slot) begin
      item_valid = 1'b1;
      item_kind = pick_error ? ITEM_ERROR : ITEM_HEADER;
      item_slot = pick;
      item_qp = pick_qp;
      item_last = pick_last;
      item_code = release_code;
      item_index = release_index;
    end else if (issue_row) begin
      item_valid = 1'b1;
      item_kind = ITEM_ROW;
      item_rotate = fill_q - start_q;
      item_fill = fill_q;
      item_count = row_bytes;
      item_emit = row_emit;
      item_last = command_last & ~row_bubble;
    end else if (issue_desc) begin
      item_valid = 1'b1;
      item_kind = ITEM_DESC;
      item_rotate = fill_q;
      item_fill = fill_q;
      item_count = 7'd16;
      item_emit = (desc_sum == 8'd64) | desc_last;
      item_last = desc_last;
    end else if (issue_bubble) begin
      item_valid = 1'b1;
      item_kind = ITEM_BUBBLE;
      item_fill = fill_q;
      item_count = 7'd0;
    end else if (issue_abort) begin
      item_valid = 1'b1;
      item_kind = ITEM_ABORT;
    end else if (issue_report) begin
      item_valid = 1'b1;
      item_kind = ITEM_ABORT_REPORT;
    end
  end

  // Engine state
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
      upper_q <= {{(NUM_SLOTS - 1){1'b1}}, 1'b0};
      credit_q <= '0;
    end else begin
      credit_q <= credit_q + CREDIT_W'(beat_issued) - CREDIT_W'(accept_valid);
      case (state_q)
        STATE_IDLE: begin
          if (take_slot) begin
            upper_q <= above_pick;
            if (release_kind == KIND_INLINE && release_total != '0) begin
              state_q <= STATE_ROWS;
            end else if (release_kind == KIND_KEYED_LIST) begin
              state_q <= STATE_DESC;
            end
          end
        end
        STATE_ROWS: begin
          if (issue_abort) begin
            state_q <= STATE_REPORT;
          end else if (issue_row & command_last) begin
            state_q <= row_bubble ? STATE_BUBBLE : STATE_IDLE;
          end
        end
        STATE_DESC: begin
          if (issue_desc & desc_last) begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_BUBBLE: begin
          if (issue_bubble) begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_REPORT: begin
          if (issue_report) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Engine data path
  always_ff @(posedge clk) begin
    if (take_slot) begin
      slot_q <= pick;
      gen_q <= release_gen;
      qp_q <= pick_qp;
      tag_q <= release_tag;
      row_q <= 2'd0;
      start_q <= release_offset;
      room_q <= 7'd64 - {1'b0, release_offset};
      tag_left_q <= release_length;
      bytes_left_q <= release_total;
      ring_area_q <= release_ring[7:4];
      ring_address_q <= release_ring;
      desc_left_q <= release_count;
    end
    if (take_slot | take_response) begin
      fill_q <= 6'd0;
    end else if (issue_row) begin
      fill_q <= fill_sum[5:0];
    end else if (issue_desc) begin
      fill_q <= desc_sum[5:0];
    end else if (issue_bubble | issue_abort) begin
      fill_q <= 6'd0;
    end
    if (issue_row) begin
      bytes_left_q <= bytes_left_q - {6'd0, row_bytes};
      if (tag_last_row) begin
        tag_q <= link_now;
        row_q <= 2'd0;
        start_q <= link_offset;
        room_q <= 7'd64 - {1'b0, link_offset};
        tag_left_q <= link_length;
      end else begin
        row_q <= row_q + 2'd1;
        start_q <= 6'd0;
        room_q <= 7'd64;
        tag_left_q <= tag_left_q - {2'd0, row_bytes};
      end
    end
    if (issue_desc) begin
      ring_address_q <= ring_address_q + RING_W'(1);
      desc_left_q <= desc_left_q - 5'd1;
    end
  end

  assign order_idle = idle;

  // List maintenance: append at ingress, pop at release
  assign append_tail = tail_q[append_qp];
  assign pop_qp = pick_qp;
  assign append_empty = ~nonempty_q[append_qp] |
                        (take_slot & (pop_qp == append_qp) & ~pop_has_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      nonempty_q <= '0;
      has_next_q <= '0;
      is_head_q <= '0;
    end else begin
      if (take_slot) begin
        has_next_q[pick] <= 1'b0;
        is_head_q[pick] <= 1'b0;
        if (pop_has_next) begin
          is_head_q[pop_next] <= 1'b1;
        end else begin
          nonempty_q[pop_qp] <= 1'b0;
        end
      end
      if (append_valid) begin
        nonempty_q[append_qp] <= 1'b1;
        if (append_empty) begin
          is_head_q[append_slot] <= 1'b1;
        end else begin
          has_next_q[append_tail] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid) begin
      tail_q[append_qp] <= append_slot;
      if (!append_empty) begin
        next_q[append_tail] <= append_slot;
      end
    end
  end

endmodule
