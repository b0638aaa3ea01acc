// Round-robin choice of one among four requests, starting after the last.
module fcc_tile_rr4 (
  input  logic [3:0] request,
  input  logic [1:0] last,
  output logic [3:0] grant,
  output logic [1:0] index
);

  logic [3:0] later;

  function automatic logic [3:0] lowest(input logic [3:0] x);
    return {x[3] & ~x[2] & ~x[1] & ~x[0], x[2] & ~x[1] & ~x[0], x[1] & ~x[0], x[0]};
  endfunction

  assign later = request & (4'b1110 << last);
  assign grant = (|later) ? lowest(later) : lowest(request);
  assign index = {grant[3] | grant[2], grant[3] | grant[1]};

endmodule
