// Reorder buffer: eight register-file macros side by side, one 512-bit row per completion beat
module sqp_rob (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [511:0] write_data,
  input  logic         order_read_owned,
  input  logic [6:0]   order_read_address,
  input  logic         copy_read_enable,
  input  logic [6:0]   copy_read_address,
  output logic [511:0] read_data
);

  logic       read_enable;
  logic [6:0] read_address;

  // Release engine owns the read port while it streams rows
  assign read_enable = order_read_owned | copy_read_enable;
  assign read_address = order_read_owned ? order_read_address : copy_read_address;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    sqp_sram_regfile_128x64 u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*m +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*m +: 64])
    );
  end

endmodule
