// Configuration: applies a packet to the contexts, regions and global settings and builds
// the response. A packet runs a fixed five-step schedule (reads, captures, writes) and then
// offers its response to the release engine. The context macro also takes the error status
// of each report, which has the port ahead of the ingress reads.
module sqp_cfg
  import sqp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                cfg_start_valid,
  input  logic [7:0]          cfg_operation,
  input  logic [15:0]         cfg_tag,
  input  logic [1:0]          cfg_index,
  input  logic [128:0]        cfg_payload,
  input  logic [QP_W-1:0]     cfg_qp,
  output logic                cfg_done,

  input  logic                ctx_read_valid,
  input  logic [QP_W-1:0]     ctx_read_qp,
  output logic [LEN_W-1:0]    threshold,
  output logic                ctx_busy,

  input  logic                error_write_valid,
  input  logic [QP_W-1:0]     error_write_qp,
  input  logic [15:0]         error_write_cid,
  input  logic [3:0]          error_write_code,

  output logic [NUM_QP-1:0]   qp_enable,
  output logic [15:0]         idle_timeout,

  output logic                response_valid,
  output logic [QP_W-1:0]     response_qp,
  output logic [511:0]        response_beat,
  input  logic                response_taken,

  output logic                region_cfg_enable,
  output logic                region_cfg_write,
  output logic [QP_W-1:0]     region_cfg_qp,
  output logic [511:0]        region_cfg_data,
  output logic                region_valid_write,
  output logic [1:0]          region_valid_index,
  output logic                region_valid_value,
  input  logic [511:0]        region_row,
  input  logic [NUM_QP*4-1:0] region_valid
);

  localparam logic [7:0] OP_READ_CONTEXT = 8'h00;
  localparam logic [7:0] OP_WRITE_CONTEXT = 8'h01;
  localparam logic [7:0] OP_READ_REGION = 8'h02;
  localparam logic [7:0] OP_WRITE_REGION = 8'h03;
  localparam logic [7:0] OP_READ_GLOBAL = 8'h04;
  localparam logic [7:0] OP_WRITE_GLOBAL = 8'h05;

  logic [NUM_QP-1:0] enable_q;
  logic [NUM_QP-1:0] error_seen_q;
  logic [15:0]       timeout_q;

  logic              error_pending_q;
  logic [QP_W-1:0]   error_qp_q;
  logic [15:0]       error_cid_q;
  logic [3:0]        error_code_q;

  logic              active_q;
  logic [2:0]        step_q;
  logic              offer_q;
  logic              done_q;
  logic [7:0]        operation_q;
  logic [15:0]       tag_q;
  logic [1:0]        index_q;
  logic [128:0]      payload_q;
  logic [QP_W-1:0]   qp_q;
  logic [12:0]       read_threshold_q;
  logic [23:0]       read_error_q;
  logic [255:0]      beat_q;

  logic              ctx_enable;
  logic              ctx_write;
  logic [6:0]        ctx_address;
  logic [63:0]       ctx_write_data;
  logic [63:0]       ctx_read_data;

  logic [7:0]        operation;
  logic [1:0]        index;
  logic              refused;
  logic              step_ok;
  logic [191:0]      payload;
  logic [127:0]      region_now;
  logic [511:0]      region_merged;

  assign operation = operation_q;
  assign index = index_q;

  // Error status, written the cycle after the report is built
  always_ff @(posedge clk) begin
    if (reset) begin
      error_pending_q <= 1'b0;
    end else begin
      error_pending_q <= error_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (error_write_valid) begin
      error_qp_q <= error_write_qp;
      error_cid_q <= error_write_cid;
      error_code_q <= error_write_code;
    end
  end

  assign ctx_busy = error_pending_q;

  // Packet schedule; a step waits while an error status write holds the port
  assign step_ok = active_q & ~error_pending_q & ~offer_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      step_q <= 3'd0;
      offer_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= offer_q & response_taken;
      if (cfg_start_valid) begin
        active_q <= 1'b1;
        step_q <= 3'd0;
      end else if (step_ok) begin
        step_q <= step_q + 3'd1;
        if (step_q == 3'd4) begin
          active_q <= 1'b0;
          offer_q <= 1'b1;
        end
      end else if (offer_q & response_taken) begin
        offer_q <= 1'b0;
      end
    end
  end

  // The refusal is decided as the packet is taken, to keep the limit compares off the macro port
  always_ff @(posedge clk) begin
    if (cfg_start_valid) begin
      operation_q <= cfg_operation;
      tag_q <= cfg_tag;
      index_q <= cfg_index;
      payload_q <= cfg_payload;
      qp_q <= cfg_qp;
      refused <= ((cfg_operation == OP_WRITE_CONTEXT) & (cfg_payload[31:16] > 16'd4096)) |
                 ((cfg_operation == OP_WRITE_GLOBAL) & (cfg_payload[15:0] == 16'd0)) |
                 (cfg_operation > OP_WRITE_GLOBAL);
    end
  end

  assign cfg_done = done_q;

  // Context macro port: error status first, then configuration, then ingress
  always_comb begin
    ctx_enable = 1'b0;
    ctx_write = 1'b0;
    ctx_address = {ctx_read_qp, 1'b0};
    ctx_write_data = '0;
    if (error_pending_q) begin
      ctx_enable = 1'b1;
      ctx_write = 1'b1;
      ctx_address = {error_qp_q, 1'b1};
      ctx_write_data = {40'd0, 4'd0, error_code_q, error_cid_q};
    end else if (step_ok && step_q == 3'd0 && operation == OP_READ_CONTEXT) begin
      ctx_enable = 1'b1;
      ctx_address = {qp_q, 1'b0};
    end else if (step_ok && step_q == 3'd1 && operation == OP_READ_CONTEXT) begin
      ctx_enable = 1'b1;
      ctx_address = {qp_q, 1'b1};
    end else if (step_ok && step_q == 3'd3 && operation == OP_WRITE_CONTEXT && !refused) begin
      ctx_enable = 1'b1;
      ctx_write = 1'b1;
      ctx_address = {qp_q, 1'b0};
      ctx_write_data = {51'd0, payload_q[28:16]};
    end else if (ctx_read_valid) begin
      ctx_enable = 1'b1;
    end
  end

  sqp_sram_ctx_128x64 u_ctx (
    .clk          (clk),
    .enable       (ctx_enable),
    .write_enable (ctx_write),
    .address      (ctx_address),
    .write_data   (ctx_write_data),
    .read_data    (ctx_read_data)
  );

  assign threshold = ctx_read_data[12:0];

  always_ff @(posedge clk) begin
    if (step_ok && step_q == 3'd1) begin
      read_threshold_q <= ctx_read_data[12:0];
    end
    if (step_ok && step_q == 3'd2) begin
      read_error_q <= ctx_read_data[23:0];
    end
  end

  // Region row read at step 0, merged and written at step 3
  assign region_now = region_row[128*index +: 128];

  // Write the slot through a compare per region, not a variable part-select target.
  // Yosys turns that target into a shift by a negative offset, which simulators of its
  // netlist read as out of range.
  always_comb begin
    region_merged = region_row;
    for (int r = 0; r < 4; r++) begin
      if (int'(index) == r) begin
        region_merged[128*r +: 128] = {payload_q[127:96], payload_q[95:64], payload_q[63:0]};
      end
    end
  end

  assign region_cfg_enable = step_ok & (((step_q == 3'd0) & ((operation == OP_READ_REGION) | (operation == OP_WRITE_REGION))) |
                                        ((step_q == 3'd3) & (operation == OP_WRITE_REGION)));
  assign region_cfg_write = step_q == 3'd3;
  assign region_cfg_qp = qp_q;
  assign region_cfg_data = region_merged;
  assign region_valid_write = step_ok & (step_q == 3'd3) & (operation == OP_WRITE_REGION);
  assign region_valid_index = index;
  assign region_valid_value = payload_q[128];

  // Flops of the contexts and the global setting
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= '0;
      error_seen_q <= '0;
      timeout_q <= 16'd128;
    end else begin
      if (error_pending_q) begin
        error_seen_q[error_qp_q] <= 1'b1;
      end
      if (step_ok && step_q == 3'd3 && !refused) begin
        if (operation == OP_WRITE_CONTEXT) begin
          enable_q[qp_q] <= payload_q[0];
          error_seen_q[qp_q] <= 1'b0;
        end
        if (operation == OP_WRITE_GLOBAL) begin
          timeout_q <= payload_q[15:0];
        end
      end
    end
  end

  assign qp_enable = enable_q;
  assign idle_timeout = timeout_q;

  // Response, built at step 4 from the registers as they stand after the operation
  always_comb begin
    payload = '0;
    case (operation)
      OP_READ_CONTEXT: begin
        payload[0] = enable_q[qp_q];
        payload[28:16] = read_threshold_q;
        if (error_seen_q[qp_q]) begin
          payload[87:64] = read_error_q;
          payload[88] = 1'b1;
        end
      end
      OP_WRITE_CONTEXT: begin
        payload[0] = enable_q[qp_q];
        payload[28:16] = payload_q[28:16];
      end
      OP_READ_REGION: begin
        payload[127:0] = region_now;
        payload[128] = region_valid[{qp_q, index}];
      end
      OP_WRITE_REGION: begin
        payload[127:0] = payload_q[127:0];
        payload[128] = region_valid[{qp_q, index}];
      end
      OP_READ_GLOBAL, OP_WRITE_GLOBAL: begin
        payload[15:0] = timeout_q;
      end
      default: begin
        payload = '0;
      end
    endcase
    if (refused) begin
      payload = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_ok && step_q == 3'd4) begin
      beat_q <= '0;
      beat_q[7:0] <= 8'h7F;
      beat_q[15:8] <= operation;
      beat_q[31:16] <= tag_q;
      beat_q[39:32] <= {7'd0, refused};
      beat_q[255:64] <= payload;
    end
  end

  assign response_valid = offer_q;
  assign response_qp = qp_q;
  assign response_beat = {256'd0, beat_q};

endmodule
