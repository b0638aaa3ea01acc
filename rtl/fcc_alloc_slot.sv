// Grant FIFO of one (tile, plane) pair. The entry of a borrowed grant stays
// pending until its ledger record has been issued. A pending head is offered
// to the ledger and not to the lane. The depth is not a power of two, so each
// pointer is an index with a lap bit.
module fcc_alloc_slot
  import fcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        push,
  input  logic [20:0] push_grant,
  input  logic [1:0]  push_lender,
  input  logic        push_pending,

  output logic        head_ready,
  output logic [20:0] head_grant,
  input  logic        pop,

  output logic        record_valid,
  output logic [5:0]  record_port,
  output logic [1:0]  record_lender,
  input  logic        record_issue
);

  localparam int INDEX_W = $clog2(GRANT_FIFO_DEPTH);

  logic [20:0]                 grant_q [GRANT_FIFO_DEPTH];
  logic [1:0]                  lender_q [GRANT_FIFO_DEPTH];
  logic [GRANT_FIFO_DEPTH-1:0] pending_q;
  logic [INDEX_W:0]            read_ptr_q;
  logic [INDEX_W:0]            write_ptr_q;
  logic [INDEX_W-1:0]          read_index;
  logic [INDEX_W-1:0]          write_index;

  // index in the low bits, lap in the top bit
  function automatic logic [INDEX_W:0] advance(input logic [INDEX_W:0] pointer);
    if (pointer[INDEX_W-1:0] == INDEX_W'(GRANT_FIFO_DEPTH - 1)) begin
      return {~pointer[INDEX_W], {INDEX_W{1'b0}}};
    end
    return pointer + 1'b1;
  endfunction

  assign read_index = read_ptr_q[INDEX_W-1:0];
  assign write_index = write_ptr_q[INDEX_W-1:0];

  // head
  assign head_grant = grant_q[read_index];
  assign head_ready = (read_ptr_q != write_ptr_q) && !pending_q[read_index];

  assign record_valid = pending_q[read_index];
  assign record_port = head_grant[5:0];
  assign record_lender = lender_q[read_index];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_ptr_q <= '0;
      write_ptr_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= advance(write_ptr_q);
      end
      if (pop) begin
        read_ptr_q <= advance(read_ptr_q);
      end
    end
  end

  // pending flags
  always_ff @(posedge clk) begin
    for (int i = 0; i < GRANT_FIFO_DEPTH; i++) begin
      if (!rst_n || clear) begin
        pending_q[i] <= 1'b0;
      end else if (push && (write_index == INDEX_W'(i))) begin
        pending_q[i] <= push_pending;
      end else if (record_issue && (read_index == INDEX_W'(i))) begin
        pending_q[i] <= 1'b0;
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (push) begin
      grant_q[write_index] <= push_grant;
      lender_q[write_index] <= push_lender;
    end
  end

  // The top's reset synchronizer keeps its power-up state for the first two
  // edges, so the check below waits until a reset has reached this block.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the tile's grant-slot credits keep a push off a full FIFO
  always @(posedge clk) begin
    if (rst_n && reset_seen && !clear) begin
      assert (!(push && (write_index == read_index) && (write_ptr_q != read_ptr_q)));
    end
  end

endmodule
