// Command ingress: two-entry input FIFO, decode, slot allocation and the entry checks.
// The port register is the FIFO tail and a hold register is its head, so an entry can be
// decoded in the cycle after its handshake. Entries with their descriptor in the entry are
// classified here in four cycles, using the context and region macros, while inline and
// host-list commands are queued for the walker. Configuration packets wait at the head
// until every slot is free and the release engine is idle, and stop the input meanwhile.
module sqp_cmd_in
  import sqp_pkg::*;
#(
  parameter int NUM_SLOTS = 20
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              cmd_tvalid,
  output logic              cmd_tready,
  input  logic [511:0]      cmd_tdata,
  input  logic [QP_W-1:0]   cmd_tdest,

  input  logic              free_any,
  input  logic [SLOT_W-1:0] free_slot,
  output logic              alloc_valid,
  output logic [511:0]      alloc_entry,
  output logic [QP_W-1:0]   alloc_qp,

  output logic              outcome_valid,
  output logic [NUM_SLOTS-1:0] outcome_select,
  output logic [2:0]        outcome_kind,
  output logic              outcome_keyed,
  output logic [3:0]        outcome_code,
  output logic [127:0]      outcome_sgl,

  output logic              append_valid,
  output logic [SLOT_W-1:0] append_slot,
  output logic [QP_W-1:0]   append_qp,

  output logic              walk_push_soon,
  output logic              walk_push_valid,
  output logic [SLOT_W-1:0] walk_push_slot,
  output logic              walk_push_list,
  output logic [LEN_W-1:0]  walk_push_threshold,

  input  logic              walker_region_request,
  output logic              region_request_valid,
  output logic [QP_W-1:0]   region_request_qp,
  output logic [63:0]       region_request_address,
  output logic [31:0]       region_request_length,
  input  logic              region_result_hit,
  input  logic [31:0]       region_result_key,

  input  logic              ctx_busy,
  output logic              ctx_read_valid,
  output logic [QP_W-1:0]   ctx_read_qp,
  input  logic [LEN_W-1:0]  threshold,
  input  logic [NUM_QP-1:0] qp_enable,

  input  logic              slots_empty,
  input  logic              order_idle,
  output logic              cfg_start_valid,
  output logic [7:0]        cfg_operation,
  output logic [15:0]       cfg_tag,
  output logic [1:0]        cfg_index,
  output logic [128:0]      cfg_payload,
  output logic [QP_W-1:0]   cfg_qp,
  input  logic              cfg_done
);

  localparam logic [7:0] OPCODE_CONFIG = 8'h7F;

  // Input FIFO
  logic                ready_q;
  logic                taken_q;
  logic                arrival_q;
  logic                stay_q;
  logic [511:0]        tail_data_q;
  logic [QP_W-1:0]     tail_qp_q;
  logic                tail_config_q;
  logic                hold_valid_q;
  logic [511:0]        hold_data_q;
  logic [QP_W-1:0]     hold_qp_q;
  logic                hold_config_q;
  logic                config_seen_q;
  logic                config_started_q;

  logic                tail_valid;
  logic                tail_leaves;
  logic                hold_valid_next;
  logic                stay_next;
  logic                config_seen_next;
  logic                head_valid;
  logic [511:0]        head_data;
  logic [QP_W-1:0]     head_qp;
  logic                head_config;
  logic                consume;
  logic                fire;
  logic                config_pop;
  logic                pipeline_busy;

  // Decode pipeline
  logic                s2_valid_q;
  logic [SLOT_W-1:0]   s2_slot_q;
  logic [QP_W-1:0]     s2_qp_q;
  logic [1:0]          s2_direction_q;
  logic [1:0]          s2_psdt_q;
  logic [7:0]          s2_id_q;
  logic [63:0]         s2_address_q;
  logic [31:0]         s2_length_q;
  logic                s2_enabled_q;

  logic                s3_valid_q;
  logic [SLOT_W-1:0]   s3_slot_q;
  logic [1:0]          s3_direction_q;
  logic [1:0]          s3_psdt_q;
  logic [7:0]          s3_id_q;
  logic [63:0]         s3_address_q;
  logic [31:0]         s3_length_q;
  logic                s3_enabled_q;
  logic [LEN_W-1:0]    s3_threshold_q;

  logic                s4_valid_q;
  logic [SLOT_W-1:0]   s4_slot_q;
  logic [NUM_SLOTS-1:0] s4_select_q;
  logic [2:0]          s4_kind_q;
  logic [3:0]          s4_code_q;
  logic                s4_walk_q;
  logic                s4_list_q;
  logic [63:0]         s4_address_q;
  logic [23:0]         s4_length_q;
  logic [LEN_W-1:0]    s4_threshold_q;

  logic [1:0]          direction;
  logic                data_command;
  logic                list_bad;
  logic                inline_write;
  logic [3:0]          code;
  logic [2:0]          kind;
  logic                walk;
  logic                list;

  // FIFO tail is the port register, loaded whenever a beat is taken
  assign tail_valid = taken_q ? arrival_q : stay_q;
  assign head_valid = hold_valid_q | tail_valid;
  assign head_data = hold_valid_q ? hold_data_q : tail_data_q;
  assign head_qp = hold_valid_q ? hold_qp_q : tail_qp_q;
  assign head_config = hold_valid_q ? hold_config_q : tail_config_q;

  assign consume = fire | config_pop;
  assign tail_leaves = tail_valid & (~hold_valid_q | consume);
  assign hold_valid_next = hold_valid_q ? (~consume | tail_valid) : (tail_valid & ~consume);
  assign stay_next = tail_valid & ~tail_leaves;
  assign config_seen_next = (config_seen_q & ~config_pop) | (tail_valid & tail_config_q);

  always_ff @(posedge clk) begin
    arrival_q <= cmd_tvalid;
  end

  // The opcode is decoded as the beat is taken, to keep the compare off the allocation
  always_ff @(posedge clk) begin
    if (cmd_tvalid & ready_q) begin
      tail_data_q <= cmd_tdata;
      tail_qp_q <= cmd_tdest;
      tail_config_q <= cmd_tdata[7:0] == OPCODE_CONFIG;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      taken_q <= 1'b0;
      stay_q <= 1'b0;
      hold_valid_q <= 1'b0;
      config_seen_q <= 1'b0;
      config_started_q <= 1'b0;
    end else begin
      ready_q <= ~hold_valid_next & ~(~ready_q & stay_next) & ~config_seen_next;
      taken_q <= ready_q;
      stay_q <= stay_next;
      hold_valid_q <= hold_valid_next;
      config_seen_q <= config_seen_next;
      if (cfg_start_valid) begin
        config_started_q <= 1'b1;
      end else if (cfg_done) begin
        config_started_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_valid & (hold_valid_q ? consume : ~consume)) begin
      hold_data_q <= tail_data_q;
      hold_qp_q <= tail_qp_q;
      hold_config_q <= tail_config_q;
    end
  end

  assign cmd_tready = ready_q;

  // Slot allocation and macro reads; the walker has the region port first
  assign fire = head_valid & ~head_config & free_any & ~ctx_busy & ~walker_region_request;

  assign alloc_valid = fire;
  assign alloc_entry = head_data;
  assign alloc_qp = head_qp;

  assign ctx_read_valid = fire;
  assign ctx_read_qp = head_qp;

  assign region_request_valid = fire;
  assign region_request_qp = head_qp;
  assign region_request_address = head_data[255:192];
  assign region_request_length = head_data[287:256];

  // Configuration packets apply once everything ahead has left
  assign pipeline_busy = s2_valid_q | s3_valid_q | s4_valid_q;
  assign cfg_start_valid = head_valid & head_config & ~config_started_q & slots_empty & order_idle & ~pipeline_busy;
  assign cfg_operation = head_data[15:8];
  assign cfg_tag = head_data[31:16];
  assign cfg_index = head_data[33:32];
  assign cfg_payload = head_data[192:64];
  assign cfg_qp = head_qp;
  assign config_pop = config_started_q & cfg_done;

  // Cycle 2: macro reads in flight, list append
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= fire;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      s2_slot_q <= free_slot;
      s2_qp_q <= head_qp;
      s2_direction_q <= head_data[1:0];
      s2_psdt_q <= head_data[15:14];
      s2_id_q <= head_data[319:312];
      s2_address_q <= head_data[255:192];
      s2_length_q <= head_data[287:256];
      s2_enabled_q <= qp_enable[head_qp];
    end
  end

  assign append_valid = s2_valid_q;
  assign append_slot = s2_slot_q;
  assign append_qp = s2_qp_q;

  // Cycle 3: threshold registered, classify
  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      s3_slot_q <= s2_slot_q;
      s3_direction_q <= s2_direction_q;
      s3_psdt_q <= s2_psdt_q;
      s3_id_q <= s2_id_q;
      s3_address_q <= s2_address_q;
      s3_length_q <= s2_length_q;
      s3_enabled_q <= s2_enabled_q;
      s3_threshold_q <= threshold;
    end
  end

  assign direction = s3_direction_q;
  assign data_command = (direction == 2'b01) | (direction == 2'b10);
  assign list_bad = (s3_length_q[3:0] != 4'd0) | (s3_length_q == 32'd0) | (s3_length_q > 32'd256) |
                    (s3_address_q[3:0] != 4'd0);
  assign inline_write = (direction == 2'b01) & (s3_threshold_q != '0) &
                        (s3_length_q <= {19'd0, s3_threshold_q});

  // Checks in the order of their codes
  always_comb begin
    code = 4'd0;
    kind = KIND_ERROR;
    walk = 1'b0;
    list = 1'b0;
    if (!s3_enabled_q) begin
      code = ERR_DISABLED;
    end else if (direction == 2'b11) begin
      code = ERR_DIRECTION;
    end else if (!data_command) begin
      kind = KIND_NO_DATA;
    end else if (s3_psdt_q == 2'b00) begin
      code = ERR_PRP;
    end else if (s3_id_q[7:4] == 4'h2) begin
      code = ERR_CHAINED;
    end else if (s3_psdt_q == 2'b11) begin
      code = ERR_INVALID;
    end else if (s3_id_q == 8'h30) begin
      if (list_bad) begin
        code = ERR_INVALID;
      end else begin
        kind = KIND_NONE;
        walk = 1'b1;
        list = 1'b1;
      end
    end else if (s3_id_q != 8'h00) begin
      code = ERR_INVALID;
    end else if (s3_length_q == 32'd0) begin
      code = ERR_INVALID;
    end else if (inline_write) begin
      kind = KIND_INLINE;
      walk = 1'b1;
    end else if (s3_length_q[31:24] != 8'd0) begin
      code = ERR_TOO_LONG;
    end else begin
      kind = KIND_KEYED;
    end
  end

  // Cycle 4: region result, outcome
  always_ff @(posedge clk) begin
    if (s3_valid_q) begin
      s4_slot_q <= s3_slot_q;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        s4_select_q[s] <= int'(s3_slot_q) == s;
      end
      s4_kind_q <= kind;
      s4_code_q <= code;
      s4_walk_q <= walk;
      s4_list_q <= list;
      s4_address_q <= s3_address_q;
      s4_length_q <= s3_length_q[23:0];
      s4_threshold_q <= (direction == 2'b01) ? s3_threshold_q : '0;
    end
  end

  assign outcome_valid = s4_valid_q & ~s4_walk_q;
  assign outcome_select = s4_select_q;
  assign outcome_kind = ((s4_kind_q == KIND_KEYED) & ~region_result_hit) ? KIND_ERROR : s4_kind_q;
  assign outcome_keyed = s4_kind_q == KIND_KEYED;
  assign outcome_code = ((s4_kind_q == KIND_KEYED) & ~region_result_hit) ? ERR_REGION : s4_code_q;
  assign outcome_sgl = {8'h40, region_result_key, s4_length_q, s4_address_q};

  assign walk_push_valid = s4_valid_q & s4_walk_q;
  assign walk_push_slot = s4_slot_q;
  assign walk_push_list = s4_list_q;
  assign walk_push_threshold = s4_threshold_q;
  assign walk_push_soon = s3_valid_q & walk;

endmodule
