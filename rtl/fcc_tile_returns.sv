// Credit returns of the tile's ports: four plane queues, the owes bits and the
// repay request register. Each queue head offers its E2E part to the E2E macro
// of its class[2], taken round-robin among the queues, and its stage part to
// its own stage macro, or as a repay request while its (plane, port) owes
// credit. At most OUTSTANDING repay requests are in flight, which bounds the
// repay results that the tile has to hold.
module fcc_tile_returns
  import fcc_pkg::*;
#(
  parameter int OUTSTANDING = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     run,
  input  logic                     accept,

  input  logic [PLANES-1:0]        ret_valid,
  input  logic [PLANES*TRET_W-1:0] ret_data,
  output logic [PLANES-1:0]        evt_ret_drop,
  output logic                     stop_picks,

  input  logic                     owes_valid,
  input  logic [OWES_W-1:0]        owes_data,

  // E2E parts, one offer per E2E macro
  output logic [1:0]               e2e_valid,
  output logic [13:0]              e2e_addr,
  output logic [1:0]               e2e_half,
  output logic [11:0]              e2e_count,
  input  logic [1:0]               e2e_take,

  // stage parts, one offer per stage macro
  output logic [PLANES-1:0]        stage_valid,
  output logic [PLANES*6-1:0]      stage_addr,
  output logic [PLANES*6-1:0]      stage_count,
  input  logic [PLANES-1:0]        stage_take,
  output logic [PLANES-1:0]        stage_want,

  // repay requests
  output logic                     rpq_valid,
  output logic [RPQ_W-1:0]         rpq_data,
  input  logic                     rpq_ready,
  input  logic                     rpy_retire
);

  localparam int OUT_W = $clog2(OUTSTANDING + 1);

  logic [TRET_W-1:0] head [PLANES];
  logic [PLANES-1:0] full;
  logic [PLANES-1:0] high;
  logic [PLANES-1:0] e2e_pending;
  logic [PLANES-1:0] stage_pending;
  logic [PLANES-1:0] e2e_done;
  logic [PLANES-1:0] stage_done;
  logic [PLANES-1:0] push;
  logic [63:0]       owes [PLANES];
  logic [PLANES-1:0] owing;
  logic [PLANES-1:0] candidate [2];
  logic [1:0]        win_index [2];
  logic [PLANES-1:0] win [2];
  logic [1:0]        last_queue [2];
  logic [PLANES-1:0] repay_candidate;
  logic [1:0]        repay_index;
  logic [PLANES-1:0] repay_win;
  logic [1:0]        repay_last;
  logic [OUT_W-1:0]  outstanding;
  logic              repay_load;
  logic [RPQ_W-1:0]  repay_word;

  // queues
  assign push = ret_valid & {PLANES{run}} & ~full;

  for (genvar k = 0; k < PLANES; k++) begin : gen_queue
    fcc_tile_retq u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .clear(clear),
      .push(push[k]),
      .push_data(ret_data[k*TRET_W +: TRET_W]),
      .full(full[k]),
      .high(high[k]),
      .head(head[k]),
      .e2e_pending(e2e_pending[k]),
      .stage_pending(stage_pending[k]),
      .e2e_take(e2e_done[k]),
      .stage_take(stage_done[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ret_drop <= '0;
    end else begin
      evt_ret_drop <= ret_valid & (~{PLANES{run}} | full);
    end
  end

  assign stop_picks = |high;

  // owes bits, written only by the allocator
  always_ff @(posedge clk) begin
    for (int k = 0; k < PLANES; k++) begin
      if (!rst_n || clear) begin
        owes[k] <= '0;
      end else if (owes_valid && accept && (owes_data[7:6] == 2'(k))) begin
        owes[k][owes_data[5:0]] <= owes_data[8];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < PLANES; k++) begin
      owing[k] = owes[k][head[k][5:0]];
    end
  end

  // stage parts straight to the stage macro
  always_comb begin
    for (int k = 0; k < PLANES; k++) begin
      stage_valid[k] = stage_pending[k] & !owing[k];
      stage_addr[6*k +: 6] = head[k][5:0];
      stage_count[6*k +: 6] = head[k][14:9];
    end
  end

  // The pick mask counts an owing head too, since its owes bit is looked up
  // too late for the pick.
  assign stage_want = stage_pending;

  // E2E parts, round-robin per E2E macro
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < PLANES; k++) begin
        candidate[c][k] = e2e_pending[k] && (head[k][8] == c[0]);
      end
      e2e_valid[c] = |candidate[c];
      e2e_addr[7*c +: 7] = '0;
      e2e_half[c] = 1'b0;
      e2e_count[6*c +: 6] = '0;
      for (int k = 0; k < PLANES; k++) begin
        if (win[c][k]) begin
          e2e_addr[7*c +: 7] = {head[k][5:0], head[k][7]};
          e2e_half[c] = head[k][6];
          e2e_count[6*c +: 6] = head[k][20:15];
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : gen_e2e_rr
    fcc_tile_rr4 u_rr (
      .request(candidate[c]),
      .last(last_queue[c]),
      .grant(win[c]),
      .index(win_index[c])
    );
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        last_queue[c] <= '0;
      end else if (e2e_take[c]) begin
        last_queue[c] <= win_index[c];
      end
    end
  end

  // repay requests, round-robin over the owing heads
  assign repay_candidate = stage_pending & owing;

  fcc_tile_rr4 u_repay_rr (
    .request(repay_candidate),
    .last(repay_last),
    .grant(repay_win),
    .index(repay_index)
  );

  always_comb begin
    repay_load = (|repay_candidate) && (!rpq_valid || rpq_ready)
              && (outstanding != OUT_W'(OUTSTANDING));
    repay_word = '0;
    for (int k = 0; k < PLANES; k++) begin
      if (repay_win[k]) begin
        repay_word = {head[k][14:9], 2'(k), head[k][5:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rpq_valid <= 1'b0;
      outstanding <= '0;
      repay_last <= '0;
    end else begin
      rpq_valid <= repay_load || (rpq_valid && !rpq_ready);
      outstanding <= outstanding + OUT_W'(repay_load) - OUT_W'(rpy_retire);
      if (repay_load) begin
        repay_last <= repay_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (repay_load) begin
      rpq_data <= repay_word;
    end
  end

  // parts taken this cycle
  always_comb begin
    for (int k = 0; k < PLANES; k++) begin
      e2e_done[k] = (e2e_take[0] && win[0][k]) || (e2e_take[1] && win[1][k]);
      stage_done[k] = stage_take[k] || (repay_load && repay_win[k]);
    end
  end

endmodule
