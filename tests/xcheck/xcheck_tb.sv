// Four-state check of the control outputs through power-up, both resets, a
// sweep, one grant and the product-test MBIST sequence
`timescale 1ns/1ps
module xcheck_tb;
  import fcc_pkg::*;

  // The resets are held for the specification's minimum of 32 ns. The ring
  // clock starts out of phase, so that no edge of it meets a reset edge.
  localparam real CLK_HALF_NS = 0.5555;
  localparam real RING_HALF_NS = 4.0;
  localparam real RING_PHASE_NS = 1.3;
  localparam real RESET_NS = 32.0;
  localparam int SWEEP_WAIT = 400;
  localparam int MBIST_LIMIT = 1400;

  // ring registers
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_MBIST_FAIL_LO = 16'h0020;
  localparam logic [15:0] HEADER_READ = 16'h8000;
  localparam logic [15:0] HEADER_WRITE = 16'hC000;

  logic                    clk = 1'b0;
  logic                    ring_clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    ring_rst_n = 1'b0;
  logic [LANES-1:0]        req_valid = '0;
  logic [LANES*REQ_W-1:0]  req_data = 'x;
  logic [LANES-1:0]        gnt_ready = '0;
  logic [PLANES-1:0]       ret_valid = '0;
  logic [PLANES*RET_W-1:0] ret_data = 'x;
  logic [PT_W-1:0]         pt_in = 'x;
  logic [RING_W-1:0]       ring_in = '0;
  logic                    test_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    mbist_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in = 'x;
  logic [LANES-1:0]        req_ready;
  logic [LANES-1:0]        gnt_valid;
  logic [LANES*GNT_W-1:0]  gnt_data;
  logic [PT_W-1:0]         pt_out;
  logic [RING_W-1:0]       ring_out;
  logic [SCAN_CHAINS-1:0]  scan_out;

  fcc_top dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Checkers, from the fourth edge of each clock on. They test the XOR of each
  // word for X, because Icarus 13 returned 1 from $isunknown on known words here.
  int core_edges = 0;
  int ring_edges = 0;
  int unknown = 0;
  int failures = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  always @(negedge clk) begin
    if (core_edges >= 4 && (^{req_ready, gnt_valid, scan_out}) === 1'bx) begin
      if (unknown < 5) begin
        $display("X at %0.3f ns: req_ready %b gnt_valid %b scan_out %b", $realtime, req_ready, gnt_valid, scan_out);
      end
      unknown++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 4 && (^ring_out) === 1'bx) begin
      if (unknown < 5) begin
        $display("X at %0.3f ns: ring_out %h", $realtime, ring_out);
      end
      unknown++;
    end
  end

  // One ring frame, one word an edge, and its words as they come back. The
  // line is 12 edges long, so the header returns after the frame has gone in.
  logic [RING_W-1:0] answer [6];

  task automatic ring_frame(input logic [RING_W-1:0] header, input logic [RING_W-1:0] address,
                            input int words, input logic [RING_W-1:0] data);
    @(negedge ring_clk);
    ring_in = header | RING_W'((words - 1) << 10);
    @(negedge ring_clk);
    ring_in = address;
    for (int i = 0; i < words; i++) begin
      @(negedge ring_clk);
      ring_in = data;
    end
    @(negedge ring_clk);
    ring_in = '0;

    answer[0] = '0;
    for (int i = 0; i < 40 && !answer[0][15]; i++) begin
      @(negedge ring_clk);
      if (ring_out[15]) begin
        answer[0] = ring_out;
      end
    end
    for (int i = 1; i < words + 2; i++) begin
      @(negedge ring_clk);
      answer[i] = ring_out;
    end
    if (answer[0][13:12] != 2'b10) begin
      $display("frame to %h came back as %h", address, answer[0]);
      failures++;
    end
  endtask

  task automatic sweep();
    int waited;
    ring_frame(HEADER_WRITE, ADDR_CONTROL, 1, 16'h0001);
    waited = 0;
    while (req_ready !== '1 && waited < SWEEP_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== '1) begin
      $display("req_ready still %b %0d cycles after the sweep frame", req_ready, SWEEP_WAIT);
      failures++;
    end
  endtask

  // request word of flow 0, with odd parity
  function automatic logic [REQ_W-1:0] request(input logic [7:0] port, input logic [2:0] class_number);
    logic [REQ_W-1:0] word;
    word = {1'b0, class_number, 8'h00, port};
    word[19] = ~(^word[18:0]);
    return word;
  endfunction

  // MBIST run length, from the edge that sees mbist_mode to done
  int mbist_cycles = -1;

  initial begin
    wait (mbist_mode === 1'b1);
    mbist_cycles = 0;
    while (dut.mbist_done !== 1'b1 && mbist_cycles < 2 * MBIST_LIMIT) begin
      @(posedge clk);
      mbist_cycles++;
    end
  end

  int waited;

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (10) @(negedge ring_clk);
    sweep();

    // The grant lanes are held off until here, so that a grant register left
    // unknown by reset would keep its X.
    @(negedge clk);
    gnt_ready = '1;
    req_valid[0] = 1'b1;
    req_data[REQ_W-1:0] = request(8'd5, 3'd1);
    @(negedge clk);
    req_valid[0] = 1'b0;
    req_data = 'x;
    waited = 0;
    while (gnt_valid[0] !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (gnt_valid[0] !== 1'b1) begin
      $display("no grant on lane 0 within 40 cycles");
      failures++;
    end
    repeat (40) @(negedge clk);

    // product-test MBIST: run, poll STATUS bit 1, read the fail bits, sweep
    @(negedge clk);
    mbist_mode = 1'b1;
    answer[2] = '0;
    for (int poll = 0; poll < 20 && !answer[2][1]; poll++) begin
      repeat (16) @(negedge ring_clk);
      ring_frame(HEADER_READ, ADDR_STATUS, 1, 16'h0000);
    end
    if (!answer[2][1] || mbist_cycles > MBIST_LIMIT) begin
      $display("MBIST done after %0d cycles, STATUS %h", mbist_cycles, answer[2]);
      failures++;
    end
    repeat (16) @(negedge ring_clk);
    ring_frame(HEADER_READ, ADDR_MBIST_FAIL_LO, 2, 16'h0000);
    $display("MBIST done after %0d clk cycles, MBIST_FAIL_LO %h MBIST_FAIL_HI %h", mbist_cycles, answer[2], answer[3]);
    if (answer[2] !== 16'h0000 || answer[3] !== 16'h0000) begin
      failures++;
    end
    @(negedge clk);
    mbist_mode = 1'b0;
    repeat (16) @(negedge ring_clk);
    sweep();
    repeat (40) @(negedge clk);

    if (unknown == 0 && failures == 0) begin
      $display("XCHECK PASS: no unknown control output after %0d clk and %0d ring_clk edges", core_edges, ring_edges);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples, %0d other failures", unknown, failures);
    end
    $finish;
  end

endmodule
