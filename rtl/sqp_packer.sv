// Byte packer: one row a cycle is rotated to the fill level and merged into the open beat.
// The release engine sends the fill level, the rotation and the byte count with every item,
// so this unit only selects the source, builds the masks and rotates. An item never yields
// more than one beat, because the engine follows a row that overflows the last beat with a
// bubble that flushes the remainder.
module sqp_packer
  import sqp_pkg::*;
#(
  parameter int NUM_TAGS = 32,
  parameter int NUM_SLOTS = NUM_TAGS / 2 + 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              item_valid,
  input  logic [2:0]        item_kind,
  input  logic [SLOT_W-1:0] item_slot,
  input  logic [QP_W-1:0]   item_qp,
  input  logic [5:0]        item_rotate,
  input  logic [5:0]        item_fill,
  input  logic [6:0]        item_count,
  input  logic              item_emit,
  input  logic              item_last,
  input  logic [3:0]        item_code,
  input  logic [3:0]        item_index,

  output logic [NUM_SLOTS-1:0] header_select,
  input  logic [511:0]      header_entry,
  input  logic [511:0]      rob_data,
  input  logic [127:0]      ring_data,
  input  logic [511:0]      response_beat,

  output logic              error_write_valid,
  output logic [QP_W-1:0]   error_write_qp,
  output logic [15:0]       error_write_cid,
  output logic [3:0]        error_write_code,

  output logic              beat_valid,
  output logic [511:0]      beat_data,
  output logic [63:0]       beat_keep,
  output logic              beat_last,
  output logic [QP_W-1:0]   beat_dest,
  output logic [1:0]        beat_user
);

  logic gated_clk;
  logic work_q;

  // Issue stage
  logic              a_valid_q;
  logic [2:0]        a_kind_q;
  logic [NUM_SLOTS-1:0] a_select_q;
  logic [QP_W-1:0]   a_qp_q;
  logic [5:0]        a_rotate_q;
  logic [5:0]        a_fill_q;
  logic [6:0]        a_count_q;
  logic              a_emit_q;
  logic              a_last_q;
  logic [3:0]        a_code_q;
  logic [3:0]        a_index_q;

  // Row stage
  logic              b_valid_q;
  logic [511:0]      b_row_q;
  logic [5:0]        b_rotate_q;
  logic [63:0]       b_hold_mask_q;
  logic [63:0]       b_new_mask_q;
  logic [63:0]       b_wrap_mask_q;
  logic [63:0]       b_keep_q;
  logic              b_emit_q;
  logic              b_last_q;
  logic [QP_W-1:0]   b_qp_q;
  logic [1:0]        b_user_q;
  logic              b_abort_q;

  // Open beat and the command being streamed
  logic [511:0]      open_q;
  logic [7:0]        opcode_q;
  logic [15:0]       cid_q;

  logic [511:0]      row;
  logic [511:0]      report;
  logic [7:0]        end_sum;
  logic [63:0]       fill_mask;
  logic [63:0]       end_mask;
  logic [63:0]       wrap_mask;
  logic [1:0]        user;
  logic [511:0]      rotated;
  logic [511:0]      merged;
  logic [63:0]       byte_mask_hold;
  logic [63:0]       byte_mask_new;
  logic [63:0]       byte_mask_wrap;

  sqp_clock_gate u_gate (
    .clk       (clk),
    .enable    (work_q),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      work_q <= 1'b1;
      a_valid_q <= 1'b0;
    end else begin
      work_q <= item_valid | a_valid_q;
      a_valid_q <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid) begin
      a_kind_q <= item_kind;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        a_select_q[s] <= (int'(item_slot) == s) & ((item_kind == ITEM_HEADER) | (item_kind == ITEM_ERROR));
      end
      a_qp_q <= item_qp;
      a_rotate_q <= item_rotate;
      a_fill_q <= item_fill;
      a_count_q <= item_count;
      a_emit_q <= item_emit;
      a_last_q <= item_last;
      a_code_q <= item_code;
      a_index_q <= item_index;
    end
  end

  // Source select
  assign header_select = a_select_q;

  always_comb begin
    report = '0;
    if (a_kind_q == ITEM_ERROR) begin
      report[7:0] = header_entry[7:0];
      report[31:16] = header_entry[31:16];
    end else begin
      report[7:0] = opcode_q;
      report[31:16] = cid_q;
    end
    report[35:32] = a_code_q;
    report[43:40] = a_index_q;
  end

  always_comb begin
    case (a_kind_q)
      ITEM_HEADER: row = header_entry;
      ITEM_ROW: row = rob_data;
      ITEM_DESC: row = {384'd0, ring_data};
      ITEM_ERROR: row = report;
      ITEM_ABORT_REPORT: row = report;
      ITEM_RESPONSE: row = response_beat;
      default: row = '0;
    endcase
  end

  always_comb begin
    case (a_kind_q)
      ITEM_ERROR: user = USER_REPORT;
      ITEM_ABORT_REPORT: user = USER_REPORT;
      ITEM_RESPONSE: user = USER_RESPONSE;
      ITEM_ABORT: user = USER_ABORT;
      default: user = USER_CAPSULE;
    endcase
  end

  // Byte masks
  assign end_sum = {2'd0, a_fill_q} + {1'd0, a_count_q};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      fill_mask[i] = i < int'(a_fill_q);
      end_mask[i] = i < int'(end_sum);
      wrap_mask[i] = i + 64 < int'(end_sum);
    end
  end

  // Error status of the queue pair
  assign error_write_valid = a_valid_q & ((a_kind_q == ITEM_ERROR) | (a_kind_q == ITEM_ABORT_REPORT));
  assign error_write_qp = a_qp_q;
  assign error_write_cid = report[31:16];
  assign error_write_code = a_code_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (a_valid_q) begin
      b_row_q <= row;
      b_rotate_q <= a_rotate_q;
      b_hold_mask_q <= fill_mask;
      b_new_mask_q <= end_mask & ~fill_mask;
      b_wrap_mask_q <= wrap_mask;
      b_keep_q <= (a_kind_q == ITEM_ABORT) ? 64'd0 : (a_last_q ? end_mask : {64{1'b1}});
      b_emit_q <= a_emit_q;
      b_last_q <= a_last_q;
      b_qp_q <= a_qp_q;
      b_user_q <= user;
      b_abort_q <= a_kind_q == ITEM_ABORT;
    end
    if (a_valid_q && a_kind_q == ITEM_HEADER) begin
      opcode_q <= header_entry[7:0];
      cid_q <= header_entry[31:16];
    end
  end

  // Rotate and merge
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      rotated[8*i +: 8] = b_row_q[8*((i - int'(b_rotate_q)) & 63) +: 8];
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      byte_mask_hold[i] = b_hold_mask_q[i] & ~b_abort_q;
      byte_mask_new[i] = b_new_mask_q[i];
      byte_mask_wrap[i] = b_wrap_mask_q[i];
    end
    for (int i = 0; i < 64; i++) begin
      merged[8*i +: 8] = (open_q[8*i +: 8] & {8{byte_mask_hold[i]}}) | (rotated[8*i +: 8] & {8{byte_mask_new[i]}});
    end
  end

  // The open beat keeps the bytes that wrapped past the end of the emitted beat
  always_ff @(posedge gated_clk) begin
    if (b_valid_q & b_emit_q) begin
      for (int i = 0; i < 64; i++) begin
        open_q[8*i +: 8] <= rotated[8*i +: 8] & {8{byte_mask_wrap[i]}};
      end
    end else if (b_valid_q) begin
      open_q <= merged;
    end
  end

  assign beat_valid = b_valid_q & b_emit_q;
  assign beat_data = merged;
  assign beat_keep = b_keep_q;
  assign beat_last = b_last_q;
  assign beat_dest = b_qp_q;
  assign beat_user = b_user_q;

endmodule
