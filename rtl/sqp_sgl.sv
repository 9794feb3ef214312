// Scatter-list unit: list fetcher, copy engine, descriptor ring and walker.
// Host lists are read ahead into the reorder buffer, each with a 16-entry area of the ring
// reserved, and the copy engine moves them into the ring one descriptor a cycle through a
// staging register while it checks and sums the elements. The walker serves inline and
// host-list commands in acceptance order: it hands inline elements to the fetch engine and
// matches keyed elements against the regions, writing the keyed descriptors back in place.
module sqp_sgl
  import sqp_pkg::*;
#(
  parameter int NUM_TAGS = 32,
  parameter int NUM_SLOTS = NUM_TAGS / 2 + 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      walk_push_soon,
  output logic                      walker_soon,
  input  logic                      walk_push_valid,
  input  logic [SLOT_W-1:0]         walk_push_slot,
  input  logic [NUM_SLOTS-1:0]      walk_push_select,
  input  logic                      walk_push_list,
  input  logic [LEN_W-1:0]          walk_push_threshold,
  input  logic [NUM_SLOTS-1:0]      slot_gen,
  input  logic [NUM_SLOTS*QP_W-1:0] slot_qp,
  output logic [NUM_SLOTS-1:0]      sgl_read_select,
  input  logic [95:0]               sgl_read_data,

  output logic                      list_valid,
  input  logic                      list_ready,
  output logic [SLOT_W-1:0]         list_slot,
  output logic                      list_gen,
  output logic [63:0]               list_address,
  output logic [8:0]                list_length,
  input  logic                      list_issue_valid,
  input  logic [TAG_W-1:0]          list_issue_tag,
  input  logic [NUM_TAGS-1:0]       tag_ended,
  input  logic [NUM_TAGS-1:0]       tag_error,
  output logic [NUM_TAGS-1:0]       list_discard,

  input  logic                      order_rob_read,
  output logic                      rob_read_enable,
  output logic [6:0]                rob_read_address,
  input  logic [511:0]              rob_data,
  input  logic                      rob_write_enable,
  input  logic [6:0]                rob_write_address,
  input  logic [511:0]              rob_write_data,
  input  logic                      rob_write_last,

  output logic                      walker_region_request,
  output logic [QP_W-1:0]           region_request_qp,
  output logic [63:0]               region_request_address,
  output logic [31:0]               region_request_length,
  input  logic                      region_result_hit,
  input  logic [31:0]               region_result_key,

  output logic                      elem_valid,
  input  logic                      elem_ready,
  output logic [SLOT_W-1:0]         elem_slot,
  output logic                      elem_gen,
  output logic [63:0]               elem_address,
  output logic [LEN_W-1:0]          elem_length,
  output logic                      elem_last,

  output logic [NUM_SLOTS-1:0]      walk_select,
  output logic [2:0]                walk_kind,
  output logic [3:0]                walk_code,
  output logic [3:0]                walk_index,
  output logic                      walk_rewrite,
  output logic [127:0]              walk_sgl,
  output logic [LEN_W-1:0]          walk_total,
  output logic [4:0]                walk_count,
  output logic [RING_W-1:0]         walk_ring,
  output logic                      walk_ready,

  input  logic                      ring_read_enable,
  input  logic [RING_W-1:0]         ring_read_address,
  output logic [127:0]              ring_data,
  input  logic                      ring_free_valid,
  input  logic [3:0]                ring_free_area
);

  localparam int AREAS = 16;
  localparam int QUEUE_W = $clog2(NUM_SLOTS);
  localparam int RECORD_W = 4;

  localparam logic [2:0] WALK_IDLE = 3'd0;
  localparam logic [2:0] WALK_STREAM = 3'd1;
  localparam logic [2:0] WALK_READ = 3'd2;
  localparam logic [2:0] WALK_CHECK = 3'd3;
  localparam logic [2:0] WALK_WAIT = 3'd4;
  localparam logic [2:0] WALK_RESULT = 3'd5;
  localparam logic [2:0] WALK_WRITE = 3'd6;
  localparam logic [2:0] WALK_CAPTURE = 3'd7;

  localparam logic [1:0] COPY_IDLE = 2'd0;
  localparam logic [1:0] COPY_READ = 2'd1;
  localparam logic [1:0] COPY_CAPTURE = 2'd2;
  localparam logic [1:0] COPY_WRITE = 2'd3;

  logic gated_clk;
  logic work_q;

  // Walk queue, every inline and host-list command in acceptance order
  logic [SLOT_W-1:0]   walk_queue_slot_q [NUM_SLOTS];
  logic                walk_queue_list_q [NUM_SLOTS];
  logic [LEN_W-1:0]    walk_queue_threshold_q [NUM_SLOTS];
  logic [QUEUE_W-1:0]  walk_head_q;
  logic [QUEUE_W-1:0]  walk_tail_q;
  logic [QUEUE_W:0]    walk_fill_q;
  logic [SLOT_W-1:0]    walk_head_slot_q;
  logic [NUM_SLOTS-1:0] walk_head_select_q;
  logic                 walk_head_list_q;
  logic [LEN_W-1:0]     walk_head_threshold_q;

  // List queue, host-list commands waiting for a ring area
  logic [SLOT_W-1:0]   list_queue_slot_q [NUM_SLOTS];
  logic [QUEUE_W-1:0]  list_head_q;
  logic [QUEUE_W-1:0]  list_tail_q;
  logic [QUEUE_W:0]    list_fill_q;
  logic [SLOT_W-1:0]    list_head_slot_q;
  logic [NUM_SLOTS-1:0] list_head_select_q;

  // Ring areas of 16 descriptors
  logic [AREAS-1:0]    area_free_q;

  // List records, one per list read in flight, oldest first
  logic [SLOT_W-1:0]   record_slot_q [AREAS];
  logic [3:0]          record_area_q [AREAS];
  logic [1:0]          record_quad_q [AREAS];
  logic [4:0]          record_count_q [AREAS];
  logic [AREAS-1:0]    record_two_q;
  logic [TAG_W-1:0]    record_tag0_q [AREAS];
  logic [TAG_W-1:0]    record_tag1_q [AREAS];
  logic [AREAS-1:0]    record_issued_q;
  logic [RECORD_W-1:0] record_head_q;
  logic [RECORD_W-1:0] record_tail_q;
  logic [RECORD_W:0]   record_fill_q;
  logic [RECORD_W-1:0] record_issue_q;
  logic                record_issue_second_q;
  logic [NUM_SLOTS-1:0] copy_select_q;

  // Copy engine
  logic [1:0]          copy_state_q;
  logic [2:0]          copy_beat_q;
  logic [1:0]          copy_quad_q;
  logic [4:0]          copy_index_q;
  logic [511:0]        staging_q;
  logic [LEN_W:0]      copy_total_q;
  logic [3:0]          copy_code_q;
  logic [3:0]          copy_code_index_q;

  // Per-slot list results
  logic [NUM_SLOTS-1:0] result_done_q;
  logic [NUM_SLOTS-1:0] result_fail_q;
  logic [LEN_W:0]       result_total_q [NUM_SLOTS];
  logic [3:0]           result_code_q [NUM_SLOTS];
  logic [3:0]           result_index_q [NUM_SLOTS];
  logic [4:0]           result_count_q [NUM_SLOTS];
  logic [3:0]           result_area_q [NUM_SLOTS];

  // Walker
  logic [2:0]          walk_state_q;
  logic [SLOT_W-1:0]   walk_current_q;
  logic                walk_gen_q;
  logic [4:0]          walk_index_q;
  logic [4:0]          walk_read_index_q;
  logic [4:0]          walk_count_q;
  logic [3:0]          walk_area_q;
  logic [1:0]          walk_wait_q;
  logic                walk_inflight_q;
  logic [103:0]        element_q;
  logic [31:0]         key_q;
  logic [76:0]         buffer_q [2];
  logic [1:0]          buffer_fill_q;
  logic                buffer_head_q;

  logic                walk_any;
  logic                head_valid;
  logic                head_direct;
  logic [SLOT_W-1:0]   head_slot;
  logic                head_list;
  logic [LEN_W-1:0]    head_threshold;
  logic                walk_pop;
  logic                walk_enqueue;
  logic                list_any;
  logic                list_direct;
  logic                list_enqueue;
  logic                area_any;
  logic [3:0]          area_pick;
  logic                list_take;
  logic                walk_reads_entry;
  logic [SLOT_W-1:0]   list_read_slot;
  logic [NUM_SLOTS-1:0] push_select;
  logic [NUM_SLOTS-1:0] head_select;
  logic [NUM_SLOTS-1:0] list_read_select;
  logic [QUEUE_W-1:0]  walk_head_next;
  logic                walk_head_load;
  logic [QUEUE_W-1:0]  list_head_next;
  logic                list_head_load;
  logic                record_any;
  logic [RECORD_W-1:0] head;
  logic                head_two;
  logic [TAG_W-1:0]    head_tag0;
  logic [TAG_W-1:0]    head_tag1;
  logic                head_ended;
  logic                head_failed;
  logic                head_ready;
  logic                copy_read_want;
  logic                copy_read;
  logic                copy_snoop;
  logic                copy_read_grant;
  logic                copy_finish;
  logic                copy_fail;
  logic [1:0]          copy_first_quad;
  logic [4:0]          copy_count;
  logic [TAG_W-1:0]    copy_tag;
  logic [2:0]          copy_read_beat;
  logic [127:0]        copy_descriptor;
  logic [7:0]          copy_id;
  logic [31:0]         copy_length;
  logic [3:0]          copy_element_code;
  logic                copy_ring_request;
  logic                copy_last_descriptor;
  logic                copy_last_quad;
  logic [NUM_TAGS-1:0] discard_mask;
  logic                walk_ring_request;
  logic                walk_ring_write;
  logic                walk_ring_grant;
  logic [RING_W-1:0]   walk_ring_address;
  logic [127:0]        walk_ring_data;
  logic                ring_enable;
  logic                ring_write;
  logic [RING_W-1:0]   ring_address;
  logic [127:0]        ring_write_data;
  logic [127:0]        ring_read_data;
  logic                area_release;
  logic [3:0]          area_release_index;
  logic [7:0]          element_id;
  logic [31:0]         element_length;
  logic [3:0]          element_code;
  logic                element_last;
  logic [LEN_W:0]      decide_total;
  logic                head_done;
  logic                result_take;
  logic                head_gen;
  logic [3:0]          head_index;
  logic [3:0]          head_area;
  logic [4:0]          head_count;
  logic                decide_inline;
  logic                decide_fail;
  logic [3:0]          decide_code;
  logic                stream_read;
  logic                stream_push;
  logic                stream_done;
  logic [76:0]         buffer_head;
  logic [QP_W-1:0]     walk_qp;
  logic                walk_busy;
  logic                step_valid;
  logic [SLOT_W-1:0]   step_slot;
  logic [2:0]          step_kind;
  logic [3:0]          step_code;
  logic [3:0]          step_index;
  logic                step_rewrite;
  logic [127:0]        step_sgl;
  logic [LEN_W-1:0]    step_total;
  logic [4:0]          step_count;
  logic [RING_W-1:0]   step_ring;
  logic                step_ready;

  sqp_clock_gate u_gate (
    .clk       (clk),
    .enable    (work_q),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Walk queue; an inline entry that finds the walker idle skips it
  assign walk_any = walk_fill_q != '0;
  assign head_direct = ~walk_any & walk_push_valid;
  assign head_valid = walk_any | walk_push_valid;
  assign head_slot = walk_any ? walk_head_slot_q : walk_push_slot;
  assign head_select = walk_any ? walk_head_select_q : push_select;
  assign head_list = walk_any ? walk_head_list_q : walk_push_list;
  assign head_threshold = walk_any ? walk_head_threshold_q : walk_push_threshold;
  assign walk_enqueue = walk_push_valid & ~(head_direct & walk_pop);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      walk_head_q <= '0;
      walk_tail_q <= '0;
      walk_fill_q <= '0;
    end else begin
      if (walk_enqueue) begin
        walk_tail_q <= (int'(walk_tail_q) == NUM_SLOTS - 1) ? '0 : walk_tail_q + 1'b1;
      end
      if (walk_pop & walk_any) begin
        walk_head_q <= (int'(walk_head_q) == NUM_SLOTS - 1) ? '0 : walk_head_q + 1'b1;
      end
      walk_fill_q <= walk_fill_q + (QUEUE_W + 1)'(walk_enqueue) - (QUEUE_W + 1)'(walk_pop & walk_any);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_enqueue) begin
      walk_queue_slot_q[walk_tail_q] <= walk_push_slot;
      walk_queue_list_q[walk_tail_q] <= walk_push_list;
      walk_queue_threshold_q[walk_tail_q] <= walk_push_threshold;
    end
  end

  // The head entry is kept in its own registers, with its slot also one-hot, because the
  // queue read would otherwise sit in front of the SGL1 read and the result lookups.
  assign push_select = walk_push_select;

  // The pushed entry becomes the head when the queue is empty or its last entry leaves
  assign walk_head_next = (int'(walk_head_q) == NUM_SLOTS - 1) ? '0 : walk_head_q + 1'b1;
  assign walk_head_load = walk_enqueue & (~walk_any | (walk_pop & (walk_fill_q == (QUEUE_W + 1)'(1))));

  always_ff @(posedge gated_clk) begin
    if (walk_head_load) begin
      walk_head_slot_q <= walk_push_slot;
      walk_head_list_q <= walk_push_list;
      walk_head_threshold_q <= walk_push_threshold;
      walk_head_select_q <= push_select;
    end else if (walk_pop && walk_any) begin
      walk_head_slot_q <= walk_queue_slot_q[walk_head_next];
      walk_head_list_q <= walk_queue_list_q[walk_head_next];
      walk_head_threshold_q <= walk_queue_threshold_q[walk_head_next];
      for (int s = 0; s < NUM_SLOTS; s++) begin
        walk_head_select_q[s] <= int'(walk_queue_slot_q[walk_head_next]) == s;
      end
    end
  end

  // List queue, with the same bypass into the list fetcher
  assign list_any = list_fill_q != '0;
  assign list_direct = ~list_any & walk_push_valid & walk_push_list;
  assign list_enqueue = walk_push_valid & walk_push_list & ~(list_direct & list_take);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      list_head_q <= '0;
      list_tail_q <= '0;
      list_fill_q <= '0;
    end else begin
      if (list_enqueue) begin
        list_tail_q <= (int'(list_tail_q) == NUM_SLOTS - 1) ? '0 : list_tail_q + 1'b1;
      end
      if (list_take & list_any) begin
        list_head_q <= (int'(list_head_q) == NUM_SLOTS - 1) ? '0 : list_head_q + 1'b1;
      end
      list_fill_q <= list_fill_q + (QUEUE_W + 1)'(list_enqueue) - (QUEUE_W + 1)'(list_take & list_any);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (list_enqueue) begin
      list_queue_slot_q[list_tail_q] <= walk_push_slot;
    end
  end

  assign list_head_next = (int'(list_head_q) == NUM_SLOTS - 1) ? '0 : list_head_q + 1'b1;
  assign list_head_load = list_enqueue & (~list_any | (list_take & (list_fill_q == (QUEUE_W + 1)'(1))));

  always_ff @(posedge gated_clk) begin
    if (list_head_load) begin
      list_head_slot_q <= walk_push_slot;
      list_head_select_q <= push_select;
    end else if (list_take && list_any) begin
      list_head_slot_q <= list_queue_slot_q[list_head_next];
      for (int s = 0; s < NUM_SLOTS; s++) begin
        list_head_select_q[s] <= int'(list_queue_slot_q[list_head_next]) == s;
      end
    end
  end

  // List fetcher: a read goes out only with a ring area reserved
  always_comb begin
    area_pick = '0;
    for (int a = AREAS - 1; a >= 0; a--) begin
      if (area_free_q[a]) begin
        area_pick = 4'(a);
      end
    end
  end

  assign area_any = |area_free_q;

  // The walker has the SGL1 read port first
  assign walk_reads_entry = (walk_state_q == WALK_IDLE) & head_valid & ~head_list;
  assign list_read_slot = list_any ? list_head_slot_q : walk_push_slot;
  assign list_read_select = list_any ? list_head_select_q : push_select;
  assign sgl_read_select = walk_reads_entry ? head_select : list_read_select;
  assign list_valid = (list_any | list_direct) & area_any & ~walk_reads_entry & (record_fill_q != (RECORD_W + 1)'(AREAS));
  assign list_slot = list_read_slot;
  assign list_gen = slot_gen[list_read_slot];
  assign list_address = sgl_read_data[63:0];
  assign list_length = sgl_read_data[72:64];
  assign list_take = list_valid & list_ready;

  // List records
  assign record_any = record_fill_q != '0;

  // Slot of the oldest record, one-hot, for the result writes
  always_ff @(posedge gated_clk) begin
    if (list_take && (!record_any || (copy_finish && record_fill_q == (RECORD_W + 1)'(1)))) begin
      copy_select_q <= list_read_select;
    end else if (copy_finish) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        copy_select_q[s] <= int'(record_slot_q[record_head_q + 1'b1]) == s;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      record_tail_q <= '0;
      record_head_q <= '0;
      record_fill_q <= '0;
      record_issue_q <= '0;
      record_issue_second_q <= 1'b0;
      record_issued_q <= '0;
    end else begin
      if (list_take) begin
        record_tail_q <= record_tail_q + 1'b1;
        record_issued_q[record_tail_q] <= 1'b0;
      end
      if (copy_finish) begin
        record_head_q <= record_head_q + 1'b1;
      end
      record_fill_q <= record_fill_q + (RECORD_W + 1)'(list_take) - (RECORD_W + 1)'(copy_finish);
      if (list_issue_valid) begin
        if (record_two_q[record_issue_q] & ~record_issue_second_q) begin
          record_issue_second_q <= 1'b1;
        end else begin
          record_issue_second_q <= 1'b0;
          record_issue_q <= record_issue_q + 1'b1;
          record_issued_q[record_issue_q] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (list_take) begin
      record_slot_q[record_tail_q] <= list_read_slot;
      record_area_q[record_tail_q] <= area_pick;
      record_quad_q[record_tail_q] <= list_address[5:4];
      record_count_q[record_tail_q] <= list_length[8:4];
      record_two_q[record_tail_q] <= ({3'd0, list_address[5:0]} + list_length) > 9'd256;
    end
    if (list_issue_valid) begin
      if (record_issue_second_q) begin
        record_tag1_q[record_issue_q] <= list_issue_tag;
      end else begin
        record_tag0_q[record_issue_q] <= list_issue_tag;
      end
    end
  end

  // Copy engine, oldest list first; a failed list is reported at once and its
  // other tag is freed through the discard flag when its completion ends
  assign head = record_head_q;
  assign head_two = record_two_q[head];
  assign head_tag0 = record_tag0_q[head];
  assign head_tag1 = record_tag1_q[head];
  assign head_ended = tag_ended[head_tag0] & (~head_two | tag_ended[head_tag1]);
  assign head_failed = (tag_ended[head_tag0] & tag_error[head_tag0]) |
                       (head_two & tag_ended[head_tag1] & tag_error[head_tag1]);
  assign head_ready = record_any & record_issued_q[head] & (head_ended | head_failed);

  assign copy_first_quad = record_quad_q[head];
  assign copy_count = record_count_q[head];
  assign copy_descriptor = staging_q[128*copy_quad_q +: 128];
  assign copy_id = copy_descriptor[127:120];
  assign copy_length = copy_descriptor[95:64];
  assign copy_last_descriptor = copy_index_q == copy_count - 5'd1;
  assign copy_last_quad = copy_quad_q == 2'd3;
  assign copy_ring_request = copy_state_q == COPY_WRITE;

  // A list of one row is taken from the completion as it is written, which
  // saves waiting for a reorder read cycle that the release engine leaves free
  assign copy_snoop = (copy_state_q == COPY_IDLE) & record_any & record_issued_q[head] & ~head_two &
                      ({3'd0, copy_first_quad} + copy_count <= 5'd4) &
                      rob_write_enable & rob_write_last & (rob_write_address == {head_tag0, 2'b00});

  // A row is read at once when the list is ready, and the next row in the
  // cycle that writes the last descriptor of the current one. The port is ours only
  // while the release engine does not stream rows.
  assign copy_read_want = ((copy_state_q == COPY_IDLE) & head_ready & ~head_failed) |
                          (copy_state_q == COPY_READ) |
                          (copy_ring_request & ~ring_read_enable & copy_last_quad & ~copy_last_descriptor);
  assign copy_read = copy_read_want & ~copy_snoop;
  assign copy_read_grant = copy_read & ~order_rob_read;
  assign copy_read_beat = (copy_state_q == COPY_IDLE) ? 3'd0 : ((copy_state_q == COPY_READ) ? copy_beat_q : copy_beat_q + 3'd1);
  assign copy_tag = copy_read_beat[2] ? head_tag1 : head_tag0;

  // A snooped list reads the macros to no purpose, which keeps the snoop compare off the enable
  assign rob_read_enable = copy_read_want;
  assign rob_read_address = {copy_tag, copy_read_beat[1:0]};

  assign copy_fail = (copy_state_q == COPY_IDLE) & head_ready & head_failed;
  assign copy_finish = copy_fail | (copy_ring_request & ~ring_read_enable & copy_last_descriptor);

  always_comb begin
    if (copy_id == 8'h00) begin
      copy_element_code = (copy_length == 32'd0) ? ERR_INVALID : 4'd0;
    end else if ((copy_id[7:4] == 4'h2) | (copy_id[7:4] == 4'h3)) begin
      copy_element_code = ERR_CHAINED;
    end else begin
      copy_element_code = ERR_INVALID;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      copy_state_q <= COPY_IDLE;
    end else begin
      case (copy_state_q)
        COPY_IDLE: begin
          if (copy_snoop) begin
            copy_state_q <= COPY_WRITE;
          end else if (copy_read_grant) begin
            copy_state_q <= COPY_CAPTURE;
          end
        end
        COPY_READ: begin
          if (copy_read_grant) begin
            copy_state_q <= COPY_CAPTURE;
          end
        end
        COPY_CAPTURE: begin
          copy_state_q <= COPY_WRITE;
        end
        default: begin
          if (copy_finish) begin
            copy_state_q <= COPY_IDLE;
          end else if (~ring_read_enable & copy_last_quad) begin
            copy_state_q <= copy_read_grant ? COPY_CAPTURE : COPY_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (copy_state_q == COPY_IDLE) begin
      copy_beat_q <= 3'd0;
      copy_quad_q <= copy_first_quad;
      copy_index_q <= 5'd0;
      copy_total_q <= '0;
      copy_code_q <= 4'd0;
      copy_code_index_q <= 4'd0;
    end
    // Idle staging takes every last completion beat, so the load enable is registered
    // state only. A snooped list lands here in the same cycle, any other is overwritten.
    if ((copy_state_q == COPY_IDLE) & rob_write_enable & rob_write_last) begin
      staging_q <= rob_write_data;
    end else if (copy_state_q == COPY_CAPTURE) begin
      staging_q <= rob_data;
    end
    if (copy_ring_request & ~ring_read_enable) begin
      copy_quad_q <= copy_quad_q + 2'd1;
      copy_index_q <= copy_index_q + 5'd1;
      if (copy_last_quad) begin
        copy_beat_q <= copy_beat_q + 3'd1;
      end
      if ((copy_total_q[LEN_W] == 1'b0) && (copy_length[31:LEN_W] == '0)) begin
        copy_total_q <= copy_total_q + {1'b0, copy_length[LEN_W-1:0]};
      end else begin
        copy_total_q <= {1'b1, {LEN_W{1'b0}}};
      end
      if (copy_code_q == 4'd0 && copy_element_code != 4'd0) begin
        copy_code_q <= copy_element_code;
        copy_code_index_q <= copy_index_q[3:0];
      end
    end
  end

  always_comb begin
    discard_mask = '0;
    if (copy_finish) begin
      discard_mask[head_tag0] = 1'b1;
      if (head_two) begin
        discard_mask[head_tag1] = 1'b1;
      end
    end
  end

  assign list_discard = discard_mask;

  // Results, by slot, for the walker
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      result_done_q <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (copy_finish && copy_select_q[s]) begin
          result_done_q[s] <= 1'b1;
        end else if (result_take && head_select[s]) begin
          result_done_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (copy_finish && copy_select_q[s]) begin
        result_fail_q[s] <= copy_fail;
        if ((copy_total_q[LEN_W] == 1'b0) && (copy_length[31:LEN_W] == '0)) begin
          result_total_q[s] <= copy_total_q + {1'b0, copy_length[LEN_W-1:0]};
        end else begin
          result_total_q[s] <= {1'b1, {LEN_W{1'b0}}};
        end
        if (copy_code_q == 4'd0) begin
          result_code_q[s] <= copy_element_code;
          result_index_q[s] <= copy_index_q[3:0];
        end else begin
          result_code_q[s] <= copy_code_q;
          result_index_q[s] <= copy_code_index_q;
        end
        result_count_q[s] <= copy_count;
        result_area_q[s] <= record_area_q[head];
      end
    end
  end

  // Walker
  assign walk_qp = slot_qp[QP_W*walk_current_q +: QP_W];

  assign element_id = element_q[103:96];
  assign element_length = element_q[95:64];
  assign element_last = walk_index_q == walk_count_q - 5'd1;

  always_comb begin
    if (element_id == 8'h00) begin
      element_code = (element_length == 32'd0) ? ERR_INVALID :
                     ((element_length[31:24] != 8'd0) ? ERR_TOO_LONG : 4'd0);
    end else if ((element_id[7:4] == 4'h2) | (element_id[7:4] == 4'h3)) begin
      element_code = ERR_CHAINED;
    end else begin
      element_code = ERR_INVALID;
    end
  end

  // Decision on a list once it has been copied
  // Result lookup of the head command, an AND-OR on its one-hot slot
  always_comb begin
    head_done = 1'b0;
    head_gen = 1'b0;
    decide_fail = 1'b0;
    decide_total = '0;
    decide_code = '0;
    head_index = '0;
    head_area = '0;
    head_count = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      head_done = head_done | (result_done_q[s] & head_select[s]);
      head_gen = head_gen | (slot_gen[s] & head_select[s]);
      decide_fail = decide_fail | (result_fail_q[s] & head_select[s]);
      decide_total = decide_total | (result_total_q[s] & {(LEN_W + 1){head_select[s]}});
      decide_code = decide_code | (result_code_q[s] & {4{head_select[s]}});
      head_index = head_index | (result_index_q[s] & {4{head_select[s]}});
      head_area = head_area | (result_area_q[s] & {4{head_select[s]}});
      head_count = head_count | (result_count_q[s] & {5{head_select[s]}});
    end
  end

  // The result is taken when the walker acts on it, so that a slot freed during the walk keeps its next result
  assign result_take = (walk_state_q == WALK_IDLE) & head_valid & head_list & walk_any & head_done;

  assign decide_inline = (head_threshold != '0) & (decide_total <= {1'b0, head_threshold});

  // Inline list stream: ring reads run up to two elements ahead of the fetch engine
  assign buffer_head = buffer_q[buffer_head_q];
  assign stream_push = (walk_state_q == WALK_STREAM) & (buffer_fill_q != 2'd0) & elem_ready;
  assign stream_read = (walk_state_q == WALK_STREAM) & (walk_read_index_q != walk_count_q) &
                       ({1'b0, buffer_fill_q} + {2'd0, walk_inflight_q} - {2'd0, stream_push} < 3'd2);
  assign stream_done = stream_push & element_last;

  always_comb begin
    step_valid = 1'b0;
    step_slot = walk_current_q;
    step_kind = KIND_ERROR;
    step_code = 4'd0;
    step_index = 4'd0;
    step_rewrite = 1'b0;
    step_sgl = '0;
    step_total = '0;
    step_count = walk_count_q;
    step_ring = {walk_area_q, 4'd0};
    step_ready = 1'b1;
    walk_pop = 1'b0;
    area_release = 1'b0;
    area_release_index = walk_area_q;
    elem_valid = 1'b0;
    elem_slot = walk_current_q;
    elem_gen = walk_gen_q;
    elem_address = buffer_head[63:0];
    elem_length = buffer_head[76:64];
    elem_last = element_last;
    walker_region_request = 1'b0;
    walk_ring_request = 1'b0;
    walk_ring_write = 1'b0;
    walk_ring_address = {walk_area_q, walk_read_index_q[3:0]};
    walk_ring_data = {8'h40, key_q, element_length[23:0], element_q[63:0]};
    case (walk_state_q)
      WALK_IDLE: begin
        step_slot = head_slot;
        elem_slot = head_slot;
        elem_gen = head_gen;
        elem_address = sgl_read_data[63:0];
        elem_length = sgl_read_data[LEN_W+63:64];
        elem_last = 1'b1;
        step_ring = {head_area, 4'd0};
        area_release_index = head_area;
        step_count = head_count;
        if (head_valid && !head_list) begin
          // Inline entry: one element straight from SGL1
          elem_valid = 1'b1;
          if (elem_ready) begin
            step_valid = 1'b1;
            step_kind = KIND_INLINE;
            step_rewrite = 1'b1;
            step_sgl = {8'h01, 24'd0, sgl_read_data[95:64], 64'd0};
            step_total = sgl_read_data[LEN_W+63:64];
            step_ready = 1'b0;
            walk_pop = 1'b1;
          end
        end else if (head_valid && walk_any && head_done) begin
          if (decide_fail) begin
            step_valid = 1'b1;
            step_code = ERR_COMPLETION;
            walk_pop = 1'b1;
            area_release = 1'b1;
          end else if (decide_inline && decide_code != 4'd0) begin
            step_valid = 1'b1;
            step_code = decide_code;
            step_index = head_index;
            walk_pop = 1'b1;
            area_release = 1'b1;
          end else if (decide_inline) begin
            step_valid = 1'b1;
            step_kind = KIND_INLINE;
            step_rewrite = 1'b1;
            step_sgl = {8'h01, 24'd0, 19'd0, decide_total[LEN_W-1:0], 64'd0};
            step_total = decide_total[LEN_W-1:0];
            step_ready = 1'b0;
            walk_ring_request = 1'b1;
            walk_ring_address = {head_area, 4'd0};
          end
        end
      end
      WALK_STREAM: begin
        walk_ring_request = stream_read;
        elem_valid = buffer_fill_q != 2'd0;
        if (stream_done) begin
          walk_pop = 1'b1;
          area_release = 1'b1;
        end
      end
      WALK_READ: begin
        walk_ring_request = 1'b1;
        walk_ring_address = {walk_area_q, walk_index_q[3:0]};
      end
      WALK_CHECK: begin
        if (element_code != 4'd0) begin
          step_valid = 1'b1;
          step_code = element_code;
          step_index = walk_index_q[3:0];
          walk_pop = 1'b1;
          area_release = 1'b1;
        end else begin
          walker_region_request = 1'b1;
        end
      end
      WALK_RESULT: begin
        if (!region_result_hit) begin
          step_valid = 1'b1;
          step_code = ERR_REGION;
          step_index = walk_index_q[3:0];
          walk_pop = 1'b1;
          area_release = 1'b1;
        end else if (walk_count_q == 5'd1) begin
          step_valid = 1'b1;
          step_kind = KIND_KEYED;
          step_rewrite = 1'b1;
          step_sgl = {8'h40, region_result_key, element_length[23:0], element_q[63:0]};
          walk_pop = 1'b1;
          area_release = 1'b1;
        end
      end
      WALK_WRITE: begin
        walk_ring_request = 1'b1;
        walk_ring_write = 1'b1;
        walk_ring_address = {walk_area_q, walk_index_q[3:0]};
        if (walk_ring_grant && element_last) begin
          step_valid = 1'b1;
          step_kind = KIND_KEYED_LIST;
          step_rewrite = 1'b1;
          step_sgl = {8'h31, 24'd0, 23'd0, walk_count_q, 4'd0, 64'd0};
          walk_pop = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // The slot update is registered with the slot decoded to one-hot, because the walker
  // outcome cannot reach the write enables of all slots across the core in one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_select <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        walk_select[s] <= step_valid & (int'(step_slot) == s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      walk_kind <= step_kind;
      walk_code <= step_code;
      walk_index <= step_index;
      walk_rewrite <= step_rewrite;
      walk_sgl <= step_sgl;
      walk_total <= step_total;
      walk_count <= step_count;
      walk_ring <= step_ring;
      walk_ready <= step_ready;
    end
  end

  assign region_request_qp = walk_qp;
  assign region_request_address = element_q[63:0];
  assign region_request_length = element_length;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      walk_state_q <= WALK_IDLE;
    end else begin
      case (walk_state_q)
        WALK_IDLE: begin
          if (head_valid && head_list && walk_any && head_done && !walk_pop) begin
            walk_state_q <= decide_inline ? WALK_STREAM : WALK_READ;
          end
        end
        WALK_STREAM: begin
          if (stream_done) begin
            walk_state_q <= WALK_IDLE;
          end
        end
        WALK_READ: begin
          if (walk_ring_grant) begin
            walk_state_q <= WALK_CAPTURE;
          end
        end
        WALK_CAPTURE: begin
          walk_state_q <= WALK_CHECK;
        end
        WALK_CHECK: begin
          walk_state_q <= walk_pop ? WALK_IDLE : WALK_WAIT;
        end
        WALK_WAIT: begin
          if (walk_wait_q == 2'd1) begin
            walk_state_q <= WALK_RESULT;
          end
        end
        WALK_RESULT: begin
          walk_state_q <= walk_pop ? WALK_IDLE : WALK_WRITE;
        end
        WALK_WRITE: begin
          if (walk_ring_grant) begin
            walk_state_q <= element_last ? WALK_IDLE : WALK_READ;
          end
        end
        default: begin
          walk_state_q <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    // The generation is kept from the start of the walk, because the slot of a failed
    // command can be given to a new one while its last elements are still being dropped.
    if (walk_state_q == WALK_IDLE) begin
      walk_current_q <= head_slot;
      walk_gen_q <= head_gen;
      walk_index_q <= 5'd0;
      walk_read_index_q <= {4'd0, walk_ring_grant};
      walk_count_q <= head_count;
      walk_area_q <= head_area;
    end
    if (walk_state_q == WALK_WAIT) begin
      walk_wait_q <= walk_wait_q + 2'd1;
    end else begin
      walk_wait_q <= 2'd0;
    end
    if (walk_state_q == WALK_CAPTURE) begin
      element_q <= {ring_read_data[127:120], ring_read_data[95:0]};
    end
    if (walk_state_q == WALK_RESULT) begin
      key_q <= region_result_key;
    end
    if (stream_push || (walk_state_q == WALK_WRITE && walk_ring_grant)) begin
      walk_index_q <= walk_index_q + 5'd1;
    end
    if (stream_read && walk_ring_grant) begin
      walk_read_index_q <= walk_read_index_q + 5'd1;
    end
  end

  // Stream buffer, two elements
  always_ff @(posedge gated_clk) begin
    if (reset || walk_state_q == WALK_IDLE) begin
      walk_inflight_q <= walk_ring_grant & ~reset;
      buffer_fill_q <= 2'd0;
      buffer_head_q <= 1'b0;
    end else begin
      walk_inflight_q <= stream_read & walk_ring_grant;
      buffer_fill_q <= buffer_fill_q + {1'b0, walk_inflight_q} - {1'b0, stream_push};
      if (stream_push) begin
        buffer_head_q <= ~buffer_head_q;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_inflight_q) begin
      buffer_q[buffer_head_q ^ buffer_fill_q[0]] <= {ring_read_data[LEN_W+63:64], ring_read_data[63:0]};
    end
  end

  // Ring areas: taken by the list fetcher, given back by the walker or the release engine
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      area_free_q <= '1;
    end else begin
      for (int a = 0; a < AREAS; a++) begin
        if (list_take && int'(area_pick) == a) begin
          area_free_q[a] <= 1'b0;
        end else if ((area_release && int'(area_release_index) == a) ||
                     (ring_free_valid && int'(ring_free_area) == a)) begin
          area_free_q[a] <= 1'b1;
        end
      end
    end
  end

  // Ring port: release engine, then copy engine, then walker
  assign walk_ring_grant = walk_ring_request & ~ring_read_enable & ~copy_ring_request;

  always_comb begin
    ring_enable = 1'b0;
    ring_write = 1'b0;
    ring_address = ring_read_address;
    ring_write_data = walk_ring_data;
    if (ring_read_enable) begin
      ring_enable = 1'b1;
    end else if (copy_ring_request) begin
      ring_enable = 1'b1;
      ring_write = 1'b1;
      ring_address = {record_area_q[head], copy_index_q[3:0]};
      ring_write_data = copy_descriptor;
    end else if (walk_ring_request) begin
      ring_enable = 1'b1;
      ring_write = walk_ring_write;
      ring_address = walk_ring_address;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_ring
    sqp_sram_ring_256x64 u_sram (
      .clk          (clk),
      .enable       (ring_enable),
      .write_enable (ring_write),
      .address      (ring_address),
      .write_data   (ring_write_data[64*m +: 64]),
      .read_data    (ring_read_data[64*m +: 64])
    );
  end

  assign ring_data = ring_read_data;

  // Root clock: any queued command, list in flight, ring area held or walker step
  assign walk_busy = walk_state_q != WALK_IDLE;

  // The fetch root clock must run in any cycle that can hand it an element or a list
  assign walker_soon = walk_push_soon | walk_push_valid | walk_any | walk_busy | list_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      work_q <= 1'b1;
    end else begin
      work_q <= walk_push_soon | walk_push_valid | walk_any | list_any | record_any | walk_busy |
                (copy_state_q != COPY_IDLE) | ~&area_free_q;
    end
  end

endmodule
