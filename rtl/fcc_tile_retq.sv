// One plane's return queue, a shift register with its head in entry 0. The
// head's E2E and stage parts are applied separately, and the head leaves in
// the cycle that its last part is taken. Which parts of the head are still to
// apply is registered, computed from the next head, because the pick mask
// is built from it.
module fcc_tile_retq
  import fcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              push,
  input  logic [TRET_W-1:0] push_data,
  output logic              full,
  output logic              high,

  output logic [TRET_W-1:0] head,
  output logic              e2e_pending,
  output logic              stage_pending,
  input  logic              e2e_take,
  input  logic              stage_take
);

  localparam int DEPTH = RET_QUEUE_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // picks stop at this level so that returns get every pool slot
  localparam int HIGH_MARK = DEPTH - 2;

  logic [TRET_W-1:0]  entry [DEPTH];
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] write_at;
  logic               e2e_done;
  logic               stage_done;
  logic               head_valid;
  logic               accept;
  logic               pop;
  logic [COUNT_W-1:0] count_next;
  logic               e2e_done_next;
  logic               stage_done_next;
  logic [11:0]        next_counts;

  assign head = entry[0];
  assign head_valid = count != '0;
  assign full = count == COUNT_W'(DEPTH);
  assign high = count >= COUNT_W'(HIGH_MARK);
  assign accept = push & !full;

  // head parts still to apply
  assign pop = head_valid && (!e2e_pending || e2e_take) && (!stage_pending || stage_take);
  assign count_next = count + COUNT_W'(accept) - COUNT_W'(pop);
  assign e2e_done_next = !pop && (e2e_done || e2e_take);
  assign stage_done_next = !pop && (stage_done || stage_take);

  always_comb begin
    if (pop && (count != COUNT_W'(1))) begin
      next_counts = entry[1][20:9];
    end else if (pop || (count == '0)) begin
      next_counts = push_data[20:9];
    end else begin
      next_counts = entry[0][20:9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
      e2e_done <= 1'b0;
      stage_done <= 1'b0;
      e2e_pending <= 1'b0;
      stage_pending <= 1'b0;
    end else begin
      count <= count_next;
      e2e_done <= e2e_done_next;
      stage_done <= stage_done_next;
      e2e_pending <= (count_next != '0) && (next_counts[11:6] != 6'd0) && !e2e_done_next;
      stage_pending <= (count_next != '0) && (next_counts[5:0] != 6'd0) && !stage_done_next;
    end
  end

  // shift on pop, write behind the last entry
  assign write_at = count - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (accept && (write_at == COUNT_W'(i))) begin
        entry[i] <= push_data;
      end else if (pop && (i < DEPTH - 1)) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

endmodule
