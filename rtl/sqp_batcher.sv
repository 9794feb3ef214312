// Doorbell batcher: counts work requests per queue pair and rings for every eight or on
// an idle timeout. Capsules are counted when their last beat has been taken at the output,
// so aborted capsules never reach a doorbell. A queue pair is held back while sixteen of
// its capsules are released but not yet announced, one full batch waiting and one more open.
module sqp_batcher
  import sqp_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              release_valid,
  input  logic [QP_W-1:0]   release_qp,
  input  logic              accept_valid,
  input  logic              accept_last,
  input  logic [QP_W-1:0]   accept_dest,
  input  logic [1:0]        accept_user,
  input  logic [15:0]       idle_timeout,

  output logic [NUM_QP-1:0] hold_next,
  output logic [NUM_QP-1:0] near_next,

  output logic              db_valid,
  input  logic              db_ready,
  output logic [5:0]        db_qp,
  output logic [3:0]        db_count
);

  logic gated_clk;
  logic work_q;

  // Event registers
  logic            release_q;
  logic            done_q;
  logic            abort_q;
  logic            taken_q;
  logic [3:0]      taken_count_q;
  logic [NUM_QP-1:0] release_select_q;
  logic [NUM_QP-1:0] done_select_q;
  logic [NUM_QP-1:0] taken_select_q;

  // Per queue pair
  logic [4:0]      unannounced_q [NUM_QP];
  logic [4:0]      unannounced_next [NUM_QP];
  logic [4:0]      accepted_q [NUM_QP];
  logic [1:0]      age_q [NUM_QP];
  logic [15:0]     tick_count_q;

  // Doorbell port
  logic            port_clk;
  logic            port_work;
  logic            out_valid_q;
  logic [5:0]      out_qp_q;
  logic [3:0]      out_count_q;
  logic            skid_valid_q;
  logic [5:0]      skid_qp_q;
  logic [3:0]      skid_count_q;

  logic [NUM_QP-1:0] eligible;
  logic [NUM_QP-1:0] counting;
  logic [NUM_QP-1:0] pick;
  logic [NUM_QP-1:0] lower_eligible;
  logic [NUM_QP/8-1:0] group_any;
  logic [NUM_QP-1:0] candidates;
  logic [NUM_QP-1:0] pick_q;
  logic              pick_valid_q;
  logic [3:0]        own_count [NUM_QP];
  logic [QP_W-1:0]   ring_qp;
  logic [3:0]        ring_count;
  logic              ring;
  logic              tick;
  logic              busy;
  logic              busy_state;
  logic [NUM_QP-1:0] open_qp;

  sqp_clock_gate u_gate (
    .clk       (clk),
    .enable    (work_q),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      release_q <= 1'b0;
      done_q <= 1'b0;
      abort_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      release_q <= release_valid;
      done_q <= accept_valid & accept_last & (accept_user == USER_CAPSULE);
      abort_q <= accept_valid & accept_last & (accept_user == USER_ABORT);
      taken_q <= out_valid_q & db_ready;
    end
  end

  // The queue pair of each event is kept decoded, so the per-queue-pair counts
  // see no decoder and no fan-out tree in front of them
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QP; q++) begin
      if (release_valid) begin
        release_select_q[q] <= int'(release_qp) == q;
      end
      if (accept_valid) begin
        done_select_q[q] <= int'(accept_dest) == q;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (out_valid_q & db_ready) begin
      taken_count_q <= out_count_q;
      for (int q = 0; q < NUM_QP; q++) begin
        taken_select_q[q] <= int'(out_qp_q) == q;
      end
    end
  end

  // A queue pair is held at sixteen unannounced capsules. The release engine registers
  // the hold per slot, so we give it next cycle's counts and it adds the release it is
  // making in this cycle itself.
  for (genvar q = 0; q < NUM_QP; q++) begin : g_stall
    assign unannounced_next[q] = unannounced_q[q] +
                                 5'(release_q & release_select_q[q]) -
                                 5'(abort_q & done_select_q[q]) -
                                 ((taken_q & taken_select_q[q]) ? {1'b0, taken_count_q} : 5'd0);
    assign hold_next[q] = unannounced_next[q] >= 5'd16;
    assign near_next[q] = unannounced_next[q] == 5'd15;
    assign counting[q] = accepted_q[q] != 5'd0;
    assign eligible[q] = (accepted_q[q] >= 5'd8) | (counting[q] & (age_q[q] == 2'd2));
  end

  // The lowest eligible queue pair is picked one cycle and rung the next, so the
  // priority encoder and the count update sit in different cycles. A pick waiting
  // to ring is masked out of the next pick.
  assign candidates = eligible & ~(pick_q & {NUM_QP{pick_valid_q}});

  // Priority in two levels of eight, to keep the encoder shallow
  for (genvar g = 0; g < NUM_QP / 8; g++) begin : g_group
    assign group_any[g] = |candidates[8*g +: 8];
  end

  for (genvar q = 0; q < NUM_QP; q++) begin : g_lower
    if (q == 0) begin : g_first
      assign lower_eligible[q] = 1'b0;
    end else if (q % 8 == 0) begin : g_edge
      assign lower_eligible[q] = |group_any[q/8-1:0];
    end else if (q < 8) begin : g_inner
      assign lower_eligible[q] = |candidates[q-1:8*(q/8)];
    end else begin : g_both
      assign lower_eligible[q] = (|group_any[q/8-1:0]) | (|candidates[q-1:8*(q/8)]);
    end
  end

  assign pick = candidates & ~lower_eligible;
  assign ring = pick_valid_q & ~skid_valid_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pick_valid_q <= 1'b0;
    end else if (~pick_valid_q | ring) begin
      pick_valid_q <= |candidates;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (~pick_valid_q | ring) begin
      pick_q <= pick;
    end
  end

  always_comb begin
    ring_qp = '0;
    ring_count = '0;
    for (int q = 0; q < NUM_QP; q++) begin
      own_count[q] = (accepted_q[q] >= 5'd8) ? 4'd8 : accepted_q[q][3:0];
      ring_qp = ring_qp | (QP_W'(q) & {QP_W{pick_q[q]}});
      ring_count = ring_count | (own_count[q] & {4{pick_q[q]}});
    end
  end

  // Idle tick every idle_timeout cycles while any count is open
  assign tick = tick_count_q >= idle_timeout - 16'd1;
  assign busy = |counting;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tick_count_q <= '0;
    end else if (tick | ~busy) begin
      tick_count_q <= '0;
    end else begin
      tick_count_q <= tick_count_q + 16'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int q = 0; q < NUM_QP; q++) begin
        unannounced_q[q] <= '0;
        accepted_q[q] <= '0;
        age_q[q] <= '0;
      end
    end else begin
      for (int q = 0; q < NUM_QP; q++) begin
        unannounced_q[q] <= unannounced_next[q];
        accepted_q[q] <= accepted_q[q] +
                         5'(done_q & done_select_q[q]) -
                         ((ring && pick_q[q]) ? {1'b0, own_count[q]} : 5'd0);
        if ((release_q & release_select_q[q]) | ((done_q | abort_q) & done_select_q[q])) begin
          age_q[q] <= 2'd0;
        end else if (tick && age_q[q] != 2'd2) begin
          age_q[q] <= age_q[q] + 2'd1;
        end
      end
    end
  end

  // Doorbell port, ready acts on the output register and its skid
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (~out_valid_q | db_ready) begin
        out_valid_q <= skid_valid_q | ring;
        skid_valid_q <= 1'b0;
      end else if (ring) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring) begin
      skid_qp_q <= ring_qp;
      skid_count_q <= ring_count;
    end
  end

  // Port data clock
  // The doorbell registers and the handshake's queue pair get a gate of their own, so that
  // db_ready only selects their hold path. A ring needs a pick, and the other loads a valid
  // port or skid register.
  assign port_work = out_valid_q | skid_valid_q | pick_valid_q | reset;

  sqp_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_work),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (~out_valid_q | db_ready) begin
      if (skid_valid_q) begin
        out_qp_q <= skid_qp_q;
        out_count_q <= skid_count_q;
      end else if (ring) begin
        out_qp_q <= ring_qp;
        out_count_q <= ring_count;
      end
    end
  end

  assign db_valid = out_valid_q;
  assign db_qp = out_qp_q;
  assign db_count = out_count_q;

  // Root clock: an event in flight or any queue pair with capsules counted or outstanding
  always_ff @(posedge clk) begin
    if (reset) begin
      work_q <= 1'b1;
    end else begin
      work_q <= release_valid | accept_valid | release_q | done_q | abort_q | taken_q | busy_state;
    end
  end

  for (genvar q = 0; q < NUM_QP; q++) begin : g_open
    assign open_qp[q] = unannounced_q[q] != 5'd0;
  end

  assign busy_state = |open_qp;

endmodule
