`timescale 1ns / 1ps

// Four-state run of the RTL: one reset at its minimum length and no other stimulus
module reset_x_tb;

  int reset_cycles;
  int check_cycles;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  wire [15:0] scan_out;
  wire cmd_tready;
  wire rdreq_valid;
  wire [63:0] rdreq_addr;
  wire [8:0] rdreq_len;
  wire [4:0] rdreq_tag;
  wire cpl_ready;
  wire cap_tvalid;
  wire [511:0] cap_tdata;
  wire [63:0] cap_tkeep;
  wire cap_tlast;
  wire [5:0] cap_tdest;
  wire [1:0] cap_tuser;
  wire db_valid;
  wire [5:0] db_qp;
  wire [3:0] db_count;

  quinault_sqp dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .cmd_tvalid(1'b0),
    .cmd_tready(cmd_tready),
    .cmd_tdata(512'd0),
    .cmd_tdest(6'd0),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(1'b0),
    .rdreq_addr(rdreq_addr),
    .rdreq_len(rdreq_len),
    .rdreq_tag(rdreq_tag),
    .cpl_valid(1'b0),
    .cpl_ready(cpl_ready),
    .cpl_data(512'd0),
    .cpl_tag(5'd0),
    .cpl_last(1'b0),
    .cpl_err(1'b0),
    .cap_tvalid(cap_tvalid),
    .cap_tready(1'b0),
    .cap_tdata(cap_tdata),
    .cap_tkeep(cap_tkeep),
    .cap_tlast(cap_tlast),
    .cap_tdest(cap_tdest),
    .cap_tuser(cap_tuser),
    .db_valid(db_valid),
    .db_ready(1'b0),
    .db_qp(db_qp),
    .db_count(db_count)
  );

  always #0.5 clk = ~clk;

  // Unknown cycles of each output
  localparam int OUTPUTS = 16;
  string names[OUTPUTS] = '{"cmd_tready", "cpl_ready", "rdreq_valid", "cap_tvalid", "cap_tlast", "cap_tuser",
                            "cap_tkeep", "db_valid", "rdreq_addr", "rdreq_len", "rdreq_tag", "cap_tdata",
                            "cap_tdest", "db_qp", "db_count", "scan_out"};
  int unknown[OUTPUTS];
  int first[OUTPUTS];

  task automatic sample(input int index, input logic [511:0] value, input int width, input int cycle);
    logic [511:0] mask;
    mask = (width == 512) ? {512{1'b1}} : ((512'd1 << width) - 1);
    if ((^(value & mask)) === 1'bx) begin
      if (unknown[index] == 0)
        first[index] = cycle;
      unknown[index]++;
    end
  endtask

  task automatic sample_all(input int cycle);
    sample(0, cmd_tready, 1, cycle);
    sample(1, cpl_ready, 1, cycle);
    sample(2, rdreq_valid, 1, cycle);
    sample(3, cap_tvalid, 1, cycle);
    sample(4, cap_tlast, 1, cycle);
    sample(5, cap_tuser, 2, cycle);
    sample(6, cap_tkeep, 64, cycle);
    sample(7, db_valid, 1, cycle);
    sample(8, rdreq_addr, 64, cycle);
    sample(9, rdreq_len, 9, cycle);
    sample(10, rdreq_tag, 5, cycle);
    sample(11, cap_tdata, 512, cycle);
    sample(12, cap_tdest, 6, cycle);
    sample(13, db_qp, 6, cycle);
    sample(14, db_count, 4, cycle);
    sample(15, scan_out, 16, cycle);
  endtask

  // Reset from an unknown state, then sample each cycle before the rising edge
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 500;
    foreach (unknown[i]) begin
      unknown[i] = 0;
      first[i] = -1;
    end
    repeat (3) @(posedge clk);
    #0.3 rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    #0.3 rst_n = 1'b1;
    $display("RESET low %0d cycles, released at %0.1f ns", reset_cycles, $realtime);
    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge clk);
      #0.4 sample_all(cycle);
    end
    for (int i = 0; i < OUTPUTS; i++)
      $display("OUTPUT %s %0d %0d", names[i], unknown[i], first[i]);
    $display("RESET_X DONE %0d", check_cycles);
    $finish;
  end

endmodule
