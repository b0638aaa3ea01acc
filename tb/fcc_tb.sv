// Top-level testbench of fcc_top. One run per +test=NAME; every run ends with the pools read
// back over the ring and held to their swept values.
module fcc_tb;

  import fcc_pkg::*;
  import fcc_bench_pkg::*;

  // clocks and resets
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  longint cycle = 0;

  // ports
  logic [LANES-1:0] req_valid;
  logic [LANES-1:0] req_ready;
  logic [LANES*REQ_W-1:0] req_data;
  logic [LANES-1:0] gnt_valid;
  logic [LANES-1:0] gnt_ready;
  logic [LANES*GNT_W-1:0] gnt_data;
  logic [PLANES-1:0] ret_valid;
  logic [PLANES*RET_W-1:0] ret_data;
  logic [PT_W-1:0] pt_in;
  logic [PT_W-1:0] pt_out;
  logic [RING_W-1:0] ring_in;
  logic [RING_W-1:0] ring_out;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  string test_name = "workload";
  bit pools_all = 1'b0;
  int pool_words_read = 0;
  int seed = 1;
  int errors = 0;
  config_t cfg;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    /* verilator lint_off ZERODLY */
    forever #(period_ns * 0.5ns) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  // ring clock at 8 ns, with a phase that is no multiple of the core period
  initial begin
    #3.217ns;
    forever #4ns ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  fcc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .gnt_valid(gnt_valid),
    .gnt_ready(gnt_ready),
    .gnt_data(gnt_data),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  fcc_tb_traffic u_traffic (
    .clk(clk),
    .cycle(cycle),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .gnt_valid(gnt_valid),
    .gnt_ready(gnt_ready),
    .gnt_data(gnt_data),
    .ret_valid(ret_valid),
    .ret_data(ret_data)
  );

  fcc_tb_score u_score (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(mbist_mode),
    .cycle(cycle),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .gnt_valid(gnt_valid),
    .gnt_ready(gnt_ready),
    .gnt_data(gnt_data),
    .ret_valid(ret_valid),
    .ret_data(ret_data)
  );

  fcc_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  fcc_tb_passthrough u_pass (
    .clk(clk),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  // verdict
  function automatic int total_errors();
    return errors + u_score.errors + u_ring.errors + u_pass.errors;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endtask

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", total_errors(), test_name);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (total_errors() > 20) begin
      $display("BENCH FAIL: stopped after %0d errors", total_errors());
      $finish;
    end
  end

  // watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 1500;
    end
    #(limit_us * 1us);
    $display("BENCH FAIL: watchdog, run %s still going after %0d us", test_name, limit_us);
    $finish;
  end

  // --------------------------------------------------------------------------------------------
  // common steps

  function automatic bit same_config(config_t a, config_t b);
    return a.e2e_balance == b.e2e_balance && a.e2e_limit == b.e2e_limit && a.stage_balance == b.stage_balance
        && a.stage_limit == b.stage_limit && a.stage_floor == b.stage_floor;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic read_register(int address, output int value);
    u_ring.read_register(address, value);
  endtask

  task automatic write_register(int address, int value);
    u_ring.write_register(address, value);
  endtask

  task automatic do_expect_register(int address, int value, string what);
    int seen;
    u_ring.read_register(address, seen);
    if (seen != value) begin
      fail($sformatf("%s (register %h) reads %h, expected %h", what, address, seen, value));
    end
  endtask

  task automatic read_word(int macro, int address, output logic [63:0] word);
    u_ring.read_block(macro, address, 1);
    word = u_ring.block_words[0];
  endtask

  function automatic void request(int lane, int port, int plane, int class_id);
    u_traffic.push_request(lane, port, flow_for_plane(port, plane), class_id, 1'b0);
  endfunction

  // both resets from time 0, then the ring settles
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60.3ns;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic do_configure(config_t value);
    logic [15:0] data [4];
    logic [15:0] rdata [4];
    data[0] = 16'(value.e2e_balance);
    data[1] = 16'(value.e2e_limit);
    data[2] = 16'(value.stage_balance);
    data[3] = 16'(value.stage_limit);
    u_ring.access(1'b1, REG_E2E_BALANCE, 3, data, rdata);
    write_register(REG_STAGE_FLOOR, value.stage_floor);
    u_ring.read_registers(REG_E2E_BALANCE, 4, rdata);
    for (int i = 0; i < 4; i++) begin
      if (rdata[i] !== data[i]) begin
        fail($sformatf("configuration register %h reads %h, written %h", REG_E2E_BALANCE + i, rdata[i], data[i]));
      end
    end
    do_expect_register(REG_STAGE_FLOOR, value.stage_floor, "STAGE_FLOOR");
    cfg = value;
  endtask

  // A sweep clears every request, grant and return in flight, so the bench forgets them too.
  task automatic do_sweep();
    int status;
    u_score.discard_ok = 1'b1;
    write_register(REG_CONTROL, 1);
    u_score.apply_sweep(cfg);
    u_traffic.forget_all();
    wait_cycles(160);
    u_score.discard_ok = 1'b0;
    read_register(REG_STATUS, status);
    if ((status & 5) != 1) begin
      fail($sformatf("STATUS %h after a sweep, expected the sweep ended and mbist_mode 0", status));
    end
  endtask

  task automatic start_block(config_t value);
    power_up();
    expect_register(REG_ID, BLOCK_ID, "ID");
    expect_register(REG_STATUS, 0, "STATUS before the first sweep");
    if (!same_config(value, default_config())) begin
      configure(value);
    end else begin
      cfg = value;
    end
    u_score.checking = 1'b1;
    sweep();
  endtask

  function automatic bit quiet();
    return u_traffic.requests_empty() && u_traffic.returns_empty() && u_score.open_requests == 0
        && u_score.flights.size() == 0 && gnt_valid == '0;
  endfunction

  task automatic do_wait_quiet(int limit, string what);
    int calm;
    calm = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      calm = quiet() ? calm + 1 : 0;
      if (calm >= 8) begin
        return;
      end
    end
    fail($sformatf("%s: %0d requests still waiting after %0d cycles", what, u_score.open_requests, limit));
  endtask

  // every granted cell returns its credits
  task automatic do_drain();
    u_traffic.generate_on = 1'b0;
    do_wait_quiet(20000, "drain");
    u_traffic.return_all();
    do_wait_quiet(20000, "drain returns");
  endtask

  task automatic run_traffic(int cycles, int percent);
    u_traffic.generate_percent = percent;
    u_traffic.generate_on = 1'b1;
    wait_cycles(cycles);
    u_traffic.generate_on = 1'b0;
  endtask

  // --------------------------------------------------------------------------------------------
  // end of run: every pool word and counter over the ring

  function automatic logic [63:0] swept_word(int macro);
    if (macro >= 24) begin
      return '0;
    end else if (macro % 6 < 2) begin
      return {16'(cfg.e2e_limit), 16'(cfg.e2e_balance), 16'(cfg.e2e_limit), 16'(cfg.e2e_balance)};
    end
    return {16'(cfg.stage_limit), 16'(cfg.stage_floor), 16'h0000, 16'(cfg.stage_balance)};
  endfunction

  function automatic int port_of_word(int macro, int address);
    if (macro >= 24) begin
      return 128 * (macro - 24) + address;
    end else if (macro % 6 < 2) begin
      return 64 * (macro / 6) + address / 2;
    end
    return 64 * (macro / 6) + address;
  endfunction

  // Ports whose words the end check reads: every port with +pools=all, else those that the
  // run used. The workload uses all 256, so it reads two adjacent ports of each tile, picked
  // from the seed, and its probe grants check every E2E balance instead.
  bit read_ports [256];

  task automatic choose_ports();
    for (int port = 0; port < 256; port++) begin
      read_ports[port] = pools_all || (u_score.touched[port] && test_name != "workload");
    end
    if (!pools_all && test_name == "workload") begin
      for (int tile = 0; tile < 4; tile++) begin
        int port;
        port = 64 * tile + 2 * int'($urandom_range(0, 31));
        read_ports[port] = 1'b1;
        read_ports[port + 1] = 1'b1;
      end
    end
  endtask

  // Checks that end with a sweep leave every pool at its swept value. The pools of the ports
  // used before such a check are read before it starts, and the end check skips them and the
  // ports that only the check used. A full read of one tile takes about 70 us.
  function automatic void forget_touched();
    for (int port = 0; port < 256; port++) begin
      u_score.touched[port] = 1'b0;
    end
  endfunction

  task automatic sweep_untouched();
    sweep();
    forget_touched();
  endtask

  // Untouched words between two chosen ones are read too when that saves a new address.
  task automatic check_pools();
    int bad;
    int index;
    int macros [$];
    int firsts [$];
    int counts [$];
    choose_ports();
    for (int macro = 0; macro < 26; macro++) begin
      int words;
      int first;
      words = (macro >= 24 || macro % 6 < 2) ? 128 : 64;
      first = 0;
      while (first < words) begin
        int last;
        if (!read_ports[port_of_word(macro, first)]) begin
          first++;
          continue;
        end
        last = first;
        while (last + 1 < words && (read_ports[port_of_word(macro, last + 1)]
               || (last + 2 < words && read_ports[port_of_word(macro, last + 2)]))) begin
          last++;
        end
        macros.push_back(macro);
        firsts.push_back(first);
        counts.push_back(last - first + 1);
        first = last + 1;
      end
    end

    // one stream of frames for all blocks, then the words against their swept values
    u_ring.read_blocks(macros, firsts, counts);
    bad = 0;
    if (u_ring.stream_words.size() != counts.sum()) begin
      fail($sformatf("pool read returned %0d of %0d words", u_ring.stream_words.size(), counts.sum()));
    end
    index = 0;
    foreach (macros[b]) begin
      for (int address = firsts[b]; address < firsts[b] + counts[b]; address++) begin
        logic [63:0] word;
        word = u_ring.stream_words[index];
        index++;
        if (macros[b] >= 24) begin
          word[63:60] = 4'h0;
        end
        if (word !== swept_word(macros[b])) begin
          bad++;
          if (bad <= 8) begin
            fail($sformatf("pool macro %0d word %0d reads %h, expected %h", macros[b], address, word,
                           swept_word(macros[b])));
          end
        end
      end
    end
    if (bad > 8) begin
      fail($sformatf("%0d pool words differ from their swept values", bad));
    end
    pool_words_read += index;
  endtask

  task automatic do_check_touched();
    check_pools();
    forget_touched();
  endtask

  task automatic do_check_counters();
    logic [15:0] values [4];
    u_ring.read_registers(REG_REQ_PARITY_ERRORS, 4, values);
    for (int i = 0; i < 4; i++) begin
      if (values[i] != 16'(u_score.exp_req_parity[i])) begin
        fail($sformatf("REQ_PARITY_ERRORS%0d reads %0d, expected %0d", i, values[i], u_score.exp_req_parity[i]));
      end
    end
    u_ring.read_registers(REG_RET_PARITY_ERRORS, 4, values);
    for (int i = 0; i < 4; i++) begin
      if (values[i] != 16'(u_score.exp_ret_parity[i])) begin
        fail($sformatf("RET_PARITY_ERRORS%0d reads %0d, expected %0d", i, values[i], u_score.exp_ret_parity[i]));
      end
    end
    u_ring.read_registers(REG_RET_DROPS, 4, values);
    for (int i = 0; i < 4; i++) begin
      if (values[i] != 16'(u_score.exp_ret_drops[i])) begin
        fail($sformatf("RET_DROPS%0d reads %0d, expected %0d", i, values[i], u_score.exp_ret_drops[i]));
      end
    end
    u_ring.read_registers(REG_RET_OVERFLOWS, 4, values);
    for (int i = 0; i < 4; i++) begin
      if (values[i] != 16'(u_score.exp_ret_overflows[i])) begin
        fail($sformatf("RET_OVERFLOWS%0d reads %0d, expected %0d", i, values[i], u_score.exp_ret_overflows[i]));
      end
    end
  endtask

  task automatic do_end_check();
    int status;
    logic [15:0] fail_bits [4];
    do_drain();
    do_check_counters();
    read_register(REG_STATUS, status);
    if ((status & 5) != 1) begin
      fail($sformatf("STATUS reads %h at the end", status));
    end
    u_ring.read_registers(REG_MBIST_FAIL_LO, 2, fail_bits);
    if (fail_bits[0] != 0 || fail_bits[1] != 0) begin
      fail($sformatf("MBIST_FAIL_LO and MBIST_FAIL_HI read %h and %h at the end", fail_bits[0], fail_bits[1]));
    end
    check_pools();
    $display("FIGURE pt_latency_cycles %0d", u_pass.latency);
    if (u_pass.latency != 2) begin
      fail($sformatf("pass-through latency %0d cycles", u_pass.latency));
    end
    $display("run %s: %0d grants, %0d borrowed, %0d pool words read, %0d frames refused", test_name,
             u_score.grants_total, u_score.borrowed_grants, pool_words_read, u_ring.refusals);
    finish_run();
  endtask


  // --------------------------------------------------------------------------------------------
  // Common steps run in one process and the tests post them. Verilator copies a task into every
  // place that calls it, and this keeps one copy of each step.
  localparam int STEP_EXPECT = 1;
  localparam int STEP_CONFIGURE = 2;
  localparam int STEP_SWEEP = 3;
  localparam int STEP_QUIET = 4;
  localparam int STEP_DRAIN = 5;
  localparam int STEP_COUNTERS = 6;
  localparam int STEP_READ_PORT = 7;
  localparam int STEP_EXPECT_PORT = 8;
  localparam int STEP_TAKE_OUT = 9;
  localparam int STEP_CHECK_TOUCHED = 10;

  int step = 0;
  int step_address;
  int step_value;
  int step_count;
  string step_text;
  config_t step_config;
  int step_balances [4];
  int step_loans [4];
  int step_owed [4][4];
  logic [3:0] step_planes;

  task automatic run_step(int kind);
    step = kind;
    while (step != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic expect_register(int address, int value, string what);
    step_address = address;
    step_value = value;
    step_text = what;
    run_step(STEP_EXPECT);
  endtask

  task automatic configure(config_t value);
    step_config = value;
    run_step(STEP_CONFIGURE);
  endtask

  task automatic sweep();
    run_step(STEP_SWEEP);
  endtask

  task automatic wait_quiet(int limit, string what);
    step_count = limit;
    step_text = what;
    run_step(STEP_QUIET);
  endtask

  task automatic drain();
    run_step(STEP_DRAIN);
  endtask

  task automatic check_counters();
    run_step(STEP_COUNTERS);
  endtask

  task automatic read_port(int port, output int balances [4], output int loans [4], output int owed [4][4]);
    step_address = port;
    run_step(STEP_READ_PORT);
    balances = step_balances;
    loans = step_loans;
    owed = step_owed;
  endtask

  // the ledger word and the stage words of the planes given
  task automatic expect_port(int port, int balances [4], int loans [4], int owed [4][4], string what,
                             logic [3:0] planes = 4'hF);
    step_address = port;
    step_planes = planes;
    step_balances = balances;
    step_loans = loans;
    step_owed = owed;
    step_text = what;
    run_step(STEP_EXPECT_PORT);
  endtask

  task automatic take_out(int port, int plane, int count);
    step_address = port;
    step_value = plane;
    step_count = count;
    run_step(STEP_TAKE_OUT);
  endtask

  // every pool word of the ports used so far against its swept value
  task automatic check_touched();
    run_step(STEP_CHECK_TOUCHED);
  endtask

  initial begin
    forever begin
      while (step == 0) begin
        @(posedge clk);
      end
      case (step)
        STEP_EXPECT: do_expect_register(step_address, step_value, step_text);
        STEP_CONFIGURE: do_configure(step_config);
        STEP_SWEEP: do_sweep();
        STEP_QUIET: do_wait_quiet(step_count, step_text);
        STEP_DRAIN: do_drain();
        STEP_COUNTERS: do_check_counters();
        STEP_READ_PORT: do_read_port(step_address, 4'hF, step_balances, step_loans, step_owed);
        STEP_EXPECT_PORT: do_expect_port(step_address, step_planes, step_balances, step_loans, step_owed, step_text);
        STEP_TAKE_OUT: do_take_out(step_address, step_value, step_count);
        STEP_CHECK_TOUCHED: do_check_touched();
        default: begin
        end
      endcase
      step = 0;
    end
  end

  // --------------------------------------------------------------------------------------------
  // runs

  // sustained uniform traffic on all four lanes; also the activity for power
  task automatic test_workload();
    longint first;
    longint start;
    int rate;
    u_traffic.port_span = 64;
    u_traffic.generate_percent = 100;
    u_traffic.generate_on = 1'b1;
    $display("FIGURE workload_start_ns %0d", longint'($realtime / 1ns));
    wait_cycles(300);
    first = u_score.grants_total;
    start = cycle;
    wait_cycles(2000);
    rate = int'((u_score.grants_total - first) * 1000 / (cycle - start));
    $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
    $display("FIGURE grants_per_kcycle %0d", rate);
    for (int k = 0; k < 4; k++) begin
      if (u_score.lane_grants[k] == 0) begin
        fail($sformatf("grant lane %0d idle in the workload", k));
      end
    end
    if (rate < 3000) begin
      fail($sformatf("sustained rate %0d grants per 1000 cycles, below 3000", rate));
    end
    drain();
    probe_e2e();
  endtask

  // One request for every (port, class) in an idle block. With nothing in flight the
  // scoreboard knows each balance exactly, so the grants' balance fields show every E2E
  // entry at its swept value. Lane t feeds tile t, so the four tiles are probed in parallel.
  task automatic probe_e2e();
    for (int slot = 0; slot < 512; slot++) begin
      for (int tile = 0; tile < 4; tile++) begin
        request(tile, 64 * tile + slot / 8, slot % 4, slot % 8);
      end
    end
    wait_quiet(8000, "E2E probe");
  endtask

  // Loans under contention in the ledger macros. In each turn every tile spends the credits
  // of one plane of its port and then borrows 24 or more, tile t on request lane t and plane
  // (turn + t) mod 4, so each grant lane serves one tile. Once the loans have started, the cells of the
  // last turn come back a few credits at a time and repay, so each ledger macro sees borrow
  // records and repays of both its tiles at once. Records then wait for the macro, and
  // every grant-slot entry of the allocator holds a pending record in some turn. The fifth
  // turn repeats the first with repays. In the sixth, eight words of the repays come at
  // once, which fills the allocator's repay queues while records compete for the macro. The
  // repays of one tile differ in count, so a queued repay that is lost or taken twice leaves
  // a pool off at the end.
  task automatic loan_storm(int ports [4]);
    int cells [8];
    cells = '{5, 6, 7, 8, 9, 6, 7, 8};
    u_traffic.auto_return = 1'b0;
    u_traffic.split_percent = 0;
    for (int turn = 0; turn < 6; turn++) begin
      int borrowed;
      borrowed = u_score.borrowed_grants;
      for (int i = 0; i < 9; i++) begin
        for (int c = 0; c < 8; c++) begin
          for (int tile = 0; tile < 4 && i < cells[c]; tile++) begin
            request(tile, ports[tile], (turn + tile) % 4, c);
          end
        end
      end
      if (turn > 0) begin
        for (int i = 0; i < 2000 && u_score.borrowed_grants < borrowed + 8; i++) begin
          @(posedge clk);
        end
        if (turn == 5) begin
          give_back(ports, turn - 1, 8, 3, 0);
        end
        give_back(ports, turn - 1, 100, 2, 3);
      end
      wait_quiet(4000, "loan storm");
    end
    u_traffic.return_all();
    wait_quiet(2000, "loan storm returns");
    u_traffic.split_percent = 20;
    u_traffic.auto_return = 1'b1;
  endtask

  // Cells of one turn back in words of 1 to largest credits, one word a tile every gap
  // cycles. At a gap of three the repays of two tiles to one ledger macro keep up, and
  // eight words a tile at once fill no return queue.
  task automatic give_back(int ports [4], int turn, int words, int largest, int gap);
    int chunk;
    bit more;
    chunk = 1;
    more = 1'b1;
    for (int word = 0; word < words && more; word++) begin
      more = 1'b0;
      for (int tile = 0; tile < 4; tile++) begin
        int plane;
        bit sent;
        plane = (turn + tile) % 4;
        sent = 1'b0;
        for (int c = 0; c < 8 && !sent; c++) begin
          int key;
          int count;
          key = ports[tile] * 8 + c;
          count = (u_traffic.owed[key][plane] < chunk) ? u_traffic.owed[key][plane] : chunk;
          if (count > 0) begin
            u_traffic.push_return(plane, return_word(ports[tile], c, count, count, 1'b0));
            u_traffic.owed[key][plane] -= count;
            sent = 1'b1;
            more = 1'b1;
          end
        end
      end
      chunk = chunk % largest + 1;
      wait_cycles(gap);
    end
  endtask

  // One request, then the cycles from its acceptance to its grant, or -1 when no grant has come
  // within limit cycles of the push.
  task automatic timed_request(int lane, int port, int plane, int class_id, int limit, output int latency,
                               output bit borrowed);
    int key;
    longint earlier;
    key = port * 8 + class_id;
    earlier = u_score.presented_at[key];
    request(lane, port, plane, class_id);
    latency = -1;
    borrowed = 1'b0;
    for (int i = 0; i < limit && latency < 0; i++) begin
      @(posedge clk);
      if (u_score.presented_at[key] != earlier) begin
        latency = u_score.latency_of[key];
        borrowed = u_score.borrowed_of[key];
      end
    end
  endtask

  // Requests whose E2E pool is empty wait in tile 1, 16 and then 64 of them, while requests of
  // that tile with credit in both pools come one at a time. Each of those is granted in 9
  // cycles, since a waiting request holds no other back.
  task automatic credit_wait_latency();
    config_t starved;
    int counts [2];
    bit used [64][8];
    int tile;
    starved.e2e_balance = 1;
    starved.e2e_limit = 64;
    starved.stage_balance = 60;
    starved.stage_limit = 64;
    starved.stage_floor = 4;
    configure(starved);
    sweep();
    counts = '{16, 64};
    tile = 1;
    used = '{default: '{default: 1'b0}};
    u_traffic.auto_return = 1'b0;
    foreach (counts[round]) begin
      int planes [64];
      int slow;
      bit stuck;
      string seen;

      // one grant a port spends class 0, then a second request a port waits
      for (int i = 0; i < counts[round]; i++) begin
        planes[i] = int'($urandom_range(0, 3));
        request(i % 4, 64 * tile + i, planes[i], 0);
        used[i][0] = 1'b1;
      end
      wait_quiet(4000, "class 0 spent");
      for (int i = 0; i < counts[round]; i++) begin
        request(i % 4, 64 * tile + i, planes[i], 0);
      end
      for (int i = 0; i < 2000 && !(u_traffic.requests_empty() && u_score.open_requests == counts[round]); i++) begin
        @(posedge clk);
      end

      // the waiting requests enter the table one a cycle and are tried once
      wait_cycles(counts[round] + 30);

      // fresh (port, class) pairs, one at a time
      slow = 0;
      stuck = 1'b0;
      seen = "";
      for (int n = 0; n < 16 && !stuck; n++) begin
        int port;
        int class_id;
        int latency;
        bit borrowed;
        do begin
          port = int'($urandom_range(0, 63));
          class_id = int'($urandom_range(1, 7));
        end while (used[port][class_id]);
        used[port][class_id] = 1'b1;
        wait_cycles(int'($urandom_range(0, 7)));
        timed_request(n % 4, 64 * tile + port, int'($urandom_range(0, 3)), class_id, 1000, latency, borrowed);
        seen = {seen, $sformatf(" %0d", latency)};
        if (latency < 0) begin
          stuck = 1'b1;
        end else if (latency != 9) begin
          slow++;
        end
      end
      $display("tile %0d with %0d requests waiting for E2E credit: latencies of fresh requests%s", tile, counts[round],
               seen);
      if (stuck || slow > 0) begin
        fail($sformatf("tile %0d with %0d requests waiting for E2E credit: fresh requests with credit granted after%s cycles (-1: none within 1000), expected 9",
                       tile, counts[round], seen));
      end

      // credit back for the waiting requests
      for (int i = 0; i < counts[round]; i++) begin
        u_traffic.push_return(planes[i], return_word(64 * tile + i, 0, 1, 1, 1'b0));
        u_traffic.owed[(64 * tile + i) * 8][planes[i]] -= 1;
      end
      wait_quiet(4000, "waiting requests after their credit");
      u_traffic.return_all();
      wait_quiet(2000, "returns of the fresh requests");
    end
    u_traffic.auto_return = 1'b1;
  endtask

  // Requests whose E2E pool is empty, each followed 0 to 2 cycles later by a return of one
  // credit to both of its pools, so that the return's writes reach the try between its pool
  // read and its mark. Each request must be granted once its credit is in. Every tile takes
  // part at once, with class 2 of port 8g + 6 in each group g of the pick. The configuration
  // of credit_wait_latency gives each (port, class) one E2E credit.
  task automatic return_meets_try();
    int slowest;
    string seen;
    u_traffic.auto_return = 1'b0;
    slowest = 0;
    seen = "";
    for (int group = 0; group < 8 && slowest >= 0; group++) begin
      int keys [4];
      for (int tile = 0; tile < 4; tile++) begin
        keys[tile] = (64 * tile + 8 * group + 6) * 8 + 2;
      end

      // the first request spends the one E2E credit, and each later one waits for a return
      for (int offset = -1; offset < 3 && slowest >= 0; offset++) begin
        longint sent;
        longint earlier [4];
        int latency;
        for (int tile = 0; tile < 4; tile++) begin
          earlier[tile] = u_score.presented_at[keys[tile]];
          request(tile, keys[tile] / 8, tile, 2);
        end
        if (offset >= 0) begin
          wait_cycles(offset);
          for (int tile = 0; tile < 4; tile++) begin
            u_traffic.push_return(tile, return_word(keys[tile] / 8, 2, 1, 1, 1'b0));
            u_traffic.owed[keys[tile]][tile] -= 1;
          end
        end
        sent = cycle;
        latency = 0;
        for (int tile = 0; tile < 4; tile++) begin
          while (u_score.presented_at[keys[tile]] == earlier[tile] && cycle - sent < 100) begin
            @(posedge clk);
          end
          if (u_score.presented_at[keys[tile]] == earlier[tile]) begin
            latency = -1;
            fail($sformatf("request of port %0d class 2 not granted within 100 cycles of its credit, returned %0d cycles after it",
                           keys[tile] / 8, offset));
          end else if (latency >= 0 && int'(u_score.presented_at[keys[tile]] - sent) > latency) begin
            latency = int'(u_score.presented_at[keys[tile]] - sent);
          end
        end
        while (u_score.open_requests > 0 && cycle - sent < 200) begin
          @(posedge clk);
        end
        wait_cycles(4);
        if (offset >= 0) begin
          seen = {seen, $sformatf(" %0d", latency)};
          slowest = (latency < 0) ? -1 : (latency > slowest) ? latency : slowest;
        end
      end
    end
    $display("requests with an empty E2E pool and a return 0 to 2 cycles later: grants after the return at%s cycles", seen);
    u_traffic.return_all();
    wait_quiet(400, "class 2 returns");
    u_traffic.auto_return = 1'b1;
  endtask

  // Port p holds one stage credit on plane k and no E2E credit of class 2. A class-2 request on
  // plane k waits, and a class-6 request on plane k follows it 0 to 23 cycles later. The
  // class-6 request takes plane k's last credit in 9 cycles, with no loan.
  task automatic needless_loan();
    config_t thin;
    int loans;
    int slow;
    string seen;
    thin.e2e_balance = 1;
    thin.e2e_limit = 64;
    thin.stage_balance = 2;
    thin.stage_limit = 64;
    thin.stage_floor = 0;
    configure(thin);
    sweep();
    u_traffic.auto_return = 1'b0;
    loans = 0;
    slow = 0;
    seen = "";
    for (int spacing = 0; spacing < 24; spacing++) begin
      int port;
      int plane;
      int other;
      int latency;
      bit borrowed;
      port = 64 * (spacing % 4) + 32 + spacing / 4;
      plane = (spacing / 4) % 4;
      other = (plane + 1 + spacing % 3) % 4;
      request(0, port, plane, 7);
      request(1, port, other, 2);
      wait_quiet(400, "classes 7 and 2 granted");
      request(2, port, plane, 2);
      for (int i = 0; i < 100 && u_score.open_requests == 0; i++) begin
        @(posedge clk);
      end
      wait_cycles(spacing);
      timed_request(3, port, plane, 6, 400, latency, borrowed);
      seen = {seen, $sformatf(" %0d", latency)};
      if (borrowed) begin
        seen = {seen, "b"};
        loans++;
      end else if (latency != 9) begin
        slow++;
      end

      // class 2 gets its credit back and borrows, then everything returns
      u_traffic.push_return(other, return_word(port, 2, 1, 1, 1'b0));
      u_traffic.owed[port * 8 + 2][other] -= 1;
      wait_quiet(400, "class 2 after its credit");
      u_traffic.return_all();
      wait_quiet(400, "returns of one spacing");
    end
    $display("class 6 behind a class-2 request waiting for E2E credit, latency by spacing (b: borrowed):%s", seen);
    if (loans > 0 || slow > 0) begin
      fail($sformatf("a request on a plane with one credit left, behind a request waiting for E2E credit: borrowed in %0d and late in %0d of 24 spacings, expected its own credit at 9 cycles",
                     loans, slow));
    end
    u_traffic.auto_return = 1'b1;
  endtask

  // One lane sends 64 requests on consecutive cycles, to the 64 ports of one tile, all on one
  // plane. They come out one grant a cycle, each 9 cycles after its acceptance.
  task automatic one_plane_stream();
    config_t wide;
    wide.e2e_balance = 200;
    wide.e2e_limit = 200;
    wide.stage_balance = 200;
    wide.stage_limit = 200;
    wide.stage_floor = 4;
    configure(wide);
    sweep();
    u_traffic.auto_return = 1'b0;
    for (int tile = 0; tile < 4; tile++) begin
      int plane;
      int keys [64];
      longint first;
      longint last;
      longint accepted_first;
      longint accepted_last;
      int low;
      int high;
      plane = (tile + 1) % 4;
      for (int port = 0; port < 64; port++) begin
        keys[port] = (64 * tile + port) * 8 + int'($urandom_range(0, 7));
        request(0, keys[port] / 8, plane, keys[port] % 8);
      end
      wait_quiet(2000, "one-plane stream");
      first = u_score.presented_at[keys[0]];
      last = first;
      accepted_first = first - u_score.latency_of[keys[0]];
      accepted_last = accepted_first;
      low = u_score.latency_of[keys[0]];
      high = low;
      foreach (keys[i]) begin
        longint presented;
        longint accepted;
        int latency;
        presented = u_score.presented_at[keys[i]];
        latency = u_score.latency_of[keys[i]];
        accepted = presented - latency;
        first = (presented < first) ? presented : first;
        last = (presented > last) ? presented : last;
        accepted_first = (accepted < accepted_first) ? accepted : accepted_first;
        accepted_last = (accepted > accepted_last) ? accepted : accepted_last;
        low = (latency < low) ? latency : low;
        high = (latency > high) ? latency : high;
      end
      $display("tile %0d, plane %0d: 64 requests accepted over %0d cycles, granted over %0d cycles, latency %0d to %0d",
               tile, plane, accepted_last - accepted_first + 1, last - first + 1, low, high);
      if (last - first != 63 || low != 9 || high != 9) begin
        fail($sformatf("64 requests into tile %0d on plane %0d: granted over %0d cycles at %0d to %0d cycles latency, expected one grant a cycle at 9",
                       tile, plane, last - first + 1, low, high));
      end
      u_traffic.return_all();
      wait_quiet(2000, "returns of the one-plane stream");
    end
    u_traffic.auto_return = 1'b1;
  endtask

  // one request at a time: 9 cycles, 10 with a loan
  task automatic test_latency();
    int ports [4];
    u_score.uncontended = 1'b1;
    for (int tile = 0; tile < 4; tile++) begin
      ports[tile] = 64 * tile + int'($urandom_range(0, 63));
      for (int lane = 0; lane < 4; lane++) begin
        request(lane, ports[tile], int'($urandom_range(0, 3)), int'($urandom_range(0, 7)));
        wait_quiet(400, "plain grant");
      end
    end

    // One borrowed grant in each tile, so that both tiles of each ledger macro record a loan
    // straight from its result, and a fifth on plane 0 of port 47.
    for (int round = 0; round < 5; round++) begin
      int tiles [5];
      int planes [5];
      int port;
      int plane;
      int borrowed;
      tiles = '{1, 3, 0, 2, 0};
      planes = '{2, 0, 1, 3, 0};
      port = (round < 4) ? ports[tiles[round]] : 47;
      plane = planes[round];

      // Empty stage(plane, port), then one grant on the next port of that plane, so that
      // the macro's last read before the loan is another word, then one more request.
      u_score.uncontended = 1'b0;
      u_traffic.auto_return = 1'b0;
      for (int i = 0; i < cfg.stage_balance; i++) begin
        request(i % 4, port, plane, 2 * (i % 4) + (i / 4) % 2);
      end
      wait_quiet(2000, "stage drain");
      request(0, port ^ 1, plane, 0);
      wait_quiet(400, "grant on the next port");
      u_score.uncontended = 1'b1;
      borrowed = u_score.borrowed_grants;
      request(int'($urandom_range(0, 3)), port, plane, int'($urandom_range(0, 7)));
      wait_quiet(400, "borrowed grant");
      if (u_score.borrowed_grants != borrowed + 1) begin
        fail("the grant after the stage pool ran dry was not borrowed");
      end
      u_score.uncontended = 1'b0;
      u_traffic.auto_return = 1'b1;
      u_traffic.return_all();
      wait_quiet(2000, "repay");
    end

    loan_storm(ports);

    $display("FIGURE grant_latency_cycles %0d", u_score.max_latency);
    if (u_score.max_latency > 10) begin
      fail($sformatf("uncontended latency %0d cycles", u_score.max_latency));
    end

    // pools after the loan storm
    check_touched();
    credit_wait_latency();
    return_meets_try();
    needless_loan();
    one_plane_stream();
    sweep_untouched();
  endtask

  // Five loans in every tile on port 64t + 1, then the returns that repay them, so that both
  // ledger macros read back the words that they wrote.
  task automatic loans_everywhere();
    int borrowed;
    u_traffic.auto_return = 1'b0;
    borrowed = u_score.borrowed_grants;
    for (int i = 0; i < cfg.stage_balance + 5; i++) begin
      for (int tile = 0; tile < 4; tile++) begin
        request(tile, 64 * tile + 1, (tile + 2) % 4, i % 8);
      end
    end
    wait_quiet(4000, "five loans");
    if (u_score.borrowed_grants != borrowed + 20) begin
      fail($sformatf("%0d borrowed grants after five loans in each tile", u_score.borrowed_grants - borrowed));
    end
    u_traffic.auto_return = 1'b1;
    u_traffic.return_all();
    wait_quiet(2000, "repays of five loans");
  endtask

  // Sixteen ports, four a tile, have one class-0 E2E credit each. Two class-0 requests of each
  // port go out without a pause, so the second waits while the first is granted, and mbist_mode
  // rises with clk running a few cycles after the last acceptance. No grant may start once the
  // block has taken the change, and none without credit.
  task automatic mbist_entry_with_waiting();
    config_t tight;
    int offsets [9];
    int failed;
    tight.e2e_balance = 1;
    tight.e2e_limit = 64;
    tight.stage_balance = 9;
    tight.stage_limit = 64;
    tight.stage_floor = 2;
    configure(tight);
    offsets = '{0, 1, 2, 3, 5, 8, 13, 21, 39};
    failed = 0;
    u_traffic.auto_return = 1'b0;
    foreach (offsets[attempt]) begin
      int ports [16];
      int planes [16];
      int late;
      int uncredited;
      int status;
      longint accepted;
      longint finished;

      // a few failed attempts, or one with a grant without credit, are enough
      if (failed >= 4 || u_score.uncredited_grants > 0) begin
        break;
      end
      sweep();
      accepted = u_score.accepted_total;
      for (int i = 0; i < 16; i++) begin
        ports[i] = 64 * (i % 4) + 8 * attempt + i / 4;
        planes[i] = int'($urandom_range(0, 3));
        request(i % 4, ports[i], planes[i], 0);
      end
      for (int i = 0; i < 16; i++) begin
        request(i % 4, ports[i], planes[i], 0);
      end

      // the rise, offsets[attempt] cycles after the edge that accepts the last request
      for (int i = 0; i < 400 && u_score.accepted_total < accepted + 32; i++) begin
        @(negedge clk);
      end
      repeat (offsets[attempt]) @(negedge clk);
      late = u_score.mbist_grants;
      uncredited = u_score.uncredited_grants;
      mbist_mode = 1'b1;
      wait_cycles(700);
      finished = 0;
      for (int poll = 0; poll < 100 && finished == 0; poll++) begin
        read_register(REG_STATUS, status);
        if ((status & 2) != 0) begin
          finished = cycle;
        end
      end
      if (finished == 0) begin
        fail($sformatf("attempt %0d: MBIST with requests waiting did not finish", attempt));
      end
      late = u_score.mbist_grants - late;
      uncredited = u_score.uncredited_grants - uncredited;
      $display("attempt %0d: mbist_mode rose %0d cycles after the last acceptance, %0d grants started after the change, %0d without E2E credit",
               attempt, offsets[attempt], late, uncredited);
      if (late > 0 || uncredited > 0) begin
        fail($sformatf("attempt %0d: mbist_mode rose %0d cycles after the last of 32 requests of 16 ports was accepted: %0d grants started after the change, %0d without E2E credit",
                       attempt, offsets[attempt], late, uncredited));
        failed++;
      end
      u_traffic.forget_requests();
      @(negedge clk);
      mbist_mode = 1'b0;
      wait_cycles(10);
    end
    cfg = default_config();
    configure(cfg);
    sweep_untouched();
    u_traffic.auto_return = 1'b1;
  endtask

  // March C- on every macro, fail bits over the ring, then back to operation
  task automatic test_mbist();
    longint rise;
    longint finished;
    int status;
    logic [63:0] word;
    run_traffic(400, 80);
    drain();

    // A first run with one read bit stuck at 1 in one stage macro of each tile raises
    // exactly those fail bits, and the run after it clears them again.
    stuck_bits[5] = 64'h1 << 17;
    stuck_bits[8] = 64'h1;
    stuck_bits[15] = 64'h1 << 63;
    stuck_bits[22] = 64'h1 << 40;
    @(negedge clk);
    mbist_mode = 1'b1;
    rise = cycle;
    finished = 0;
    wait_cycles(700);
    for (int poll = 0; poll < 100 && finished == 0; poll++) begin
      read_register(REG_STATUS, status);
      if ((status & 2) != 0) begin
        finished = cycle;
      end
    end
    if (finished == 0 || finished - rise > 1400 + 100) begin
      fail("MBIST with stuck bits did not finish");
    end
    expect_register(REG_MBIST_FAIL_LO, 16'h8120, "MBIST_FAIL_LO with stuck bits in macros 5, 8 and 15");
    expect_register(REG_MBIST_FAIL_HI, 16'h0040, "MBIST_FAIL_HI with a stuck bit in macro 22");
    stuck_bits = '{default: 64'h0};
    @(negedge clk);
    mbist_mode = 1'b0;
    wait_cycles(20);

    @(negedge clk);
    mbist_mode = 1'b1;
    rise = cycle;
    wait_cycles(30);

    // requests wait, returns are dropped and counted
    request(0, 1, 1, 3);
    for (int k = 0; k < 4; k++) begin
      u_traffic.push_return(k, return_word(64 * k + 1, k, 1, 1, 1'b0));
    end

    finished = 0;
    for (int poll = 0; poll < 200 && finished == 0; poll++) begin
      longint issued;
      issued = cycle;
      read_register(REG_STATUS, status);
      if ((status & 4) == 0) begin
        fail($sformatf("STATUS %h does not show mbist_mode", status));
      end
      if ((status & 2) != 0) begin
        finished = cycle;
        if (cycle - rise < 700) begin
          fail($sformatf("STATUS shows MBIST done %0d cycles after mbist_mode rose", cycle - rise));
        end
      end else if (issued - rise > 1400 + 100) begin
        fail($sformatf("MBIST not done %0d cycles after mbist_mode rose", issued - rise));
      end
    end
    $display("FIGURE mbist_cycles %0d", finished - rise);
    if (finished == 0 || finished - rise > 20000) begin
      fail("MBIST did not finish");
    end
    expect_register(REG_MBIST_FAIL_LO, 0, "MBIST_FAIL_LO");
    expect_register(REG_MBIST_FAIL_HI, 0, "MBIST_FAIL_HI");
    u_traffic.forget_requests();
    wait_cycles(10);
    @(negedge clk);
    mbist_mode = 1'b0;
    wait_cycles(10);
    read_register(REG_STATUS, status);
    if ((status & 4) != 0) begin
      fail($sformatf("STATUS %h still shows mbist_mode", status));
    end

    // March C- leaves every word at 0
    for (int i = 0; i < 4; i++) begin
      int macro;
      macro = (i == 0) ? 0 : (i == 1) ? 9 : (i == 2) ? 23 : 25;
      read_word(macro, 7 * i + 1, word);
      if (word !== 64'h0) begin
        fail($sformatf("macro %0d word %0d reads %h after MBIST, expected 0", macro, 7 * i + 1, word));
      end
    end

    sweep();
    run_traffic(400, 80);

    // loans and repays in both ledger macros, which read their words again after MBIST
    drain();
    loans_everywhere();
    check_touched();
    mbist_entry_with_waiting();
  endtask

  // A change of mbist_mode at a given phase after a rising clk edge. A negative phase changes it
  // in the time step of the edge itself, from the process that the edge wakes.
  task automatic set_mbist_mode(bit value, real phase);
    @(posedge clk);
    if (phase >= 0.0) begin
      #(phase * 1ns);
    end
    mbist_mode = value;
  endtask

  // March C- started and ended with clk running, at a different phase of the clock period in each
  // attempt. Every attempt must run to the end, report exactly the macros that carry a stuck bit,
  // and leave a block that takes requests again after a sweep.
  task automatic test_mbist_clock();
    real period;
    real edge_time;
    real phases [11];
    int zero_macros [11];
    int faulty [11][2];
    int ports [4];
    longint worst;
    logic [15:0] none [4];

    // The clock generator rounds each half period to the time precision, so the phases are
    // taken from the period as applied.
    @(posedge clk);
    edge_time = $realtime;
    @(posedge clk);
    period = ($realtime - edge_time) / 1ns;
    phases = '{-1.0, period, 0.001, period - 0.001, period / 8, period / 4, 3 * period / 8, period / 2,
               5 * period / 8, 3 * period / 4, 7 * period / 8};
    zero_macros = '{0, 24, 9, 13, 25, 2, 19, 11, 6, 22, 17};
    faulty = '{'{2, 17}, '{-1, -1}, '{-1, -1}, '{9, 20}, '{-1, -1}, '{-1, -1}, '{14, 23}, '{-1, -1},
               '{-1, -1}, '{5, 16}, '{-1, -1}};

    // one port a tile, whose ledger words are neighbors in each ledger macro
    ports = '{63, 64, 191, 192};
    none = '{default: 16'h0};
    worst = 0;

    foreach (phases[attempt]) begin
      real down;
      longint rise;
      longint issued;
      longint finished;
      bit late;
      bit hidden;
      int tag;
      int frame_status;
      logic [15:0] rdata [4];
      logic [15:0] expected [2];
      logic [15:0] fail_bits [4];
      logic [63:0] word;
      int macro;

      down = phases[(attempt + 4) % 11];
      expected = '{16'h0000, 16'h0000};
      for (int i = 0; i < 2; i++) begin
        int number;
        number = faulty[attempt][i];
        if (number >= 0) begin
          stuck_bits[number] = 64'h1 << ((7 * attempt + 5 * i) % 64);
          expected[number / 16][number % 16] = 1'b1;
        end
      end

      set_mbist_mode(1'b1, phases[attempt]);
      rise = cycle;

      // requests wait, returns are dropped and counted
      wait_cycles(30);
      request(attempt % 4, ports[attempt % 4], attempt % 4, attempt % 8);
      for (int k = 0; k < 4; k++) begin
        u_traffic.push_return(k, return_word(ports[k], (attempt + k) % 8, 1, 1, 1'b0));
      end

      // STATUS at the frame spacing: a read that shows the run still going bounds its end from
      // below, and the first that shows it done bounds it from above
      u_ring.issue(1'b0, REG_STATUS, 0, none, 0, tag);
      issued = cycle;
      finished = 0;
      late = 1'b0;
      hidden = 1'b0;
      while (finished == 0 && issued - rise <= 1400 + 200) begin
        int next_tag;
        longint next_issued;
        u_ring.issue(1'b0, REG_STATUS, 0, none, 0, next_tag);
        next_issued = cycle;
        u_ring.wait_result(tag, frame_status, rdata);
        if (frame_status != 0) begin
          fail($sformatf("attempt %0d: STATUS read in MBIST ends with status %0d", attempt, frame_status));
        end else begin
          if (rdata[0][2] !== 1'b1 && !hidden) begin
            hidden = 1'b1;
            fail($sformatf("attempt %0d: STATUS %h does not show mbist_mode %0d cycles after it rose", attempt,
                           rdata[0], issued - rise));
          end
          if (rdata[0][1] === 1'b1) begin
            finished = cycle;
          end else if (issued - rise > 1400 && !late) begin
            late = 1'b1;
            fail($sformatf("attempt %0d: MBIST not done %0d cycles after mbist_mode rose", attempt, issued - rise));
          end
        end
        tag = next_tag;
        issued = next_issued;
      end
      if (finished == 0) begin
        fail($sformatf("attempt %0d: MBIST did not finish", attempt));
      end else if (finished - rise < 768) begin
        fail($sformatf("attempt %0d: MBIST done within %0d cycles, less than the 768 steps of March C-", attempt,
                       finished - rise));
      end else if (finished - rise > 20000) begin
        fail($sformatf("attempt %0d: MBIST took %0d cycles", attempt, finished - rise));
      end
      if (finished - rise > worst) begin
        worst = finished - rise;
      end

      // the fail bits of all 26 macros in one frame
      u_ring.read_registers(REG_MBIST_FAIL_LO, 2, fail_bits);
      if (fail_bits[0] !== expected[0] || fail_bits[1] !== expected[1]) begin
        fail($sformatf("attempt %0d: MBIST_FAIL_LO and MBIST_FAIL_HI read %h and %h, expected %h and %h", attempt,
                       fail_bits[0], fail_bits[1], expected[0], expected[1]));
      end
      $display("attempt %0d: mbist_mode up %0.3f ns and down %0.3f ns after an edge, done within %0d cycles, %h %h",
               attempt, phases[attempt], down, finished - rise, fail_bits[1], fail_bits[0]);
      stuck_bits = '{default: 64'h0};

      u_traffic.forget_requests();
      set_mbist_mode(1'b0, down);

      // March C- ends with every word at 0: the first and last words of one macro
      macro = zero_macros[attempt];
      for (int i = 0; i < 2; i++) begin
        int address;
        address = (i == 0) ? 0 : (macro >= 24 || macro % 6 < 2) ? 127 : 63;
        read_word(macro, address, word);
        if (macro >= 24) begin
          word[63:60] = 4'h0;
        end
        if (word !== 64'h0) begin
          fail($sformatf("attempt %0d: macro %0d word %0d reads %h after MBIST, expected 0", attempt, macro, address,
                         word));
        end
      end

      // back to operation: a sweep, whose STATUS read shows mbist_mode at 0 again, then one
      // request into every tile
      sweep();
      for (int tile = 0; tile < 4; tile++) begin
        request(tile, ports[tile], (attempt + tile) % 4, (attempt + 3 * tile) % 8);
      end
      wait_quiet(600, "requests after MBIST");
    end

    $display("FIGURE mbist_cycles %0d", worst);
  endtask

  // indirect write of one pool word: the data words, then macro, address and command
  task automatic write_word(int macro, int address, logic [63:0] word, int command = 2);
    logic [15:0] data [4];
    logic [15:0] rdata [4];
    for (int i = 0; i < 4; i++) begin
      data[i] = word[16*i +: 16];
    end
    u_ring.access(1'b1, REG_IND_DATA, 3, data, rdata);
    data[0] = 16'(macro);
    data[1] = 16'(address);
    data[2] = 16'(command);
    data[3] = 16'h0000;
    u_ring.access(1'b1, REG_IND_MACRO, 2, data, rdata);
  endtask

  task automatic expect_word(int macro, int address, logic [63:0] value, string what);
    logic [63:0] word;
    read_word(macro, address, word);
    if (macro >= 24) begin
      word[63:60] = 4'h0;
    end
    if (word !== value) begin
      fail($sformatf("%s: macro %0d word %0d reads %h, expected %h", what, macro, address, word, value));
    end
  endtask

  function automatic bit waiting(int port, int class_id);
    return u_score.waiting[port * 8 + class_id].size() > 0;
  endfunction

  // Indirect access: register fields, unused addresses, a write of each kind of word and its
  // effect on grants, and ring writes into a tile whose waiting requests are refunded at every
  // try, so that refunds meet the empty cycle after a ring write.
  task automatic test_indirect();
    logic [15:0] data [4];
    logic [15:0] rdata [4];
    logic [63:0] e2e_swept;
    logic [63:0] stage_swept;
    logic [63:0] word;
    int unused [5];
    int read_only [5];
    int port;
    int borrowed;
    int balances [4];
    int loans [4];
    int owed [4][4];
    int hot_ports [2];
    int hot_planes [2];
    int group_ports [4];

    e2e_swept = swept_word(0);
    stage_swept = swept_word(2);

    // IND_MACRO keeps 5 bits and IND_ADDR 7
    data = '{16'hFFFF, 16'hFFFF, 16'h0000, 16'h0000};
    u_ring.access(1'b1, REG_IND_MACRO, 1, data, rdata);
    u_ring.read_registers(REG_IND_MACRO, 2, rdata);
    if (rdata[0] != 16'h001F || rdata[1] != 16'h007F) begin
      fail($sformatf("IND_MACRO and IND_ADDR read %h and %h after writing FFFF", rdata[0], rdata[1]));
    end

    // unused addresses read 0 and keep nothing; read-only registers ignore writes
    unused = '{16'h0009, 16'h0022, 16'h0038, 16'h0100, 16'hFFF0};
    data = '{16'h1234, 16'h5678, 16'h9ABC, 16'hDEF0};
    foreach (unused[i]) begin
      u_ring.access(1'b1, unused[i], 3, data, rdata);
      u_ring.read_registers(unused[i], 4, rdata);
      if (rdata[0] != 0 || rdata[1] != 0 || rdata[2] != 0 || rdata[3] != 0) begin
        fail($sformatf("unused registers %h to %h read %h %h %h %h", unused[i], unused[i] + 3, rdata[0], rdata[1],
                       rdata[2], rdata[3]));
      end
    end
    read_only = '{16'h0003, 16'h0033, REG_ID, REG_STATUS, REG_RET_DROPS};
    foreach (read_only[i]) begin
      write_register(read_only[i], 16'hFFFF);
    end
    expect_register(16'h0003, 0, "unused register 0x03");
    expect_register(16'h0033, 0, "unused register 0x33");
    expect_register(REG_ID, BLOCK_ID, "ID after a write");
    expect_register(REG_STATUS, 1, "STATUS after a write");
    check_counters();

    // IND_DATA holds what was written; a command for a macro above 25 does nothing
    u_ring.access(1'b1, REG_IND_DATA, 3, data, rdata);
    for (int macro = 26; macro < 32; macro++) begin
      logic [15:0] command [4];
      command = '{16'(macro), 16'h0000, (macro % 2 == 0) ? 16'h0001 : 16'h0002, 16'h0000};
      u_ring.access(1'b1, REG_IND_MACRO, 2, command, rdata);
    end
    u_ring.read_registers(REG_IND_DATA, 4, rdata);
    if (rdata != data) begin
      fail($sformatf("IND_DATA reads %h %h %h %h after commands for macros 26 to 31", rdata[0], rdata[1], rdata[2], rdata[3]));
    end
    expect_register(REG_IND_CONTROL, 0, "IND_CONTROL after commands for macros 26 to 31");
    for (int tile = 0; tile < 4; tile++) begin
      u_score.touched[64 * tile] = 1'b1;
    end

    // E2E word written with both command bits: each half is its own balance
    port = 64 + 2;
    word = {16'd64, 16'd9, 16'd64, 16'd5};
    write_word(e2e_macro(port, 2), e2e_word_address(port, 2), word, 3);
    expect_word(e2e_macro(port, 2), e2e_word_address(port, 2), word, "E2E word");
    u_score.e2e[port][2] = 5;
    u_score.e2e[port][3] = 9;
    request(0, port, 0, 2);
    request(1, port, 1, 3);
    wait_quiet(600, "grants on a written E2E word");
    u_score.e2e[port][2] = cfg.e2e_balance;
    u_score.e2e[port][3] = cfg.e2e_balance;
    write_word(e2e_macro(port, 2), e2e_word_address(port, 2), e2e_swept);

    // stage word with no balance: the next grant on its plane borrows, and its return
    // repays the lender
    port = 128 + 2;
    word = stage_swept;
    word[15:0] = 16'h0000;
    write_word(stage_macro(port, 2), port % 64, word);
    balances = '{32, 32, 0, 32};
    loans = '{0, 0, 0, 0};
    owed = '{default: '{default: 0}};
    u_score.set_port(port, balances, loans, owed);
    borrowed = u_score.borrowed_grants;
    request(2, port, 2, 6);
    wait_quiet(600, "grant on an empty stage word");
    if (u_score.borrowed_grants != borrowed + 1) begin
      fail("a grant on a stage word written empty was not borrowed");
    end
    expect_port(port, balances, loans, owed, "after a loan to a written stage word");
    balances[2] = cfg.stage_balance;
    u_score.set_port(port, balances, loans, owed);
    write_word(stage_macro(port, 2), port % 64, stage_swept);

    // ledger word, in an idle block, then cleared again
    word = 64'h0ABC_DEF0_1234_5678;
    write_word(25, 3, word);
    expect_word(25, 3, word, "ledger word");
    write_word(25, 3, 64'h0);
    u_score.touched[131] = 1'b1;

    // Tiles 0 and 2 under traffic. Port 2 of each has no E2E credit in any class, so each try
    // takes a stage credit that is refunded, on plane 2 (tile 0) or plane 3 (tile 2) for six
    // classes and on the opposite plane for two, which leaves gaps in the stream of refunds.
    // Port 3 has stage(1, 3) empty and no plane able to lend, so each try of classes 4 to 7
    // takes an E2E credit that is refunded. A ring write leaves the next cycle of its macro
    // empty, and a refund that arrives then, or behind one that did, waits in the hold
    // register. Ports 6 to 9 of tile 0 have no E2E credit in classes 0 and 1, and one request
    // each on plane 3 and on plane 0, so that consecutive refunds to one macro differ in port.
    hot_ports = '{2, 130};
    hot_planes = '{2, 3};
    group_ports = '{6, 7, 8, 9};
    foreach (group_ports[g]) begin
      write_word(e2e_macro(group_ports[g], 0), e2e_word_address(group_ports[g], 0), {16'd64, 16'd0, 16'd64, 16'd0});
      u_score.e2e[group_ports[g]][0] = 0;
      u_score.e2e[group_ports[g]][1] = 0;
    end
    foreach (hot_ports[h]) begin
      for (int c = 0; c < 8; c += 2) begin
        write_word(e2e_macro(hot_ports[h], c), e2e_word_address(hot_ports[h], c), {16'd64, 16'd0, 16'd64, 16'd0});
        u_score.e2e[hot_ports[h]][c] = 0;
        u_score.e2e[hot_ports[h]][c + 1] = 0;
      end
    end
    word = stage_swept;
    word[47:32] = word[15:0];
    for (int k = 0; k < 4; k++) begin
      write_word(stage_macro(3, k), 3, (k == 1) ? {stage_swept[63:16], 16'h0000} : word);
    end
    balances = '{32, 0, 32, 32};
    loans = '{0, 0, 0, 0};
    u_score.set_port(3, balances, loans, owed);
    borrowed = u_score.borrowed_grants;
    u_traffic.generate_percent = 60;
    u_traffic.generate_on = 1'b1;
    for (int c = 0; c < 8; c++) begin
      foreach (hot_ports[h]) begin
        request(c % 4, hot_ports[h], (c % 4 == 3) ? (hot_planes[h] + 2) % 4 : hot_planes[h], c);
      end
    end
    foreach (group_ports[g]) begin
      request(g, group_ports[g], 3, 0);
      request(3 - g, group_ports[g], 0, 1);
    end
    for (int c = 4; c < 8; c++) begin
      request(c % 4, 3, 1, c);
    end

    // ring writes that are read back and put back, then writes of the swept word alone, to
    // the stage macros and to the E2E macro of port 3's refunds
    for (int i = 0; i < 2; i++) begin
      write_word(stage_macro(4 + i, 2), 4 + i, {stage_swept[63:16], 16'(20 + i)});
      write_word(e2e_macro(4 + i, 4), 2 * (4 + i), {16'd64, 16'(30 + i), 16'd64, 16'(10 + i)});
    end
    for (int i = 0; i < 2; i++) begin
      expect_word(stage_macro(4 + i, 2), 4 + i, {stage_swept[63:16], 16'(20 + i)}, "stage word under traffic");
      expect_word(e2e_macro(4 + i, 4), 2 * (4 + i), {16'd64, 16'(30 + i), 16'd64, 16'(10 + i)}, "E2E word under traffic");
      write_word(stage_macro(4 + i, 2), 4 + i, stage_swept);
      write_word(e2e_macro(4 + i, 4), 2 * (4 + i), e2e_swept);
    end
    for (int i = 0; i < 4; i++) begin
      data[i] = stage_swept[16*i +: 16];
    end
    u_ring.access(1'b1, REG_IND_DATA, 3, data, rdata);
    for (int i = 0; i < 30; i++) begin
      logic [15:0] group_command [4];
      foreach (hot_ports[h]) begin
        logic [15:0] command [4];
        command = '{16'(stage_macro(hot_ports[h], hot_planes[h])), 16'(hot_ports[h] % 64 + 2 + i % 2), 16'h0002, 16'h0000};
        u_ring.access(1'b1, REG_IND_MACRO, 2, command, rdata);
        u_score.touched[hot_ports[h] + 2 + i % 2] = 1'b1;
      end
      group_command = '{16'(stage_macro(10, 3 * (i % 2))), 16'(10 + i % 2), 16'h0002, 16'h0000};
      u_ring.access(1'b1, REG_IND_MACRO, 2, group_command, rdata);
      u_score.touched[10 + i % 2] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      data[i] = e2e_swept[16*i +: 16];
    end
    u_ring.access(1'b1, REG_IND_DATA, 3, data, rdata);
    for (int i = 0; i < 16; i++) begin
      logic [15:0] command [4];
      command = '{16'(e2e_macro(4, 4)), 16'(8 + i % 4), 16'h0002, 16'h0000};
      u_ring.access(1'b1, REG_IND_MACRO, 2, command, rdata);
    end
    foreach (hot_ports[h]) begin
      for (int c = 0; c < 8; c++) begin
        if (!waiting(hot_ports[h], c) || (h == 0 && c >= 4 && !waiting(3, c))) begin
          fail($sformatf("class %0d of port %0d or 3 was granted without credit", c, hot_ports[h]));
        end
      end
    end
    foreach (group_ports[g]) begin
      if (!waiting(group_ports[g], 0) || !waiting(group_ports[g], 1)) begin
        fail($sformatf("class 0 or 1 of port %0d was granted without credit", group_ports[g]));
      end
    end
    if (u_score.borrowed_grants != borrowed) begin
      fail("a plane lent with its balance at its floor");
    end

    // credit back: the waiting requests are granted from balances that the refunds kept
    foreach (group_ports[g]) begin
      u_score.e2e[group_ports[g]][0] = cfg.e2e_balance;
      u_score.e2e[group_ports[g]][1] = cfg.e2e_balance;
      write_word(e2e_macro(group_ports[g], 0), e2e_word_address(group_ports[g], 0), e2e_swept);
    end
    foreach (hot_ports[h]) begin
      for (int c = 0; c < 8; c += 2) begin
        u_score.e2e[hot_ports[h]][c] = cfg.e2e_balance;
        u_score.e2e[hot_ports[h]][c + 1] = cfg.e2e_balance;
        write_word(e2e_macro(hot_ports[h], c), e2e_word_address(hot_ports[h], c), e2e_swept);
      end
    end
    balances[1] = cfg.stage_balance;
    u_score.set_port(3, balances, loans, owed);
    write_word(stage_macro(3, 1), 3, stage_swept);
    for (int k = 0; k < 4; k++) begin
      if (k != 1) begin
        write_word(stage_macro(3, k), 3, stage_swept);
      end
    end
    u_traffic.generate_on = 1'b0;
    wait_quiet(2000, "requests after the credit came back");

    // Stage refunds in every tile and plane. Port 2 of each tile spends the E2E credit of
    // classes 0 to 3, one class a plane, and one more request a class then waits, its stage
    // credit refunded at every try. Returns let them in, and none may need a loan.
    u_traffic.auto_return = 1'b0;
    for (int round = 0; round <= cfg.e2e_balance; round++) begin
      for (int tile = 0; tile < 4; tile++) begin
        for (int c = 0; c < 4; c++) begin
          request(c, 64 * tile + 2, c, c);
        end
      end
    end
    for (int i = 0; i < 3000 && !(u_traffic.requests_empty() && u_score.open_requests == 16); i++) begin
      @(posedge clk);
    end
    borrowed = u_score.borrowed_grants;
    wait_cycles(300);
    for (int tile = 0; tile < 4; tile++) begin
      for (int c = 0; c < 4; c++) begin
        if (!waiting(64 * tile + 2, c)) begin
          fail($sformatf("port %0d class %0d was granted with an empty E2E pool", 64 * tile + 2, c));
        end
      end
    end
    u_traffic.auto_return = 1'b1;
    u_traffic.return_all();
    wait_quiet(2000, "stage refunds");
    if (u_score.borrowed_grants != borrowed) begin
      fail("a grant after stage refunds borrowed");
    end

    // A loan that moves a return into the hold register meets a refund. In tile 0, port 12
    // borrows on plane 0 from plane 3 alone, since planes 1 and 2 sit at their floor, port 13
    // returns credits to plane 3 two at a time, and port 14 waits on an empty E2E pool on
    // plane 3. A refund that arrives in the cycle after such a loan waits behind the return.
    u_traffic.auto_return = 1'b0;
    for (int i = 0; i < 16; i++) begin
      request(i % 4, 13, 3, i % 8);
    end
    wait_quiet(2000, "credits for the returns");
    word = stage_swept;
    word[15:0] = 16'h0000;
    write_word(stage_macro(12, 0), 12, word);
    word = stage_swept;
    word[47:32] = word[15:0];
    write_word(stage_macro(12, 1), 12, word);
    write_word(stage_macro(12, 2), 12, word);
    balances = '{0, 32, 32, 32};
    loans = '{0, 0, 0, 0};
    owed = '{default: '{default: 0}};
    u_score.set_port(12, balances, loans, owed);
    for (int c = 0; c < 8; c += 4) begin
      write_word(e2e_macro(14, c), e2e_word_address(14, c), {16'd64, 16'd0, 16'd64, 16'd0});
      u_score.e2e[14][c] = 0;
      u_score.e2e[14][c + 1] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      request(c, 14, 3, c);
      request(c + 2, 14, 3, c + 4);
    end
    wait_cycles(20);
    borrowed = u_score.borrowed_grants;
    for (int i = 0; i < 24; i++) begin
      request(i % 4, 12, 0, i % 8);
    end
    for (int c = 0; c < 8; c++) begin
      u_traffic.push_return(3, return_word(13, c, 2, 2, 1'b0));
      u_traffic.owed[13 * 8 + c][3] -= 2;
      wait_cycles(5);
    end
    for (int i = 0; i < 3000 && !(u_traffic.requests_empty() && u_score.open_requests == 4); i++) begin
      @(posedge clk);
    end
    if (u_score.borrowed_grants != borrowed + 24) begin
      fail($sformatf("%0d of 24 grants on an empty plane 0 of port 12 borrowed", u_score.borrowed_grants - borrowed));
    end
    for (int c = 0; c < 8; c += 4) begin
      u_score.e2e[14][c] = cfg.e2e_balance;
      u_score.e2e[14][c + 1] = cfg.e2e_balance;
      write_word(e2e_macro(14, c), e2e_word_address(14, c), e2e_swept);
    end
    wait_quiet(2000, "refunded requests of port 14");
    u_traffic.auto_return = 1'b1;
    u_traffic.return_all();
    wait_quiet(2000, "repays of port 12");
    for (int k = 0; k < 3; k++) begin
      write_word(stage_macro(12, k), 12, stage_swept);
    end
    balances = '{32, 32, 32, 32};
    u_score.set_port(12, balances, loans, owed);
  endtask

  // An indirect write whose frame meets rst_n, which falls 2.5 to 4.5 ring cycles after the
  // frame's last word and is held for 33 ns. A frame that comes back refused has left the word
  // as it was, and one that comes back done has written it.
  task automatic ring_write_meets_reset();
    int macro;
    int address;
    int changed;
    logic [63:0] kept;
    logic [15:0] data [4];
    logic [15:0] rdata [4];
    logic [15:0] header;
    macro = 3;
    address = 62;
    changed = 0;
    header = header_word(1'b1, 2, 0);
    read_word(macro, address, kept);
    u_ring.refuse_ok = 1'b1;
    for (int trial = 0; trial < 12; trial++) begin
      int tag;
      int frame_status;
      real delay;
      logic [63:0] fresh;
      logic [63:0] word;
      delay = 2.5 + 2.0 * real'(trial) / 11.0;
      fresh = {16'(trial), 16'hC0DE, 16'h5A00 + 16'(trial), 16'h00A5 ^ 16'(trial)};
      for (int i = 0; i < 4; i++) begin
        data[i] = fresh[16*i +: 16];
      end
      u_ring.access(1'b1, REG_IND_DATA, 3, data, rdata);
      data = '{16'(macro), 16'(address), 16'h0002, 16'h0000};
      u_ring.issue(1'b1, REG_IND_MACRO, 2, data, 0, tag);

      // the header is on ring_in at the edge that samples it, and the last word four edges later
      while (ring_in !== header) begin
        @(posedge ring_clk);
      end
      repeat (4) @(posedge ring_clk);
      #(delay * 8ns);
      rst_n = 1'b0;
      #33ns;
      rst_n = 1'b1;
      u_ring.wait_result(tag, frame_status, rdata);
      read_word(macro, address, word);
      $display("trial %0d: rst_n %0.2f ring cycles after the last word, frame %s, word %h", trial, delay,
               (frame_status == 0) ? "done" : (frame_status == 1) ? "refused" : "lost", word);
      if (frame_status == 1 && word !== kept) begin
        changed++;
      end else if (frame_status == 0 && word !== fresh && word !== kept) begin
        fail($sformatf("trial %0d: indirect write answered done, but the word reads %h, neither %h nor %h", trial, word, kept, fresh));
      end else if (frame_status == 2) begin
        fail($sformatf("trial %0d: indirect write frame lost at rst_n", trial));
      end
      kept = word;
    end
    if (changed > 0) begin
      fail($sformatf("%0d of 12 indirect writes answered refused at rst_n changed their word", changed));
    end
    u_ring.refuse_ok = 1'b0;
  endtask

  // rst_n alone: mid-traffic at its minimum length, then a long one with a refused frame
  task automatic test_reset_core();
    config_t second;
    int tag;
    int frame_status;
    logic [15:0] data [4];
    logic [15:0] rdata [4];
    longint issued;
    longint answered;
    longint accepted;

    u_traffic.generate_percent = 70;
    u_traffic.generate_on = 1'b1;
    wait_cycles(400);

    // returns pause around the reset, so none lands in its synchronizer window
    u_ring.refuse_ok = 1'b1;
    u_traffic.return_hold = 1'b1;
    wait_cycles(4);

    // reset at its minimum, 32 ns; a frame on the first ring edge after it and a request waiting
    @(posedge ring_clk);
    #1.3ns;
    rst_n = 1'b0;
    u_traffic.generate_on = 1'b0;
    repeat (4) @(posedge ring_clk);
    u_traffic.forget_requests();
    request(0, 65, 2, 5);
    u_ring.last_issue = -1000;
    data = '{default: 16'h0};
    u_ring.issue(1'b0, REG_ID, 0, data, 0, tag);
    #1.3ns;
    rst_n = 1'b1;
    u_ring.wait_result(tag, frame_status, rdata);
    if (frame_status == 2) begin
      fail("frame right after rst_n was lost");
    end else if (frame_status == 0 && rdata[0] !== BLOCK_ID) begin
      fail($sformatf("ID reads %h right after rst_n", rdata[0]));
    end
    u_ring.frame(1'b0, REG_ID, 0, data, frame_status, rdata);
    if (frame_status != 0 || rdata[0] !== BLOCK_ID) begin
      fail($sformatf("frame 16 ring cycles after rst_n: status %0d, ID %h", frame_status, rdata[0]));
    end

    // returns of grants from before the reset are dropped and counted until the sweep
    wait_cycles(10);
    u_score.drop_returns = 1'b1;
    u_traffic.return_all();
    u_traffic.return_hold = 1'b0;
    while (!u_traffic.returns_empty()) begin
      @(posedge clk);
    end
    wait_cycles(20);
    u_score.drop_returns = 1'b0;
    u_traffic.forget_all();
    request(0, 65, 2, 5);
    check_counters();
    expect_register(REG_STATUS, 0, "STATUS after rst_n");
    if (u_score.open_requests != 0) begin
      fail("a request was accepted before the first sweep");
    end

    // The pools keep their words through rst_n, and ring accesses reach them before the
    // sweep. Port 63 of tile 0, which no traffic uses, gets a word of its own in each of
    // the tile's six macros, read back after the long reset below.
    for (int macro = 0; macro < 6; macro++) begin
      write_word(macro, (macro < 2) ? 127 : 63, 64'h0123_4567_89AB_CDE0 + 64'(macro));
    end

    // a long reset refuses frames for the block, and clears the counters
    @(posedge ring_clk);
    #2.1ns;
    rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    u_ring.last_issue = -1000;
    u_ring.frame(1'b0, REG_ID, 0, data, frame_status, rdata);
    if (frame_status != 1) begin
      fail($sformatf("frame during rst_n ends with status %0d, expected refused", frame_status));
    end
    u_ring.pass_frame(3, 1'b0);
    #100ns;
    rst_n = 1'b1;
    u_score.clear_counters();
    repeat (6) @(posedge ring_clk);
    check_counters();
    for (int macro = 0; macro < 6; macro++) begin
      expect_word(macro, (macro < 2) ? 127 : 63, 64'h0123_4567_89AB_CDE0 + 64'(macro), "pool word kept through rst_n");
    end

    // new configuration, then a sweep that lets the waiting request in
    u_ring.refuse_ok = 1'b0;
    second.e2e_balance = 20;
    second.e2e_limit = 40;
    second.stage_balance = 24;
    second.stage_limit = 48;
    second.stage_floor = 2;
    configure(second);
    u_score.discard_ok = 1'b1;
    issued = cycle;
    write_register(REG_CONTROL, 1);
    answered = cycle;
    u_score.apply_sweep(cfg);
    accepted = 0;
    for (int i = 0; i < 400 && accepted == 0; i++) begin
      @(posedge clk);
      if (req_valid[0] && req_ready[0]) begin
        accepted = cycle;
      end
    end
    u_score.discard_ok = 1'b0;
    if (accepted == 0 || accepted < issued + 145 || accepted > answered + 150) begin
      fail($sformatf("request waiting since rst_n accepted at cycle %0d, sweep written at %0d to %0d",
                     accepted, issued, answered));
    end
    expect_register(REG_STATUS, 1, "STATUS after the sweep");
    wait_quiet(400, "request after the sweep");
    u_traffic.auto_return = 1'b1;
    run_traffic(400, 70);
    drain();
    ring_write_meets_reset();
    sweep();

    // Capture mode (test_mode 1, scan_en 0): the synchronizers are bypassed and each reset
    // pin acts on its logic at the next edge of its clock, where the functional path takes
    // three. ring_out is checked on the second ring edge, which the functional path would
    // still fill from the delay line.
    u_ring.refuse_ok = 1'b1;
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    if (req_ready !== 4'hF) begin
      fail($sformatf("req_ready %b before the reset in test mode", req_ready));
    end
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #0.1ns;
    if (req_ready !== 4'h0) begin
      fail($sformatf("req_ready %b one edge after rst_n fell in test mode", req_ready));
    end
    wait_cycles(6);
    @(negedge clk);
    rst_n = 1'b1;
    data = '{16'hA5A5, 16'h5A5A, 16'hC3C3, 16'h3C3C};
    u_ring.issue(1'b1, 16'h7E7E, 3, data, 2, tag);
    while (ring_out !== header_word(1'b1, 3, 1)) begin
      @(posedge ring_clk);
    end
    #1ns;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #0.1ns;
    if (ring_out !== 16'h0000) begin
      fail($sformatf("ring_out %h on the second ring edge of ring_rst_n in test mode", ring_out));
    end
    repeat (3) @(posedge ring_clk);
    #1ns;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(4);
    expect_register(REG_STATUS, 0, "STATUS after rst_n in test mode");
    u_ring.refuse_ok = 1'b0;
    cfg = default_config();
    sweep();
    run_traffic(300, 70);
  endtask

  // ring_rst_n alone in every cycle of an access; each access bumps IND_ADDR once at most
  task automatic test_reset_ring();
    int address;
    int seen;
    logic [15:0] data [4];
    logic [15:0] rdata [4];
    u_traffic.generate_percent = 30;
    u_traffic.generate_on = 1'b1;
    write_register(REG_IND_MACRO, 24);
    write_register(REG_IND_ADDR, 0);
    write_register(REG_IND_CONTROL, 4);
    address = 0;
    data = '{default: 16'h0};

    u_ring.refuse_ok = 1'b1;
    for (int offset = 0; offset < 24; offset++) begin
      int tag;
      int first_status;
      int second_status;
      int second_tag;

      u_ring.pass_frame(2 + offset % 3, offset % 4 == 0);
      u_ring.issue(1'b0, REG_IND_DATA + 3, 0, data, 0, tag);

      // the header is sampled one edge after it is queued
      repeat (offset + 1) @(posedge ring_clk);
      #2.7ns;
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      u_ring.last_issue = -1000;
      u_ring.issue(1'b0, REG_IND_ADDR, 0, data, 0, second_tag);
      #2.2ns;
      ring_rst_n = 1'b1;
      u_ring.wait_result(tag, first_status, rdata);
      u_ring.wait_result(second_tag, second_status, rdata);
      seen = int'(rdata[0]);
      if (second_status != 0) begin
        fail($sformatf("offset %0d: frame on the first edge after ring_rst_n ends with status %0d", offset, second_status));
      end else if (first_status == 0 && seen != address + 1) begin
        fail($sformatf("offset %0d: IND_ADDR %0d after a finished access from %0d", offset, seen, address));
      end else if (first_status == 1 && seen != address) begin
        fail($sformatf("offset %0d: IND_ADDR %0d after a refused access from %0d", offset, seen, address));
      end else if (seen != address && seen != address + 1) begin
        fail($sformatf("offset %0d: IND_ADDR %0d after a lost access from %0d", offset, seen, address));
      end
      address = seen;
    end

    u_ring.refuse_ok = 1'b0;
    expect_register(REG_E2E_BALANCE, 12, "E2E_BALANCE after ring resets");
    expect_register(REG_STATUS, 1, "STATUS after ring resets");
  endtask

  // both resets together, from a random state, for several seeds
  task automatic test_reset_both();
    for (int round = 0; round < 4; round++) begin
      config_t random_config;
      int frame_status;
      logic [15:0] data [4];
      logic [15:0] rdata [4];

      // random activity: junk on the ring, bad words, stalls and a MBIST burst
      u_score.checking = 1'b0;
      u_ring.refuse_ok = 1'b1;
      u_ring.checking = (round > 0);
      u_ring.junk_on = 1'b1;
      u_traffic.bad_percent = 20;
      u_traffic.auto_return = 1'b1;
      for (int k = 0; k < 4; k++) begin
        u_traffic.ready_percent[k] = 50;
      end
      u_traffic.generate_percent = 80;
      u_traffic.generate_on = 1'b1;
      if (round > 0) begin
        wait_cycles(int'($urandom_range(50, 400)));
        if ($urandom_range(0, 1) == 1) begin
          @(negedge clk);
          mbist_mode = 1'b1;
          wait_cycles(int'($urandom_range(10, 300)));
          @(negedge clk);
          mbist_mode = 1'b0;
        end
      end
      wait_cycles(int'($urandom_range(20, 300)));

      // both resets at their minimum length
      @(posedge ring_clk);
      #(real'($urandom_range(100, 7900)) * 1ps);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      u_ring.junk_on = 1'b0;
      u_traffic.generate_on = 1'b0;
      u_traffic.bad_percent = 0;
      u_traffic.forget_all();
      for (int k = 0; k < 4; k++) begin
        u_traffic.ready_percent[k] = 100;
      end
      #32ns;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      u_score.forget_flights();
      u_score.clear_counters();
      u_score.checking = 1'b1;
      u_ring.checking = 1'b1;

      // the first frames after the resets may be refused for four ring cycles
      @(posedge ring_clk);
      u_ring.last_issue = -1000;
      data = '{default: 16'h0};
      u_ring.frame(1'b0, REG_STATUS, 0, data, frame_status, rdata);
      if (frame_status == 2) begin
        fail("first frame after both resets was lost");
      end
      u_ring.frame(1'b0, REG_STATUS, 0, data, frame_status, rdata);
      if (frame_status != 0 || rdata[0] !== 16'h0000) begin
        fail($sformatf("STATUS frame after both resets: status %0d, value %h", frame_status, rdata[0]));
      end
      u_ring.refuse_ok = 1'b0;
      check_counters();
      expect_register(REG_MBIST_FAIL_LO, 0, "MBIST_FAIL_LO after reset");

      random_config.e2e_balance = int'($urandom_range(1, 3000));
      random_config.e2e_limit = random_config.e2e_balance + int'($urandom_range(0, 1000));
      random_config.stage_balance = int'($urandom_range(8, 300));
      random_config.stage_limit = random_config.stage_balance + int'($urandom_range(0, 300));
      random_config.stage_floor = int'($urandom_range(0, random_config.stage_balance - 1));
      configure(random_config);
      sweep();
      run_traffic(300, 80);
      drain();
      check_counters();
    end
  endtask

  // one lender taken to 31 loans, a loan refused at that bound, round-robin over two lenders,
  // and no loan for a request whose E2E pool is empty
  task automatic do_read_port(int port, logic [3:0] planes, output int balances [4], output int loans [4],
                              output int owed [4][4]);
    logic [63:0] word;
    for (int k = 0; k < 4; k++) begin
      word = '0;
      if (planes[k]) begin
        read_word(stage_macro(port, k), port % 64, word);
      end
      balances[k] = int'(word[15:0]);
      loans[k] = int'(word[31:16]);
    end
    read_word(24 + port / 128, port % 128, word);
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        owed[k][j] = (j == k) ? 0 : int'((word >> ledger_lsb(k, j)) & 64'h1F);
      end
    end
  endtask

  task automatic do_expect_port(int port, logic [3:0] planes, int balances [4], int loans [4], int owed [4][4],
                                string what);
    int seen_balances [4];
    int seen_loans [4];
    int seen_owed [4][4];
    do_read_port(port, planes, seen_balances, seen_loans, seen_owed);
    for (int k = 0; k < 4; k++) begin
      if (planes[k] && (seen_balances[k] != balances[k] || seen_loans[k] != loans[k])) begin
        fail($sformatf("%s: stage(%0d, %0d) balance %0d loaned %0d, expected %0d and %0d", what, k, port,
                       seen_balances[k], seen_loans[k], balances[k], loans[k]));
      end
      for (int j = 0; j < 4; j++) begin
        if (seen_owed[k][j] != owed[k][j]) begin
          fail($sformatf("%s: ledger of port %0d, plane %0d owes plane %0d %0d, expected %0d", what, port, k, j,
                         seen_owed[k][j], owed[k][j]));
        end
      end
    end
  endtask

  // credits added by a return with no grant behind it are taken out again by grants whose
  // stage credit is kept and whose E2E credit goes back
  task automatic do_take_out(int port, int plane, int count);
    for (int i = 0; i < count; i++) begin
      request(i % 4, port, plane, i % 8);
    end
    do_wait_quiet(4000, "take out");
    for (int c = 0; c < 8; c++) begin
      int key;
      key = port * 8 + c;
      if (u_traffic.owed[key][plane] > 0) begin
        u_traffic.push_return(c % 4, return_word(port, c, 0, u_traffic.owed[key][plane], 1'b0));
        u_traffic.owed[key][plane] = 0;
      end
    end
    do_wait_quiet(400, "take out returns");
  endtask

  // Sixteen ports of tile 2 spend their one stage credit on plane 1, and a class-1 request of
  // each then waits on that plane, since no plane is above its floor. Requests of the tile on
  // other planes, with credit in both pools, come one at a time and are each granted in 9
  // cycles without a loan.
  task automatic stage_wait_latency();
    config_t single;
    bit used [64][4];
    int tile;
    int plane;
    int slow;
    int loans;
    bit stuck;
    string seen;
    single.e2e_balance = 100;
    single.e2e_limit = 200;
    single.stage_balance = 1;
    single.stage_limit = 64;
    single.stage_floor = 1;
    configure(single);
    sweep();
    tile = 2;
    plane = 1;
    u_traffic.auto_return = 1'b0;
    for (int i = 0; i < 16; i++) begin
      request(i % 4, 64 * tile + i, plane, 0);
    end
    wait_quiet(2000, "plane 1 spent");
    for (int i = 0; i < 16; i++) begin
      request(i % 4, 64 * tile + i, plane, 1);
    end
    for (int i = 0; i < 2000 && !(u_traffic.requests_empty() && u_score.open_requests == 16); i++) begin
      @(posedge clk);
    end

    // the waiting requests enter the table one a cycle and are tried once
    wait_cycles(46);

    used = '{default: '{default: 1'b0}};
    slow = 0;
    loans = 0;
    stuck = 1'b0;
    seen = "";
    for (int n = 0; n < 16 && !stuck; n++) begin
      int port;
      int other;
      int latency;
      bit borrowed;
      do begin
        port = int'($urandom_range(16, 63));
        other = (plane + int'($urandom_range(1, 3))) % 4;
      end while (used[port][other]);
      used[port][other] = 1'b1;
      wait_cycles(int'($urandom_range(0, 7)));
      timed_request(n % 4, 64 * tile + port, other, int'($urandom_range(0, 3)), 1000, latency, borrowed);
      seen = {seen, $sformatf(" %0d", latency)};
      if (borrowed) begin
        seen = {seen, "b"};
      end
      if (latency < 0) begin
        stuck = 1'b1;
      end else if (borrowed) begin
        loans++;
      end else if (latency != 9) begin
        slow++;
      end
    end
    $display("tile %0d with 16 requests waiting for stage credit on plane %0d: latencies of fresh requests%s", tile, plane,
             seen);
    if (stuck || slow > 0 || loans > 0) begin
      fail($sformatf("tile %0d with 16 requests waiting for stage credit on plane %0d: fresh requests with credit on other planes granted after%s cycles (-1: none within 1000, b: borrowed), expected 9",
                     tile, plane, seen));
    end

    // stage credit back for the waiting requests
    for (int i = 0; i < 16; i++) begin
      u_traffic.push_return(plane, return_word(64 * tile + i, 0, 1, 1, 1'b0));
      u_traffic.owed[(64 * tile + i) * 8][plane] -= 1;
    end
    wait_quiet(4000, "waiting requests after their stage credit");
    u_traffic.return_all();
    wait_quiet(2000, "returns of the fresh requests");
    u_traffic.auto_return = 1'b1;
  endtask

  // Port 208 keeps three stage credits a plane with a floor of 2, and its planes a and r are
  // spent. Request B, of class 0 on plane b, takes the one credit above the floor there. Request
  // A, of class 2 on plane a, is accepted one edge after B and must borrow, so its first loan can
  // pick plane b and fail, and its E2E credit is then refunded. A return of one stage credit to
  // plane r, delay cycles after A, wakes A while that refund can still be on its way. Each class
  // of the port is granted exactly once, so every balance field reads one below the swept
  // balance. The text of each miss comes back in wrong.
  task automatic refund_try(int a, int r, int b, int delay, bit one_at_a_time, output string wrong);
    int port;
    int classes [6];
    int planes [8];
    longint start;
    longint accepted [2];
    int balances [4];
    int none [4];
    int owed [4][4];
    port = 208;
    classes = '{5, 6, 7, 1, 3, 4};
    planes = '{b, r, a, r, r, a, a, a};
    wrong = "";
    start = cycle;

    // own credits of planes a and r spent
    for (int i = 0; i < 6; i++) begin
      request(i % 4, port, planes[classes[i]], classes[i]);
      if (one_at_a_time || i == 5) begin
        wait_quiet(400, "planes a and r spent");
      end
    end

    // B, A on the next edge, and the return
    @(negedge clk);
    request(0, port, b, 0);
    @(negedge clk);
    request(1, port, a, 2);
    repeat (delay) @(negedge clk);
    u_traffic.push_return(r, return_word(port, 1, 1, 0, 1'b0));
    u_traffic.owed[port * 8 + 1][r] -= 1;
    for (int i = 0; i < 400 && !(u_traffic.requests_empty() && u_score.open_requests == 0 && gnt_valid == '0); i++) begin
      @(posedge clk);
    end

    // every grant of the try
    for (int c = 0; c < 8; c++) begin
      int key;
      key = port * 8 + c;
      if (u_score.presented_at[key] < start) begin
        wrong = {wrong, $sformatf(" class %0d not granted", c)};
      end else if (u_score.balance_of[key] != cfg.e2e_balance - 1) begin
        wrong = {wrong, $sformatf(" %sgrant of class %0d on lane %0d shows balance %0d, expected %0d",
                                  (c == 2) ? "A's " : (c == 0) ? "B's " : "", c, planes[c], u_score.balance_of[key],
                                  cfg.e2e_balance - 1)};
      end
    end
    accepted[0] = u_score.presented_at[port * 8] - u_score.latency_of[port * 8];
    accepted[1] = u_score.presented_at[port * 8 + 2] - u_score.latency_of[port * 8 + 2];
    if (!u_score.borrowed_of[port * 8 + 2] || accepted[1] != accepted[0] + 1) begin
      wrong = {wrong, $sformatf(" A accepted %0d edges after B, borrowed %0d, expected 1 and 1",
                                accepted[1] - accepted[0], u_score.borrowed_of[port * 8 + 2])};
    end

    // everything back, so the port is as swept
    u_traffic.push_return(r, return_word(port, 1, 0, 1, 1'b0));
    u_traffic.return_all();
    wait_quiet(400, "returns of one try");
    balances = '{default: cfg.stage_balance};
    none = '{default: 0};
    owed = '{default: '{default: 0}};
    u_score.set_port(port, balances, none, owed);
  endtask

  // One try with A on plane 2, B on plane 3 and the return to plane 1 on A's edge, then up to 80
  // with random planes and the return 0 to 9 cycles after A. The run starts with these tries,
  // before any loan, so that the first meets the lenders' round-robin as reset leaves it. The
  // port's pools are read at the end, and the run's own configuration is swept again.
  task automatic refund_before_retry();
    config_t swept;
    config_t thin;
    string wrong;
    string missed;
    int misses;
    int tries;
    swept = cfg;
    thin.e2e_balance = 10;
    thin.e2e_limit = 64;
    thin.stage_balance = 3;
    thin.stage_limit = 64;
    thin.stage_floor = 2;
    configure(thin);
    sweep();
    u_traffic.auto_return = 1'b0;

    refund_try(2, 1, 3, 0, 1'b1, wrong);
    if (wrong != "") begin
      fail($sformatf("port 208, A of class 2 on plane 2 one edge after B of class 0 on plane 3, return to plane 1 on A's edge:%s",
                     wrong));
    end

    // a few misses are enough
    misses = 0;
    missed = "";
    tries = 0;
    while (tries < 80 && misses < 8) begin
      int a;
      int r;
      int b;
      int delay;
      a = int'($urandom_range(0, 3));
      r = (a + int'($urandom_range(1, 3))) % 4;
      do begin
        b = int'($urandom_range(0, 3));
      end while (b == a || b == r);
      delay = int'($urandom_range(0, 9));
      refund_try(a, r, b, delay, 1'b0, wrong);
      if (wrong != "") begin
        misses++;
        missed = {missed, $sformatf(" [try %0d, A on plane %0d, B on %0d, return to %0d %0d cycles after A:%s]",
                                    tries, a, b, r, delay, wrong)};
      end
      tries++;
    end
    $display("A borrowing while a refund is on its way: %0d of %0d tries with random planes miss", misses, tries);
    if (misses > 0) begin
      fail($sformatf("port 208, A borrowing one edge after B takes a lender's last credit, return 0 to 9 cycles after A: %0d of %0d tries miss:%s",
                     misses, tries, missed));
    end
    check_touched();
    configure(swept);
    sweep();
    u_traffic.auto_return = 1'b1;
  endtask

  task automatic test_borrow();
    int port;
    int balances [4];
    int loans [4];
    int owed [4][4];
    int borrowed;
    int open;
    int first_lender;
    int second_lender;
    int third_lender;
    int target;

    refund_before_retry();
    u_traffic.auto_return = 1'b0;
    port = 64 + 1;

    // plane 1 raised to the limit; plane 0 emptied
    u_traffic.push_return(1, return_word(port, 0, 32, 0, 1'b0));
    wait_quiet(400, "raise lender");
    for (int i = 0; i < 32; i++) begin
      request(i % 4, port, 0, i % 8);
    end
    wait_quiet(4000, "empty plane 0");

    // 31 loans from plane 1
    borrowed = u_score.borrowed_grants;
    for (int i = 0; i < LOANED_MAX; i++) begin
      request(i % 4, port, 0, i % 8);
    end
    wait_quiet(4000, "31 loans");
    if (u_score.borrowed_grants != borrowed + LOANED_MAX) begin
      fail($sformatf("%0d borrowed grants, expected %0d", u_score.borrowed_grants - borrowed, LOANED_MAX));
    end
    balances = '{0, 64 - LOANED_MAX, 32, 32};
    loans = '{0, LOANED_MAX, 0, 0};
    owed = '{default: '{default: 0}};
    owed[0][1] = LOANED_MAX;
    expect_port(port, balances, loans, owed, "after 31 loans");

    // the 32nd loan is refused, so the request waits
    request(0, port, 0, 3);
    wait_cycles(100);
    if (u_score.open_requests != 1) begin
      fail("a loan past 31 was granted");
    end
    expect_port(port, balances, loans, owed, "after the refused loan");

    // Planes 2 and 3 raised above the floor take the waiting request and then every loan, while
    // plane 1 stays at 31. Uncontended, each loan takes 10 cycles whichever plane the round-robin
    // reaches first.
    u_traffic.push_return(2, return_word(port, 1, 10, 0, 1'b0));
    u_traffic.push_return(3, return_word(port, 2, 10, 0, 1'b0));
    wait_quiet(600, "loan from a raised plane");
    u_score.uncontended = 1'b1;
    for (int i = 0; i < 3; i++) begin
      request(i, port, 0, 4 + i);
      wait_quiet(400, "loan past a full lender");
    end
    u_score.uncontended = 1'b0;
    read_port(port, balances, loans, owed);
    if (owed[0][1] != LOANED_MAX || owed[0][2] + owed[0][3] != 4 || owed[0][2] == 0 || owed[0][3] == 0
        || loans[2] != owed[0][2] || loans[3] != owed[0][3] || balances[2] + loans[2] != 42
        || balances[3] + loans[3] != 42) begin
      fail($sformatf("4 loans past a full plane 1 left the ledger at %0d, %0d, %0d", owed[0][1], owed[0][2], owed[0][3]));
    end
    u_score.set_port(port, balances, loans, owed);

    // ten credits back on plane 0 all repay plane 1, the first in order
    u_traffic.push_return(0, return_word(port, 1, 5, 5, 1'b0));
    u_traffic.push_return(0, return_word(port, 2, 5, 5, 1'b0));
    u_traffic.owed[port * 8 + 1][0] -= 5;
    u_traffic.owed[port * 8 + 2][0] -= 5;
    wait_quiet(400, "repay order");
    balances[1] += 10;
    loans[1] -= 10;
    owed[0][1] -= 10;
    expect_port(port, balances, loans, owed, "repay order");
    u_score.set_port(port, balances, loans, owed);

    // nine loans with three planes able to lend: round-robin shares them out
    first_lender = owed[0][1];
    second_lender = owed[0][2];
    third_lender = owed[0][3];
    for (int i = 0; i < 9; i++) begin
      request(i % 4, port, 0, i % 8);
    end
    wait_quiet(2000, "round-robin loans");
    read_port(port, balances, loans, owed);
    first_lender = owed[0][1] - first_lender;
    second_lender = owed[0][2] - second_lender;
    third_lender = owed[0][3] - third_lender;
    if (first_lender + second_lender + third_lender != 9 || first_lender < 2 || second_lender < 2 || third_lender < 2) begin
      fail($sformatf("9 loans split %0d, %0d, %0d over planes 1, 2 and 3", first_lender, second_lender, third_lender));
    end
    if (loans[1] != owed[0][1] || loans[2] != owed[0][2] || loans[3] != owed[0][3] || balances[1] + loans[1] != 64
        || balances[2] + loans[2] != 42 || balances[3] + loans[3] != 42) begin
      fail("lenders' loaned counts do not match the ledger");
    end
    u_score.set_port(port, balances, loans, owed);

    // everything back, then the raised credits taken out again
    u_traffic.return_all();
    wait_quiet(2000, "return loans");
    take_out(port, 1, 32);
    take_out(port, 2, 10);
    take_out(port, 3, 10);

    // E2E pool empty: no loan is tried, and the request waits
    port = 128 + 1;
    u_traffic.push_return(0, return_word(port, 0, 16, 0, 1'b0));
    wait_quiet(400, "raise lender");
    for (int i = 0; i < 32; i++) begin
      request(i % 4, port, 3, i % 8 == 5 ? 4 : i % 8);
    end
    for (int i = 0; i < cfg.e2e_balance; i++) begin
      request(1, port, 1, 5);
    end
    wait_quiet(4000, "empty E2E and stage");
    request(2, port, 3, 5);
    wait_cycles(100);
    if (u_score.open_requests != 1) begin
      fail("a request with an empty E2E pool was granted");
    end
    balances = '{48, 32 - cfg.e2e_balance, 32, 0};
    loans = '{0, 0, 0, 0};
    owed = '{default: '{default: 0}};
    expect_port(port, balances, loans, owed, "E2E empty");
    borrowed = u_score.borrowed_grants;
    u_traffic.push_return(1, return_word(port, 5, 1, 1, 1'b0));
    u_traffic.owed[port * 8 + 5][1] -= 1;
    wait_quiet(600, "loan after E2E credit");
    if (u_score.borrowed_grants != borrowed + 1) begin
      fail("the request was not granted by a loan once its E2E pool had credit");
    end
    balances = '{47, 33 - cfg.e2e_balance, 32, 0};
    loans = '{1, 0, 0, 0};
    owed[3][0] = 1;
    expect_port(port, balances, loans, owed, "loan from plane 0");
    u_score.set_port(port, balances, loans, owed);
    u_traffic.return_all();
    wait_quiet(2000, "return all");
    take_out(port, 0, 16);

    // A repay that empties the ledger of (plane 0, port) meets a new loan for the same pair.
    // The owes bit must end set, so the next return repays the lender.
    port = 1;
    u_traffic.push_return(1, return_word(port, 0, 8, 0, 1'b0));
    wait_quiet(400, "raise lender");
    for (int i = 0; i < 33; i++) begin
      request(i % 4, port, 0, i % 8);
    end
    wait_quiet(4000, "one loan");
    balances = '{0, 39, 32, 32};
    loans = '{0, 1, 0, 0};
    owed = '{default: '{default: 0}};
    owed[0][1] = 1;
    expect_port(port, balances, loans, owed, "one loan");
    for (int offset = -2; offset <= 8; offset++) begin
      int key;
      key = port * 8 + (offset + 2) % 8;
      u_score.set_port(port, balances, loans, owed);
      if (offset < 0) begin
        request(0, port, 0, (offset + 2) % 8);
        wait_cycles(-offset);
        u_traffic.push_return(0, return_word(port, (offset + 2) % 8, 1, 1, 1'b0));
      end else begin
        u_traffic.push_return(0, return_word(port, (offset + 2) % 8, 1, 1, 1'b0));
        wait_cycles(offset);
        request(0, port, 0, (offset + 2) % 8);
      end
      wait_quiet(600, "repay against a loan");
      u_traffic.owed[key][0] -= 1;
      expect_port(port, balances, loans, owed, $sformatf("repay and loan %0d cycles apart", offset), 4'b0011);
    end
    u_score.set_port(port, balances, loans, owed);
    u_traffic.return_all();
    wait_quiet(2000, "return all");
    balances = '{32, 40, 32, 32};
    loans = '{0, 0, 0, 0};
    owed[0][1] = 0;
    expect_port(port, balances, loans, owed, "after the last repay");
    take_out(port, 1, 8);

    // Nine loans one at a time for plane 0 of port 130, with planes 1 to 3 all raised six
    // credits above the floor. Round-robin gives each lender three.
    port = 130;
    for (int j = 1; j < 4; j++) begin
      u_traffic.push_return(j, return_word(port, j, 6, 0, 1'b0));
    end
    wait_quiet(400, "raise three lenders");
    for (int i = 0; i < 32; i++) begin
      request(i % 4, port, 0, i % 8);
    end
    wait_quiet(4000, "empty plane 0");
    for (int i = 0; i < 9; i++) begin
      request(i % 4, port, 0, i % 8);
      wait_quiet(400, "loan among three lenders");
    end
    balances = '{0, 35, 35, 35};
    loans = '{0, 3, 3, 3};
    owed = '{default: '{default: 0}};
    owed[0] = '{0, 3, 3, 3};
    expect_port(port, balances, loans, owed, "nine loans among three lenders", 4'b1110);
    u_score.set_port(port, balances, loans, owed);
    u_traffic.return_all();
    wait_quiet(2000, "repay three lenders");

    // the sweep below puts the raised lenders back, so the end check skips this port
    u_score.touched[port] = 1'b0;

    // Every borrowing plane in both ledger macros, with a swept stage balance of 3 and a floor
    // of 1, so that six loans leave every lender at its floor. Nine requests take the three own
    // credits and the six loans, and a tenth then finds no lender and waits. Its E2E credit is
    // refunded at every try, on the E2E macro of class 5 for one plane of each tile and of
    // class 1 for the other. Returns repay all three lenders and the pools end where the sweep
    // put them.
    cfg.stage_balance = 3;
    cfg.stage_floor = 1;
    configure(cfg);
    sweep();
    u_traffic.auto_return = 1'b0;
    for (int round = 0; round < 2; round++) begin
      for (int tile = 0; tile < 4; tile++) begin
        for (int pair = 0; pair < 2; pair++) begin
          int plane;
          plane = (tile % 2) + 2 * pair;
          port = 64 * tile + pair;
          target = (pair == 0) ? 5 : 1;
          for (int i = 0; i < 9 && round == 0; i++) begin
            request(i % 4, port, plane, (i < 8) ? i : target);
          end
          if (round == 1) begin
            request(3, port, plane, target);
          end
        end
      end
      for (int i = 0; i < 4000 && !(u_traffic.requests_empty() && u_score.open_requests == 8 * round); i++) begin
        @(posedge clk);
      end
    end
    wait_cycles(100);
    if (u_score.open_requests != 8) begin
      fail($sformatf("%0d requests wait with every lender at its floor, expected 8", u_score.open_requests));
    end
    for (int tile = 0; tile < 4; tile++) begin
      for (int pair = 0; pair < 2; pair++) begin
        port = 64 * tile + pair;
        if (!waiting(port, (pair == 0) ? 5 : 1)) begin
          fail($sformatf("port %0d: the request left waiting is not the last of its class", port));
        end
      end
    end
    u_traffic.return_all();
    wait_quiet(4000, "lenders repaid");
    u_traffic.return_all();
    wait_quiet(2000, "last returns");

    // Loans under load. With three stage credits a plane most grants borrow, so loans claim
    // lender macros that returns, repays and refunds want in the same cycle.
    // The adapter returns every cell on its own here, since a burst that kept its credits
    // until its last grant could wait for them forever.
    // Two E2E credits a (port, class) as well, so that tries with an empty E2E pool bring
    // stage refunds into the same macros.
    cfg.e2e_balance = 2;
    configure(cfg);
    sweep();
    u_traffic.auto_return = 1'b1;
    u_traffic.port_span = 1;
    u_traffic.burst_max = 1;
    u_traffic.cool_cycles = 8;
    run_traffic(1500, 100);
    drain();
    u_traffic.port_span = 2;
    u_traffic.burst_max = 4;
    u_traffic.cool_cycles = 72;
    check_touched();
    stage_wait_latency();
    sweep_untouched();
  endtask

  // Forty cells of one tile, ten a plane and all with class[2] 0, come back in ten cycles on
  // all four lanes while port 20 of the tile waits for stage credit with a class of that E2E
  // macro. No plane can lend, so its tries go on through the burst. No return is dropped.
  task automatic burst_beside_waiting();
    config_t full;
    full.e2e_balance = 60;
    full.e2e_limit = 64;
    full.stage_balance = 60;
    full.stage_limit = 64;
    full.stage_floor = 60;
    configure(full);
    u_traffic.auto_return = 1'b0;
    for (int tile = 1; tile < 3; tile++) begin
      logic [23:0] words [4][$];
      logic [15:0] values [4];
      int waiting_port;
      int waiting_plane;
      sweep();
      waiting_port = 64 * tile + 20;
      waiting_plane = tile + 1;

      // forty grants on ports that owe nothing
      for (int port = 0; port < 10; port++) begin
        for (int k = 0; k < 4; k++) begin
          request((port + k) % 4, 64 * tile + port, k, (port + k) % 4);
          words[k].push_back(return_word(64 * tile + port, (port + k) % 4, 1, 1, 1'b0));
        end
      end

      // the waiting port's plane emptied by classes 1 to 7, then class 0 waits on it
      for (int i = 0; i < cfg.stage_balance; i++) begin
        request(i % 4, waiting_port, waiting_plane, 1 + i % 7);
      end
      wait_quiet(4000, "forty grants and an empty plane");
      for (int port = 0; port < 10; port++) begin
        for (int c = 0; c < 4; c++) begin
          for (int k = 0; k < 4; k++) begin
            u_traffic.owed[(64 * tile + port) * 8 + c][k] = 0;
          end
        end
      end
      request(0, waiting_port, waiting_plane, 0);
      for (int i = 0; i < 200 && u_score.open_requests == 0; i++) begin
        @(posedge clk);
      end
      wait_cycles(20);

      // ten cycles on all four lanes
      u_traffic.return_pace = 1'b0;
      for (int i = 0; i < 10; i++) begin
        for (int k = 0; k < 4; k++) begin
          u_traffic.push_return(k, words[k].pop_front());
        end
      end
      while (!u_traffic.returns_empty()) begin
        @(posedge clk);
      end
      u_traffic.return_pace = 1'b1;
      wait_cycles(100);
      u_ring.read_registers(REG_RET_DROPS, 4, values);
      if (int'(values[tile]) != u_score.exp_ret_drops[tile]) begin
        fail($sformatf("RET_DROPS%0d went from %0d to %0d in a ten-cycle burst of 40 returns into one E2E macro while port %0d waits for stage credit, expected no drop",
                       tile, u_score.exp_ret_drops[tile], values[tile], waiting_port));
        u_score.exp_ret_drops[tile] = int'(values[tile]);
      end

      // credit back for the waiting request, then everything returns
      u_traffic.return_all();
      wait_quiet(4000, "waiting request after the burst");
      u_traffic.return_all();
      wait_quiet(2000, "returns after the burst");
    end

    // a sweep puts back what a dropped return took
    sweep_untouched();
    u_traffic.auto_return = 1'b1;
  endtask

  // four lanes into one tile and one E2E macro: a 10-cycle burst loses nothing, a longer one
  // loses exactly what RET_DROPS counts
  task automatic test_return_burst();
    logic [23:0] words [4][$];
    int logged [64][4];
    int stage_lost [4][8];
    int applied;
    int dropped;
    logic [15:0] values [4];

    logged = '{default: '{default: 0}};
    u_traffic.auto_return = 1'b0;
    for (int port = 0; port < 8; port++) begin
      for (int c = 0; c < 4; c++) begin
        for (int copy = 0; copy < 4; copy++) begin
          int plane;
          plane = (port + c + copy) % 4;
          request((port + copy) % 4, port, plane, c);
          words[plane].push_back(return_word(port, c, 1, 1, 1'b0));
        end
      end
    end
    wait_quiet(4000, "debts");
    u_traffic.forget_all();

    // ten cycles on all four lanes
    u_traffic.return_pace = 1'b0;
    for (int i = 0; i < 10; i++) begin
      for (int k = 0; k < 4; k++) begin
        u_traffic.push_return(k, words[k].pop_front());
      end
    end
    wait_quiet(400, "short burst");
    expect_register(REG_RET_DROPS, 0, "RET_DROPS0 after a 10-cycle burst");

    // the rest in one burst, applied by hand from what the pools show
    u_score.manual_returns = 1'b1;
    for (int k = 0; k < 4; k++) begin
      while (words[k].size() > 0) begin
        u_traffic.push_return(k, words[k].pop_front());
      end
    end
    wait_quiet(400, "long burst");
    u_score.manual_returns = 1'b0;
    u_ring.read_registers(REG_RET_DROPS, 4, values);
    dropped = 0;
    u_ring.read_block(0, 0, 16);
    for (int port = 0; port < 8; port++) begin
      for (int c = 0; c < 4; c++) begin
        logic [15:0] balance;
        int waiting;
        balance = u_ring.block_words[2 * port + c / 2][32 * (c % 2) +: 16];
        waiting = cfg.e2e_balance - u_score.e2e[port][c];
        foreach (u_score.manual_log[i]) begin
          if (u_score.manual_log[i].port == port && u_score.manual_log[i].class_id == c) begin
            logged[port][c]++;
          end
        end
        if (int'(balance) > cfg.e2e_balance || int'(balance) < u_score.e2e[port][c]) begin
          fail($sformatf("E2E(%0d, %0d) reads %0d after the burst, model %0d", port, c, balance, u_score.e2e[port][c]));
        end
        applied = int'(balance) - u_score.e2e[port][c];
        if (applied > logged[port][c]) begin
          fail($sformatf("E2E(%0d, %0d) gained %0d credits from %0d returns", port, c, applied, logged[port][c]));
        end
        dropped += logged[port][c] - applied;
        u_score.e2e[port][c] = int'(balance);
      end
    end
    if (values[0] != 16'(dropped) || dropped == 0 || values[1] != 0 || values[2] != 0 || values[3] != 0) begin
      fail($sformatf("RET_DROPS %0d %0d %0d %0d after the long burst, %0d returns missing", values[0], values[1],
                     values[2], values[3], dropped));
    end
    u_score.exp_ret_drops[0] = int'(values[0]);
    u_traffic.return_pace = 1'b1;

    // stage credits missing per port match the E2E credits missing
    for (int k = 0; k < 4; k++) begin
      u_ring.read_block(2 + k, 0, 8);
      for (int port = 0; port < 8; port++) begin
        stage_lost[k][port] = cfg.stage_balance - int'(u_ring.block_words[port][15:0]);
      end
    end
    for (int port = 0; port < 8; port++) begin
      int stage_missing;
      int e2e_missing;
      stage_missing = 0;
      e2e_missing = 0;
      for (int k = 0; k < 4; k++) begin
        stage_missing += stage_lost[k][port];
        if (stage_lost[k][port] > 0) begin
          u_traffic.push_return(k, return_word(port, 0, stage_lost[k][port], 0, 1'b0));
        end
        u_score.stage[k][port] = cfg.stage_balance - stage_lost[k][port];
      end
      for (int c = 0; c < 4; c++) begin
        int missing;
        missing = cfg.e2e_balance - u_score.e2e[port][c];
        e2e_missing += missing;
        if (missing > 0) begin
          u_traffic.push_return(c, return_word(port, c, 0, missing, 1'b0));
        end
      end
      if (stage_missing != e2e_missing) begin
        fail($sformatf("port %0d lost %0d stage and %0d E2E credits in the burst", port, stage_missing, e2e_missing));
      end
    end
    u_score.manual_log.delete();
    wait_quiet(400, "make up");

    // 9 cycles on all four lanes into every tile, six words of eight on a lane for one E2E
    // macro, so every queue backs up. One cell in three comes back as a stage-only and an
    // E2E-only word, so the queued words differ in which parts they have to apply. Tiles 2 and
    // 3 send the E2E-only word first, so their lanes end on the other kind of word.
    for (int tile = 0; tile < 4; tile++) begin
      for (int port = 64 * tile; port < 64 * tile + 2; port++) begin
        for (int c = 0; c < 4; c++) begin
          for (int copy = 0; copy < 3; copy++) begin
            int plane;
            plane = (port + c + copy) % 4;
            request((port + copy) % 4, port, plane, c);
            if (copy == 1) begin
              words[plane].push_back(return_word(port, c, 1 - tile / 2, tile / 2, 1'b0));
              words[plane].push_back(return_word(port, c, tile / 2, 1 - tile / 2, 1'b0));
            end else begin
              words[plane].push_back(return_word(port, c, 1, 1, 1'b0));
            end
          end
        end
      end
      wait_quiet(4000, "debts");
      u_traffic.forget_all();
      u_traffic.return_pace = 1'b0;
      for (int k = 0; k < 4; k++) begin
        while (words[k].size() > 0) begin
          u_traffic.push_return(k, words[k].pop_front());
        end
      end
      wait_quiet(400, "8-cycle burst");
      u_traffic.return_pace = 1'b1;
    end
    check_counters();

    // every credit of the bursts applied
    check_touched();

    // A sweep that starts while a tile's queues are full empties them, so nothing queued
    // before it reaches the fresh pools. What was dropped on the way is read, not predicted.
    for (int tile = 0; tile < 4; tile++) begin
      u_score.manual_returns = 1'b1;
      u_traffic.return_pace = 1'b0;
      for (int i = 0; i < 100; i++) begin
        for (int k = 0; k < 4; k++) begin
          u_traffic.push_return(k, return_word(64 * tile + (i + k) % 2, (i + k) % 4, 1, 1, 1'b0));
        end
      end
      sweep();
      u_traffic.return_pace = 1'b1;
      u_score.manual_returns = 1'b0;
      u_score.manual_log.delete();
      u_ring.read_registers(REG_RET_DROPS, 4, values);
      if (int'(values[tile]) < u_score.exp_ret_drops[tile] || int'(values[tile]) > u_score.exp_ret_drops[tile] + 400) begin
        fail($sformatf("RET_DROPS%0d reads %0d after a sweep over full queues", tile, values[tile]));
      end
      u_score.exp_ret_drops[tile] = int'(values[tile]);
    end
    // the sweeps put back every pool that the bursts above used
    forget_touched();
    burst_beside_waiting();
  endtask

  // Bursts of 11 to 18 cycles on all four lanes into one tile and one E2E macro, from cells
  // granted on ports that owe nothing. No return may be dropped. Each burst prints what was
  // dropped, and a sweep then puts the pools back.
  task automatic test_return_burst_long();
    config_t full;
    int lengths [6];
    full.e2e_balance = 60;
    full.e2e_limit = 64;
    full.stage_balance = 60;
    full.stage_limit = 64;
    full.stage_floor = 4;
    configure(full);
    lengths = '{11, 12, 13, 14, 17, 18};
    u_traffic.auto_return = 1'b0;
    foreach (lengths[b]) begin
      logic [23:0] words [4][$];
      logic [15:0] values [4];
      int tile;
      int dropped;
      int missing;
      sweep();
      tile = b % 4;
      for (int port = 0; port < lengths[b]; port++) begin
        for (int k = 0; k < 4; k++) begin
          request((port + k) % 4, 64 * tile + port, k, k);
          words[k].push_back(return_word(64 * tile + port, k, 1, 1, 1'b0));
        end
      end
      wait_quiet(4000, "grants for a long burst");
      u_traffic.forget_all();

      // one return a lane each cycle, kept out of the model since the pools are read after it
      u_score.manual_returns = 1'b1;
      u_traffic.return_pace = 1'b0;
      for (int i = 0; i < lengths[b]; i++) begin
        for (int k = 0; k < 4; k++) begin
          u_traffic.push_return(k, words[k].pop_front());
        end
      end
      while (!u_traffic.returns_empty()) begin
        @(posedge clk);
      end
      u_traffic.return_pace = 1'b1;
      wait_cycles(100);
      u_score.manual_returns = 1'b0;
      u_score.manual_log.delete();
      u_ring.read_registers(REG_RET_DROPS, 4, values);
      dropped = int'(values[tile]) - u_score.exp_ret_drops[tile];
      u_score.exp_ret_drops[tile] = int'(values[tile]);

      // E2E credits still out after the burst
      missing = 0;
      u_ring.read_block(e2e_macro(64 * tile, 0), 0, 2 * lengths[b]);
      for (int port = 0; port < lengths[b]; port++) begin
        for (int c = 0; c < 4; c++) begin
          missing += cfg.e2e_balance - int'(u_ring.block_words[2 * port + c / 2][32 * (c % 2) +: 16]);
        end
      end
      $display("burst of %0d cycles on four lanes into tile %0d, E2E macro %0d: %0d of %0d returns dropped, %0d E2E credits missing",
               lengths[b], tile, e2e_macro(64 * tile, 0), dropped, 4 * lengths[b], missing);
      if (dropped != 0 || missing != 0) begin
        fail($sformatf("burst of %0d cycles on four lanes into one E2E macro: %0d of %0d returns dropped, %0d E2E credits missing, expected none",
                       lengths[b], dropped, 4 * lengths[b], missing));
      end
    end
    sweep_untouched();
    u_traffic.auto_return = 1'b1;
  endtask

  // Four-lane bursts into one tile and one E2E macro, as the requirement allows them, on
  // (port, class) pairs drawn from the seed. Each pair is requested once, so no plane runs dry
  // and nothing is owed. Every return must be applied, so the run fails while design review
  // finding S1 stands.
  task automatic test_return_burst_swept();
    config_t full;
    int lengths [5];
    int tiles [5];
    int class_high [5];
    full = default_config();
    full.e2e_balance = 60;
    full.e2e_limit = 64;
    full.stage_balance = 60;
    full.stage_limit = 64;
    configure(full);
    lengths = '{11, 11, 11, 24, 64};
    tiles = '{1, 2, 3, 0, 1};
    class_high = '{0, 1, 0, 1, 0};
    u_traffic.auto_return = 1'b0;
    foreach (lengths[b]) begin
      int pairs [256];
      int ports [4][$];
      int classes [4][$];
      logic [15:0] values [4];
      longint grants_before;
      int borrowed_before;
      int tile;
      int length;
      int macro;
      int first;
      int last;
      int dropped;
      int e2e_missing;
      int e2e_wrong;
      int stage_missing;
      int stage_wrong;
      sweep();
      tile = tiles[b];
      length = lengths[b];
      macro = e2e_macro(64 * tile, 4 * class_high[b]);
      for (int k = 0; k < 4; k++) begin
        ports[k].delete();
        classes[k].delete();
        u_traffic.ready_percent[k] = 100;
        u_traffic.stall[k] = 1'b0;
      end

      // 4L pairs of the tile and E2E macro in random order, L to a plane
      for (int i = 0; i < 256; i++) begin
        pairs[i] = i;
      end
      for (int i = 255; i > 0; i--) begin
        int j;
        int swap;
        j = int'($urandom_range(0, i));
        swap = pairs[i];
        pairs[i] = pairs[j];
        pairs[j] = swap;
      end
      grants_before = u_score.grants_total;
      borrowed_before = u_score.borrowed_grants;
      for (int i = 0; i < 4 * length; i++) begin
        int port;
        int class_id;
        port = 64 * tile + pairs[i] / 4;
        class_id = 4 * class_high[b] + pairs[i] % 4;
        request(int'($urandom_range(0, 3)), port, i % 4, class_id);
        ports[i % 4].push_back(port);
        classes[i % 4].push_back(class_id);
      end
      wait_quiet(4000, "grants for a swept burst");
      if (u_score.grants_total - grants_before != 4 * length || u_score.borrowed_grants != borrowed_before) begin
        fail($sformatf("%0d grants and %0d loans before a burst of %0d cycles into tile %0d, expected %0d grants and no loan",
                       u_score.grants_total - grants_before, u_score.borrowed_grants - borrowed_before, length, tile,
                       4 * length));
      end
      u_traffic.forget_all();
      wait_cycles(20);

      // one return a lane each cycle, kept out of the model since the pools are read after it
      u_score.manual_returns = 1'b1;
      u_traffic.return_pace = 1'b0;
      for (int i = 0; i < length; i++) begin
        for (int k = 0; k < 4; k++) begin
          u_traffic.push_return(k, return_word(ports[k][i], classes[k][i], 1, 1, 1'b0));
        end
      end
      while (!u_traffic.returns_empty()) begin
        @(posedge clk);
      end
      u_traffic.return_pace = 1'b1;
      wait_cycles(300);
      u_score.manual_returns = 1'b0;
      u_score.manual_log.delete();
      u_ring.read_registers(REG_RET_DROPS, 4, values);
      dropped = int'(values[tile]) - u_score.exp_ret_drops[tile];
      u_score.exp_ret_drops[tile] = int'(values[tile]);

      // E2E entries of the burst
      first = 127;
      last = 0;
      for (int k = 0; k < 4; k++) begin
        foreach (ports[k][i]) begin
          int address;
          address = e2e_word_address(ports[k][i], classes[k][i]);
          first = (address < first) ? address : first;
          last = (address > last) ? address : last;
        end
      end
      u_ring.read_block(macro, first, last - first + 1);
      e2e_missing = 0;
      e2e_wrong = 0;
      for (int k = 0; k < 4; k++) begin
        foreach (ports[k][i]) begin
          logic [63:0] word;
          int balance;
          word = u_ring.block_words[e2e_word_address(ports[k][i], classes[k][i]) - first];
          balance = int'(word[32 * (classes[k][i] % 2) +: 16]);
          e2e_missing += cfg.e2e_balance - balance;
          e2e_wrong += (balance != cfg.e2e_balance) ? 1 : 0;
        end
      end

      // stage entries of the burst, each (plane, port) once
      stage_missing = 0;
      stage_wrong = 0;
      for (int k = 0; k < 4; k++) begin
        bit used [64];
        used = '{default: 1'b0};
        first = 63;
        last = 0;
        foreach (ports[k][i]) begin
          used[ports[k][i] % 64] = 1'b1;
          first = (ports[k][i] % 64 < first) ? ports[k][i] % 64 : first;
          last = (ports[k][i] % 64 > last) ? ports[k][i] % 64 : last;
        end
        u_ring.read_block(stage_macro(64 * tile, k), first, last - first + 1);
        for (int address = first; address <= last; address++) begin
          if (used[address]) begin
            int balance;
            balance = int'(u_ring.block_words[address - first][15:0]);
            stage_missing += cfg.stage_balance - balance;
            stage_wrong += (balance != cfg.stage_balance) ? 1 : 0;
          end
        end
      end
      $display("swept burst of %0d cycles on four lanes into tile %0d, classes %0d to %0d, E2E macro %0d: %0d of %0d returns dropped, %0d E2E and %0d stage credits missing",
               length, tile, 4 * class_high[b], 4 * class_high[b] + 3, macro, dropped, 4 * length, e2e_missing, stage_missing);
      if (dropped != 0 || e2e_wrong != 0 || stage_wrong != 0) begin
        fail($sformatf("swept burst of %0d cycles on four lanes into tile %0d: %0d of %0d returns dropped, %0d E2E and %0d stage credits missing, expected none",
                       length, tile, dropped, 4 * length, e2e_missing, stage_missing));
      end
    end
    sweep_untouched();
    u_traffic.auto_return = 1'b1;
  endtask

  // long gnt_ready stalls: other lanes keep going, nothing is lost or repeated
  task automatic test_stall();
    longint lanes_before [4];

    // Keys whose plane is stalled stay taken, so the run draws from four ports a tile to keep
    // the other lanes busy.
    u_traffic.port_span = 4;
    u_traffic.generate_percent = 100;
    u_traffic.generate_on = 1'b1;
    wait_cycles(200);
    for (int round = 0; round < 2; round++) begin
      int lane;
      lane = (round == 0) ? 2 : 0;
      for (int k = 0; k < 4; k++) begin
        u_traffic.ready_percent[k] = (round == 0) ? 100 : 60;
      end
      u_traffic.stall[lane] = 1'b1;

      // gnt_ready is driven from a flop, so the stall holds from the second edge
      wait_cycles(2);
      for (int k = 0; k < 4; k++) begin
        lanes_before[k] = u_score.lane_grants[k];
      end
      wait_cycles(800);
      for (int k = 0; k < 4; k++) begin
        if (k != lane && u_score.lane_grants[k] - lanes_before[k] < 80) begin
          fail($sformatf("lane %0d made %0d grants while lane %0d stalled", k, u_score.lane_grants[k] - lanes_before[k], lane));
        end
      end
      if (u_score.lane_grants[lane] != lanes_before[lane]) begin
        fail($sformatf("stalled lane %0d transferred a grant", lane));
      end
      u_traffic.stall[lane] = 1'b0;
      wait_cycles(300);
    end
    for (int k = 0; k < 4; k++) begin
      u_traffic.ready_percent[k] = 100;
    end
  endtask

  // Port 133 waits for stage credit on plane 0 with class 3, whose E2E pool sits at its limit,
  // while 40 returns of 5 E2E credits each come for that class. Each return is clipped once,
  // and nothing else counts.
  task automatic clips_beside_waiting();
    config_t capped;
    int port;
    int tile;
    logic [15:0] first_counts [4];
    logic [15:0] last_counts [4];
    capped.e2e_balance = 10;
    capped.e2e_limit = 10;
    capped.stage_balance = 2;
    capped.stage_limit = 64;
    capped.stage_floor = 2;
    configure(capped);
    sweep();
    port = 133;
    tile = port / 64;
    u_traffic.auto_return = 1'b0;
    request(0, port, 0, 0);
    request(1, port, 0, 1);
    wait_quiet(400, "plane 0 of port 133 spent");
    request(2, port, 0, 3);
    for (int i = 0; i < 100 && u_score.open_requests == 0; i++) begin
      @(posedge clk);
    end
    wait_cycles(20);
    u_ring.read_registers(REG_RET_OVERFLOWS, 4, first_counts);
    for (int i = 0; i < 40; i++) begin
      u_traffic.push_return(i % 4, return_word(port, 3, 0, 5, 1'b0));
      wait_cycles(1 + i % 3);
    end
    while (!u_traffic.returns_empty()) begin
      @(posedge clk);
    end
    wait_cycles(100);
    u_ring.read_registers(REG_RET_OVERFLOWS, 4, last_counts);
    if (int'(last_counts[tile]) - int'(first_counts[tile]) != 40) begin
      fail($sformatf("RET_OVERFLOWS%0d counted %0d for 40 returns clipped at the E2E limit while port %0d waits for stage credit, expected 40",
                     tile, int'(last_counts[tile]) - int'(first_counts[tile]), port));
      u_score.exp_ret_overflows[tile] = int'(last_counts[tile]);
    end

    // stage credit back for the waiting request, then everything returns
    u_traffic.return_all();
    wait_quiet(400, "waiting request after its stage credit");
    u_traffic.return_all();
    wait_quiet(400, "returns of port 133");
    u_traffic.auto_return = 1'b1;
  endtask

  // bad parity on both kinds of lane, counters cleared, pools clipped at their limits
  task automatic test_parity();
    int port;
    logic [63:0] word;
    u_traffic.bad_percent = 15;
    u_traffic.generate_percent = 60;
    u_traffic.generate_on = 1'b1;
    for (int i = 0; i < 40; i++) begin
      wait_cycles(int'($urandom_range(5, 30)));
      u_traffic.push_return(i % 4, return_word(u_traffic.random_port(), 3, 2, 2, 1'b1));
    end
    u_traffic.generate_on = 1'b0;
    u_traffic.bad_percent = 0;
    drain();
    check_counters();

    // CONTROL bit 1 clears every counter
    write_register(REG_CONTROL, 2);
    u_score.clear_counters();
    check_counters();

    // one return clipped in both pools counts twice
    port = 192 + 1;
    u_traffic.push_return(2, return_word(port, 6, 40, 60, 1'b0));
    wait_quiet(400, "overflow");
    if (u_score.exp_ret_overflows[3] != 2) begin
      fail("bench model: the clipped return should count two overflows");
    end
    check_counters();
    read_word(e2e_macro(port, 6), e2e_word_address(port, 6), word);
    if (word[15:0] != 16'(cfg.e2e_limit) || word[47:32] != 16'(cfg.e2e_balance)) begin
      fail($sformatf("E2E word of port %0d reads %h after clipping", port, word));
    end
    read_word(stage_macro(port, 2), port % 64, word);
    if (word[15:0] != 16'(cfg.stage_limit)) begin
      fail($sformatf("stage word of port %0d reads %h after clipping", port, word));
    end

    // back to the swept balances: 48 grants of one (port, class) on plane 2
    u_traffic.auto_return = 1'b0;
    for (int i = 0; i < cfg.e2e_limit - cfg.e2e_balance; i++) begin
      request(i % 4, port, 2, 6);
    end
    wait_quiet(8000, "unclip");
    u_traffic.owed[port * 8 + 6][2] = 0;
    u_traffic.push_return(2, return_word(port, 6, cfg.stage_balance - (cfg.stage_limit - (cfg.e2e_limit - cfg.e2e_balance)), 0, 1'b0));
    wait_quiet(400, "unclip returns");
    u_traffic.auto_return = 1'b1;
    run_traffic(300, 60);
    drain();

    // 2, 6, 10 and 14 overflows in the four tiles, then a sweep puts the pools back
    for (int tile = 0; tile < 4; tile++) begin
      for (int i = 0; i <= 2 * tile; i++) begin
        u_traffic.push_return(tile, return_word(64 * tile + 1, 4, 40, 60, 1'b0));
      end
    end
    wait_quiet(400, "overflows");
    check_counters();
    sweep();
    clips_beside_waiting();
  endtask

  // both halves of one E2E word in adjacent pipeline slots
  task automatic test_same_word();
    int accepted;
    bit seen_grant;


    // grant then grant: two halves, and two classes sharing a stage word
    for (int i = 0; i < 8; i++) begin
      int port;
      int pair;
      port = 64 + i % 2;
      pair = 2 * int'($urandom_range(0, 3));
      request(0, port, int'($urandom_range(0, 3)), pair);
      request(1, port, int'($urandom_range(0, 3)), pair + 1);
      request(2, port, i % 4, pair ^ 4);
      request(3, port, i % 4, (pair ^ 4) + 1);
      wait_quiet(600, "grant then grant");
    end

    // grant then return, the return offset from the request
    u_traffic.auto_return = 1'b0;
    for (int offset = -6; offset <= 12; offset++) begin
      int port;
      int plane;
      port = 128 + (offset & 1);
      plane = int'($urandom_range(0, 3));
      request(1, port, plane, 3);
      wait_quiet(400, "debt");
      u_traffic.owed[port * 8 + 3][plane] -= 1;
      if (offset < 0) begin
        u_traffic.push_return(plane, return_word(port, 3, 1, 1, 1'b0));
        wait_cycles(-offset);
        request(0, port, int'($urandom_range(0, 3)), 2);
      end else begin
        request(0, port, int'($urandom_range(0, 3)), 2);
        wait_cycles(offset);
        u_traffic.push_return(plane, return_word(port, 3, 1, 1, 1'b0));
      end
      wait_quiet(400, "grant then return");
    end

    // return then return, in one cycle on two lanes
    for (int i = 0; i < 4; i++) begin
      int port;
      port = 192 + i % 2;
      request(0, port, 1, 6);
      request(1, port, 2, 7);
      wait_quiet(400, "debts");
      u_traffic.owed[port * 8 + 6][1] -= 1;
      u_traffic.owed[port * 8 + 7][2] -= 1;
      u_traffic.push_return(1, return_word(port, 6, 1, 1, 1'b0));
      u_traffic.push_return(2, return_word(port, 7, 1, 1, 1'b0));
      wait_quiet(400, "return then return");
    end

    // one (port, class) taken and given back in adjacent cycles
    for (int offset = -4; offset <= 8; offset++) begin
      int port;
      int plane;
      port = 128 + (offset & 1);
      plane = int'($urandom_range(0, 3));
      request(1, port, plane, 5);
      wait_quiet(400, "debt");
      u_traffic.owed[port * 8 + 5][plane] -= 1;
      if (offset < 0) begin
        u_traffic.push_return(plane, return_word(port, 5, 1, 1, 1'b0));
        wait_cycles(-offset);
        request(0, port, plane, 5);
      end else begin
        request(0, port, plane, 5);
        wait_cycles(offset);
        u_traffic.push_return(plane, return_word(port, 5, 1, 1, 1'b0));
      end
      wait_quiet(400, "grant then return, one entry");
    end

    // two returns to one (port, class) in one cycle
    for (int i = 0; i < 4; i++) begin
      int port;
      port = 192 + i % 2;
      request(0, port, 0, 4);
      request(0, port, 2, 4);
      wait_quiet(400, "debts");
      u_traffic.owed[port * 8 + 4][0] -= 1;
      u_traffic.owed[port * 8 + 4][2] -= 1;
      u_traffic.push_return(0, return_word(port, 4, 1, 1, 1'b0));
      u_traffic.push_return(2, return_word(port, 4, 1, 1, 1'b0));
      wait_quiet(400, "return then return, one entry");
    end
    u_traffic.return_all();
    wait_quiet(400, "returns");

    // one (port, class) on two lanes in one cycle enters in lane order
    u_score.lane_tie_check = 1'b1;
    for (int i = 0; i < 4; i++) begin
      request(0, i % 2, 1, 4);
      request(2, i % 2, 3, 4);
      wait_quiet(600, "lane order");
    end
    u_score.lane_tie_check = 1'b0;

    // a lane holds at most four requests behind a pending one
    for (int i = 0; i < 8; i++) begin
      request(3, 1, i % 4, 1);
    end
    accepted = 0;
    seen_grant = 1'b0;
    for (int i = 0; i < 40 && !seen_grant; i++) begin
      @(posedge clk);
      if (req_valid[3] && req_ready[3]) begin
        accepted++;
      end
      seen_grant = |gnt_valid;
    end
    if (accepted > 5) begin
      fail($sformatf("lane 3 accepted %0d requests of one (port, class) before the first grant", accepted));
    end
    wait_quiet(2000, "lane capacity");
    u_traffic.auto_return = 1'b1;
    run_traffic(300, 80);
  endtask

  // --------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    pools_all = $test$plusargs("pools=all");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("run %s, clk period %0.3f ns", test_name, period_ns);

    // the random start of reset_both takes no reset first
    cfg = default_config();
    if (test_name == "reset_ring") begin
      cfg.e2e_balance = 12;
    end
    if (test_name == "borrow") begin
      // a floor equal to the swept balance, so only planes raised above it can lend
      cfg.stage_floor = cfg.stage_balance;
    end
    if (test_name != "reset_both") begin
      start_block(cfg);
    end

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "indirect": test_indirect();
      "mbist": test_mbist();
      "mbist_clock": test_mbist_clock();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "borrow": test_borrow();
      "return_burst": test_return_burst();
      "return_burst_long": test_return_burst_long();
      "return_burst_swept": test_return_burst_swept();
      "stall": test_stall();
      "parity": test_parity();
      "same_word": test_same_word();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    do_end_check();
  end

endmodule
