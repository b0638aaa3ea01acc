// Scoreboard: a model of the pools and pending requests, checked at the ports every cycle.
// The model applies a grant when it is first presented and a return when it is sent.
// A return counts as in flight for return_window cycles, and the balance checks widen
// by what is in flight, since the specification does not fix when a return is applied.
module fcc_tb_score
  import fcc_bench_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         mbist_mode,
  input longint       cycle,
  input logic [3:0]   req_valid,
  input logic [3:0]   req_ready,
  input logic [79:0]  req_data,
  input logic [3:0]   gnt_valid,
  input logic [3:0]   gnt_ready,
  input logic [95:0]  gnt_data,
  input logic [3:0]   ret_valid,
  input logic [95:0]  ret_data
);

  typedef struct {
    int lane;
    int plane;
    longint accepted;
    bit presented;
  } request_t;

  typedef struct {
    longint due;
    int port;
    int class_id;
    int plane;
    int e2e_count;
    int stage_count;
  } flight_t;

  typedef struct {
    int plane;
    int port;
    int class_id;
    int stage_count;
    int e2e_count;
  } return_t;

  // controls, set by the test sequence
  bit checking = 1'b0;
  bit uncontended = 1'b0;
  bit manual_returns = 1'b0;
  bit drop_returns = 1'b0;
  bit sweep_requested = 1'b0;
  bit discard_ok = 1'b0;
  bit lane_tie_check = 1'b0;
  int return_window = 64;
  config_t cfg;

  // mbist_mode passes a two-flop synchronizer, the block's mode register and the lane register,
  // so req_ready may stay 1 up to the fifth edge after it rises
  localparam int MBIST_LAG = 5;

  // The block takes the change on the fourth edge at the latest, and a grant started on that edge
  // is first seen on the fifth. One first seen later was started after the change.
  localparam int MBIST_GRANT_LAG = 5;

  // pool model
  int e2e [256][8];
  int stage [4][256];
  int loaned [4][256];
  int ledger [256][4][4];
  bit vague [256];
  int inflight_e2e [256][8];
  int inflight_stage [4][256];
  int inflight_port [256];
  flight_t flights [$];
  return_t manual_log [$];

  // requests accepted and not yet granted, by (port, class)
  request_t waiting [2048][$];
  int open_requests = 0;

  // grant lanes
  bit held [4];
  logic [23:0] held_data [4];
  int held_key [4];

  // expected counters
  int exp_req_parity [4];
  int exp_ret_parity [4];
  int exp_ret_drops [4];
  int exp_ret_overflows [4];

  // ports whose pool words a run may have changed
  bit touched [256];

  // first presentation of the latest grant of each (port, class)
  longint presented_at [2048];
  int latency_of [2048];
  bit borrowed_of [2048];
  int balance_of [2048];

  // statistics
  longint grants_total = 0;
  longint accepted_total = 0;
  int mbist_grants = 0;
  int mbist_grants_seen = 0;
  int uncredited_grants = 0;
  longint lane_grants [4];
  int borrowed_grants = 0;
  int max_latency = 0;
  int errors = 0;

  // reset and mode tracking
  int reset_edges = 0;
  bit reset_done = 1'b0;
  int mbist_edges = 0;
  int since_reset = 0;

  function automatic void error(string text);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  function automatic void clear_counters();
    for (int i = 0; i < 4; i++) begin
      exp_req_parity[i] = 0;
      exp_ret_parity[i] = 0;
      exp_ret_drops[i] = 0;
      exp_ret_overflows[i] = 0;
    end
  endfunction

  function automatic void forget_requests();
    for (int key = 0; key < 2048; key++) begin
      waiting[key].delete();
    end
    open_requests = 0;
    for (int k = 0; k < 4; k++) begin
      held[k] = 1'b0;
    end
  endfunction

  function automatic void forget_flights();
    flights.delete();
    for (int p = 0; p < 256; p++) begin
      inflight_port[p] = 0;
      for (int c = 0; c < 8; c++) begin
        inflight_e2e[p][c] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        inflight_stage[k][p] = 0;
      end
    end
  endfunction

  // every pool and ledger word written from the configuration
  function automatic void apply_sweep(config_t swept);
    cfg = swept;
    for (int p = 0; p < 256; p++) begin
      vague[p] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        e2e[p][c] = cfg.e2e_balance;
      end
      for (int k = 0; k < 4; k++) begin
        stage[k][p] = cfg.stage_balance;
        loaned[k][p] = 0;
        for (int j = 0; j < 4; j++) begin
          ledger[p][k][j] = 0;
        end
      end
    end
    forget_requests();
    forget_flights();
    sweep_requested = 1'b1;
  endfunction

  // the test sets a port from what it read over the ring
  function automatic void set_port(int p, int balances [4], int loans [4], int owed [4][4]);
    for (int k = 0; k < 4; k++) begin
      stage[k][p] = balances[k];
      loaned[k][p] = loans[k];
      for (int j = 0; j < 4; j++) begin
        ledger[p][k][j] = owed[k][j];
      end
    end
    vague[p] = 1'b0;
  endfunction

  function automatic void count_overflow(int tile);
    exp_ret_overflows[tile] = saturate16(exp_ret_overflows[tile] + 1);
  endfunction

  function automatic int add_clipped(int balance, int amount, int limit, int tile);
    int total;
    total = balance + amount;
    if (total > limit) begin
      total = limit;
      count_overflow(tile);
    end
    return total;
  endfunction

  // a return as the block applies it
  function automatic void apply_return(int k, int p, int c, int stage_count, int e2e_count);
    int tile;
    int rest;
    flight_t flight;
    tile = p / 64;
    if (e2e_count > 0) begin
      e2e[p][c] = add_clipped(e2e[p][c], e2e_count, cfg.e2e_limit, tile);
    end
    rest = stage_count;
    if (!vague[p]) begin
      for (int d = 1; d < 4; d++) begin
        int j;
        int repaid;
        j = (k + d) % 4;
        repaid = (rest < ledger[p][k][j]) ? rest : ledger[p][k][j];
        if (repaid > 0) begin
          ledger[p][k][j] -= repaid;
          loaned[j][p] -= repaid;
          stage[j][p] = add_clipped(stage[j][p], repaid, cfg.stage_limit, tile);
          rest -= repaid;
        end
      end
      if (rest > 0) begin
        stage[k][p] = add_clipped(stage[k][p], rest, cfg.stage_limit, tile);
      end
    end
    flight.due = cycle + return_window;
    flight.port = p;
    flight.class_id = c;
    flight.plane = k;
    flight.e2e_count = e2e_count;
    flight.stage_count = stage_count;
    flights.push_back(flight);
    inflight_e2e[p][c] += e2e_count;
    inflight_stage[k][p] += stage_count;
    inflight_port[p] += 1;
  endfunction

  function automatic void settle_flights();
    while (flights.size() > 0 && flights[0].due <= cycle) begin
      flight_t flight;
      flight = flights.pop_front();
      inflight_e2e[flight.port][flight.class_id] -= flight.e2e_count;
      inflight_stage[flight.plane][flight.port] -= flight.stage_count;
      inflight_port[flight.port] -= 1;
    end
  endfunction

  // requests of port p on plane k that find an empty E2E pool; their stage take may be
  // speculative and refunded a few cycles later
  function automatic int starving(int k, int p);
    int count;
    count = 0;
    for (int c = 0; c < 8; c++) begin
      if (e2e[p][c] <= inflight_e2e[p][c]) begin
        foreach (waiting[p * 8 + c][i]) begin
          if (!waiting[p * 8 + c][i].presented && waiting[p * 8 + c][i].plane == k) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  // request lanes
  task automatic accept_request(int lane, logic [19:0] word);
    int p;
    int c;
    int flow;
    request_t request;
    if ((^word) !== 1'b1) begin
      exp_req_parity[lane] = saturate16(exp_req_parity[lane] + 1);
      return;
    end
    p = int'(word[7:0]);
    touched[p] = 1'b1;
    flow = int'(word[15:8]);
    c = int'(word[18:16]);
    request.lane = lane;
    request.plane = plane_of(p, flow);
    request.accepted = cycle;
    request.presented = 1'b0;
    waiting[p * 8 + c].push_back(request);
    open_requests++;
    accepted_total++;
  endtask

  // a grant seen for the first time on lane k
  task automatic present_grant(int k, logic [23:0] word);
    int p;
    int c;
    int key;
    int balance;
    bit borrowed;
    int found;
    int others;
    int high;
    int low;
    int latency;
    int expect_low;
    int expect_high;
    p = int'(word[7:0]);
    c = int'(word[10:8]);
    balance = int'(word[21:11]);
    borrowed = word[22];
    key = p * 8 + c;
    held_key[k] = key;
    if ((^word) !== 1'b1) begin
      error($sformatf("lane %0d grant %h has bad parity", k, word));
    end

    // match a waiting request of this plane
    found = -1;
    foreach (waiting[key][i]) begin
      if (found < 0 && !waiting[key][i].presented && waiting[key][i].plane == k) begin
        found = i;
      end
    end
    if (found < 0) begin
      error($sformatf("lane %0d grant for port %0d class %0d with no request on plane %0d", k, p, c, k));
      held_key[k] = -1;
      return;
    end
    for (int i = 0; i < found; i++) begin
      request_t earlier;
      earlier = waiting[key][i];
      if (!earlier.presented && earlier.lane == waiting[key][found].lane) begin
        error($sformatf("port %0d class %0d granted out of lane %0d order", p, c, earlier.lane));
      end
      if (lane_tie_check && !earlier.presented && earlier.accepted == waiting[key][found].accepted
          && earlier.lane < waiting[key][found].lane) begin
        error($sformatf("port %0d class %0d: lane %0d entered ahead of lane %0d", p, c, waiting[key][found].lane, earlier.lane));
      end
    end
    waiting[key][found].presented = 1'b1;

    // latency from the accepting edge to the first edge with gnt_valid:
    // nine edges on the request path of the interface specification
    // (section "Request path and latency"), ten with a loan
    latency = int'(cycle - waiting[key][found].accepted);
    presented_at[key] = cycle;
    latency_of[key] = latency;
    borrowed_of[key] = borrowed;
    balance_of[key] = balance;
    if (uncontended) begin
      if (latency != (borrowed ? 10 : 9)) begin
        error($sformatf("uncontended %s grant took %0d cycles", borrowed ? "borrowed" : "plain", latency));
      end
      if (latency > max_latency) begin
        max_latency = latency;
      end
    end

    // E2E pool; requests of other lanes for this (port, class) may have taken credit first
    others = 0;
    foreach (waiting[key][i]) begin
      if (!waiting[key][i].presented && waiting[key][i].lane != waiting[key][found].lane) begin
        others++;
      end
    end
    high = e2e[p][c];
    low = high - inflight_e2e[p][c] - others;
    if (low < 1) begin
      low = 1;
    end
    expect_high = (high - 1 > 2047) ? 2047 : high - 1;
    expect_low = (low - 1 > 2047) ? 2047 : low - 1;
    if (high < 1) begin
      uncredited_grants++;
      error($sformatf("lane %0d grant for port %0d class %0d with an empty E2E pool", k, p, c));
    end else if (balance < expect_low || balance > expect_high) begin
      error($sformatf("lane %0d grant for port %0d class %0d shows balance %0d, expected %0d to %0d",
                      k, p, c, balance, expect_low, expect_high));
    end
    e2e[p][c] = high - 1;

    // stage pool and loans
    if (borrowed) begin
      borrowed_grants++;
    end
    if (vague[p]) begin
      return;
    end
    if (!borrowed) begin
      if (stage[k][p] < 1) begin
        error($sformatf("lane %0d grant for port %0d with stage pool %0d empty and no loan", k, p, k));
      end
      stage[k][p] -= 1;
    end else begin
      int lenders;
      int lender;
      if (stage[k][p] - inflight_stage[k][p] - starving(k, p) >= 1) begin
        error($sformatf("lane %0d grant for port %0d borrowed while stage pool %0d held %0d", k, p, k, stage[k][p]));
      end
      lenders = 0;
      lender = -1;
      for (int j = 0; j < 4; j++) begin
        if (j != k && stage[j][p] > cfg.stage_floor && loaned[j][p] < LOANED_MAX) begin
          lenders++;
          lender = j;
        end
      end
      if (inflight_port[p] == 0 && lenders == 0) begin
        error($sformatf("lane %0d grant for port %0d borrowed with no plane able to lend", k, p));
      end
      if (inflight_port[p] == 0 && lenders == 1) begin
        stage[lender][p] -= 1;
        loaned[lender][p] += 1;
        ledger[p][k][lender] += 1;
      end else begin
        vague[p] = 1'b1;
      end
    end
  endtask

  task automatic complete_grant(int k);
    int key;
    key = held_key[k];
    grants_total++;
    lane_grants[k]++;
    if (key < 0) begin
      return;
    end
    foreach (waiting[key][i]) begin
      if (waiting[key][i].presented && waiting[key][i].plane == k) begin
        waiting[key].delete(i);
        open_requests--;
        return;
      end
    end
  endtask

  task automatic take_return(int k, logic [23:0] word);
    int p;
    int c;
    return_t entry;
    if ((^word) !== 1'b1) begin
      exp_ret_parity[k] = saturate16(exp_ret_parity[k] + 1);
      return;
    end
    p = int'(word[7:0]);
    c = int'(word[10:8]);
    touched[p] = 1'b1;
    if (drop_returns || mbist_edges > 0) begin
      exp_ret_drops[p / 64] = saturate16(exp_ret_drops[p / 64] + 1);
      return;
    end
    if (manual_returns) begin
      entry.plane = k;
      entry.port = p;
      entry.class_id = c;
      entry.stage_count = int'(word[16:11]);
      entry.e2e_count = int'(word[22:17]);
      manual_log.push_back(entry);
      return;
    end
    apply_return(k, p, c, int'(word[16:11]), int'(word[22:17]));
  endtask

  // port checks, every clk edge
  always @(posedge clk) begin
    bit in_reset;
    bit hold_off;

    // core reset: two edges to cross, one to act, one for the phase
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 4) begin
        forget_requests();
        reset_done = 1'b1;
        sweep_requested = 1'b0;
        clear_counters();
      end
      since_reset = 0;
    end else begin
      reset_edges = 0;
      since_reset++;
    end
    in_reset = reset_edges > 3;
    mbist_edges = mbist_mode ? mbist_edges + 1 : 0;
    if (mbist_edges == 1) begin
      mbist_grants_seen = mbist_grants;
    end
    hold_off = in_reset || (reset_done && !sweep_requested && since_reset > 0) || mbist_edges > MBIST_LAG;

    if (reset_done && reset_edges == 0 && since_reset > 4) begin
      if ($isunknown(req_ready) || $isunknown(gnt_valid)) begin
        error("unknown value on req_ready or gnt_valid after reset");
      end
    end

    // request lanes
    for (int lane = 0; lane < 4; lane++) begin
      if (reset_done && hold_off && req_ready[lane] === 1'b1) begin
        error($sformatf("req_ready[%0d] is 1 while the block may not take requests", lane));
      end
      if (checking && reset_edges < 3 && req_valid[lane] && req_ready[lane] === 1'b1) begin
        accept_request(lane, req_data[20*lane +: 20]);
      end
    end

    // grant lanes
    for (int k = 0; k < 4; k++) begin
      logic [23:0] word;
      word = gnt_data[24*k +: 24];
      if (reset_done && in_reset && gnt_valid[k] !== 1'b0) begin
        error($sformatf("gnt_valid[%0d] is not 0 in reset", k));
      end
      if (gnt_valid[k] === 1'b1 && reset_edges < 3 && reset_done) begin
        if ($isunknown(word)) begin
          error($sformatf("lane %0d grant word %h has unknown bits", k, word));
        end
        if (held[k]) begin
          if (word !== held_data[k]) begin
            error($sformatf("lane %0d grant changed from %h to %h while held", k, held_data[k], word));
          end
        end else if (checking) begin
          if (mbist_edges > MBIST_GRANT_LAG) begin
            if (mbist_grants == mbist_grants_seen) begin
              error($sformatf("lane %0d grant %h for port %0d class %0d balance %0d started %0d edges after mbist_mode rose",
                              k, word, word[7:0], word[10:8], word[21:11], mbist_edges));
            end
            mbist_grants++;
          end
          present_grant(k, word);
        end else begin
          held_key[k] = -1;
        end
        held_data[k] = word;
        if (gnt_ready[k]) begin
          if (checking) begin
            complete_grant(k);
          end
          held[k] = 1'b0;
        end else begin
          held[k] = 1'b1;
        end
      end else begin
        if (held[k] && !discard_ok && reset_edges == 0 && checking) begin
          error($sformatf("gnt_valid[%0d] fell without a transfer", k));
        end
        held[k] = 1'b0;
      end
    end

    // return lanes
    for (int k = 0; k < 4; k++) begin
      if (checking && ret_valid[k] && rst_n && since_reset > 8) begin
        take_return(k, ret_data[24*k +: 24]);
      end
    end

    settle_flights();
  end

  initial begin
    cfg = default_config();
    clear_counters();
    forget_flights();
    for (int p = 0; p < 256; p++) begin
      touched[p] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      lane_grants[k] = 0;
      held[k] = 1'b0;
      held_key[k] = -1;
    end
  end

endmodule
