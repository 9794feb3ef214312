// Region match: reads a queue pair's four regions and checks one element against them.
// A request gives its result three cycles later: the row is registered first, then each
// region gets 32-bit subtracts and compares, then the limit compares and the lowest
// matching index. We test a + l <= base + length as a - base <= length - l, so no 64-bit
// carry chain is needed. The walker and the ingress share the port.
module sqp_region
  import sqp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                walker_request_valid,
  input  logic [QP_W-1:0]     walker_request_qp,
  input  logic [63:0]         walker_request_address,
  input  logic [31:0]         walker_request_length,
  input  logic                ingress_request_valid,
  input  logic [QP_W-1:0]     ingress_request_qp,
  input  logic [63:0]         ingress_request_address,
  input  logic [31:0]         ingress_request_length,
  output logic                result_hit,
  output logic [31:0]         result_key,

  input  logic                cfg_enable,
  input  logic                cfg_write,
  input  logic [QP_W-1:0]     cfg_qp,
  input  logic [511:0]        cfg_data,
  input  logic                valid_write,
  input  logic [1:0]          valid_index,
  input  logic                valid_value,
  output logic [511:0]        row,
  output logic [NUM_QP*4-1:0] region_valid
);

  logic [NUM_QP*4-1:0] valid_q;

  logic                request;
  logic [QP_W-1:0]     request_qp;
  logic [63:0]         request_address;
  logic [31:0]         request_length;
  logic                macro_enable;
  logic [QP_W-1:0]     macro_address;
  logic [511:0]        macro_data;

  logic                t1_valid_q;
  logic [63:0]         t1_address_q;
  logic [31:0]         t1_length_q;
  logic [3:0]          t1_region_valid_q;
  logic                t1_read_q;

  logic                t2_valid_q;
  logic [511:0]        row_q;
  logic [63:0]         t2_address_q;
  logic [31:0]         t2_high_less_q;
  logic [31:0]         t2_length_q;
  logic [3:0]          t2_region_valid_q;

  logic [3:0]          t3_above_base_q;
  logic [3:0]          t3_near_q;
  logic [3:0]          t3_short_q;
  logic [31:0]         t3_offset_q [4];
  logic [31:0]         t3_room_q [4];
  logic [31:0]         t3_key_q [4];
  logic [3:0]          t3_region_valid_q;

  logic [32:0]         low_difference [4];
  logic [32:0]         room [4];
  logic [3:0]          high_equal;
  logic [3:0]          high_equal_less;
  logic [3:0]          high_greater;

  logic [3:0]          fits;

  // Port select: configuration, then walker, then ingress
  assign request = walker_request_valid | ingress_request_valid;
  assign request_qp = walker_request_valid ? walker_request_qp : ingress_request_qp;
  assign request_address = walker_request_valid ? walker_request_address : ingress_request_address;
  assign request_length = walker_request_valid ? walker_request_length : ingress_request_length;

  assign macro_enable = cfg_enable | request;
  assign macro_address = cfg_enable ? cfg_qp : request_qp;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sqp_sram_region_64x256 u_sram (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (cfg_enable & cfg_write),
      .address      (macro_address),
      .write_data   (cfg_data[256*m +: 256]),
      .read_data    (macro_data[256*m +: 256])
    );
  end

  // Region valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else if (valid_write) begin
      valid_q[{cfg_qp, valid_index}] <= valid_value;
    end
  end

  assign region_valid = valid_q;

  // Request registered with the macro read
  always_ff @(posedge clk) begin
    if (reset) begin
      t1_valid_q <= 1'b0;
      t1_read_q <= 1'b0;
      t2_valid_q <= 1'b0;
    end else begin
      t1_valid_q <= request & ~cfg_enable;
      t1_read_q <= macro_enable & ~(cfg_enable & cfg_write);
      t2_valid_q <= t1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (request & ~cfg_enable) begin
      t1_address_q <= request_address;
      t1_length_q <= request_length;
      t1_region_valid_q <= valid_q[4*request_qp +: 4];
    end
  end

  // Row register; the high address word minus one is ready for the borrow case
  always_ff @(posedge clk) begin
    if (t1_read_q) begin
      row_q <= macro_data;
    end
    if (t1_valid_q) begin
      t2_address_q <= t1_address_q;
      t2_high_less_q <= t1_address_q[63:32] - 32'd1;
      t2_length_q <= t1_length_q;
      t2_region_valid_q <= t1_region_valid_q;
    end
  end

  assign row = row_q;

  // Per region: low words of a - base, high word compares, length - l
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      low_difference[r] = {1'b0, t2_address_q[31:0]} - {1'b0, row_q[128*r +: 32]};
      high_equal[r] = t2_address_q[63:32] == row_q[128*r + 32 +: 32];
      high_equal_less[r] = t2_high_less_q == row_q[128*r + 32 +: 32];
      high_greater[r] = t2_address_q[63:32] > row_q[128*r + 32 +: 32];
      room[r] = {1'b0, row_q[128*r + 64 +: 32]} - {1'b0, t2_length_q};
    end
  end

  // a >= base, and a - base below 2^32 so that its low word is the whole offset
  always_ff @(posedge clk) begin
    if (t2_valid_q) begin
      for (int r = 0; r < 4; r++) begin
        t3_above_base_q[r] <= high_greater[r] | (high_equal[r] & ~low_difference[r][32]);
        t3_near_q[r] <= low_difference[r][32] ? high_equal_less[r] : high_equal[r];
        t3_offset_q[r] <= low_difference[r][31:0];
        t3_short_q[r] <= room[r][32];
        t3_room_q[r] <= room[r][31:0];
        t3_key_q[r] <= row_q[128*r + 96 +: 32];
      end
      t3_region_valid_q <= t2_region_valid_q;
    end
  end

  // Limit compares, lowest index wins
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      fits[r] = t3_region_valid_q[r] & t3_above_base_q[r] & t3_near_q[r] & ~t3_short_q[r] &
                (t3_offset_q[r] <= t3_room_q[r]);
    end
  end

  assign result_hit = |fits;

  always_comb begin
    result_key = t3_key_q[3];
    for (int r = 3; r >= 0; r--) begin
      if (fits[r]) begin
        result_key = t3_key_q[r];
      end
    end
  end

endmodule
