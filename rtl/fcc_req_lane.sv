// Request lane between the north pins and the tiles. An accepted word with good
// parity is stored with its plane and a one-hot tile select, and the head entry
// drives in_valid and in_data of the tiles straight from its flops, so a word
// accepted at one edge is offered to its tile in the next cycle. The second
// entry lets req_ready come from a register and still take a word every cycle.
module fcc_req_lane
  import fcc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             open,
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [REQ_W-1:0] req_data,
  output logic [TILES-1:0] out_valid,
  output logic [IN_W-1:0]  out_data,
  input  logic [TILES-1:0] out_ready,
  output logic             parity_error
);

  logic             accept;
  logic             store;
  logic [1:0]       plane;
  logic [IN_W-1:0]  word;
  logic [TILES-1:0] word_tile;
  logic             head_free;
  logic             tail_full;
  logic [TILES-1:0] tail_valid;
  logic [IN_W-1:0]  tail_data;
  logic [TILES-1:0] head_next;
  logic [TILES-1:0] tail_next;

  assign accept = req_valid & req_ready;
  assign store = accept & (^req_data);

  // plane from the eight digits of {flow, port}
  always_comb begin
    plane = 2'b00;
    for (int i = 0; i < 8; i++) begin
      plane = plane ^ req_data[2*i +: 2];
    end
  end

  assign word = {plane, req_data[18:16], req_data[5:0]};
  assign word_tile = TILES'(1) << req_data[7:6];

  // two-entry buffer
  assign head_free = ~(|out_valid) | (|(out_valid & out_ready));
  assign tail_full = |tail_valid;

  always_comb begin
    head_next = out_valid;
    tail_next = tail_valid;
    if (head_free && tail_full) begin
      head_next = tail_valid;
      tail_next = '0;
    end else if (head_free) begin
      head_next = store ? word_tile : '0;
    end else if (store) begin
      tail_next = word_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= '0;
      tail_valid <= '0;
    end else begin
      out_valid <= head_next;
      tail_valid <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && tail_full) begin
      out_data <= tail_data;
    end else if (head_free && store) begin
      out_data <= word;
    end
    if (store && (tail_full || !head_free)) begin
      tail_data <= word;
    end
  end

  // ready and parity event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      req_ready <= open & ~((|head_next) & (|tail_next));
      parity_error <= accept & ~(^req_data);
    end
  end

endmodule
