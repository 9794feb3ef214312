`timescale 1ns / 1ps

// Self-checking top-level testbench of quinault_sqp
module quinault_sqp_tb;
  import sqp_tb_pkg::*;
  import sqp_tb_bench_pkg::*;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic cmd_tvalid;
  wire cmd_tready;
  logic [511:0] cmd_tdata;
  logic [5:0] cmd_tdest;
  wire rdreq_valid;
  logic rdreq_ready;
  wire [63:0] rdreq_addr;
  wire [8:0] rdreq_len;
  wire [4:0] rdreq_tag;
  logic cpl_valid;
  wire cpl_ready;
  logic [511:0] cpl_data;
  logic [4:0] cpl_tag;
  logic cpl_last;
  logic cpl_err;
  wire cap_tvalid;
  logic cap_tready;
  wire [511:0] cap_tdata;
  wire [63:0] cap_tkeep;
  wire cap_tlast;
  wire [5:0] cap_tdest;
  wire [1:0] cap_tuser;
  wire db_valid;
  logic db_ready;
  wire [5:0] db_qp;
  wire [3:0] db_count;

  // The tag count is set only in a build with SQP_NUM_TAGS, because the sign-off bench runs the
  // design with its own parameters
`ifdef SQP_NUM_TAGS
  quinault_sqp #(
    .NUM_TAGS(NUM_TAGS)
  ) dut (
`else
  quinault_sqp dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_tvalid(cmd_tvalid),
    .cmd_tready(cmd_tready),
    .cmd_tdata(cmd_tdata),
    .cmd_tdest(cmd_tdest),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(rdreq_ready),
    .rdreq_addr(rdreq_addr),
    .rdreq_len(rdreq_len),
    .rdreq_tag(rdreq_tag),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_tag(cpl_tag),
    .cpl_last(cpl_last),
    .cpl_err(cpl_err),
    .cap_tvalid(cap_tvalid),
    .cap_tready(cap_tready),
    .cap_tdata(cap_tdata),
    .cap_tkeep(cap_tkeep),
    .cap_tlast(cap_tlast),
    .cap_tdest(cap_tdest),
    .cap_tuser(cap_tuser),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_qp(db_qp),
    .db_count(db_count)
  );

  real period_ns;
  sqp_bench env;
  int tests_left;

  // Clock and the per-cycle loop

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    env = new();
    env.period_ns = period_ns;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    drive_ports();
    run_test();
  end

  // Per-cycle loop, started once the bench object exists
  initial begin
    wait (env != null);
    cycle_loop();
  end

  task automatic cycle_loop();
    forever begin
      @(posedge clk);
      env.cmd_tready = cmd_tready;
      env.rdreq_valid = rdreq_valid;
      env.rdreq_addr = rdreq_addr;
      env.rdreq_len = rdreq_len;
      env.rdreq_tag = rdreq_tag;
      env.cpl_ready = cpl_ready;
      env.cap_tvalid = cap_tvalid;
      env.cap_tdata = cap_tdata;
      env.cap_tkeep = cap_tkeep;
      env.cap_tlast = cap_tlast;
      env.cap_tdest = cap_tdest;
      env.cap_tuser = cap_tuser;
      env.db_valid = db_valid;
      env.db_qp = db_qp;
      env.db_count = db_count;
      env.on_edge();
      #(period_ns * 0.2);
      env.drive_inputs();
      drive_ports();
    end
  endtask

  task automatic drive_ports();
    rst_n = env.rst_n;
    cmd_tvalid = env.cmd_tvalid;
    cmd_tdata = env.cmd_tdata;
    cmd_tdest = env.cmd_tdest;
    rdreq_ready = env.rdreq_ready;
    cpl_valid = env.cpl_valid;
    cpl_data = env.cpl_data;
    cpl_tag = env.cpl_tag;
    cpl_last = env.cpl_last;
    cpl_err = env.cpl_err;
    cap_tready = env.cap_tready;
    db_ready = env.db_ready;
  endtask

  // Waiting

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_done(int limit);
    int n;
    n = 0;
    while (!(env.all_done() && env.tags_idle())) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        env.fail($sformatf("outputs still missing after %0d cycles (%0d items left, driver %0d)", limit,
                       env.model.items.size() - env.items_low_water, env.drive_data.size()));
        env.dump_state();
        break;
      end
    end
  endtask

  task automatic wait_out_of_reset();
    while (!rst_n || env.high_cycles < 6)
      @(posedge clk);
  endtask

  task automatic apply_reset(int n);
    @(posedge clk);
    env.reset_request = n;
    wait_cycles(n + 1);
  endtask

  // Drain the doorbells, check their sums and end the run
  task automatic finish_run();
    wait_done(20000);
    env.db_ready_pct = 100;
    env.cap_ready_pct = 100;
    wait_cycles(2 * env.model.idle_timeout + 40);
    for (int q = 0; q < 64; q++)
      if (env.db_sum[q] != env.good_capsules[q])
        env.fail($sformatf("queue pair %0d: doorbells announce %0d of %0d capsules", q, env.db_sum[q],
                           env.good_capsules[q]));
    if (env.requests_left() > 0)
      env.fail($sformatf("%0d expected read requests never issued", env.requests_left()));
    $write("SUMMARY cycles %0d requests %0d lists %0d failed %0d", env.cycle, env.requests_seen, env.lists_seen,
           env.failures_injected);
    $display(" capsules %0d reports %0d responses %0d aborts %0d doorbells %0d", env.capsules_seen, env.reports_seen,
             env.responses_seen, env.aborted_capsules, env.doorbells_seen);

    // A run of several tests gives its verdict after the last
    if (tests_left > 0)
      return;
    $display("FIGURE cycles %0d", env.cycle);
    if (env.errors > 0) begin
      $display("%0d errors", env.errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // Clock edge n (counted from 1) is at (n - 0.5) periods
  function automatic real edge_ns(longint n);
    return (real'(n) - 0.5) * period_ns;
  endfunction

  // Measurement window over sustained traffic
  // The warm-up counts from the first capsule beat of this case, not of the run
  task automatic measure_window(int warmup, int length, output real pct);
    longint start_beats;
    start_beats = env.capsule_beats;
    while (env.capsule_beats == start_beats)
      @(posedge clk);
    wait_cycles(warmup);
    env.window_beats = 0;
    env.window_cpl_beats = 0;
    env.window_start = env.cycle;
    env.window_length = length;
    env.window_open = 1;
    env.window_closed = 0;
    while (!env.window_closed)
      @(posedge clk);
    if (env.model.items[env.model.items.size() - 1].started)
      env.fail("commands ran out inside the measurement window");
    pct = env.percent(env.window_beats, env.window_length);
  endtask

  // Workload of 512-byte inline writes, 64-byte aligned, descriptor in the entry

  task automatic test_workload();
    real pct;
    env.watchdog_cycles = 20000;
    env.latency_min = 128;
    env.latency_max = 128;
    for (int q = 0; q < 4; q++)
      env.config_qp(q, 1, 4096);
    for (int i = 0; i < 640; i++)
      void'(env.send_command(env.write_entry(env.buffer(512, 64, 0), 512), i % 4, env.no_fail()));
    measure_window(600, 4000, pct);
    $display("FIGURE output_beat_pct %0.2f", pct);
    $display("FIGURE workload_start_ns %0.1f", edge_ns(env.window_start));
    $display("FIGURE workload_end_ns %0.1f", edge_ns(env.window_start + env.window_length));
    $display("window cycles %0d to %0d, %0d beats, completion bus busy %0d cycles", env.window_start,
             env.window_start + env.window_length, env.window_beats, env.cpl_busy_cycles);
    finish_run();
  endtask

  // Keyed capsules one at a time, and commands without data

  task automatic keyed_one(int qp, logic [511:0] entry);
    int c;
    c = env.send_command(entry, qp, env.no_fail());
    env.model.commands[c].measure = 1;
    wait_done(500);
    wait_cycles(env.random_range(6, 20));
  endtask

  task automatic test_keyed_latency();
    longint unsigned a;
    env.watchdog_cycles = 20000;
    env.setup_qp(5, 512);
    env.setup_qp(40, 0);
    // overlapping regions: region 0 inside region 1, the lowest index wins
    env.config_region(40, 1, env.region_base_of(40, 0), 64'h4000_0000, 32'hBEEF_0001, 1);
    env.config_region(40, 0, env.region_base_of(40, 0) + 64'h100, 64'h1000, 32'hBEEF_0000, 1);
    wait_done(2000);
    for (int i = 0; i < 24; i++) begin
      int qp;
      int r;
      longint unsigned len;
      qp = (i % 3 == 2) ? 40 : 5;
      r = env.random_below(4);
      len = env.random_range(1, 65536);
      if (i % 4 == 0)
        keyed_one(qp, env.read_entry(env.region_addr(qp, r, len), len));
      else if (i % 4 == 1)
        keyed_one(qp, env.write_entry(env.region_addr(qp, r, len + 600), len + 600));
      else if (i % 4 == 2)
        keyed_one(qp, env.make_entry(8'h00, 2'b00, env.random64(), env.random64(), env.random64()));
      else
        keyed_one(qp, env.read_entry(env.region_addr(qp, r, 16), 16));
    end
    // exact region edges
    keyed_one(5, env.read_entry(env.region_base_of(5, 2), 64'h1000_0000));
    keyed_one(5, env.read_entry(env.region_base_of(5, 3) + 64'h0FFF_FFFF, 1));
    keyed_one(40, env.read_entry(env.region_base_of(40, 0) + 64'h100, 64'h1000));
    keyed_one(40, env.read_entry(env.region_base_of(40, 0) + 64'h100, 64'h1001));
    keyed_one(40, env.write_entry(env.region_base_of(40, 0) + 64'h10FF, 1));
    keyed_one(40, env.make_entry(8'h08, 2'b11, 0, 0, 8'hFF));

    // reports for faults of the entry itself leave as fast
    keyed_one(5, env.make_entry(8'h02, 2'b00, 64'h1000, 64, 8'h00));
    keyed_one(5, env.make_entry(8'h01, 2'b01, 64'h1000, 64, 8'h20));
    keyed_one(40, env.read_entry(64'h0000_0050_0000_0000, 64));
    keyed_one(40, env.read_entry(env.region_addr(40, 2, 1 << 24), 1 << 24));
    $display("FIGURE entry_capsule_latency %0d", env.latency_max_seen);
    finish_run();
  endtask

  // Throughput cases, each at the host latency that holds full rate

  task automatic rate_case(string name, int latency, real stated_pct, int commands_needed, int kind,
                           int warmup = 500);
    real pct;
    wait_done(20000);
    env.latency_min = latency;
    env.latency_max = latency;
    for (int i = 0; i < commands_needed; i++) begin
      int qp;
      qp = (kind == 7) ? 0 : i % 4;
      case (kind)
        0: void'(env.send_command(env.write_entry(env.buffer(512, 256, 64'h40), 512), qp, env.no_fail()));
        1: void'(env.send_command(env.write_entry(env.buffer(512, 256, 64'h10), 512), qp, env.no_fail()));
        2: void'(env.send_command(env.write_entry(env.buffer(256, 64, 0), 256), qp, env.no_fail()));
        3: void'(env.send_command(env.write_entry(env.buffer(1024, 64, 0), 1024), qp, env.no_fail()));
        4: void'(env.send_command(env.write_entry(env.buffer(4096, 64, 0), 4096), qp, env.no_fail()));
        7: void'(env.send_command(env.write_entry(env.buffer(512, 64, 0), 512), qp, env.no_fail()));
        5: begin
          longint unsigned addr[$];
          longint unsigned len[$];
          for (int j = 0; j < 2; j++) begin
            addr.push_back(env.buffer(256, 64, 0));
            len.push_back(256);
          end
          void'(env.send_command(env.list_entry(8'h01, addr, len), qp, env.no_fail()));
        end
        default: begin
          if (i % 2 == 0)
            void'(env.send_command(env.write_entry(env.buffer(512, 64, 0), 512), 0, env.no_fail()));
          else
            void'(env.send_command(env.read_entry(env.region_addr(0, env.random_below(4), 8192), 8192), 0,
                                   env.no_fail()));
        end
      endcase
    end
    measure_window(warmup, 2500, pct);
    $display("FIGURE rate_%s_pct %0.2f", name, pct);
    $display("rate %s at host latency %0d: window %0d to %0d, completion beats %0d", name, latency,
             env.window_start, env.window_start + env.window_length, env.window_cpl_beats);
    if (pct < stated_pct - 0.5)
      env.fail($sformatf("rate %s %0.2f%% is below its stated %0.1f%%", name, pct, stated_pct));
  endtask

  task automatic test_rates();
    env.watchdog_cycles = 60000;
    env.list_aligned = 1;
    for (int q = 0; q < 4; q++)
      env.setup_qp(q, 4096);
    rate_case("offset_40", 128, 100.0, 380, 0);
    rate_case("offset_10", 90, 90.0, 340, 1);
    rate_case("write_256", 87, 100.0, 680, 2);
    rate_case("write_1k", 112, 100.0, 200, 3);
    rate_case("write_4k", 58, 100.0, 64, 4);
    // The host-list mix needs every cycle of the completion stream, so it settles slowly after a start
    rate_case("host_list", 76, 100.0, 560, 5, 1500);
    rate_case("alternate", 85, 100.0, 720, 6);
    // one queue pair alone, so that every eighth capsule rings its doorbell in the stream
    rate_case("one_qp", 128, 100.0, 380, 7);
    finish_run();
  endtask

  // Random mixed traffic


  task automatic test_random();
    env.watchdog_cycles = 80000;
    env.cmd_gap_pct = 20;
    env.cap_ready_pct = 70;
    env.rdreq_ready_pct = 60;
    env.db_ready_pct = 50;
    env.latency_min = 8;
    env.latency_max = 250;
    env.cpl_shuffle = 1;
    env.cross_pct = 50;
    foreach (env.random_qps[i])
      env.setup_qp(env.random_qps[i], env.random_thresholds[i]);
    env.config_qp(20, 0, 4096);
    for (int i = 0; i < 320; i++) begin
      env.random_command();
      if (i % 40 == 39) begin
        int qp;
        qp = env.random_qps[env.random_below(env.random_qps.size())];
        env.read_config(qp, 8'h00, 0);
        env.read_config(qp, 8'h02, env.random_below(4));
      end
      if (env.drive_data.size() > 24)
        while (env.drive_data.size() > 8)
          @(posedge clk);
    end
    finish_run();
  endtask

  // Error codes, the early-start abort and failed commands with late pieces

  task automatic test_errors();
    longint unsigned addr[$];
    longint unsigned len[$];
    logic [7:0] id[$];
    int prior;
    int section;

    env.watchdog_cycles = 60000;
    env.latency_min = 20;
    env.latency_max = 120;
    env.cpl_shuffle = 1;
    env.setup_qp(2, 4096);
    env.setup_qp(3, 0);
    env.config_qp(4, 0, 4096);
    env.setup_qp(6, 4096);
    env.config_region(3, 2, env.region_base_of(3, 2), 0, 32'h1234, 1);
    env.config_region(3, 3, env.region_base_of(3, 3), 64'h1000, 32'h4321, 0);
    wait_done(3000);

    // +sections=MASK repeats some parts alone
    if (!$value$plusargs("sections=%h", section))
      section = -1;

    // entry checks, first match in table order
    if (section[0]) begin
      env.error_case(4, env.write_entry(env.buffer(64, 64, 0), 64), ERR_DISABLED, env.no_fail());
      env.error_case(4, env.make_entry(8'h00, 2'b00, 0, 0, 0), ERR_DISABLED, env.no_fail());
      env.error_case(4, env.make_entry(8'h03, 2'b00, 0, 0, 8'h20), ERR_DISABLED, env.no_fail());
      env.error_case(2, env.make_entry(8'h03, 2'b00, 0, 0, 8'h20), ERR_DIRECTION, env.no_fail());
      env.error_case(2, env.make_entry(8'h01, 2'b00, 64'h1000, 64, 8'h20), ERR_PRP, env.no_fail());
      env.error_case(2, env.make_entry(8'h02, 2'b00, 64'h1000, 64, 8'h00), ERR_PRP, env.no_fail());
      env.error_case(2, env.make_entry(8'h01, 2'b01, 64'h1000, 64, 8'h20), ERR_CHAINED, env.no_fail());
      env.error_case(2, env.make_entry(8'h02, 2'b10, 64'h1000, 64, 8'h2F), ERR_CHAINED, env.no_fail());
      env.error_case(2, env.make_entry(8'h01, 2'b11, 64'h1000, 64, 8'h00), ERR_INVALID, env.no_fail());
      env.error_case(2, env.make_entry(8'h01, 2'b01, 64'h1000, 64, 8'h10), ERR_INVALID, env.no_fail());
      env.error_case(2, env.make_entry(8'h01, 2'b01, 64'h1000, 64, 8'h40), ERR_INVALID, env.no_fail());
      env.error_case(2, env.make_entry(8'h01, 2'b01, 64'h1000, 64, 8'h31), ERR_INVALID, env.no_fail());
      env.error_case(2, env.make_entry(8'h01, 2'b01, 64'h1000, 64, 8'h01), ERR_INVALID, env.no_fail());
      env.error_case(2, env.make_entry(8'h01, 2'b01, env.buffer(64, 64, 0), 0, 8'h00), ERR_INVALID, env.no_fail());
      env.error_case(2, env.make_entry(8'h01, 2'b01, 64'h7F00_0000_0100, 0, 8'h30), ERR_INVALID, env.no_fail());
      env.error_case(2, env.make_entry(8'h01, 2'b01, 64'h7F00_0000_0100, 24, 8'h30), ERR_INVALID, env.no_fail());
      env.error_case(2, env.make_entry(8'h01, 2'b01, 64'h7F00_0000_0100, 272, 8'h30), ERR_INVALID, env.no_fail());
      env.error_case(2, env.make_entry(8'h01, 2'b01, 64'h7F00_0000_0108, 32, 8'h30), ERR_INVALID, env.no_fail());
      env.error_case(3, env.read_entry(env.region_addr(3, 1, 1 << 24), 1 << 24), ERR_TOO_LONG, env.no_fail());
      env.error_case(3, env.read_entry(64'h0000_0050_0000_0000, 64), ERR_REGION, env.no_fail());
      env.error_case(3, env.read_entry(env.region_base_of(3, 2), 1), ERR_REGION, env.no_fail());
      env.error_case(3, env.read_entry(env.region_base_of(3, 3) + 64'h10, 16), ERR_REGION, env.no_fail());
      env.error_case(3, env.read_entry(env.region_base_of(3, 0) + 64'h0FFF_FFF0, 17), ERR_REGION, env.no_fail());
      env.error_case(3, env.write_entry(64'hFFFF_FFFF_FFFF_FF00, 64'h1000), ERR_REGION, env.no_fail());
    end

    // element checks, the first failing element decides
    if (section[1]) begin
      for (int v = 0; v < 8; v++) begin
        int bad;
        int code;
        bit keyed;
        addr.delete();
        len.delete();
        id.delete();
        bad = env.random_range(0, 5);
        keyed = v % 2;
        for (int j = 0; j < 6; j++) begin
          if (keyed) begin
            len.push_back(env.random_range(1, 5000));
            addr.push_back(env.region_addr(3, env.random_below(4) % 2, len[j]));
          end else begin
            len.push_back(env.random_range(1, 300));
            addr.push_back(env.buffer(len[j], 1, env.random_below(64)));
          end
          id.push_back(8'h00);
        end
        case (v / 2)
          0: begin id[bad] = 8'h20; code = ERR_CHAINED; end
          1: begin id[bad] = 8'h30; code = ERR_CHAINED; end
          2: begin id[bad] = 8'h41; code = ERR_INVALID; end
          default: begin len[bad] = 0; code = ERR_INVALID; end
        endcase
        if (bad < 5 && keyed)
          len[bad + 1] = 64'h0100_0000;
        env.error_case(keyed ? 3 : 2, env.list_entry_ids(keyed ? 8'h02 : 8'h01, addr, len, id), code, env.no_fail());
      end
      addr.delete();
      len.delete();
      id.delete();
      for (int j = 0; j < 4; j++) begin
        len.push_back(64);
        addr.push_back(env.region_addr(3, 0, 64));
        id.push_back(8'h00);
      end
      len[1] = 64'h0100_0000;
      addr[2] = 64'h0000_0050_0000_0000;
      env.error_case(3, env.list_entry_ids(8'h02, addr, len, id), ERR_TOO_LONG, env.no_fail());
      len[1] = 64;
      env.error_case(3, env.list_entry_ids(8'h02, addr, len, id), ERR_REGION, env.no_fail());
      wait_done(5000);
    end

    // completion errors on list and data reads
    if (section[2]) begin
      for (int n = 0; n < 6; n++) begin
        addr.delete();
        len.delete();
        env.random_elements(2, 0, 16, 3000, addr, len);
        env.error_case(2, env.list_entry(8'h01, addr, len), ERR_COMPLETION, '{FAIL_LIST, n % 2, 0, n >= 2});
        void'(env.send_command(env.write_entry(env.buffer(300, 1, 7), 300), 2, '{FAIL_DATA, n % 2, n % 3, n >= 3}));
        void'(env.send_command(env.write_entry(env.buffer(512, 64, 0), 512), 6, env.no_fail()));
      end
      wait_done(5000);
    end

    // early start with 33 tags, first good and then aborted
    if (section[3]) begin
      for (int n = 0; n < 3; n++) begin
        addr.delete();
        len.delete();
        for (int j = 0; j < 16; j++) begin
          len.push_back(j == 15 ? 450 : 194);
          addr.push_back(env.buffer(len[j] + 64, 64, 63));
        end
        prior = env.aborted_capsules;
        if (n == 0)
          void'(env.send_command(env.list_entry(8'h01, addr, len), 2, env.no_fail()));
        else
          void'(env.send_command(env.list_entry(8'h01, addr, len), 2, '{FAIL_DATA, 33 - n, n - 1, 0}));
        wait_done(5000);
        if (n == 1 && env.aborted_capsules != prior + 1)
          env.fail("early-start capsule with a late completion error was not aborted");
      end

      // The same abort as the eighth capsule of a batch, which the doorbell must not count
      begin
        int base;
        int announced;
        int sum;
        wait_cycles(2 * env.model.idle_timeout + 40);
        if (env.db_sum[2] != env.good_capsules[2])
          env.fail($sformatf("queue pair 2: %0d of %0d capsules announced before the aborted-eighth case",
                             env.db_sum[2], env.good_capsules[2]));

        // a long timeout, so that only a count of 8 can ring inside the batch
        env.config_timeout(2, 4000);
        base = env.good_capsules[2];
        announced = env.db_sum[2];
        prior = env.aborted_capsules;
        env.db_order.delete();
        env.db_counts.delete();
        env.db_good.delete();
        for (int i = 0; i < 7; i++)
          void'(env.send_command(env.read_entry(env.region_addr(2, i % 4, 64), 64), 2, env.no_fail()));
        addr.delete();
        len.delete();
        for (int j = 0; j < 16; j++) begin
          len.push_back(j == 15 ? 450 : 194);
          addr.push_back(env.buffer(len[j] + 64, 64, 63));
        end
        void'(env.send_command(env.list_entry(8'h01, addr, len), 2, '{FAIL_DATA, 32, 0, 0}));
        void'(env.send_command(env.read_entry(env.region_addr(2, 1, 64), 64), 2, env.no_fail()));
        wait_done(5000);
        wait_cycles(40);
        if (env.aborted_capsules != prior + 1 || env.abort_qp != 2 || env.abort_good_before != base + 7)
          env.fail($sformatf("queue pair 2: no abort after 7 good capsules (%0d aborts, %0d capsules before it), case not reached",
                             env.aborted_capsules - prior, env.abort_good_before - base));
        sum = announced;
        foreach (env.db_order[i])
          if (env.db_order[i] == 2) begin
            sum += env.db_counts[i];
            if (sum > env.db_good[i])
              env.fail($sformatf("queue pair 2: doorbell (2, %0d) announces %0d of a batch in which %0d capsules ended without abort, the aborted eighth was counted",
                                 env.db_counts[i], sum - announced, env.db_good[i] - base));
          end
        if (sum - announced != 8 || env.good_capsules[2] - base != 8)
          env.fail($sformatf("queue pair 2: doorbells announce %0d of the %0d capsules that ended without abort around the aborted eighth",
                             sum - announced, env.good_capsules[2] - base));
        env.config_timeout(2, 128);
        wait_done(5000);

        // The aborted capsules have left the sixteen, so a hold from here lets exactly sixteen through
        wait_cycles(2 * env.model.idle_timeout + 40);
        if (env.db_sum[2] != env.good_capsules[2])
          env.fail($sformatf("queue pair 2: %0d of %0d capsules announced before the hold after the aborts",
                             env.db_sum[2], env.good_capsules[2]));
        env.db_ready_pct = 0;
        base = env.good_capsules[2];
        for (int i = 0; i < 17; i++)
          void'(env.send_command(env.make_entry(8'h00, 2'b00, 0, 0, 0), 2, env.no_fail()));
        while (env.drive_data.size() > 0)
          @(posedge clk);
        wait_cycles(300);
        if (env.good_capsules[2] - base != 16)
          env.fail($sformatf("queue pair 2 released %0d capsules while its doorbells were held after %0d aborted capsules (16 expected)",
                             env.good_capsules[2] - base, env.aborted_capsules));
        env.db_ready_pct = 100;
        wait_done(3000);
      end
    end

    // 1 KiB writes whose second tag fails, the other tags held past the report
    if (section[4]) begin
      for (int n = 0; n < 40; n++) begin
        int qp;
        qp = (n % 3 == 0) ? 6 : 2;
        void'(env.send_command(env.write_entry(env.buffer(1024, 64, 0), 1024), qp, '{FAIL_DATA, 1, n % 4, 1}));
        void'(env.send_command(env.write_entry(env.buffer(700, 1, env.random_below(64)), 700), 8 - qp, env.no_fail()));
        if (n % 5 == 4)
          void'(env.send_command(env.read_entry(env.region_addr(qp, 1, 4096), 4096), qp, env.no_fail()));
      end
    end

    // A slot freed while the walker still drops the rest of its list
    if (section[5])
      freed_slot_case();

    finish_run();
  endtask

  // Grant exactly one read request at the given host latency and return its tag
  task automatic grant_one(int latency, output int tag);
    int prior;
    prior = env.requests_seen;
    env.latency_min = latency;
    env.latency_max = latency;
    env.rdreq_grant = 1;
    while (env.requests_seen == prior)
      @(posedge clk);
    tag = env.last_request_tag;
  endtask

  // C1 (queue pair 2) is a host-list write of sixteen elements whose first read fails while
  // the rest of its list waits at the request port. The error arrives as the 16-descriptor
  // list of B1 (queue pair 5) lands, so that the copy engine holds the ring while the walker
  // drops C1's elements. C2 (queue pair 6), a host-list write of one element, is sent as soon
  // as C1's report has left, takes C1's slot, and its list is copied before the drop ends.
  // The error is placed at a few delays after B1's list, from the middle of the window out.
  task automatic freed_slot_case();
    longint unsigned addr[$];
    longint unsigned len[$];
    longint unsigned first_piece;
    longint due;
    int tag;
    int prior;
    int n;
    bit lost;
    int delays[$] = '{8, 12, 4, 16, 0, 20, -4};

    wait_done(5000);
    env.setup_qp(5, 4096);
    wait_done(3000);
    env.cpl_shuffle = 0;
    env.list_aligned = 1;
    lost = 0;
    foreach (delays[k]) begin
      if (lost)
        break;
      env.rdreq_grant = 0;
      addr.delete();
      len.delete();
      for (int j = 0; j < 16; j++) begin
        len.push_back(194);
        addr.push_back(env.buffer(len[j] + 64, 64, 63));
      end
      first_piece = addr[0];
      void'(env.send_command(env.list_entry(8'h01, addr, len), 2, '{FAIL_DATA, 0, 0, 0}));

      addr.delete();
      len.delete();
      for (int j = 0; j < 16; j++) begin
        len.push_back(8);
        addr.push_back(env.buffer(8, 1, 8 * j));
      end
      void'(env.send_command(env.list_entry(8'h01, addr, len), 5, env.no_fail()));

      // C1's list comes back at once, B1's late
      grant_one(10, tag);
      grant_one(300, tag);
      due = env.tag_due[tag];

      // C1 is walked and its elements stop at the request port
      n = 0;
      while (!(env.rdreq_valid && env.rdreq_addr == first_piece) && n < 1000) begin
        @(posedge clk);
        n++;
      end
      if (!(env.rdreq_valid && env.rdreq_addr == first_piece)) begin
        env.fail("freed-slot case: the first read of C1 never reached the port, case not reached");
        break;
      end

      // The failing read returns its error 20 cycles after the grant
      while (env.cycle < due + delays[k] - 20)
        @(posedge clk);
      grant_one(20, tag);
      prior = env.reports_seen;
      while (env.tag_busy[tag])
        @(posedge clk);
      env.latency_min = 1;
      env.latency_max = 1;
      env.rdreq_grant = -1;
      env.rdreq_ready_pct = 100;

      n = 0;
      while (env.reports_seen == prior && n < 500) begin
        @(posedge clk);
        n++;
      end
      if (env.reports_seen == prior) begin
        env.fail("freed-slot case: no report of C1, case not reached");
        break;
      end
      addr.delete();
      len.delete();
      addr.push_back(env.buffer(32, 64, 0));
      len.push_back(32);
      void'(env.send_command(env.list_entry(8'h01, addr, len), 6, env.no_fail()));

      n = 0;
      while (!(env.all_done() && env.tags_idle()) && n < 3000) begin
        @(posedge clk);
        n++;
      end
      if (!env.all_done()) begin
        env.fail($sformatf("freed-slot case, error %0d cycles after B1's list: C2 of queue pair 6 never left, the walker lost the list result of the new command in C1's slot",
                           delays[k]));
        env.dump_state();
        lost = 1;
      end
    end
    env.rdreq_grant = -1;
    env.list_aligned = 0;
  endtask

  // Configuration between two commands of one queue pair

  task automatic test_config();
    longint unsigned a;
    int slow;
    logic [191:0] p;
    env.watchdog_cycles = 40000;
    env.latency_min = 300;
    env.latency_max = 400;
    env.cpl_shuffle = 1;

    env.setup_qp(3, 4096);
    env.setup_qp(12, 1024);
    for (int q = 0; q < 64; q += 9)
      env.read_config(q, 8'h02, q % 4);
    env.read_config(3, 8'h00, 0);
    env.read_config(3, 8'h04, 0);
    for (int r = 0; r < 4; r++)
      env.read_config(3, 8'h02, r);
    wait_done(5000);

    // region rewrite K1 to K2, with at most one more beat taken while the packet waits
    a = env.region_addr(3, 0, 4096);
    env.slow_write(3);
    slow = env.model.commands.size() - 1;
    env.config_region(3, 0, env.region_base_of(3, 0), 64'h1000_0000, 32'h0000_0C02, 1);
    void'(env.send_command(env.read_entry(a, 4096), 3, env.no_fail()));
    env.read_config(3, 8'h02, 0);
    for (int i = 0; i < 3; i++)
      void'(env.send_command(env.make_entry(8'h00, 2'b00, 0, 0, 0), 12, env.no_fail()));
    while (env.model.commands[slow + 1].accept_cycle < 0)
      @(posedge clk);
    while (!env.model.items[env.model.commands[slow].first_item].started) begin
      @(posedge clk);
      if (env.model.commands[slow + 3].accept_cycle >= 0) begin
        env.fail("two beats taken after a configuration packet that had not applied");
        break;
      end
    end
    wait_done(5000);

    // disable
    env.slow_write(3);
    void'(env.send_command(env.write_entry(env.buffer(100, 1, 3), 100), 12, env.no_fail()));
    env.config_qp(3, 0, 4096);
    void'(env.send_command(env.read_entry(a, 64), 3, env.no_fail()));
    void'(env.send_command(env.make_entry(8'h00, 2'b00, 0, 0, 0), 3, env.no_fail()));
    env.read_config(3, 8'h00, 0);
    wait_done(5000);

    // threshold change
    env.config_qp(3, 1, 4096);
    env.slow_write(3);
    env.config_qp(3, 1, 256);
    void'(env.send_command(env.write_entry(a, 512), 3, env.no_fail()));
    void'(env.send_command(env.write_entry(env.buffer(256, 1, 5), 256), 3, env.no_fail()));
    void'(env.send_command(env.write_entry(a + 64, 257), 3, env.no_fail()));
    env.read_config(3, 8'h00, 0);
    env.config_qp(3, 1, 0);
    void'(env.send_command(env.write_entry(a, 1), 3, env.no_fail()));
    env.config_qp(3, 1, 4096);
    void'(env.send_command(env.write_entry(env.buffer(4096, 1, 9), 4096), 3, env.no_fail()));
    env.read_config(3, 8'h00, 0);
    wait_done(5000);

    // error status in the context
    void'(env.send_command(env.make_entry(8'h02, 2'b00, 0, 64, 0), 3, env.no_fail()));
    env.read_config(3, 8'h00, 0);
    void'(env.send_command(env.read_entry(64'h0000_0050_0000_0000, 64), 3, env.no_fail()));
    void'(env.send_command(env.make_entry(8'h00, 2'b00, 0, 0, 0), 3, env.no_fail()));
    env.read_config(3, 8'h00, 0);
    env.config_qp(3, 1, 4096);
    env.read_config(3, 8'h00, 0);

    // refused operations change nothing
    env.config_qp(3, 1, 4097);
    env.config_qp(3, 0, 16'h2000);
    env.config_qp(3, 0, 16'hFFFF);
    env.config_timeout(3, 0);
    p = {8{24'hA5A5A5}};
    void'(env.send_config(env.config_packet(8'h06, 0, p), 3));
    void'(env.send_config(env.config_packet(8'hFF, 0, p), 12));
    void'(env.send_config(env.config_packet(8'h80, 0, p), 12));
    env.read_config(3, 8'h00, 0);
    env.read_config(3, 8'h04, 0);

    // global timeout and region corners
    env.config_timeout(12, 200);
    env.read_config(40, 8'h04, 0);
    env.config_timeout(12, 65535);
    env.read_config(12, 8'h04, 0);
    env.config_timeout(12, 128);
    env.config_region(12, 1, env.region_base_of(12, 1), 0, 32'h7777, 1);
    env.read_config(12, 8'h02, 1);
    void'(env.send_command(env.read_entry(env.region_base_of(12, 1), 1), 12, env.no_fail()));
    env.config_region(12, 2, env.region_base_of(12, 1), 64'h100, 32'h8888, 1);
    void'(env.send_command(env.read_entry(env.region_base_of(12, 1), 64'h100), 12, env.no_fail()));
    env.config_region(12, 2, env.region_base_of(12, 1), 64'h100, 32'h9999, 0);
    env.read_config(12, 8'h02, 2);
    void'(env.send_command(env.read_entry(env.region_base_of(12, 1) + 64'h20, 64'h10), 12, env.no_fail()));
    p = 0;
    p[63:0] = 64'hFFFF_FFFF_FFFF_F000;
    p[95:64] = 32'h1000;
    p[127:96] = 32'h600D;
    p[128] = 1;
    void'(env.send_config(env.config_packet(8'h03, 3, p), 12));
    void'(env.send_command(env.read_entry(64'hFFFF_FFFF_FFFF_FFF0, 16), 12, env.no_fail()));
    void'(env.send_command(env.read_entry(64'hFFFF_FFFF_FFFF_FFF0, 17), 12, env.no_fail()));
    wait_done(5000);

    // configuration of other queue pairs while one queue pair is slow
    env.slow_write(3);
    for (int i = 0; i < 4; i++) begin
      void'(env.send_command(env.read_entry(env.region_addr(12, i, 64), 64), 12, env.no_fail()));
      env.read_config(12, 8'h00, 0);
    end
    env.config_region(3, 0, env.region_base_of(3, 0), 64'h1000_0000, 32'h0000_0C03, 1);
    void'(env.send_command(env.read_entry(a, 64), 3, env.no_fail()));
    finish_run();
  endtask

  // Doorbell back-pressure and idle timeout

  task automatic test_doorbell();
    env.watchdog_cycles = 60000;
    env.latency_min = 40;
    env.latency_max = 40;
    env.setup_qp(9, 4096);
    env.setup_qp(10, 4096);
    env.setup_qp(11, 4096);
    wait_done(3000);
    wait_cycles(2 * env.model.idle_timeout + 40);

    // hold db_ready low across 40 capsules
    env.db_ready_pct = 0;
    for (int i = 0; i < 5; i++)
      void'(env.send_command(env.read_entry(env.region_addr(10, 0, 64), 64), 10, env.no_fail()));
    for (int i = 0; i < 40; i++)
      void'(env.send_command(env.read_entry(env.region_addr(9, i % 4, 64), 64), 9, env.no_fail()));
    wait_cycles(1500);
    if (env.good_capsules[9] != 16)
      env.fail($sformatf("queue pair 9 released %0d capsules while its doorbells were held (16 expected)",
                     env.good_capsules[9]));
    if (env.good_capsules[10] != 5)
      env.fail($sformatf("queue pair 10 released %0d of 5 capsules while queue pair 9 was held",
                         env.good_capsules[10]));
    if (env.doorbells_seen != 0)
      env.fail("doorbell taken while db_ready was low");
    env.db_ready_pct = 100;
    wait_done(3000);
    wait_cycles(2 * env.model.idle_timeout + 40);
    if (env.db_sum[9] != 40 || env.db_sum[10] != 5)
      env.fail($sformatf("doorbell sums %0d and %0d after the hold (40 and 5 expected)", env.db_sum[9],
                         env.db_sum[10]));

    // same with random db_ready and inline capsules
    env.db_ready_pct = 10;
    for (int i = 0; i < 60; i++)
      void'(env.send_command(env.write_entry(env.buffer(200, 1, 1), 200), 11, env.no_fail()));
    wait_done(8000);
    env.db_ready_pct = 100;
    wait_cycles(2 * env.model.idle_timeout + 40);

    // idle timeout bounds, one queue pair at a time
    env.check_idle_low = 1;
    env.check_idle_high = 1;
    foreach (env.idle_values[k]) begin
      env.config_timeout(9, env.idle_values[k]);
      wait_done(3000);
      wait_cycles(2 * 128 + 40);
      for (int burst = 1; burst <= 9; burst += 2) begin
        int prior;
        int q;
        q = 9 + burst % 3;
        prior = env.db_sum[q];
        for (int i = 0; i < burst; i++) begin
          void'(env.send_command(env.read_entry(env.region_addr(q, 1, 64), 64), q, env.no_fail()));
          wait_cycles(env.random_range(0, 4));
        end
        wait_done(3000);
        wait_cycles(2 * env.idle_values[k] + 24);
        if (env.db_sum[q] != prior + burst)
          env.fail($sformatf("queue pair %0d: %0d of %0d work requests announced %0d cycles after the burst (T %0d)", q,
                         env.db_sum[q] - prior, burst, 2 * env.idle_values[k] + 24, env.idle_values[k]));
      end
    end
    $display("idle doorbell delays: at least %0d cycles from the first beat, at most %0d from the last",
             env.db_min_delay, env.db_max_delay);
    env.check_idle_low = 0;
    env.check_idle_high = 0;

    // waiting doorbells of three queue pairs, in any order across them
    env.config_timeout(9, 64);
    wait_done(3000);
    wait_cycles(200);
    env.db_ready_pct = 0;
    env.db_order.delete();
    env.db_counts.delete();
    void'(env.send_command(env.read_entry(env.region_addr(11, 0, 64), 64), 11, env.no_fail()));
    wait_done(3000);
    wait_cycles(200);
    void'(env.send_command(env.read_entry(env.region_addr(10, 0, 64), 64), 10, env.no_fail()));
    void'(env.send_command(env.read_entry(env.region_addr(9, 0, 64), 64), 9, env.no_fail()));
    wait_done(3000);
    wait_cycles(200);
    env.db_ready_pct = 100;
    wait_cycles(20);
    begin
      int sorted[$];
      sorted = env.db_order;
      sorted.sort();
      if (sorted.size() != 3 || sorted[0] != 9 || sorted[1] != 10 || sorted[2] != 11 ||
          env.db_counts.sum() != 3)
        env.fail($sformatf("waiting doorbells %p with counts %p (one doorbell of 1 for each of 9, 10 and 11 expected)",
                           env.db_order, env.db_counts));
    end

    // idle doorbell for seven capsules while the eighth waits at the output
    begin
      int timeout;
      int base;
      int announced;
      int n;
      timeout = 16;
      env.config_timeout(9, timeout);
      wait_done(3000);
      wait_cycles(2 * 128 + 40);
      if (env.db_sum[9] != env.good_capsules[9])
        env.fail($sformatf("queue pair 9: %0d of %0d capsules announced before the stuck-capsule case",
                           env.db_sum[9], env.good_capsules[9]));
      base = env.good_capsules[9];
      env.db_order.delete();
      env.db_counts.delete();
      env.db_cycles.delete();
      env.hold_offer_cycle = -1;
      env.hold_after = base + 7;
      env.hold_qp = 9;
      for (int i = 0; i < 10; i++)
        void'(env.send_command(env.read_entry(env.region_addr(9, i % 4, 64), 64), 9, env.no_fail()));
      n = 0;
      while (!env.cap_hold && n < 3000) begin
        @(posedge clk);
        n++;
      end

      // cap_tready stays low from the first beat of capsule 8 on
      wait_cycles(4 * timeout + 64);
      if (!env.cap_hold)
        env.fail("queue pair 9: capsule 7 never left, stuck-capsule case not reached");
      else if (env.hold_offer_cycle < 0)
        env.fail("queue pair 9: capsule 8 was never offered while cap_tready was low, stuck-capsule case not reached");
      else if (env.db_order.size() == 0)
        env.fail($sformatf("queue pair 9: no idle doorbell for capsules 1 to 7 within %0d cycles of the last beat of capsule 7 while capsule 8 waited at the output (T %0d, bound 2T + 16 = %0d)",
                           env.cycle - env.hold_start_cycle, timeout, 2 * timeout + 16));
      else begin
        longint early;
        longint late;
        early = env.db_cycles[0] - env.hold_start_cycle;
        late = env.db_cycles[0] - (env.hold_offer_cycle > env.hold_start_cycle ? env.hold_offer_cycle :
                                   env.hold_start_cycle);
        if (env.db_order[0] != 9 || env.db_counts[0] != 7 || env.db_order.size() != 1)
          env.fail($sformatf("doorbells %p with counts %p while capsule 8 of queue pair 9 waited (only (9, 7) expected)",
                             env.db_order, env.db_counts));
        if (early < timeout)
          env.fail($sformatf("queue pair 9: idle doorbell %0d cycles after the last beat of capsule 7 (T %0d)", early,
                             timeout));
        if (late > 2 * timeout + 17)
          env.fail($sformatf("queue pair 9: idle doorbell %0d cycles after capsule 8 was offered (T %0d, bound %0d)",
                             late, timeout, 2 * timeout + 16));
      end

      // release the output, the last three capsules follow
      env.cap_hold = 0;
      env.hold_qp = -1;
      wait_done(3000);
      wait_cycles(2 * timeout + 40);
      announced = env.db_counts.sum();
      if (env.good_capsules[9] != base + 10 || announced != 10)
        env.fail($sformatf("queue pair 9: %0d capsules and %0d announced after the output was released (10 expected)",
                           env.good_capsules[9] - base, announced));
    end
    env.config_timeout(9, 128);

    // Ready capsules of each queue pair leave back to back, through its eighth and ninth release,
    // and each queue pair's idle doorbell keeps its bounds
    for (int q = 0; q < 64; q++)
      env.config_qp(q, 1, 4096);
    wait_done(3000);
    env.check_idle_low = 1;
    env.check_idle_high = 1;
    begin
      int prior[64];
      int beats;
      for (int q = 0; q < 64; q++) begin
        if (env.db_sum[q] != env.good_capsules[q])
          env.fail($sformatf("queue pair %0d: %0d of %0d capsules announced before the back-to-back case", q,
                             env.db_sum[q], env.good_capsules[q]));
        prior[q] = env.db_sum[q];
      end
      for (int q = 0; q < 64; q++) begin
        env.log_qp = q;
        env.start_log.delete();
        void'(env.send_command(env.write_entry(env.buffer(512, 64, 0), 512), q, env.no_fail()));
        for (int i = 0; i < 12; i++)
          void'(env.send_command(env.make_entry(8'h00, 2'b00, 0, 0, 0), q, env.no_fail()));
        wait_done(3000);
        if (env.start_log.size() != 13)
          env.fail($sformatf("queue pair %0d: %0d of 13 capsules seen in the back-to-back case", q,
                             env.start_log.size()));
        else
          for (int i = 1; i < 13; i++) begin
            beats = (i == 1) ? 9 : 1;
            if (env.start_log[i] != env.start_log[i - 1] + beats)
              env.fail($sformatf("queue pair %0d: capsule %0d started %0d cycles after capsule %0d (%0d expected), although it was ready and its queue pair was not held",
                                 q, i + 1, env.start_log[i] - env.start_log[i - 1], i, beats));
          end
      end
      env.log_qp = -1;
      wait_cycles(2 * env.model.idle_timeout + 40);
      env.check_idle_low = 0;
      env.check_idle_high = 0;
      for (int q = 0; q < 64; q++)
        if (env.db_sum[q] - prior[q] != 13)
          env.fail($sformatf("queue pair %0d: %0d of 13 capsules announced after the back-to-back case", q,
                             env.db_sum[q] - prior[q]));
    end

    // Every queue pair, sixteen at a time: the hold at sixteen, then an idle doorbell of six
    for (int group = 0; group < 4; group++) begin
      int base[16];
      for (int k = 0; k < 16; k++)
        env.config_qp(16 * group + k, 1, 4096);
      wait_done(3000);
      wait_cycles(2 * 128 + 40);
      env.db_ready_pct = 0;
      for (int k = 0; k < 16; k++) begin
        int q;
        q = 16 * group + k;
        if (env.db_sum[q] != env.good_capsules[q])
          env.fail($sformatf("queue pair %0d: %0d of %0d capsules announced before its hold", q, env.db_sum[q],
                             env.good_capsules[q]));
        base[k] = env.good_capsules[q];
      end
      for (int i = 0; i < 17; i++)
        for (int k = 0; k < 16; k++)
          void'(env.send_command(env.make_entry(8'h00, 2'b00, 0, 0, 0), 16 * group + k, env.no_fail()));
      while (env.drive_data.size() > 0)
        @(posedge clk);
      wait_cycles(300);
      for (int k = 0; k < 16; k++)
        if (env.good_capsules[16 * group + k] - base[k] != 16)
          env.fail($sformatf("queue pair %0d released %0d capsules while its doorbells were held (16 expected)",
                             16 * group + k, env.good_capsules[16 * group + k] - base[k]));
      env.db_ready_pct = 100;
      for (int i = 0; i < 5; i++)
        for (int k = 0; k < 16; k++)
          void'(env.send_command(env.make_entry(8'h00, 2'b00, 0, 0, 0), 16 * group + k, env.no_fail()));
      wait_done(3000);
      wait_cycles(2 * 128 + 40);
      for (int k = 0; k < 16; k++)
        if (env.db_sum[16 * group + k] != env.good_capsules[16 * group + k])
          env.fail($sformatf("queue pair %0d: doorbells announce %0d of %0d capsules after its hold", 16 * group + k,
                             env.db_sum[16 * group + k], env.good_capsules[16 * group + k]));
    end

    // Many queue pairs against a slow output, so that the round robin wraps with every slot waiting
    env.cap_ready_pct = 30;
    env.latency_min = 10;
    env.latency_max = 150;
    env.cpl_shuffle = 1;
    for (int i = 0; i < 600; i++) begin
      int q;
      q = env.random_range(16, 63);
      if (env.chance(50))
        void'(env.send_command(env.make_entry(8'h00, 2'b00, 0, 0, 0), q, env.no_fail()));
      else
        void'(env.send_command(env.write_entry(env.buffer(256, 1, env.random_below(64)), env.random_range(1, 256)), q,
                               env.no_fail()));
      while (env.drive_data.size() > 8)
        @(posedge clk);
    end
    wait_done(8000);
    env.cap_ready_pct = 100;
    finish_run();
  endtask

  // Queue pair 0 sends S with a host list, then T1 to T16 with the descriptor in the entry

  task automatic test_r2();
    longint unsigned addr[$];
    longint unsigned len[$];
    env.watchdog_cycles = 40000;
    env.cpl_shuffle = 1;
    env.setup_qp(0, 4096);
    env.setup_qp(1, 4096);
    for (int round = 0; round < 4; round++) begin
      env.latency_min = round == 0 ? 128 : 20;
      env.latency_max = round == 0 ? 128 : 300;
      addr.delete();
      len.delete();
      // list elements far up in the address space, top byte A5 and 5A in turn
      env.data_cursor = {round % 2 ? 8'h5A : 8'hA5, 56'h00_0000_1000_0000 + 56'(round) * 56'h10_0000};
      env.random_elements(0, 0, 4 + 4 * round, 2048, addr, len);
      void'(env.send_command(env.list_entry(8'h01, addr, len), 0, env.no_fail()));
      for (int t = 0; t < 16; t++)
        void'(env.send_command(env.write_entry(env.buffer(512, 64, round == 3 ? 17 : 0), 512), 0, env.no_fail()));
      if (round == 2) begin
        addr.delete();
        len.delete();
        env.random_elements(1, 1, 16, 0, addr, len);
        void'(env.send_command(env.list_entry(8'h02, addr, len), 1, env.no_fail()));
        for (int t = 0; t < 16; t++)
          void'(env.send_command(env.write_entry(env.buffer(1024, 1, 3), 1024), 1, env.no_fail()));
      end
      wait_done(20000);
    end
    finish_run();
  endtask

  // Commands of more reads than there are tags, early starts and host lists of two reads

  // Returns just after the edge of the target cycle, so that a beat pushed then is accepted in the next
  task automatic wait_for_cycle(longint target);
    while (env.cycle < target) begin
      @(posedge clk);
      #(period_ns * 0.1);
    end
  endtask

  // Wait for every output, and call it a hang once the output has been quiet for the given cycles
  task automatic wait_drained(string name, int quiet);
    longint beats;
    longint since;
    beats = env.output_beats;
    since = env.cycle;
    while (!(env.all_done() && env.tags_idle())) begin
      @(posedge clk);
      if (env.output_beats != beats) begin
        beats = env.output_beats;
        since = env.cycle;
      end else if (env.cycle - since >= quiet) begin
        env.fail($sformatf("%s: hang, nothing on the output for %0d cycles with %0d items outstanding", name, quiet,
                           env.items_pending()));
        env.dump_state();
        break;
      end
    end
  endtask

  // The cases replay fixed cycles, so each command must be accepted in the cycle planned for it
  task automatic check_accepted(string name, int commands[$], longint planned[$]);
    foreach (commands[i])
      if (env.model.commands[commands[i]].accept_cycle != planned[i])
        env.fail($sformatf("%s: command %0d accepted at cycle %0d instead of %0d, case not reached as planned", name,
                           commands[i], env.model.commands[commands[i]].accept_cycle, planned[i]));
  endtask

  task automatic end_tag_case(string name);
    int left;
    left = env.items_pending();
    wait_cycles(2 * env.model.idle_timeout + 40);
    for (int q = 0; q < 64; q++)
      if (env.db_sum[q] != env.good_capsules[q])
        env.fail($sformatf("%s: queue pair %0d doorbells announce %0d of %0d capsules", name, q, env.db_sum[q],
                           env.good_capsules[q]));
    if (env.requests_left() > 0)
      env.fail($sformatf("%s: %0d expected read requests never issued", name, env.requests_left()));
    $display("%s: %0d of %0d items out, %0d tags", name, env.model.items.size() - left, env.model.items.size(),
             NUM_TAGS);
    apply_reset(8);
    wait_out_of_reset();
  endtask

  // The 35-read write on queue pair 2 starts early and issues its last reads after its release.
  // A 300-byte write that arrives just after it has left must still leave.
  task automatic tags_late_reads();
    string name;
    longint base;
    int commands[$];
    longint planned[$];
    name = "tags: write after an early start";
    env.watchdog_start = env.cycle;
    env.watchdog_cycles = 40000;
    for (int q = 1; q <= 3; q++)
      env.config_qp(q, 1, 4096);
    wait_drained(name, 2000);
    env.latency_min = 10;
    env.latency_max = 10;

    wait_for_cycle(env.cycle + 1);
    base = env.cycle + 1;
    commands.push_back(env.send_command(env.unaligned_write(3, 13, 16), 2, env.no_fail()));
    commands.push_back(env.send_command(env.write_entry(env.buffer(500, 64, 20), 500), 3, env.no_fail()));
    planned = '{base, base + 1, base + 197, base + 198};
    wait_for_cycle(base + 196);
    commands.push_back(env.send_command(env.write_entry(env.buffer(300, 64, 20), 300), 3, env.no_fail()));
    commands.push_back(env.send_command(env.write_entry(env.buffer(64, 64, 0), 64), 1, env.no_fail()));
    wait_drained(name, 20000);
    check_accepted(name, commands, planned);
    end_tag_case(name);
  endtask

  // The same early start on queue pair 0 with three short commands behind it, then a 22-read
  // write alone at host latency 40, which takes the slot of the early start
  task automatic tags_slot_count();
    string name;
    longint base;
    int commands[$];
    longint planned[$];
    name = "tags: 22 reads in the slot of an early start";
    env.watchdog_start = env.cycle;
    env.watchdog_cycles = 50000;
    env.config_qp(0, 1, 4096);
    env.config_qp(1, 1, 4096);
    wait_drained(name, 2000);
    env.latency_min = 4;
    env.latency_max = 4;

    wait_for_cycle(env.cycle + 1);
    base = env.cycle + 1;
    commands.push_back(env.send_command(env.unaligned_write(3, 13, 16), 0, env.no_fail()));
    commands.push_back(env.send_command(env.unaligned_write(0, 11, 0), 0, env.no_fail()));
    commands.push_back(env.send_command(env.write_entry(env.buffer(64, 64, 0), 64), 0, env.no_fail()));
    commands.push_back(env.send_command(env.write_entry(env.buffer(64, 64, 0), 64), 1, env.no_fail()));
    planned = '{base, base + 1, base + 2, base + 3};
    wait_drained(name, 20000);

    env.latency_min = 40;
    env.latency_max = 40;
    wait_for_cycle(env.cycle + 1);
    planned.push_back(env.cycle + 1);
    commands.push_back(env.send_command(env.unaligned_write(0, 11, 0), 0, env.no_fail()));
    wait_drained(name, 20000);
    check_accepted(name, commands, planned);
    end_tag_case(name);
  endtask

  // A keyed read whose 16-element list sits at byte 16 of a beat, so that it takes two reads,
  // arrives while the 35-read write on queue pair 0 collects its tags
  task automatic tags_list_reads();
    string name;
    longint base;
    int commands[$];
    longint planned[$];
    longint unsigned addr[$];
    longint unsigned len[$];
    name = "tags: two-read list against a 35-read write";
    env.watchdog_start = env.cycle;
    env.watchdog_cycles = 40000;
    env.setup_qp(0, 4096);
    env.setup_qp(1, 4096);
    wait_drained(name, 2000);
    env.latency_min = 8;
    env.latency_max = 8;

    wait_for_cycle(env.cycle + 1);
    base = env.cycle + 1;
    commands.push_back(env.send_command(env.unaligned_write(3, 13, 16), 0, env.no_fail()));
    planned = '{base, base + 39};
    env.random_elements(1, 1, 16, 0, addr, len);
    wait_for_cycle(base + 38);
    commands.push_back(env.send_command(env.list_entry(8'h02, addr, len, 16), 1, env.no_fail()));
    wait_drained(name, 20000);
    check_accepted(name, commands, planned);
    end_tag_case(name);
  endtask

  // Queue pair 1 is held by its doorbell, with a keyed read behind it whose 16 ring reads starve
  // the walker once db_ready rises. A keyed read on queue pair 3 with a two-read list arrives as
  // the 35-read write on queue pair 0 issues its first read. At some points of the write's issue
  // the rise leaves the write's next element unwalked while the list's first read waits for a
  // tag, and that read must not take the last free one.
  task automatic tags_list_first();
    for (int requests = 8; requests <= 24; requests++)
      list_first_point(requests);
  endtask

  task automatic list_first_point(int requests);
    string name;
    int write;
    int commands[$];
    longint planned[$];
    longint unsigned addr[$];
    longint unsigned len[$];
    longint unsigned first;
    int start;
    name = $sformatf("tags: two-read list, db_ready %0d requests into the 35-read write", requests);
    env.watchdog_start = env.cycle;
    env.watchdog_cycles = 40000;
    for (int q = 0; q < 4; q++)
      env.setup_qp(q, 4096);
    wait_drained(name, 2000);
    env.latency_min = 20;
    env.latency_max = 20;

    // queue pair 1 held with 16 capsules unannounced
    env.db_ready_pct = 0;
    for (int i = 0; i < 16; i++)
      void'(env.send_command(env.make_entry(8'h00, 2'b00, 0, 0, 0), 1, env.no_fail()));
    while (env.good_capsules[1] < 16)
      wait_for_cycle(env.cycle + 1);
    wait_cycles(20);

    // keyed read of 16 elements behind the hold, then the 35-read write
    for (int j = 0; j < 16; j++) begin
      len.push_back(4096);
      addr.push_back(env.region_addr(1, j % 4, 4096));
    end
    void'(env.send_command(env.list_entry(8'h02, addr, len, 0), 1, env.no_fail()));
    write = env.send_command(env.unaligned_write(3, 13, 0), 0, env.no_fail());
    first = 0;
    foreach (env.model.data_requests[i])
      if (env.model.data_requests[i].command == write) begin
        first = env.model.data_requests[i].addr;
        break;
      end

    // the two-read list as the write's first read is taken
    while (!(env.rdreq_valid && env.rdreq_addr == first))
      wait_for_cycle(env.cycle + 1);
    start = env.requests_seen;
    planned.push_back(env.cycle + 1);
    addr.delete();
    len.delete();
    env.random_elements(3, 1, 16, 0, addr, len);
    commands.push_back(env.send_command(env.list_entry(8'h02, addr, len, 16), 3, env.no_fail()));

    // doorbell taken at the chosen request
    while (env.requests_seen < start + requests)
      wait_for_cycle(env.cycle + 1);
    env.db_ready_pct = 100;
    wait_drained(name, 20000);
    check_accepted(name, commands, planned);
    end_tag_case(name);
  endtask

  task automatic test_tags();
    tags_late_reads();
    tags_slot_count();
    tags_list_reads();
    tags_list_first();
    finish_run();
  endtask

  // Resets in mid-traffic and at the minimum length

  task automatic reset_traffic(int count, longint stop);
    for (int i = 0; i < count && env.cycle < stop; i++) begin
      env.random_command();
      while (env.drive_data.size() > 6 && env.cycle < stop)
        @(posedge clk);
    end
  endtask

  task automatic test_reset();
    env.watchdog_cycles = 60000;
    env.cmd_gap_pct = 10;
    env.cap_ready_pct = 80;
    env.rdreq_ready_pct = 80;
    env.db_ready_pct = 70;
    env.latency_min = 8;
    env.latency_max = 200;
    env.cpl_shuffle = 1;
    env.reset_setup();
    for (int round = 0; round < 4; round++) begin
      longint stop;
      stop = env.cycle + env.random_range(300, 1200);
      reset_traffic(1000, stop);
      while (env.cycle < stop)
        @(posedge clk);

      // The first command after reset is presented in the first cycle with rst_n high
      env.cmd_gap_pct = 0;
      env.reset_request = round == 0 ? 20 : 8;
      wait_cycles(3);
      env.config_qp(env.random_qps[0], 1, env.random_thresholds[0]);
      wait_out_of_reset();
      env.cmd_gap_pct = 10;
      if (env.model.commands[0].accept_cycle < 0 || env.model.commands[0].accept_cycle > env.reset_release_cycle + 5)
        env.fail("command presented after reset not taken within 5 cycles");
      env.reset_setup();
      wait_done(5000);
      env.stale_pending = 8;
      wait_cycles(40);
      if (env.stale_pending != 0)
        env.fail("stale completions were not taken after reset");
    end

    // An old beat for the tag on offer at rdreq_* must not land in the new read
    begin
      longint unsigned a;
      int c;
      int it;
      int tag;
      int prior;
      int n;
      bit early;
      env.rdreq_ready_pct = 0;
      env.cmd_gap_pct = 0;
      prior = env.requests_seen;
      a = env.buffer(64, 64, 0);
      c = env.send_command(env.write_entry(a, 64), env.random_qps[0], env.no_fail());
      it = env.model.commands[c].first_item;
      n = 0;
      while (!env.rdreq_valid && n < 500) begin
        @(posedge clk);
        n++;
      end
      tag = int'(env.rdreq_tag);
      if (!env.rdreq_valid || env.rdreq_addr != a)
        env.fail($sformatf("no read request of the write at 0x%0h on offer, stale-beat case not reached", a));
      else begin
        env.stale_taken_cycle = -1;
        env.stale_data = ~env.model.completion_beat(a, 64, 0, 0);
        env.stale_tag = tag;
        n = 0;
        while (env.stale_taken_cycle < 0 && n < 100) begin
          @(posedge clk);
          n++;
        end
        if (env.stale_taken_cycle < 0 || env.requests_seen != prior || !env.rdreq_valid || int'(env.rdreq_tag) != tag)
          env.fail($sformatf("stale beat of tag %0d not taken while its tag was on offer, stale-beat case not reached",
                             tag));
        early = 0;
        for (int i = 0; i < 40 && !early; i++) begin
          if (env.model.items[it].started)
            early = 1;
          else
            @(posedge clk);
        end
        if (early)
          env.fail($sformatf("capsule of the write after reset started before its read request was taken, the stale beat of tag %0d sent while that tag was on offer at rdreq_* was used as its data",
                             tag));
      end
      env.rdreq_ready_pct = 80;
      env.cmd_gap_pct = 10;
      wait_done(5000);
      if (env.item_mismatch.exists(it))
        env.fail($sformatf("capsule of the write after reset does not carry its own data, the stale beat of tag %0d sent while that tag was on offer at rdreq_* was not dropped",
                           tag));
    end

    // A stale beat for every tag in turn, each sent while its tag waits at rdreq_*
    begin
      bit seen[NUM_TAGS];
      int reached;
      int n;
      env.cmd_gap_pct = 0;
      env.latency_min = 900;
      env.latency_max = 900;
      env.rdreq_grant = 0;
      for (int i = 0; i < 2; i++)
        void'(env.send_command(env.write_entry(env.buffer(4096, 64, 1), 4096), env.random_qps[0], env.no_fail()));
      for (int step = 0; step < 34; step++) begin
        n = 0;
        while (!env.rdreq_valid && n < 2000) begin
          @(posedge clk);
          n++;
        end
        if (!env.rdreq_valid || env.tag_busy[env.rdreq_tag]) begin
          env.fail($sformatf("tag walk: request %0d of two 4 KiB writes not on offer with a free tag", step));
          break;
        end
        env.stale_taken_cycle = -1;
        env.stale_data = ~env.model.completion_beat(env.rdreq_addr, int'(env.rdreq_len), 0, 0);
        env.stale_tag = int'(env.rdreq_tag);
        n = 0;
        while (env.stale_taken_cycle < 0 && n < 100) begin
          @(posedge clk);
          n++;
        end
        if (env.stale_taken_cycle >= 0 && env.rdreq_valid)
          seen[env.rdreq_tag] = 1;
        env.rdreq_grant = 1;
        n = 0;
        while (env.rdreq_grant > 0 && n < 100) begin
          @(posedge clk);
          n++;
        end
        wait_cycles(2);
      end
      env.rdreq_grant = -1;
      reached = 0;
      foreach (seen[t])
        reached += seen[t];
      if (reached != NUM_TAGS)
        env.fail($sformatf("tag walk reached %0d of %0d tags with a stale beat on offer", reached, NUM_TAGS));
      env.latency_min = 8;
      env.latency_max = 200;
      env.cmd_gap_pct = 10;
      wait_done(5000);
    end
    reset_traffic(150, 64'h7FFF_FFFF);
    finish_run();
  endtask

  // Idle with queue pairs configured and no commands

  task automatic test_idle();
    env.watchdog_cycles = 20000;
    for (int q = 0; q < 64; q += 3)
      env.setup_qp(q, 4096);
    wait_done(5000);
    wait_cycles(2 * env.model.idle_timeout + 40);
    $display("FIGURE idle_start_ns %0.1f", edge_ns(env.cycle));
    for (int i = 0; i < 4500; i++) begin
      @(posedge clk);
      if (cap_tvalid || rdreq_valid || db_valid)
        env.fail("output activity while idle");
    end
    $display("FIGURE idle_end_ns %0.1f", edge_ns(env.cycle));
    finish_run();
  endtask

  // Directed cases from tests/cases, written by the reference model

  localparam int CASE_RECORDS = 4096;
  logic [639:0] case_memory[CASE_RECORDS];
  logic [31:0] case_count[1];

  task automatic run_case(int number);
    logic [511:0] expected_data[64][$];
    logic [63:0] expected_keep[64][$];
    logic [3:0] expected_side[64][$];
    int expected_sum[64];
    bit expected_db[64];
    int records;

    // reset between cases, with the bench state
    env.reset_request = 8;
    wait_cycles(3);
    env.model.list_mem.delete();
    foreach (expected_sum[q]) begin
      expected_sum[q] = 0;
      expected_db[q] = 0;
    end

    // load the case
    records = 0;
    for (int i = 0; i < CASE_RECORDS; i++) begin
      logic [639:0] r;
      r = case_memory[i];
      if (r[639:632] == 8'h00)
        break;
      records++;
      case (r[639:632])
        8'h01: begin
          fail_plan_t plan;
          plan = '{int'(r[631:624]), int'(r[623:616]), int'(r[615:608]), r[607]};
          if (r[7:0] == 8'h7F)
            void'(env.send_config(r[511:0], r[605:600]));
          else
            void'(env.send_command(r[511:0], r[605:600], plan));
        end
        8'h02: env.model.list_mem[r[575:512]] = r[127:0];
        8'h03: begin
          expected_data[r[581:576]].push_back(r[511:0]);
          expected_keep[r[581:576]].push_back(r[575:512]);
          expected_side[r[581:576]].push_back(r[585:582]);
        end
        8'h04: begin
          expected_sum[r[5:0]] = int'(r[47:16]);
          expected_db[r[5:0]] = 1;
        end
        8'h05: begin
          env.latency_min = int'(r[15:0]);
          env.latency_max = int'(r[31:16]);
          env.cap_ready_pct = int'(r[39:32]);
          env.rdreq_ready_pct = int'(r[47:40]);
          env.db_ready_pct = int'(r[55:48]);
          env.cmd_gap_pct = int'(r[63:56]);
          env.cpl_shuffle = r[64];
          env.model.memory_seed = r[127:96];
        end
        default: env.fail($sformatf("case %0d: unknown record kind %0h", number, r[639:632]));
      endcase
    end
    if (records == 0)
      env.fail($sformatf("case %0d is empty or missing", number));

    // the bench model must agree with the reference model beat for beat
    for (int q = 0; q < 64; q++) begin
      int k;
      k = 0;
      foreach (env.model.qp_items[q][n]) begin
        int it;
        it = env.model.qp_items[q][n];
        for (int b = 0; b < env.model.items[it].beats; b++) begin
          logic [511:0] data;
          logic [63:0] keep;
          logic last;
          logic [1:0] user;
          env.model.item_beat(it, b, data, keep, last, user);
          if (k >= expected_data[q].size())
            env.fail($sformatf("case %0d queue pair %0d: bench model has beat %0d beyond the reference", number, q, k));
          else if (data != expected_data[q][k] || keep != expected_keep[q][k] ||
                   {env.model.items[it].abortable, last, user} != expected_side[q][k])
            env.fail($sformatf("case %0d queue pair %0d beat %0d: bench model and reference model differ", number, q,
                               k));
          k++;
        end
      end
      if (k != expected_data[q].size())
        env.fail($sformatf("case %0d queue pair %0d: %0d reference beats, bench model has %0d", number, q,
                           expected_data[q].size(), k));
    end

    // replay on the design and drain the doorbells
    wait_out_of_reset();
    wait_done(20000);
    env.db_ready_pct = 100;
    wait_cycles(2 * env.model.idle_timeout + 40);
    for (int q = 0; q < 64; q++)
      if (env.db_sum[q] != expected_sum[q] || env.good_capsules[q] != expected_sum[q])
        env.fail($sformatf("case %0d queue pair %0d: %0d work requests expected, %0d capsules and %0d announced",
                           number, q, expected_sum[q], env.good_capsules[q], env.db_sum[q]));
    $display("case %0d: %0d records, %0d items", number, records, env.model.items.size());
  endtask

  task automatic test_vectors();
    int count;
    env.watchdog_cycles = 100000;
    case_count[0] = 0;
    $readmemh("tests/cases/count.hex", case_count);
    count = int'(case_count[0]);
    if (count == 0)
      env.fail("no directed cases in tests/cases");
    for (int n = 0; n < count; n++) begin
      foreach (case_memory[i])
        case_memory[i] = 0;
      $readmemh($sformatf("tests/cases/case_%02d.hex", n), case_memory);
      run_case(n);
    end
    finish_run();
  endtask

  // Run selection

  task automatic run_test();
    string list;
    string names[$];
    int start;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("seed=%d", env.seed))
      env.seed = 1;
    env.rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(env.seed) * 64'h2545_F491_4F6C_DD1D);

    // +test=A,B runs A and then B, each from a reset
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    wait_out_of_reset();
    foreach (names[n]) begin
      tests_left = names.size() - 1 - n;
      if (n > 0) begin
        apply_reset(8);
        wait_out_of_reset();
        env.defaults();
      end
      env.test_name = names[n];
      env.watchdog_start = env.cycle;
      run_one();
    end
  endtask

  task automatic run_one();
    case (env.test_name)
      "workload": test_workload();
      "keyed_latency": test_keyed_latency();
      "rates": test_rates();
      "random": test_random();
      "errors": test_errors();
      "config": test_config();
      "doorbell": test_doorbell();
      "r2": test_r2();
      "tags": test_tags();
      "reset": test_reset();
      "idle": test_idle();
      "vectors": test_vectors();
      default: begin
        $display("ERROR unknown test %s", env.test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

endmodule
