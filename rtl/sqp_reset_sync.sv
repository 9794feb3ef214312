// Reset synchroniser, active-high synchronous reset out
module sqp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  // Scan test drives the reset straight from the pin
  assign reset = test_mode ? ~rst_n : ~stage2_n;

endmodule
