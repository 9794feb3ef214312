// Fetch engine: splits elements and host lists into read requests and allocates the tags.
// One command is served at a time, in the order the walker hands them over, and data
// requests take a free tag ahead of list requests. A host list of two reads starts only with two
// tags free and gets the last one for its second read. Each request ends at the element's end
// or four aligned beats past its start, whichever comes first. The tag table records the
// owner, the first-beat offset, the length and the link to the command's next data tag.
module sqp_fetch
  import sqp_pkg::*;
#(
  parameter int NUM_TAGS = 32,
  parameter int NUM_SLOTS = NUM_TAGS / 2 + 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  output logic                       tag_work,
  input  logic                       walker_soon,

  input  logic                       elem_valid,
  output logic                       elem_ready,
  input  logic [SLOT_W-1:0]          elem_slot,
  input  logic                       elem_gen,
  input  logic [63:0]                elem_address,
  input  logic [LEN_W-1:0]           elem_length,
  input  logic                       elem_last,

  input  logic                       list_valid,
  output logic                       list_ready,
  input  logic [SLOT_W-1:0]          list_slot,
  input  logic                       list_gen,
  input  logic [63:0]                list_address,
  input  logic [8:0]                 list_length,
  output logic                       list_issue_valid,
  output logic [TAG_W-1:0]           list_issue_tag,

  output logic                       rdreq_valid,
  input  logic                       rdreq_ready,
  output logic [63:0]                rdreq_addr,
  output logic [8:0]                 rdreq_len,
  output logic [4:0]                 rdreq_tag,

  output logic                       alloc_valid,
  output logic [NUM_TAGS-1:0]        alloc_select,
  output logic                       taken_valid,
  output logic [TAG_W-1:0]           taken_tag,
  input  logic                       free_valid,
  input  logic [TAG_W-1:0]           free_tag,
  input  logic [NUM_TAGS-1:0]        list_discard,
  input  logic                       kill_valid,
  input  logic [SLOT_W-1:0]          kill_slot,
  input  logic                       kill_gen,
  input  logic                       stop_valid,
  input  logic [SLOT_W-1:0]          stop_slot,
  input  logic                       stop_gen,
  input  logic [NUM_TAGS-1:0]        tag_ended,

  output logic                       tag_issue_valid,
  output logic [SLOT_W-1:0]          tag_issue_slot,
  output logic                       tag_issue_gen,
  output logic [TAG_W-1:0]           tag_issue_tag,
  output logic                       tag_issue_first,
  output logic                       tag_issue_last,
  output logic [5:0]                 tag_issue_offset,
  output logic [8:0]                 tag_issue_length,
  output logic                       stop_ack_valid,
  output logic [SLOT_W-1:0]          stop_ack_slot,
  output logic                       stop_ack_gen,
  output logic [NUM_SLOTS-1:0]       exception_select,

  output logic [NUM_TAGS*SLOT_W-1:0] tag_owner,
  output logic [NUM_TAGS-1:0]        tag_gen,
  output logic [NUM_TAGS-1:0]        tag_list,
  output logic [NUM_TAGS*6-1:0]      tag_offset,
  output logic [NUM_TAGS*9-1:0]      tag_length,
  output logic [NUM_TAGS*TAG_W-1:0]  tag_link,
  output logic [NUM_TAGS-1:0]        tag_link_valid,
  output logic [NUM_TAGS-1:0]        tag_discard
);

  localparam int HELD_W = $clog2(NUM_TAGS + 1);

  logic gated_clk;
  logic work_q;

  // Kill and stop registers
  logic                kill_q;
  logic [SLOT_W-1:0]   kill_slot_q;
  logic                kill_gen_q;
  logic                stop_q;
  logic [SLOT_W-1:0]   stop_slot_q;
  logic                stop_gen_q;
  logic                stop_hit_q;
  logic                kill_hit_q;

  // Data splitter and current command
  logic                data_active_q;
  logic [63:0]         data_address_q;
  logic [6:0]          data_ones_q;
  logic [LEN_W-1:0]    data_remaining_q;
  logic                data_last_q;
  logic                command_valid_q;
  logic [SLOT_W-1:0]   command_slot_q;
  logic                command_gen_q;
  logic                command_first_q;
  logic [TAG_W-1:0]    command_tag_q;
  logic [HELD_W-1:0]   command_held_q;
  logic                drop_valid_q;
  logic [SLOT_W-1:0]   drop_slot_q;
  logic                drop_gen_q;

  // List splitter
  logic                list_active_q;
  logic [63:0]         list_cursor_q;
  logic [6:0]          list_ones_q;
  logic [8:0]          list_remaining_q;
  logic [SLOT_W-1:0]   list_owner_q;
  logic                list_owner_gen_q;
  logic                list_partial_q;

  // Tag pool and table
  logic [NUM_TAGS-1:0] free_q;
  logic [NUM_TAGS-1:0] discard_q;
  logic [SLOT_W-1:0]   owner_q [NUM_TAGS];
  logic [NUM_TAGS-1:0] gen_q;
  logic [NUM_TAGS-1:0] list_q;
  logic [5:0]          offset_q [NUM_TAGS];
  logic [8:0]          length_q [NUM_TAGS];
  logic [TAG_W-1:0]    link_q [NUM_TAGS];
  logic [NUM_TAGS-1:0] link_valid_q;

  // Read-request port
  logic                port_clk;
  logic                port_work;
  logic                out_valid_q;
  logic [63:0]         out_address_q;
  logic [8:0]          out_length_q;
  logic [4:0]          out_tag_q;
  logic                skid_valid_q;
  logic                taken_q;
  logic [TAG_W-1:0]    taken_tag_q;
  logic [63:0]         skid_address_q;
  logic [8:0]          skid_length_q;
  logic [4:0]          skid_tag_q;

  logic                free_any;
  logic                free_two;
  logic [TAG_W-1:0]    free_pick;
  logic [NUM_TAGS-1:0] free_select;
  logic [NUM_TAGS-1:0] free_lower;
  logic                push_room;
  logic                elem_match_drop;
  logic                elem_drop;
  logic                load_data;
  logic                new_command;
  logic                issue_data;
  logic                issue_list;
  logic                push;
  logic [63:0]         push_address;
  logic [8:0]          push_length;
  logic [8:0]          data_boundary;
  logic [8:0]          data_length;
  logic                data_element_end;
  logic [8:0]          list_boundary;
  logic [8:0]          list_piece;
  logic                list_end;
  logic                list_take;
  logic [NUM_TAGS-1:0] freed;
  logic [NUM_TAGS-1:0] allocated;
  logic                command_stop;
  logic                command_valid_next;
  logic [SLOT_W-1:0]   command_slot_next;
  logic                command_gen_next;
  logic                held_down;
  logic [HELD_W-1:0]   held_next;
  logic [NUM_SLOTS-1:0] exception_q;
  logic                work_next;
  logic [55:0]         data_step;
  logic [6:0]          data_step_ones;
  logic [55:0]         list_step;
  logic [6:0]          list_step_ones;

  sqp_clock_gate u_gate (
    .clk       (clk),
    .enable    (work_q),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Kill and stop act one cycle after they arrive
  always_ff @(posedge clk) begin
    if (reset) begin
      kill_q <= 1'b0;
      stop_q <= 1'b0;
    end else begin
      kill_q <= kill_valid;
      stop_q <= stop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (kill_valid) begin
      kill_slot_q <= kill_slot;
      kill_gen_q <= kill_gen;
    end
    if (stop_valid) begin
      stop_slot_q <= stop_slot;
      stop_gen_q <= stop_gen;
    end
  end

  // Free tag pick, lowest first, one-hot for the tag state writes
  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      free_lower[t] = 1'b0;
      for (int u = 0; u < t; u++) begin
        free_lower[t] = free_lower[t] | free_q[u];
      end
    end
    free_select = free_q & ~free_lower;
    free_pick = '0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      free_pick = free_pick | (TAG_W'(t) & {TAG_W{free_select[t]}});
    end
  end

  assign free_any = |free_q;
  assign free_two = |(free_q & ~free_select);
  assign push_room = ~skid_valid_q;
  assign allocated = ~free_q;

  // Address step of 256 bytes. Each byte of bits 63:8 keeps a registered all-ones flag,
  // so the carries come from seven flags and the 56-bit increment is no long chain.
  always_comb begin
    logic data_carry;
    logic list_carry;
    data_carry = 1'b1;
    list_carry = 1'b1;
    for (int b = 0; b < 7; b++) begin
      data_step[8*b +: 8] = data_address_q[8 + 8*b +: 8] + {7'd0, data_carry};
      data_step_ones[b] = data_carry ? (data_address_q[8 + 8*b +: 8] == 8'hfe) : data_ones_q[b];
      data_carry = data_carry & data_ones_q[b];
      list_step[8*b +: 8] = list_cursor_q[8 + 8*b +: 8] + {7'd0, list_carry};
      list_step_ones[b] = list_carry ? (list_cursor_q[8 + 8*b +: 8] == 8'hfe) : list_ones_q[b];
      list_carry = list_carry & list_ones_q[b];
    end
  end

  // Data request. A request that does not end its element ends on the fourth aligned beat,
  // so the next one starts four blocks on and the address adder never waits for the length.
  assign data_boundary = 9'd256 - {3'd0, data_address_q[5:0]};
  assign data_length = (data_remaining_q < {4'd0, data_boundary}) ? data_remaining_q[8:0] : data_boundary;
  assign data_element_end = data_remaining_q == {4'd0, data_length};
  // A host list frees its tags only once all its reads are in, so a list of two reads must never
  // hold the last tag while a command of NUM_TAGS or more reads waits for it. Its first read goes
  // out only while two tags are free, and while it waits for its second, a data request leaves
  // the last free tag to it.
  assign issue_data = data_active_q & free_any & push_room & ~command_stop & (~list_partial_q | free_two);

  // Elements go straight into the splitter; those of a stopped command are taken and dropped
  assign elem_match_drop = drop_valid_q & (elem_slot == drop_slot_q) & (elem_gen == drop_gen_q);
  assign elem_ready = elem_match_drop | ((~data_active_q | (issue_data & data_element_end)) & ~command_stop);
  assign elem_drop = elem_valid & elem_match_drop;
  assign load_data = elem_valid & ~elem_match_drop & (~data_active_q | (issue_data & data_element_end)) & ~command_stop;
  assign new_command = load_data & (~command_valid_q | (issue_data & data_element_end & data_last_q));

  // List request, behind data
  assign list_boundary = 9'd256 - {3'd0, list_cursor_q[5:0]};
  assign list_piece = (list_remaining_q < list_boundary) ? list_remaining_q : list_boundary;
  assign list_end = list_remaining_q == list_piece;
  assign issue_list = list_active_q & free_any & push_room & ~issue_data & (list_end | free_two);
  assign list_ready = ~list_active_q | (issue_list & list_end);
  assign list_take = list_valid & list_ready;

  assign push = issue_data | issue_list;
  assign push_address = issue_data ? data_address_q : list_cursor_q;
  assign push_length = issue_data ? data_length : list_piece;

  assign alloc_valid = push;
  assign alloc_select = free_select;
  assign list_issue_valid = issue_list;
  assign list_issue_tag = free_pick;

  assign tag_issue_valid = issue_data;
  assign tag_issue_slot = command_slot_q;
  assign tag_issue_gen = command_gen_q;
  assign tag_issue_tag = free_pick;
  assign tag_issue_first = command_first_q;
  assign tag_issue_last = data_element_end & data_last_q;
  assign tag_issue_offset = data_address_q[5:0];
  assign tag_issue_length = data_length;

  // Stop or kill of the command being served. The slot compare is made against next
  // cycle's command as the stop or kill arrives, so that the stop acts from a register.
  // The next command follows the root gate, which holds the command registers while off.
  always_comb begin
    command_valid_next = command_valid_q;
    command_slot_next = command_slot_q;
    command_gen_next = command_gen_q;
    if (work_q) begin
      if (command_stop) begin
        command_valid_next = 1'b0;
      end else if (load_data) begin
        command_valid_next = 1'b1;
      end else if (issue_data & data_element_end) begin
        command_valid_next = ~data_last_q;
      end
      if (new_command) begin
        command_slot_next = elem_slot;
        command_gen_next = elem_gen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stop_hit_q <= 1'b0;
      kill_hit_q <= 1'b0;
    end else begin
      stop_hit_q <= stop_valid & command_valid_next & (stop_slot == command_slot_next) & (stop_gen == command_gen_next);
      kill_hit_q <= kill_valid & command_valid_next & (kill_slot == command_slot_next) & (kill_gen == command_gen_next);
    end
  end

  assign command_stop = stop_hit_q | kill_hit_q;

  assign stop_ack_valid = stop_q;
  assign stop_ack_slot = stop_slot_q;
  assign stop_ack_gen = stop_gen_q;

  // Data splitter and command state
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      data_active_q <= 1'b0;
      command_valid_q <= 1'b0;
      drop_valid_q <= 1'b0;
    end else begin
      if (command_stop) begin
        data_active_q <= 1'b0;
        command_valid_q <= 1'b0;
        drop_valid_q <= ~(data_active_q & data_last_q);
      end else begin
        if (load_data) begin
          data_active_q <= 1'b1;
          command_valid_q <= 1'b1;
        end else if (issue_data & data_element_end) begin
          data_active_q <= 1'b0;
          command_valid_q <= ~data_last_q;
        end
        if (elem_drop & elem_last) begin
          drop_valid_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (command_stop) begin
      drop_slot_q <= command_slot_q;
      drop_gen_q <= command_gen_q;
    end
    if (load_data) begin
      data_address_q <= elem_address;
      for (int b = 0; b < 7; b++) begin
        data_ones_q[b] <= &elem_address[8 + 8*b +: 8];
      end
      data_remaining_q <= elem_length;
      data_last_q <= elem_last;
    end else if (issue_data) begin
      data_address_q <= {data_step, data_address_q[7:6], 6'd0};
      data_ones_q <= data_step_ones;
      data_remaining_q <= data_remaining_q - {4'd0, data_length};
    end
    if (new_command) begin
      command_slot_q <= elem_slot;
      command_gen_q <= elem_gen;
      command_first_q <= 1'b1;
    end else if (issue_data) begin
      command_first_q <= 1'b0;
    end
    if (issue_data) begin
      command_tag_q <= free_pick;
    end
  end

  // Tags held by the command being served
  assign held_down = free_valid & ~list_q[free_tag] & (owner_q[free_tag] == command_slot_q) & (gen_q[free_tag] == command_gen_q);

  assign held_next = new_command ? '0 : command_held_q + HELD_W'(issue_data) - HELD_W'(held_down);

  // The exception is kept per slot, so the release candidates see no slot compare
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      command_held_q <= '0;
      exception_q <= '0;
    end else begin
      command_held_q <= held_next;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        exception_q[s] <= (int'(held_next) == NUM_TAGS) & command_valid_next & (int'(command_slot_next) == s);
      end
    end
  end

  assign exception_select = exception_q;

  // List splitter; partial once a list's first read is issued and its second is not
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      list_active_q <= 1'b0;
      list_partial_q <= 1'b0;
    end else begin
      if (list_take) begin
        list_active_q <= 1'b1;
      end else if (issue_list & list_end) begin
        list_active_q <= 1'b0;
      end
      if (issue_list) begin
        list_partial_q <= ~list_end;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (list_take) begin
      list_cursor_q <= list_address;
      for (int b = 0; b < 7; b++) begin
        list_ones_q[b] <= &list_address[8 + 8*b +: 8];
      end
      list_remaining_q <= list_length;
      list_owner_q <= list_slot;
      list_owner_gen_q <= list_gen;
    end else if (issue_list) begin
      list_cursor_q <= {list_step, list_cursor_q[7:6], 6'd0};
      list_ones_q <= list_step_ones;
      list_remaining_q <= list_remaining_q - list_piece;
    end
  end

  // Tag pool
  always_comb begin
    freed = discard_q & tag_ended;
    if (free_valid) begin
      freed[free_tag] = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      free_q <= '1;
      discard_q <= '0;
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (push && free_select[t]) begin
          free_q[t] <= 1'b0;
          discard_q[t] <= 1'b0;
        end else begin
          if (freed[t]) begin
            free_q[t] <= 1'b1;
            discard_q[t] <= 1'b0;
          end else if (kill_q && allocated[t] && !list_q[t] && owner_q[t] == kill_slot_q && gen_q[t] == kill_gen_q) begin
            discard_q[t] <= 1'b1;
          end else if (list_discard[t]) begin
            discard_q[t] <= 1'b1;
          end
        end
      end
    end
  end

  // Tag table
  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (push && free_select[t]) begin
        owner_q[t] <= issue_data ? command_slot_q : list_owner_q;
        gen_q[t] <= issue_data ? command_gen_q : list_owner_gen_q;
        list_q[t] <= issue_list;
        offset_q[t] <= push_address[5:0];
        length_q[t] <= push_length;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      link_valid_q <= '0;
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (push && free_select[t]) begin
          link_valid_q[t] <= 1'b0;
        end else if (issue_data && !command_first_q && int'(command_tag_q) == t) begin
          link_valid_q[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (issue_data && !command_first_q && int'(command_tag_q) == t) begin
        link_q[t] <= free_pick;
      end
    end
  end

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_table
    assign tag_owner[SLOT_W*t +: SLOT_W] = owner_q[t];
    assign tag_offset[6*t +: 6] = offset_q[t];
    assign tag_length[9*t +: 9] = length_q[t];
    assign tag_link[TAG_W*t +: TAG_W] = link_q[t];
  end

  assign tag_gen = gen_q;
  assign tag_list = list_q;
  assign tag_link_valid = link_valid_q;
  assign tag_discard = discard_q;

  // Read-request port, ready acts on the output register and its skid
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (~out_valid_q | rdreq_ready) begin
        out_valid_q <= skid_valid_q | push;
        skid_valid_q <= 1'b0;
      end else if (push) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_address_q <= push_address;
      skid_length_q <= push_length;
      skid_tag_q <= 5'(free_pick);
    end
  end

  // Port data clock
  // The port registers get a gate of their own, so that rdreq_ready only selects their hold path.
  // Every load needs a valid port or skid register or an active splitter in the same cycle, which
  // this enable holds directly and the root enable only through the tag state.
  assign port_work = out_valid_q | skid_valid_q | data_active_q | list_active_q | reset;

  sqp_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_work),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (~out_valid_q | rdreq_ready) begin
      if (skid_valid_q) begin
        out_address_q <= skid_address_q;
        out_length_q <= skid_length_q;
        out_tag_q <= skid_tag_q;
      end else if (push) begin
        out_address_q <= push_address;
        out_length_q <= push_length;
        out_tag_q <= 5'(free_pick);
      end
    end
  end

  // Handshakes, registered, mark a tag outstanding at the completion intake
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= out_valid_q & rdreq_ready;
    end
  end

  always_ff @(posedge port_clk) begin
    if (out_valid_q & rdreq_ready) begin
      taken_tag_q <= TAG_W'(out_tag_q);
    end
  end

  assign taken_valid = taken_q;
  assign taken_tag = taken_tag_q;

  assign rdreq_valid = out_valid_q;
  assign rdreq_addr = out_address_q;
  assign rdreq_len = out_length_q;
  assign rdreq_tag = out_tag_q;

  // Root clock runs while a tag is out or a request is pending. The enable is kept wide and
  // taken from registers and port valids only, so it ignores this cycle's frees and issues.
  assign work_next = (|allocated) | data_active_q | list_active_q |
                     walker_soon | elem_valid | list_valid |
                     kill_valid | stop_valid | kill_q | stop_q | drop_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      work_q <= 1'b1;
    end else begin
      work_q <= work_next;
    end
  end

  assign tag_work = work_q;

endmodule
