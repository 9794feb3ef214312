// Driver, host model, scoreboard and stimulus of quinault_sqp_tb
package sqp_tb_bench_pkg;
  import sqp_tb_pkg::*;

  class sqp_bench;

    sqp_model model;

    // run options
    real period_ns;
    string test_name;
    int seed;
    bit trace;

    // traffic settings, changed by the tests
    int cmd_gap_pct;
    int cap_ready_pct;
    int rdreq_ready_pct;
    int db_ready_pct;
    int latency_min;
    int latency_max;
    bit cpl_shuffle;
    bit poison;
    bit list_aligned;
    bit check_idle_low;
    bit check_idle_high;
    longint watchdog_cycles;
    longint watchdog_start;
    int idle_values[$] = '{128, 40, 9, 300};
    int random_qps[$] = '{0, 1, 7, 33, 62, 63};
    int random_thresholds[$] = '{4096, 1024, 512, 0, 4096, 256};

    longint cycle;
    int errors;
    longint unsigned rng_state;

    // host memory placement
    longint unsigned list_cursor;
    longint unsigned data_cursor;

    // regions that setup_qp placed across a 4 GiB boundary
    int cross_pct;
    bit region_crossing[64][4];
    longint unsigned region_start[64][4];
    longint unsigned region_size[64][4];

    // command driver
    logic [511:0] drive_data[$];
    logic [5:0] drive_dest[$];
    int drive_command[$];
    int presented_command;

    // host read engine
    bit tag_busy[NUM_TAGS];
    longint unsigned tag_addr[NUM_TAGS];
    int tag_len[NUM_TAGS];
    int tag_beats[NUM_TAGS];
    int tag_sent[NUM_TAGS];
    longint tag_due[NUM_TAGS];
    int tag_fail_beat[NUM_TAGS];
    int tag_command[NUM_TAGS];
    bit tag_list[NUM_TAGS];
    bit tag_parked[NUM_TAGS];
    longint tag_parked_since[NUM_TAGS];
    int park_limit;
    int stale_pending;
    int rdreq_grant;
    bit cpl_stalled;
    int stale_tag;
    logic [511:0] stale_data;
    bit stale_driven;
    longint stale_taken_cycle;
    int requests_seen;
    int last_request_tag;
    int lists_seen;
    int failures_injected;

    // output scoreboard
    int current_item;
    int current_beat;
    int items_low_water;
    int max_started_item;
    int good_capsules[64];
    int aborted_capsules;
    int abort_qp;
    int abort_good_before;
    bit item_mismatch[int];
    longint last_capsule_cycle[64];
    longint last_capsule_start[64];
    longint item_start_cycle;
    longint output_beats;
    longint capsule_beats;
    int capsules_seen;
    int reports_seen;
    int responses_seen;

    // doorbell checker
    int db_sum[64];
    int db_order[$];
    int db_counts[$];
    int db_good[$];
    longint db_cycles[$];
    int doorbells_seen;
    longint db_max_delay;
    longint db_min_delay;

    // output held low once a queue pair has sent hold_after capsules
    int hold_qp;
    int hold_after;
    bit cap_hold;
    longint hold_start_cycle;
    longint hold_offer_cycle;

    // start cycles of the capsules of one queue pair
    int log_qp;
    longint start_log[$];

    // port history for the stability checks
    bit prev_cap_stall;
    logic [511:0] prev_cap_tdata;
    logic [63:0] prev_cap_tkeep;
    logic [8:0] prev_cap_side;
    bit prev_rdreq_stall;
    logic [77:0] prev_rdreq;
    bit prev_db_stall;
    logic [9:0] prev_db;
    bit prev_db_valid;

    // reset tracking
    int reset_request;
    longint reset_release_cycle;
    int low_cycles;
    int high_cycles;
    bit ignore_outputs;
    bit cmd_ready_seen;
    bit cap_loaded;

    // figures
    longint window_start;
    longint window_length;
    longint window_beats;
    longint window_cpl_beats;
    bit window_open;
    bit window_closed;
    longint latency_max_seen;
    longint cpl_busy_cycles;

    // sampled outputs and driven inputs
    logic rst_n;
    logic cmd_tvalid;
    logic cmd_tready;
    logic [511:0] cmd_tdata;
    logic [5:0] cmd_tdest;
    logic rdreq_valid;
    logic rdreq_ready;
    logic [63:0] rdreq_addr;
    logic [8:0] rdreq_len;
    logic [4:0] rdreq_tag;
    logic cpl_valid;
    logic cpl_ready;
    logic [511:0] cpl_data;
    logic [4:0] cpl_tag;
    logic cpl_last;
    logic cpl_err;
    logic cap_tvalid;
    logic cap_tready;
    logic [511:0] cap_tdata;
    logic [63:0] cap_tkeep;
    logic cap_tlast;
    logic [5:0] cap_tdest;
    logic [1:0] cap_tuser;
    logic db_valid;
    logic db_ready;
    logic [5:0] db_qp;
    logic [3:0] db_count;

    function new();
      model = new();
      cycle = 0;
      errors = 0;
      window_cpl_beats = 0;
      rst_n = 0;
      cmd_tvalid = 0;
      cmd_tdata = 0;
      cmd_tdest = 0;
      rdreq_ready = 0;
      cpl_valid = 0;
      cpl_data = 0;
      cpl_tag = 0;
      cpl_last = 0;
      cpl_err = 0;
      cap_tready = 0;
      db_ready = 0;
      reset_request = 10;
      low_cycles = 0;
      high_cycles = 0;
      ignore_outputs = 1;
      cmd_ready_seen = 0;
      cap_loaded = 0;
      trace = $test$plusargs("trace");
      cpl_stalled = 0;
      requests_seen = 0;
      lists_seen = 0;
      failures_injected = 0;
      output_beats = 0;
      capsule_beats = 0;
      capsules_seen = 0;
      reports_seen = 0;
      responses_seen = 0;
      aborted_capsules = 0;
      abort_qp = -1;
      abort_good_before = 0;
      log_qp = -1;
      doorbells_seen = 0;
      db_max_delay = 0;
      db_min_delay = 64'h7FFF_FFFF;
      prev_db_valid = 0;
      prev_cap_stall = 0;
      prev_rdreq_stall = 0;
      prev_db_stall = 0;
      window_open = 0;
      window_closed = 0;
      window_beats = 0;
      window_start = 0;
      window_length = 0;
      latency_max_seen = 0;
      cpl_busy_cycles = 0;
      watchdog_start = 0;
      defaults();
      model.memory_seed = 32'h1234_5678;
      flush_bench();
      list_cursor = 64'h0000_7F00_0000_0000;
      data_cursor = 64'h0000_0000_1000_0000;
    endfunction

    // Traffic settings that the tests change, as each test of a run finds them
    function void defaults();
      cmd_gap_pct = 0;
      cap_ready_pct = 100;
      rdreq_ready_pct = 100;
      db_ready_pct = 100;
      latency_min = 128;
      latency_max = 128;
      cpl_shuffle = 0;
      poison = 1;
      list_aligned = 0;
      check_idle_low = 0;
      check_idle_high = 0;
      watchdog_cycles = 200000;
      stale_pending = 0;
      rdreq_grant = -1;
      park_limit = 2000;
      cross_pct = 0;
      foreach (region_crossing[q, r])
        region_crossing[q][r] = 0;
    endfunction

    function longint unsigned random64();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state;
    endfunction

    function int random_below(int n);
      if (n <= 1)
        return 0;
      return int'(random64() % longint'(n));
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit chance(int pct);
      return random_below(100) < pct;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void push_beat(logic [511:0] data, logic [5:0] dest, int command);
      drive_data.push_back(data);
      drive_dest.push_back(dest);
      drive_command.push_back(command);
    endfunction

    function int send_command(logic [511:0] entry, int qp, fail_plan_t plan);
      int c;
      c = model.commands.size();
      model.add_command(entry, qp[5:0], plan);
      push_beat(entry, qp[5:0], c);
      return c;
    endfunction

    function int send_config(logic [511:0] packet, int qp);
      int c;
      c = model.commands.size();
      model.add_config(packet, qp[5:0]);
      push_beat(packet, qp[5:0], c);
      return c;
    endfunction

    function fail_plan_t no_fail();
      return '{FAIL_NONE, 0, 0, 0};
    endfunction

    function void accept_request();
      longint unsigned addr;
      int len;
      int tag;
      request_t r;
      bit is_list;

      addr = rdreq_addr;
      len = int'(rdreq_len);
      tag = int'(rdreq_tag);
      requests_seen++;

      if (len < 1 || len > 256)
        fail($sformatf("read request length %0d at 0x%0h", len, addr));
      if (beats_of(addr, len) > 4)
        fail($sformatf("read request 0x%0h+%0d covers %0d beats", addr, len, beats_of(addr, len)));
      if (tag >= NUM_TAGS) begin
        fail($sformatf("read request tag %0d", tag));
        return;
      end
      if (tag_busy[tag])
        fail($sformatf("read request reuses outstanding tag %0d", tag));

      is_list = 1;
      if (!model.take_request(1, addr, len, r)) begin
        is_list = 0;
        if (!model.take_request(0, addr, len, r)) begin
          string next_list;
          string next_data;
          next_list = "none";
          next_data = "none";
          if (model.list_requests.size() > 0)
            next_list = $sformatf("0x%0h+%0d", model.list_requests[0].addr, model.list_requests[0].len);
          if (model.data_requests.size() > 0)
            next_data = $sformatf("0x%0h+%0d", model.data_requests[0].addr, model.data_requests[0].len);
          fail($sformatf("unexpected read request 0x%0h+%0d tag %0d (next list %s, next data %s)", addr, len, tag,
                         next_list, next_data));
          r.command = -1;
          r.fail = 0;
        end
      end
      if (is_list)
        lists_seen++;
      if (trace)
        $display("%0d rdreq tag %0d 0x%0h+%0d command %0d piece %0d%s%s", cycle, tag, addr, len, r.command, r.piece,
                 is_list ? " list" : "", r.fail ? " fail" : "");

      last_request_tag = tag;
      tag_busy[tag] = 1;
      tag_addr[tag] = addr;
      tag_len[tag] = len;
      tag_beats[tag] = beats_of(addr, len);
      tag_sent[tag] = 0;
      tag_due[tag] = cycle + random_range(latency_min, latency_max);
      tag_fail_beat[tag] = -1;
      tag_parked[tag] = 0;
      tag_command[tag] = r.command;
      tag_list[tag] = is_list;
      if (r.command >= 0) begin
        fail_plan_t plan;
        plan = model.commands[r.command].plan;
        if (r.fail) begin
          tag_fail_beat[tag] = plan.beat < tag_beats[tag] ? plan.beat : tag_beats[tag] - 1;
          model.commands[r.command].fail_issued = 1;
          failures_injected++;
        end else if (plan.delay_others && plan.target == (is_list ? FAIL_LIST : FAIL_DATA)) begin
          tag_parked[tag] = 1;
          tag_parked_since[tag] = cycle;
        end
      end
    endfunction

    function void plan_completion();
      int pick;
      int eligible[$];
      longint best;

      cpl_valid = 0;
      cpl_err = 0;
      cpl_last = 0;
      cpl_tag = 0;
      pick = -1;

      // old beat for a chosen tag, sent whatever the tag's state
      if (stale_tag >= 0) begin
        cpl_valid = 1;
        cpl_tag = stale_tag[4:0];
        cpl_last = 1;
        cpl_data = stale_data;
        stale_tag = -1;
        stale_driven = 1;
        return;
      end

      // A held piece is let go after park_limit cycles so that a design that waits for it does not hang the run
      for (int t = 0; t < NUM_TAGS; t++)
        if (tag_busy[t] && tag_parked[t] && cycle - tag_parked_since[t] > park_limit) begin
          fail($sformatf("no report of command %0d within %0d cycles while its other completions were held",
                         tag_command[t], park_limit));
          release_parked(tag_command[t]);
        end
      for (int t = 0; t < NUM_TAGS; t++)
        if (tag_busy[t] && !tag_parked[t] && tag_due[t] <= cycle + 1)
          eligible.push_back(t);

      if (eligible.size() == 0 && stale_pending > 0 && !rdreq_valid) begin
        int t;
        t = random_below(NUM_TAGS);
        if (!tag_busy[t]) begin
          cpl_valid = 1;
          cpl_tag = t[4:0];
          cpl_last = random_below(2);
          cpl_err = random_below(2);
          cpl_data = {8{random64()}};
          stale_pending--;
        end
        return;
      end
      if (eligible.size() == 0)
        return;

      if (cpl_shuffle)
        pick = eligible[random_below(eligible.size())];
      else begin
        best = 64'h7FFF_FFFF_FFFF_FFFF;
        foreach (eligible[i])
          if (tag_due[eligible[i]] < best) begin
            best = tag_due[eligible[i]];
            pick = eligible[i];
          end
      end

      cpl_valid = 1;
      cpl_tag = pick[4:0];
      if (tag_fail_beat[pick] == tag_sent[pick]) begin
        cpl_err = 1;
        cpl_last = random_below(2);
        cpl_data = {8{random64()}};
      end else begin
        cpl_last = (tag_sent[pick] == tag_beats[pick] - 1);
        cpl_data = model.completion_beat(tag_addr[pick], tag_len[pick], tag_sent[pick], poison);
      end
    endfunction

    function void completion_taken();
      int t;
      t = int'(cpl_tag);
      if (!tag_busy[t])
        return;
      tag_sent[t]++;
      tag_due[t] = cycle + 1;
      if (cpl_err || tag_sent[t] == tag_beats[t]) begin
        tag_busy[t] = 0;
        if (!cpl_err && !tag_list[t] && tag_command[t] >= 0)
          model.commands[tag_command[t]].data_done++;
      end
    endfunction

    function void release_parked(int command);
      for (int t = 0; t < NUM_TAGS; t++)
        if (tag_busy[t] && tag_parked[t] && tag_command[t] == command) begin
          tag_parked[t] = 0;
          tag_due[t] = cycle + random_range(2, 12);
        end
    endfunction

    function string beat_text(logic [511:0] data, logic [63:0] keep, logic last, logic [5:0] dest,
                              logic [1:0] user);
      return $sformatf("dest %0d user %0d last %0d keep %h data %h", dest, user, last, keep, data);
    endfunction

    function void item_finished(int it);
      model.items[it].done = 1;
      void'(model.qp_items[model.items[it].qp].pop_front());
      if (model.items[it].kind == ITEM_REPORT)
        release_parked(model.items[it].command);
      while (items_low_water < model.items.size() && model.items[items_low_water].done)
        items_low_water++;
    endfunction

    function bit first_beat_matches(int it);
      logic [511:0] data;
      logic [63:0] keep;
      logic last;
      logic [1:0] user;
      logic [511:0] mask;
      model.item_beat(it, 0, data, keep, last, user);
      for (int i = 0; i < 64; i++)
        mask[8 * i +: 8] = model.items[it].ignore[i] ? 8'h00 : 8'hFF;
      return ((cap_tdata ^ data) & mask) == 0 && cap_tuser == user;
    endfunction

    function void output_beat();
      logic [511:0] data;
      logic [63:0] keep;
      logic last;
      logic [1:0] user;
      logic [63:0] ignore;
      logic [511:0] mask;
      int q;
      int it;

      output_beats++;
      if (cap_tuser == 2'd0)
        capsule_beats++;
      q = int'(cap_tdest);

      // first beat of an item
      if (current_item < 0) begin
        if (model.qp_items[q].size() == 0) begin
          fail($sformatf("output beat with nothing expected: %s",
                         beat_text(cap_tdata, cap_tkeep, cap_tlast, cap_tdest, cap_tuser)));
          return;
        end
        it = model.qp_items[q][0];
        if (model.items[it].abortable && cap_tuser == 2'd2) begin
          item_finished(it);
          it = model.qp_items[q][0];
        end
        current_item = it;
        current_beat = 0;
        item_start_cycle = cycle;
        model.items[it].started = 1;
        if (it > max_started_item)
          max_started_item = it;
        if (model.items[it].kind == ITEM_RESPONSE) begin
          if (items_low_water < it)
            fail($sformatf("response of queue pair %0d left ahead of item %0d of an earlier command", q,
                           items_low_water));
          if (max_started_item > it)
            fail($sformatf("response of queue pair %0d left after output of a later command", q));
        end
        if (model.commands[model.items[it].command].measure) begin
          longint latency;
          latency = cycle - model.commands[model.items[it].command].accept_cycle;
          if (model.items[it].kind == ITEM_KEYED_ONE && latency > latency_max_seen)
            latency_max_seen = latency;
          if (latency > 8)
            fail($sformatf("item %0d of queue pair %0d left %0d cycles after its entry", it, q, latency));
        end
        if (model.items[it].kind == ITEM_INLINE) begin
          command_t info;
          info = model.commands[model.items[it].command];
          if (info.data_reads < NUM_TAGS && info.data_done < info.data_reads)
            fail($sformatf("item %0d of queue pair %0d started with %0d of its %0d reads complete, but only a command of %0d or more reads may start before all its data has arrived",
                           it, q, info.data_done, info.data_reads, NUM_TAGS));
        end
        if (!first_beat_matches(it))
          for (int n = 1; n < model.qp_items[q].size(); n++)
            if (first_beat_matches(model.qp_items[q][n])) begin
              fail($sformatf("item %0d (command %0d) of queue pair %0d left ahead of item %0d (command %0d), out of its queue pair's order",
                             model.qp_items[q][n], model.items[model.qp_items[q][n]].command, q, it,
                             model.items[it].command));
              break;
            end
      end else if (int'(cap_tdest) != int'(model.items[current_item].qp)) begin
        fail($sformatf("beat of queue pair %0d inside an item of queue pair %0d", q, model.items[current_item].qp));
        return;
      end

      it = current_item;
      if (model.items[it].abortable && current_beat > 0 && cap_tuser == 2'd3) begin
        if (!cap_tlast || cap_tkeep != 0 || cap_tdata != 0)
          fail($sformatf("abort beat malformed: %s", beat_text(cap_tdata, cap_tkeep, cap_tlast, cap_tdest, cap_tuser)));
        aborted_capsules++;
        abort_qp = q;
        abort_good_before = good_capsules[q];
        item_finished(it);
        current_item = -1;
        return;
      end

      model.item_beat(it, current_beat, data, keep, last, user);
      ignore = (current_beat == 0) ? model.items[it].ignore : 64'h0;
      for (int i = 0; i < 64; i++)
        mask[8 * i +: 8] = ignore[i] ? 8'h00 : 8'hFF;
      if (((cap_tdata ^ data) & mask) != 0 || cap_tkeep != keep || cap_tlast != last || cap_tuser != user) begin
        item_mismatch[it] = 1;
        fail($sformatf("item %0d beat %0d mismatch\n  seen     %s\n  expected %s", it, current_beat,
                       beat_text(cap_tdata, cap_tkeep, cap_tlast, cap_tdest, cap_tuser),
                       beat_text(data, keep, last, model.items[it].qp, user)));
      end
      current_beat++;
      if (cap_tlast || current_beat >= model.items[it].beats) begin
        case (model.items[it].kind)
          ITEM_REPORT: reports_seen++;
          ITEM_RESPONSE: responses_seen++;
          default: begin
            capsules_seen++;
            good_capsules[q]++;
            last_capsule_cycle[q] = cycle;
            last_capsule_start[q] = item_start_cycle;
            if (q == log_qp)
              start_log.push_back(item_start_cycle);
            if (q == hold_qp && good_capsules[q] == hold_after) begin
              cap_hold = 1;
              hold_start_cycle = cycle;
            end
          end
        endcase
        item_finished(it);
        current_item = -1;
      end
    endfunction

    function void doorbell_taken();
      int q;
      int n;
      q = int'(db_qp);
      n = int'(db_count);
      doorbells_seen++;
      if (n < 1 || n > 8)
        fail($sformatf("doorbell of queue pair %0d with count %0d", q, n));
      if (db_sum[q] + n > good_capsules[q])
        fail($sformatf("doorbell of queue pair %0d announces %0d, only %0d capsules accepted", q, db_sum[q] + n,
                       good_capsules[q]));
      db_sum[q] += n;
      db_order.push_back(q);
      db_counts.push_back(n);
      db_good.push_back(good_capsules[q]);
      db_cycles.push_back(cycle);
    endfunction

    function void doorbell_raised();
      int q;
      longint delay;
      q = int'(db_qp);
      if (int'(db_count) == 8 || good_capsules[q] == 0)
        return;
      delay = cycle - last_capsule_cycle[q];
      if (check_idle_high && delay > db_max_delay)
        db_max_delay = delay;
      if (check_idle_low && cycle - last_capsule_start[q] < db_min_delay)
        db_min_delay = cycle - last_capsule_start[q];
      if (check_idle_low && cycle - last_capsule_start[q] < model.idle_timeout - 8)
        fail($sformatf("idle doorbell of queue pair %0d only %0d cycles after its last capsule started (T %0d)", q,
                       cycle - last_capsule_start[q], model.idle_timeout));
      if (check_idle_high && delay > 2 * model.idle_timeout + 17)
        fail($sformatf("idle doorbell of queue pair %0d %0d cycles after its last capsule (T %0d)", q, delay,
                       model.idle_timeout));
    endfunction

    function void flush_bench();
      drive_data.delete();
      drive_dest.delete();
      drive_command.delete();
      presented_command = -1;
      model.reset();
      for (int t = 0; t < NUM_TAGS; t++) begin
        tag_busy[t] = 0;
        tag_parked[t] = 0;
      end
      for (int q = 0; q < 64; q++) begin
        good_capsules[q] = 0;
        db_sum[q] = 0;
        last_capsule_cycle[q] = 0;
        last_capsule_start[q] = 0;
      end
      current_item = -1;
      current_beat = 0;
      items_low_water = 0;
      max_started_item = -1;
      item_mismatch.delete();
      hold_qp = -1;
      cap_hold = 0;
      stale_tag = -1;
      stale_driven = 0;
    endfunction

    function void on_edge();
      bit cap_fire;
      bit rdreq_fire;
      bit db_fire;

      cycle++;
      if (cycle - watchdog_start > watchdog_cycles) begin
        $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
        dump_state();
        $display("BENCH FAIL");
        $finish;
      end

      // reset
      if (!rst_n) begin
        if (low_cycles == 0)
          flush_bench();
        low_cycles++;
        high_cycles = 0;
        ignore_outputs = 1;
        if (low_cycles >= 4 && (cmd_tready || cpl_ready || cap_tvalid || rdreq_valid || db_valid))
          fail("a port is active while the reset is asserted");
        prev_cap_stall = 0;
        prev_rdreq_stall = 0;
        prev_db_stall = 0;
        prev_db_valid = 0;
        cpl_stalled = 0;
        cap_loaded = 0;
        return;
      end
      if (high_cycles == 0 && low_cycles > 0) begin
        ignore_outputs = 0;
        reset_release_cycle = cycle - 1;
        cmd_ready_seen = 0;
      end
      low_cycles = 0;
      high_cycles++;
      if (high_cycles == 1 && (cmd_tready || cpl_ready))
        fail("ready raised in the first cycle after reset");
      if (cmd_tready)
        cmd_ready_seen = 1;
      if (high_cycles == 5 && !cmd_ready_seen)
        fail("cmd_tready not raised within 4 cycles of reset");
      if (high_cycles >= 5 && !cpl_ready)
        fail("cpl_ready low out of reset");

      // The cap_* sideband keeps its reset value until the first beat after a reset
      if (cap_tvalid)
        cap_loaded = 1;
      else if (!cap_loaded && {cap_tkeep, cap_tlast, cap_tdest, cap_tuser} != 0)
        fail($sformatf("cap_* sideband not at its reset value before the first beat: keep %h last %0d dest %0d user %0d",
                       cap_tkeep, cap_tlast, cap_tdest, cap_tuser));

      if (cap_tvalid && cap_tready)
        window_beats += window_open;
      if (cpl_valid && cpl_ready)
        window_cpl_beats += window_open;
      if (window_open && cycle >= window_start + window_length) begin
        window_open = 0;
        window_closed = 1;
      end

      // command handshake
      if (cmd_tvalid && cmd_tready) begin
        if (trace)
          $display("%0d cmd command %0d dest %0d opcode %h", cycle, presented_command, cmd_tdest, cmd_tdata[7:0]);
        if (presented_command >= 0)
          model.commands[presented_command].accept_cycle = cycle;
        void'(drive_data.pop_front());
        void'(drive_dest.pop_front());
        void'(drive_command.pop_front());
        presented_command = -1;
      end

      // stability of outputs under back-pressure
      if (prev_cap_stall && (!cap_tvalid || cap_tdata != prev_cap_tdata || cap_tkeep != prev_cap_tkeep ||
                             {cap_tlast, cap_tdest, cap_tuser} != prev_cap_side))
        fail("cap_* changed while stalled");
      if (prev_rdreq_stall && (!rdreq_valid || {rdreq_addr, rdreq_len, rdreq_tag} != prev_rdreq))
        fail("rdreq_* changed while stalled");
      if (prev_db_stall && (!db_valid || {db_qp, db_count} != prev_db))
        fail("db_* changed while stalled");
      prev_cap_stall = cap_tvalid && !cap_tready;
      prev_cap_tdata = cap_tdata;
      prev_cap_tkeep = cap_tkeep;
      prev_cap_side = {cap_tlast, cap_tdest, cap_tuser};
      prev_rdreq_stall = rdreq_valid && !rdreq_ready;
      prev_rdreq = {rdreq_addr, rdreq_len, rdreq_tag};
      prev_db_stall = db_valid && !db_ready;
      prev_db = {db_qp, db_count};

      cap_fire = cap_tvalid && cap_tready;
      rdreq_fire = rdreq_valid && rdreq_ready;
      if (rdreq_fire && rdreq_grant > 0)
        rdreq_grant--;
      db_fire = db_valid && db_ready;

      if (ignore_outputs)
        return;

      if (cap_hold && hold_offer_cycle < 0 && cap_tvalid && int'(cap_tdest) == hold_qp)
        hold_offer_cycle = cycle;
      if (db_valid && !prev_db_valid)
        doorbell_raised();
      prev_db_valid = db_valid && !db_fire;
      if (db_fire)
        doorbell_taken();
      if (trace && db_fire)
        $display("%0d db qp %0d count %0d", cycle, db_qp, db_count);
      if (trace && cpl_valid && cpl_ready)
        $display("%0d cpl tag %0d last %0d err %0d", cycle, cpl_tag, cpl_last, cpl_err);
      if (trace && cap_fire)
        $display("%0d cap dest %0d user %0d last %0d keep %h", cycle, cap_tdest, cap_tuser, cap_tlast, cap_tkeep);
      cpl_stalled = cpl_valid && !cpl_ready;
      if (cpl_valid && cpl_ready && stale_driven) begin
        stale_driven = 0;
        stale_taken_cycle = cycle;
      end
      if (cpl_valid && cpl_ready)
        completion_taken();
      if (cpl_valid)
        cpl_busy_cycles++;
      if (rdreq_fire)
        accept_request();
      if (cap_fire)
        output_beat();

    endfunction

    function void drive_inputs();
      if (reset_request > 0) begin
        rst_n = 0;
        reset_request--;
      end else
        rst_n = 1;

      if (!cmd_tvalid || presented_command < 0 || !rst_n) begin
        cmd_tvalid = 0;
        presented_command = -1;
        if (rst_n && drive_data.size() > 0 && !chance(cmd_gap_pct)) begin
          cmd_tvalid = 1;
          cmd_tdata = drive_data[0];
          cmd_tdest = drive_dest[0];
          presented_command = drive_command[0];
        end
      end

      cap_tready = chance(cap_ready_pct) && !cap_hold;
      rdreq_ready = (rdreq_grant >= 0) ? (rdreq_grant > 0) : chance(rdreq_ready_pct);
      db_ready = chance(db_ready_pct);

      if (!cpl_stalled || !rst_n)
        plan_completion();
    endfunction

    function logic [511:0] make_entry(int opcode, int psdt, longint unsigned addr, longint unsigned len, int sgl_id);
      logic [511:0] e;
      for (int i = 0; i < 8; i++)
        e[64 * i +: 64] = random64();
      e[7:0] = opcode[7:0];
      e[15:8] = {psdt[1:0], 4'b0000, e[9:8]};
      e[24 * 8 +: 64] = addr;
      e[32 * 8 +: 32] = len[31:0];
      e[36 * 8 +: 24] = 0;
      e[39 * 8 +: 8] = sgl_id[7:0];
      return e;
    endfunction

    function logic [511:0] write_entry(longint unsigned addr, longint unsigned len);
      return make_entry(8'h01, 2'b01, addr, len, 8'h00);
    endfunction

    function logic [511:0] read_entry(longint unsigned addr, longint unsigned len);
      return make_entry(8'h02, 2'b01, addr, len, 8'h00);
    endfunction

    function logic [511:0] config_packet(logic [7:0] op, logic [1:0] region, logic [191:0] payload);
      logic [511:0] p;
      p = 0;
      p[7:0] = 8'h7F;
      p[15:8] = op;
      p[31:16] = random64();
      p[33:32] = region;
      p[64 +: 192] = payload;
      return p;
    endfunction

    function void config_qp(int qp, bit enable, int threshold);
      logic [191:0] p;
      p = 0;
      p[0] = enable;
      p[16 +: 16] = threshold[15:0];
      void'(send_config(config_packet(8'h01, 0, p), qp));
    endfunction

    function void config_region(int qp, int r, longint unsigned base, longint unsigned len,
                                logic [31:0] key, bit valid);
      logic [191:0] p;
      p = 0;
      p[63:0] = base;
      p[95:64] = len[31:0];
      p[127:96] = key;
      p[128] = valid;
      void'(send_config(config_packet(8'h03, r[1:0], p), qp));
    endfunction

    function void config_timeout(int qp, int t);
      logic [191:0] p;
      p = 0;
      p[15:0] = t[15:0];
      void'(send_config(config_packet(8'h05, 0, p), qp));
    endfunction

    function void read_config(int qp, logic [7:0] op, int r);
      void'(send_config(config_packet(op, r[1:0], 0), qp));
    endfunction

    function longint unsigned place_list(longint unsigned addr[$], longint unsigned len[$], logic [7:0] id[$],
                                         int offset = -1);
      longint unsigned base;
      base = list_cursor + (list_aligned ? 0 : 16 * random_below(12));
      if (offset >= 0)
        base = list_cursor + offset;
      list_cursor = (base + 16 * addr.size() + 255) & ~64'hFF;
      foreach (addr[j])
        model.list_mem[base + 16 * j] = {id[j], 24'h0, len[j][31:0], addr[j][63:0]};
      return base;
    endfunction

    function logic [511:0] list_entry(logic [7:0] opcode, longint unsigned addr[$], longint unsigned len[$],
                                      int offset = -1);
      logic [7:0] id[$];
      longint unsigned base;
      foreach (addr[j])
        id.push_back(8'h00);
      base = place_list(addr, len, id, offset);
      return make_entry(opcode, 2'b01, base, 16 * addr.size(), 8'h30);
    endfunction

    function longint unsigned buffer(longint unsigned len, longint unsigned align, longint unsigned offset);
      longint unsigned a;
      a = (data_cursor + align - 1) / align * align + offset;
      data_cursor = a + len + 64 * random_below(3);
      return a;
    endfunction

    function bit all_done();
      return drive_data.size() == 0 && items_low_water == model.items.size() && current_item < 0;
    endfunction

    function int items_pending();
      int left;
      left = 0;
      for (int i = items_low_water; i < model.items.size(); i++)
        left += !model.items[i].done;
      return left;
    endfunction

    function int requests_left();
      int left;
      left = 0;
      foreach (model.data_requests[i])
        if (!model.commands[model.data_requests[i].command].fail_issued)
          left++;
      foreach (model.list_requests[i])
        if (!model.commands[model.list_requests[i].command].fail_issued)
          left++;
      return left;
    endfunction

    function bit tags_idle();
      for (int t = 0; t < NUM_TAGS; t++)
        if (tag_busy[t])
          return 0;
      return 1;
    endfunction

    function real percent(longint part, longint whole);
      return whole > 0 ? 100.0 * real'(part) / real'(whole) : 0.0;
    endfunction

    function void setup_qp(int qp, int threshold);
      config_qp(qp, 1, threshold);
      for (int r = 0; r < 4; r++) begin
        region_crossing[qp][r] = 0;
        region_start[qp][r] = region_base_of(qp, r);
        region_size[qp][r] = 64'h1000_0000;
        if (cross_pct > 0)
          place_crossing(qp, r);
        config_region(qp, r, region_start[qp][r], region_size[qp][r], 32'hA000_0000 | (qp << 8) | r, 1);
      end
    endfunction

    function longint unsigned region_base_of(int qp, int r);
      return 64'h0000_0100_0000_0000 + (longint'(qp) << 32) + (longint'(r) << 28);
    endfunction

    // Each queue pair and region gets its own boundary, two high words apart, so crossing
    // regions never overlap. The base's low word is random and the length odd: above the
    // boundary the address's low word is below the base's, and the row bit next to the base's
    // high word (length bit 0) is 1.
    function void place_crossing(int qp, int r);
      bit crosses;
      longint unsigned below;
      longint unsigned above;
      longint unsigned boundary;
      crosses = chance(cross_pct);
      below = 64'h10_0000 + random64() % 64'hBFF0_0000;
      above = 64'h10_0000 + random64() % 64'h2FF0_0000;
      boundary = (64'h201 + 2 * (4 * longint'(qp) + r)) << 32;
      if (crosses) begin
        region_crossing[qp][r] = 1;
        region_start[qp][r] = boundary - below;
        region_size[qp][r] = (below + above) | 1;
      end
    endfunction

    // One draw for either layout, so that runs with no crossing region keep their stimulus
    function longint unsigned region_addr(int qp, int r, longint unsigned len, bit edge_miss = 0);
      longint unsigned pick;
      pick = random64();
      if (region_crossing[qp][r])
        return crossing_addr(qp, r, len, pick, edge_miss);
      return region_base_of(qp, r) + (pick % (64'h1000_0000 - len + 1));
    endfunction

    // Above or below the boundary, across it, or at an edge. With edge_miss the buffer may
    // also start one byte below the base or end one byte past the limit.
    function longint unsigned crossing_addr(int qp, int r, longint unsigned len, longint unsigned pick,
                                            bit edge_miss);
      longint unsigned start;
      longint unsigned boundary;
      longint unsigned last;
      longint unsigned offset;
      start = region_start[qp][r];
      boundary = {start[63:32] + 32'd1, 32'h0};
      if (len > region_size[qp][r])
        return start;
      last = start + region_size[qp][r] - len;
      offset = pick[47:0];
      case (pick[63:58]) inside
        [0:23]:
          if (last >= boundary)
            return boundary + offset % (last - boundary + 1);
        [24:47]:
          if (len <= boundary - start)
            return start + offset % (boundary - len - start + 1);
        [48:51]:
          return last;
        [52:55]:
          return start;
        [56:59]:
          if (last >= boundary)
            return boundary;
        60:
          if (edge_miss)
            return last + 1;
        61:
          if (edge_miss)
            return start - 1;
        default:
          if (len > 1 && last >= boundary && len <= boundary - start)
            return boundary - 1 - offset % (len - 1);
      endcase
      return start + offset % (last - start + 1);
    endfunction

    function void random_elements(int qp, bit keyed, int count, int budget, ref longint unsigned addr[$],
                                  ref longint unsigned len[$]);
      for (int j = 0; j < count; j++) begin
        longint unsigned l;
        int place;
        l = random_range(1, keyed ? 100000 : (budget / count > 1 ? budget / count : 1));
        place = random_below(keyed ? 4 : 64);
        if (keyed)
          addr.push_back(region_addr(qp, place, l));
        else
          addr.push_back(buffer(l, 1, place));
        len.push_back(l);
      end
    endfunction

    // Values are drawn before a branch whose arms would each assign one variable from a draw.
    // Such an if/else becomes a conditional in the plain Verilator build, whose code evaluates
    // both arms of a 512-bit conditional, so that build would draw more often than the
    // coverage build, which keeps the branches for its counters.
    function void random_command();
      int pick;
      int qp;
      int threshold;
      int kind;
      fail_plan_t plan;
      logic [511:0] e;
      longint unsigned addr[$];
      longint unsigned len[$];

      pick = random_below(random_qps.size());
      qp = random_qps[pick];
      threshold = random_thresholds[pick];
      plan = no_fail();
      kind = random_below(100);

      if (kind < 30 && threshold > 0) begin
        int l;
        l = random_range(1, threshold < 1500 ? threshold : 1500);
        e = write_entry(buffer(l, 1, random_below(64)), l);
        if (chance(6))
          plan = '{FAIL_DATA, random_below(8), random_below(4), chance(50)};
      end else if (kind < 45 && threshold > 0) begin
        random_elements(qp, 0, random_range(2, 16), threshold < 1500 ? threshold : 1500, addr, len);
        e = list_entry(8'h01, addr, len);
        if (chance(4)) begin
          int piece;
          bit delay;
          piece = random_below(2);
          delay = chance(50);
          plan = '{FAIL_LIST, piece, 0, delay};
        end else if (chance(5)) begin
          int piece;
          int beat;
          bit delay;
          piece = random_below(16);
          beat = random_below(4);
          delay = chance(50);
          plan = '{FAIL_DATA, piece, beat, delay};
        end
      end else if (kind < 60) begin
        longint unsigned l;
        longint unsigned length;
        longint unsigned a;
        bit is_read;
        int r;
        l = random_range(1, 1 << 20);
        is_read = chance(50);
        length = is_read ? l : l + threshold;
        r = random_below(4);
        a = region_addr(qp, r, length, 1);
        e = make_entry(is_read ? 8'h02 : 8'h01, 2'b01, a, length, 8'h00);
      end else if (kind < 72) begin
        random_elements(qp, 1, random_range(2, 16), 0, addr, len);
        e = list_entry(8'h02, addr, len);
        if (chance(5))
          plan = '{FAIL_LIST, random_below(2), 0, 0};
      end else if (kind < 85)
        e = make_entry(8'h00 | (random_below(16) << 2), random_below(4), random64(), random64(), random64());
      else begin
        int opcode;
        int psdt;
        longint unsigned a;
        longint unsigned length;
        int id;
        opcode = 8'h02;
        psdt = 2'b01;
        a = 64'h1000;
        length = 16;
        id = 8'h00;
        case (random_below(7))
          0: begin
            opcode = 8'h03;
            a = 0;
          end
          1: psdt = 2'b00;
          2: id = 8'h20 | random_below(16);
          3: begin
            opcode = 8'h01;
            psdt = 2'b11;
          end
          4: begin
            a = 64'h0000_0050_0000_0000 + random_below(1000);
            length = 64;
          end
          5: begin
            a = region_addr(qp, 0, 1 << 24);
            length = 1 << 24;
          end
          default: begin
            qp = 20;
            opcode = 8'h01;
            a = buffer(64, 64, 0);
            length = 64;
          end
        endcase
        e = make_entry(opcode, psdt, a, length, id);
      end
      void'(send_command(e, qp, plan));
    endfunction

    function logic [511:0] list_entry_ids(logic [7:0] opcode, longint unsigned addr[$],
                                          longint unsigned len[$], logic [7:0] id[$]);
      longint unsigned base;
      base = place_list(addr, len, id);
      return make_entry(opcode, 2'b01, base, 16 * addr.size(), 8'h30);
    endfunction

    // Host-list write of elements at byte 63 of a beat: 450 bytes take three reads, 211 bytes two
    function logic [511:0] unaligned_write(int long_elements, int short_elements, int list_offset);
      longint unsigned addr[$];
      longint unsigned len[$];
      for (int j = 0; j < long_elements + short_elements; j++) begin
        len.push_back(j < long_elements ? 450 : 211);
        addr.push_back(buffer(len[j], 64, 63));
      end
      return list_entry(8'h01, addr, len, list_offset);
    endfunction

    function void error_case(int qp, logic [511:0] e, int code, fail_plan_t plan);
      int c;
      c = send_command(e, qp, plan);
      if (model.commands[c].report_item < 0 || model.items[model.commands[c].report_item].header[39:32] != code)
        fail($sformatf("bench model gives no code 0x%0h for case %0d", code, c));
    endfunction

    function void slow_write(int qp);
      longint unsigned addr[$];
      longint unsigned len[$];
      for (int j = 0; j < 8; j++) begin
        len.push_back(256);
        addr.push_back(buffer(256, 64, 0));
      end
      void'(send_command(list_entry(8'h01, addr, len), qp, no_fail()));
    endfunction

    function void reset_setup();
      foreach (random_qps[i])
        setup_qp(random_qps[i], random_thresholds[i]);
      config_qp(20, 0, 4096);
    endfunction

    // Pending items and tags, printed when a wait times out
    function void dump_state();
      int shown;
      shown = 0;
      for (int i = items_low_water; i < model.items.size() && shown < 8; i++)
        if (!model.items[i].done) begin
          $display("  pending item %0d: kind %0d queue pair %0d command %0d beats %0d started %0d", i,
                   model.items[i].kind, model.items[i].qp, model.items[i].command, model.items[i].beats,
                   model.items[i].started);
          shown++;
        end
      for (int t = 0; t < NUM_TAGS; t++)
        if (tag_busy[t])
          $display("  tag %0d: 0x%0h+%0d sent %0d of %0d parked %0d command %0d fail beat %0d", t, tag_addr[t],
                   tag_len[t], tag_sent[t], tag_beats[t], tag_parked[t], tag_command[t], tag_fail_beat[t]);
      if (model.data_requests.size() > 0)
        $display("  next data request 0x%0h+%0d of command %0d", model.data_requests[0].addr,
                 model.data_requests[0].len, model.data_requests[0].command);
      if (model.list_requests.size() > 0)
        $display("  next list request 0x%0h+%0d of command %0d", model.list_requests[0].addr,
                 model.list_requests[0].len, model.list_requests[0].command);
    endfunction

  endclass

endpackage
