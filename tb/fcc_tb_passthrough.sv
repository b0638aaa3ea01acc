// Pass-through cell bus: random words in, and pt_out checked against pt_in of two edges earlier
module fcc_tb_passthrough (
  input  logic         clk,
  output logic [575:0] pt_in,
  input  logic [575:0] pt_out
);

  localparam int DEPTH = 4;

  logic [575:0] sent [DEPTH];
  longint edges = 0;
  int latency = -1;
  int errors = 0;

  always @(posedge clk) begin
    logic [575:0] word;
    edges++;

    // which earlier input the output shows
    if (edges > DEPTH) begin
      int seen;
      seen = -1;
      for (int d = DEPTH - 1; d >= 0; d--) begin
        if (pt_out === sent[d]) begin
          seen = d + 1;
        end
      end
      if (seen != 2) begin
        errors++;
        $display("BENCH FAIL: pass-through edge %0d: pt_out is pt_in of %0d edges earlier, expected 2", edges, seen);
      end
      if (latency < 0 || seen != 2) begin
        latency = seen;
      end
    end

    for (int d = DEPTH - 1; d > 0; d--) begin
      sent[d] = sent[d - 1];
    end
    sent[0] = pt_in;

    for (int i = 0; i < 18; i++) begin
      word[32*i +: 32] = $urandom();
    end
    pt_in <= word;
  end

  initial begin
    pt_in = '0;
  end

endmodule
