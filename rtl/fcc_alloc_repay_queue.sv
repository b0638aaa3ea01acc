// Two-entry queue of a tile's repay requests with a registered ready.
module fcc_alloc_repay_queue
  import fcc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             hold,

  input  logic             rpq_valid,
  input  logic [RPQ_W-1:0] rpq_data,
  output logic             rpq_ready,

  output logic             head_valid,
  output logic [RPQ_W-1:0] head_data,
  input  logic             pop
);

  logic [RPQ_W-1:0] entry_q [2];
  logic [1:0]       read_ptr_q;
  logic [1:0]       write_ptr_q;
  logic [1:0]       read_ptr_next;
  logic [1:0]       write_ptr_next;
  logic [1:0]       used_next;
  logic             push;

  assign push = rpq_valid & rpq_ready;
  assign head_valid = read_ptr_q != write_ptr_q;
  assign head_data = entry_q[read_ptr_q[0]];

  assign read_ptr_next = read_ptr_q + {1'b0, pop};
  assign write_ptr_next = write_ptr_q + {1'b0, push};
  assign used_next = write_ptr_next - read_ptr_next;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_ptr_q <= 2'd0;
      write_ptr_q <= 2'd0;
      rpq_ready <= 1'b0;
    end else begin
      read_ptr_q <= read_ptr_next;
      write_ptr_q <= write_ptr_next;
      rpq_ready <= !hold && (used_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_ptr_q[0]] <= rpq_data;
    end
  end

endmodule
