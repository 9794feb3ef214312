// Output FIFO and capsule port: the head of the FIFO is the cap_* register set
module sqp_capsule
  import sqp_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            beat_valid,
  input  logic [511:0]    beat_data,
  input  logic [63:0]     beat_keep,
  input  logic            beat_last,
  input  logic [QP_W-1:0] beat_dest,
  input  logic [1:0]      beat_user,

  output logic            cap_tvalid,
  input  logic            cap_tready,
  output logic [511:0]    cap_tdata,
  output logic [63:0]     cap_tkeep,
  output logic            cap_tlast,
  output logic [5:0]      cap_tdest,
  output logic [1:0]      cap_tuser,

  output logic            accept_valid,
  output logic            accept_last,
  output logic [QP_W-1:0] accept_dest,
  output logic [1:0]      accept_user
);

  localparam int DEPTH = OUT_CREDITS - 1;
  localparam int BEAT_W = 512 + 64 + 1 + QP_W + 2;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [BEAT_W-1:0]    entry_q [DEPTH];
  logic [POINTER_W-1:0] read_q;
  logic [POINTER_W-1:0] write_q;
  logic [POINTER_W:0]   count_q;

  logic                 out_valid_q;
  logic [BEAT_W-1:0]    out_q;
  logic                 accept_q;
  logic                 accept_last_q;
  logic [QP_W-1:0]      accept_dest_q;
  logic [1:0]           accept_user_q;

  logic                 bank_clk;
  logic                 bank_work;
  logic [BEAT_W-1:0]    beat;
  logic [BEAT_W-1:0]    head;
  logic                 fifo_any;
  logic                 load;
  logic                 fill;
  logic                 take;
  logic                 pop;
  logic                 push;

  assign beat = {beat_user, beat_dest, beat_last, beat_keep, beat_data};
  assign head = entry_q[read_q];
  assign fifo_any = count_q != '0;

  // Ready acts on the output register and the FIFO head only
  assign load = ~out_valid_q | cap_tready;
  assign fill = load & (fifo_any | beat_valid);
  assign take = out_valid_q & cap_tready;
  assign pop = load & fifo_any;
  assign push = beat_valid & ~(load & ~fifo_any);

  // Output bank clock
  // The bank's gate opens on pipeline state alone, and cap_tready only selects the hold path at
  // the data pins. Synthesis keeps these registers as multiplexer flops, so that the ready is
  // timed to their own clock and not to a leaf gate's earlier one.
  assign bank_work = out_valid_q | fifo_any | beat_valid | reset;

  sqp_clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (bank_work),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (load) begin
        out_valid_q <= fifo_any | beat_valid;
      end
      if (pop) begin
        read_q <= (int'(read_q) == DEPTH - 1) ? '0 : read_q + 1'b1;
      end
      if (push) begin
        write_q <= (int'(write_q) == DEPTH - 1) ? '0 : write_q + 1'b1;
      end
      count_q <= count_q + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  // The sideband fields are reset and load only with a beat, so that no control output is unknown
  // before the first capsule.
  always_ff @(posedge bank_clk) begin
    if (fill) begin
      out_q[511:0] <= fifo_any ? head[511:0] : beat[511:0];
    end
  end

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      out_q[BEAT_W-1:512] <= '0;
    end else if (fill) begin
      out_q[BEAT_W-1:512] <= fifo_any ? head[BEAT_W-1:512] : beat[BEAT_W-1:512];
    end
  end

  // A beat that goes straight to the output register is also written at the write pointer,
  // which it does not advance. The FIFO is then empty, so the entry is free, and the entry
  // enables see no ready.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (beat_valid && int'(write_q) == e) begin
        entry_q[e] <= beat;
      end
    end
  end

  assign cap_tvalid = out_valid_q;
  assign cap_tdata = out_q[511:0];
  assign cap_tkeep = out_q[575:512];
  assign cap_tlast = out_q[576];
  assign cap_tdest = out_q[582:577];
  assign cap_tuser = out_q[584:583];

  // Accepted beats, one cycle late, for the credit count and the batcher
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= take;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (take) begin
      accept_last_q <= out_q[576];
      accept_dest_q <= out_q[582:577];
      accept_user_q <= out_q[584:583];
    end
  end

  assign accept_valid = accept_q;
  assign accept_last = accept_last_q;
  assign accept_dest = accept_dest_q;
  assign accept_user = accept_user_q;

endmodule
