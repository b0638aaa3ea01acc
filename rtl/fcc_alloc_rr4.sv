// Round-robin choice of one among four requests, starting the search at first.
module fcc_alloc_rr4 (
  input  logic [3:0] request,
  input  logic [1:0] first,
  output logic [3:0] grant,
  output logic [1:0] index
);

  logic [3:0] upper;
  logic [3:0] search;

  // Requests at or above first go ahead, then the rest from the bottom.
  assign upper = request & (4'b1111 << first);
  assign search = (|upper) ? upper : request;

  // lowest request of the search set
  assign grant[0] = search[0];
  assign grant[1] = search[1] & !search[0];
  assign grant[2] = search[2] & !(|search[1:0]);
  assign grant[3] = search[3] & !(|search[2:0]);

  assign index = {grant[3] | grant[2], grant[3] | grant[1]};

endmodule
