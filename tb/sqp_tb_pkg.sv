// Reference behaviour of quinault_sqp at its ports, used by the scoreboard
package sqp_tb_pkg;

  // Tag count of the design, 32 unless the build sets SQP_NUM_TAGS
`ifdef SQP_NUM_TAGS
  localparam int NUM_TAGS = `SQP_NUM_TAGS;
`else
  localparam int NUM_TAGS = 32;
`endif

  // output item kinds
  localparam int ITEM_NODATA = 0;
  localparam int ITEM_INLINE = 1;
  localparam int ITEM_KEYED_ONE = 2;
  localparam int ITEM_KEYED_LIST = 3;
  localparam int ITEM_REPORT = 4;
  localparam int ITEM_RESPONSE = 5;

  // error codes
  localparam int ERR_DISABLED = 'h01;
  localparam int ERR_DIRECTION = 'h02;
  localparam int ERR_PRP = 'h03;
  localparam int ERR_CHAINED = 'h04;
  localparam int ERR_INVALID = 'h05;
  localparam int ERR_COMPLETION = 'h06;
  localparam int ERR_TOO_LONG = 'h07;
  localparam int ERR_REGION = 'h08;

  // completion error targets
  localparam int FAIL_NONE = 0;
  localparam int FAIL_LIST = 1;
  localparam int FAIL_DATA = 2;

  typedef struct {
    int kind;
    logic [5:0] qp;
    logic [511:0] header;
    logic [63:0] ignore;
    int beats;
    int elem_first;
    int elem_count;
    longint total;
    bit abortable;
    int command;
    bit started;
    bit done;
  } item_t;

  typedef struct {
    int target;
    int piece;
    int beat;
    bit delay_others;
  } fail_plan_t;

  typedef struct {
    int report_item;
    int first_item;
    fail_plan_t plan;
    bit fail_issued;
    bit is_config;
    bit keyed_one;
    bit measure;
    longint accept_cycle;
    logic [5:0] qp;
    int data_reads;
    int data_done;
  } command_t;

  typedef struct {
    longint unsigned addr;
    int len;
    int command;
    int piece;
    bit fail;
  } request_t;

  function automatic logic [7:0] host_byte(longint unsigned addr, int unsigned seed);
    logic [31:0] x;
    x = addr[31:0] ^ (addr[63:32] * 32'h85EB_CA6B) ^ seed;
    x = x * 32'h9E37_79B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    return x[31:24] ^ x[7:0];
  endfunction

  function automatic int beats_of(longint unsigned addr, int len);
    return ((addr & 63) + len + 63) / 64;
  endfunction

  function automatic logic [127:0] keyed_descriptor(longint unsigned addr, longint unsigned len, logic [31:0] key);
    logic [127:0] d;
    d = 0;
    d[63:0] = addr;
    d[87:64] = len[23:0];
    d[119:88] = key;
    d[127:120] = 8'h40;
    return d;
  endfunction

  class sqp_model;

    item_t items[$];
    int qp_items[64][$];
    command_t commands[$];
    request_t list_requests[$];
    request_t data_requests[$];
    longint unsigned elem_addr[$];
    longint unsigned elem_len[$];
    logic [31:0] elem_key[$];

    // model state
    bit qp_enable[64];
    int qp_threshold[64];
    bit qp_threshold_known[64];
    bit err_seen[64];
    logic [15:0] err_cid[64];
    logic [7:0] err_code[64];
    logic [63:0] region_base[64][4];
    logic [31:0] region_length[64][4];
    logic [31:0] region_key[64][4];
    bit region_valid[64][4];
    bit region_known[64][4];
    int idle_timeout;

    // host memory
    int unsigned memory_seed;
    logic [127:0] list_mem[longint unsigned];

    function logic [7:0] memory_byte(longint unsigned addr);
      longint unsigned line;
      line = addr & ~64'hF;
      if (list_mem.exists(line)) begin
        logic [127:0] d;
        d = list_mem[line];
        return d[8 * (addr & 15) +: 8];
      end
      return host_byte(addr, memory_seed);
    endfunction

    // Completion beat k of request (addr, len), other data outside the request
    function logic [511:0] completion_beat(longint unsigned addr, int len, int k, bit poison);
      logic [511:0] beat;
      longint unsigned base;
      base = (addr & ~64'h3F) + 64 * k;
      for (int i = 0; i < 64; i++) begin
        longint unsigned a;
        a = base + i;
        if (a >= addr && a < addr + len)
          beat[8 * i +: 8] = memory_byte(a);
        else if (poison)
          beat[8 * i +: 8] = host_byte(a, memory_seed ^ 32'h5A5A_0F0F);
        else
          beat[8 * i +: 8] = memory_byte(a);
      end
      return beat;
    endfunction

    function void reset();
      for (int q = 0; q < 64; q++) begin
        qp_enable[q] = 0;
        qp_threshold_known[q] = 0;
        err_seen[q] = 0;
        err_cid[q] = 0;
        err_code[q] = 0;
        for (int r = 0; r < 4; r++) begin
          region_valid[q][r] = 0;
          region_known[q][r] = 0;
        end
        qp_items[q].delete();
      end
      idle_timeout = 128;
      items.delete();
      commands.delete();
      list_requests.delete();
      data_requests.delete();
      elem_addr.delete();
      elem_len.delete();
      elem_key.delete();
    endfunction

    function int push_item(int kind, logic [5:0] qp, logic [511:0] header, int beats, int command);
      item_t it;
      it.kind = kind;
      it.qp = qp;
      it.header = header;
      it.ignore = 0;
      it.beats = beats;
      it.elem_first = 0;
      it.elem_count = 0;
      it.total = 0;
      it.abortable = 0;
      it.command = command;
      it.started = 0;
      it.done = 0;
      items.push_back(it);
      qp_items[qp].push_back(items.size() - 1);
      return items.size() - 1;
    endfunction

    function int push_report(logic [511:0] entry, logic [5:0] qp, int code, int index, int command);
      logic [511:0] beat;
      beat = 0;
      beat[7:0] = entry[7:0];
      beat[31:16] = entry[31:16];
      beat[39:32] = code[7:0];
      beat[47:40] = index[7:0];
      err_seen[qp] = 1;
      err_cid[qp] = entry[31:16];
      err_code[qp] = code[7:0];
      return push_item(ITEM_REPORT, qp, beat, 1, command);
    endfunction

    // Split [addr, addr + len) into requests of at most four aligned beats
    function void split_requests(longint unsigned addr, longint unsigned len, int command,
                                 bit is_list, inout int piece);
      while (len > 0) begin
        longint unsigned limit;
        longint unsigned stop;
        request_t r;
        limit = (addr & ~64'h3F) + 256;
        stop = (addr + len < limit) ? addr + len : limit;
        r.addr = addr;
        r.len = int'(stop - addr);
        r.command = command;
        r.piece = piece;
        r.fail = 0;
        if (is_list)
          list_requests.push_back(r);
        else
          data_requests.push_back(r);
        piece++;
        len = len - (stop - addr);
        addr = stop;
      end
    endfunction

    // Outputs and host reads of a data or no-data command
    function void add_command(logic [511:0] entry, logic [5:0] qp, fail_plan_t plan);
      command_t info;
      int c;
      logic [7:0] opcode;
      logic [1:0] direction;
      logic [1:0] psdt;
      logic [63:0] sgl_addr;
      logic [31:0] sgl_len;
      logic [7:0] sgl_id;
      int code;
      int index;
      bit from_list;
      longint unsigned ea[$];
      longint unsigned el[$];
      logic [7:0] eid[$];
      logic [31:0] ekey[$];
      longint unsigned total;
      bit is_inline;
      int first_list;
      int first_data;
      int pieces;

      c = commands.size();
      info.report_item = -1;
      info.first_item = items.size();
      info.plan = plan;
      info.fail_issued = 0;
      info.is_config = 0;
      info.keyed_one = 0;
      info.measure = 0;
      info.accept_cycle = -1;
      info.qp = qp;
      info.data_reads = 0;
      info.data_done = 0;

      opcode = entry[7:0];
      direction = opcode[1:0];
      psdt = entry[15:14];
      sgl_addr = entry[24 * 8 +: 64];
      sgl_len = entry[32 * 8 +: 32];
      sgl_id = entry[39 * 8 +: 8];
      code = 0;
      index = 0;
      from_list = 0;
      total = 0;
      first_list = list_requests.size();
      first_data = data_requests.size();

      // entry checks
      if (!qp_enable[qp])
        code = ERR_DISABLED;
      else if (direction == 2'b00)
        code = 0;
      else if (direction == 2'b11)
        code = ERR_DIRECTION;
      else if (psdt == 2'b00)
        code = ERR_PRP;
      else if (sgl_id[7:4] == 4'h2)
        code = ERR_CHAINED;
      else if (psdt == 2'b11 || (sgl_id != 8'h00 && sgl_id != 8'h30))
        code = ERR_INVALID;
      else if (sgl_id == 8'h30 && (sgl_len == 0 || sgl_len > 256 || sgl_len[3:0] != 0 || sgl_addr[3:0] != 0))
        code = ERR_INVALID;

      if (code != 0) begin
        info.report_item = push_report(entry, qp, code, 0, c);
        commands.push_back(info);
        return;
      end

      if (direction == 2'b00) begin
        void'(push_item(ITEM_NODATA, qp, entry, 1, c));
        commands.push_back(info);
        return;
      end

      // elements
      if (sgl_id == 8'h00) begin
        ea.push_back(sgl_addr);
        el.push_back(sgl_len);
        eid.push_back(8'h00);
      end else begin
        int piece;
        from_list = 1;
        piece = 0;
        split_requests(sgl_addr, sgl_len, c, 1, piece);
        if (plan.target == FAIL_LIST) begin
          int p;
          p = plan.piece < piece ? plan.piece : piece - 1;
          list_requests[first_list + p].fail = 1;
          info.report_item = push_report(entry, qp, ERR_COMPLETION, 0, c);
          commands.push_back(info);
          return;
        end
        for (int j = 0; j < sgl_len / 16; j++) begin
          logic [127:0] d;
          for (int b = 0; b < 16; b++)
            d[8 * b +: 8] = memory_byte(sgl_addr + 16 * j + b);
          ea.push_back(d[63:0]);
          el.push_back(d[95:64]);
          eid.push_back(d[127:120]);
        end
      end
      foreach (el[j])
        total += el[j];
      is_inline = (direction == 2'b01) && (total <= qp_threshold[qp]);

      // element checks in list order
      foreach (ea[j]) begin
        logic [31:0] key;
        key = 0;
        if (eid[j][7:4] == 4'h2 || eid[j][7:4] == 4'h3)
          code = ERR_CHAINED;
        else if (eid[j] != 8'h00 || el[j] == 0)
          code = ERR_INVALID;
        else if (!is_inline) begin
          if (el[j] > 64'hFF_FFFF)
            code = ERR_TOO_LONG;
          else begin
            int hit;
            hit = -1;
            for (int r = 3; r >= 0; r--)
              if (region_valid[qp][r] && {1'b0, region_base[qp][r]} <= {1'b0, ea[j]} &&
                  {1'b0, ea[j]} + el[j] <= {1'b0, region_base[qp][r]} + region_length[qp][r])
                hit = r;
            if (hit < 0)
              code = ERR_REGION;
            else
              key = region_key[qp][hit];
          end
        end
        ekey.push_back(key);
        if (code != 0) begin
          index = from_list ? j : 0;
          break;
        end
      end
      if (code != 0) begin
        info.report_item = push_report(entry, qp, code, index, c);
        commands.push_back(info);
        return;
      end

      if (is_inline) begin
        int piece;
        int it;
        logic [511:0] header;
        piece = 0;
        foreach (ea[j])
          split_requests(ea[j], el[j], c, 0, piece);
        pieces = piece;
        info.data_reads = pieces;
        header = entry;
        header[15:14] = 2'b01;
        header[24 * 8 +: 128] = 0;
        header[32 * 8 +: 32] = total[31:0];
        header[39 * 8 +: 8] = 8'h01;
        it = push_item(ITEM_INLINE, qp, header, 1 + int'((total + 63) / 64), c);
        items[it].elem_first = elem_addr.size();
        items[it].elem_count = ea.size();
        items[it].total = total;
        foreach (ea[j]) begin
          elem_addr.push_back(ea[j]);
          elem_len.push_back(el[j]);
          elem_key.push_back(0);
        end
        if (plan.target == FAIL_DATA) begin
          int p;
          p = plan.piece < pieces ? plan.piece : pieces - 1;
          data_requests[first_data + p].fail = 1;
          // Only a command that can hold every tag may start before all its data is in
          if (pieces >= NUM_TAGS) begin
            items[it].abortable = 1;
            // Its other pieces are not held, since the capsule must stream them to reach the failing one
            info.plan.delay_others = 0;
          end else begin
            void'(items.pop_back());
            void'(qp_items[qp].pop_back());
          end
          info.report_item = push_report(entry, qp, ERR_COMPLETION, 0, c);
        end
        commands.push_back(info);
        return;
      end

      // keyed
      if (ea.size() == 1) begin
        logic [511:0] header;
        header = entry;
        header[15:14] = 2'b01;
        header[24 * 8 +: 128] = keyed_descriptor(ea[0], el[0], ekey[0]);
        void'(push_item(ITEM_KEYED_ONE, qp, header, 1, c));
        info.keyed_one = 1;
      end else begin
        logic [511:0] header;
        int it;
        header = entry;
        header[15:14] = 2'b01;
        header[24 * 8 +: 128] = 0;
        header[32 * 8 +: 32] = 16 * ea.size();
        header[39 * 8 +: 8] = 8'h31;
        it = push_item(ITEM_KEYED_LIST, qp, header, 1 + (ea.size() + 3) / 4, c);
        items[it].elem_first = elem_addr.size();
        items[it].elem_count = ea.size();
        foreach (ea[j]) begin
          elem_addr.push_back(ea[j]);
          elem_len.push_back(el[j]);
          elem_key.push_back(ekey[j]);
        end
      end
      commands.push_back(info);
    endfunction

    function logic [191:0] context_payload(logic [5:0] qp);
      logic [191:0] p;
      p = 0;
      p[0] = qp_enable[qp];
      p[16 +: 16] = qp_threshold[qp][15:0];
      if (err_seen[qp]) begin
        p[64 +: 16] = err_cid[qp];
        p[80 +: 8] = err_code[qp];
        p[88] = 1'b1;
      end
      return p;
    endfunction

    function logic [191:0] region_payload(logic [5:0] qp, int r);
      logic [191:0] p;
      p = 0;
      p[63:0] = region_base[qp][r];
      p[95:64] = region_length[qp][r];
      p[127:96] = region_key[qp][r];
      p[128] = region_valid[qp][r];
      return p;
    endfunction

    // Apply a configuration packet and predict its response
    function void add_config(logic [511:0] packet, logic [5:0] qp);
      command_t info;
      logic [7:0] op;
      logic [191:0] payload;
      logic [63:0] ignore;
      logic [511:0] beat;
      bit refused;
      int r;
      int it;

      info.report_item = -1;
      info.first_item = items.size();
      info.plan = '{FAIL_NONE, 0, 0, 0};
      info.fail_issued = 0;
      info.is_config = 1;
      info.keyed_one = 0;
      info.measure = 0;
      info.accept_cycle = -1;
      info.qp = qp;
      info.data_reads = 0;
      info.data_done = 0;

      op = packet[15:8];
      r = int'(packet[33:32]);
      refused = 0;
      payload = 0;
      ignore = 0;
      case (op)
        8'h00: begin
          payload = context_payload(qp);
          if (!qp_threshold_known[qp])
            ignore[11:10] = 2'b11;
        end
        8'h01: begin
          if (packet[80 +: 16] > 4096)
            refused = 1;
          else begin
            qp_enable[qp] = packet[64];
            qp_threshold[qp] = int'(packet[80 +: 16]);
            qp_threshold_known[qp] = 1;
            err_seen[qp] = 0;
            payload = context_payload(qp);
          end
        end
        8'h02: begin
          payload = region_payload(qp, r);
          if (!region_known[qp][r])
            ignore[23:8] = 16'hFFFF;
        end
        8'h03: begin
          region_base[qp][r] = packet[64 +: 64];
          region_length[qp][r] = packet[128 +: 32];
          region_key[qp][r] = packet[160 +: 32];
          region_valid[qp][r] = packet[192];
          region_known[qp][r] = 1;
          payload = region_payload(qp, r);
        end
        8'h04:
          payload[15:0] = idle_timeout[15:0];
        8'h05: begin
          if (packet[64 +: 16] == 0)
            refused = 1;
          else begin
            idle_timeout = int'(packet[64 +: 16]);
            payload[15:0] = idle_timeout[15:0];
          end
        end
        default:
          refused = 1;
      endcase

      beat = 0;
      beat[7:0] = 8'h7F;
      beat[15:8] = op;
      beat[31:16] = packet[31:16];
      beat[32] = refused;
      if (!refused)
        beat[64 +: 192] = payload;
      else
        ignore = 0;
      it = push_item(ITEM_RESPONSE, qp, beat, 1, commands.size());
      items[it].ignore = ignore;
      commands.push_back(info);
    endfunction

    // Expected beat k of an item
    function void item_beat(int it, int k, output logic [511:0] data, output logic [63:0] keep,
                            output logic last, output logic [1:0] user);
      item_t x;
      x = items[it];
      data = 0;
      keep = '1;
      last = (k == x.beats - 1);
      case (x.kind)
        ITEM_RESPONSE: user = 2'd1;
        ITEM_REPORT: user = 2'd2;
        default: user = 2'd0;
      endcase
      if (k == 0) begin
        data = x.header;
        return;
      end
      if (x.kind == ITEM_INLINE) begin
        longint offset;
        longint base;
        int e;
        int n;
        offset = 64 * (k - 1);
        n = (x.total - offset) < 64 ? int'(x.total - offset) : 64;
        keep = 0;
        e = x.elem_first;
        base = 0;
        while (base + elem_len[e] <= offset) begin
          base += elem_len[e];
          e++;
        end
        for (int i = 0; i < n; i++) begin
          longint pos;
          pos = offset + i;
          while (pos >= base + elem_len[e]) begin
            base += elem_len[e];
            e++;
          end
          data[8 * i +: 8] = memory_byte(elem_addr[e] + (pos - base));
          keep[i] = 1;
        end
      end else if (x.kind == ITEM_KEYED_LIST) begin
        keep = 0;
        for (int s = 0; s < 4; s++) begin
          int j;
          j = 4 * (k - 1) + s;
          if (j < x.elem_count) begin
            data[128 * s +: 128] = keyed_descriptor(elem_addr[x.elem_first + j], elem_len[x.elem_first + j],
                                                    elem_key[x.elem_first + j]);
            keep[16 * s +: 16] = 16'hFFFF;
          end
        end
      end
    endfunction

    // Match a read request against the expected ones of its stream. A failed command's later pieces
    // are optional, so they are passed over, but only on the way to a match. The list and data
    // streams have no order between them, and a read of the other stream must leave them in place.
    function bit take_request(bit is_list, longint unsigned addr, int len, output request_t r);
      int count;
      count = is_list ? list_requests.size() : data_requests.size();
      for (int i = 0; i < count; i++) begin
        request_t next;
        next = is_list ? list_requests[i] : data_requests[i];
        if (next.addr == addr && next.len == len) begin
          r = next;
          for (int j = 0; j <= i; j++)
            if (is_list)
              void'(list_requests.pop_front());
            else
              void'(data_requests.pop_front());
          return 1;
        end
        if (!commands[next.command].fail_issued || next.fail)
          return 0;
      end
      return 0;
    endfunction

  endclass

endpackage
