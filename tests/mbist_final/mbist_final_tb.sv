// Product-test MBIST sequence on the final netlist of fcc_top
`timescale 1ns/1ps
module mbist_final_tb;
  import fcc_pkg::*;

  // Clock periods, written with the steps by scripts/mbist_sim.py
  `include "mbist_clocks.svh"

  localparam real RING_PHASE_NS = 1.3;

  logic                    clk = 1'b0;
  logic                    ring_clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    ring_rst_n = 1'b0;
  logic [LANES-1:0]        req_valid = '0;
  logic [LANES*REQ_W-1:0]  req_data = '0;
  logic [LANES-1:0]        gnt_ready = '0;
  logic [PLANES-1:0]       ret_valid = '0;
  logic [PLANES*RET_W-1:0] ret_data = '0;
  logic [PT_W-1:0]         pt_in = '0;
  logic [RING_W-1:0]       ring_in = '0;
  logic                    test_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    mbist_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in = '0;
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

  // core cycles, counted from the start of each step
  int cycles = 0;
  int step_start = 0;
  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  // One frame, one word an edge, after the gap that the sequence keeps
  // between headers, and its words as they come back
  logic [RING_W-1:0] sent [4];
  logic [RING_W-1:0] answer [6];
  int failures = 0;

  task automatic frame(input logic [RING_W-1:0] header, input logic [RING_W-1:0] address, input int words);
    repeat (FRAME_GAP) @(negedge ring_clk);
    @(negedge ring_clk);
    ring_in = header;
    @(negedge ring_clk);
    ring_in = address;
    for (int i = 0; i < words; i++) begin
      @(negedge ring_clk);
      ring_in = sent[i];
    end
    @(negedge ring_clk);
    ring_in = '0;

    answer[0] = '0;
    for (int i = 0; i < 40 && answer[0][15] !== 1'b1; i++) begin
      @(negedge ring_clk);
      if (ring_out[15] === 1'b1) begin
        answer[0] = ring_out;
      end
    end
    for (int i = 1; i < words + 2; i++) begin
      @(negedge ring_clk);
      answer[i] = ring_out;
    end
  endtask

  // A frame that must be taken: done set, not_ready clear
  task automatic taken(input string name);
    if (answer[0][13:12] !== 2'b10) begin
      $display("BENCH FAIL %s: frame came back as %h", name, answer[0]);
      failures++;
    end
  endtask

  // Read again until the bit is 1 or the limit has passed, sending
  // refused frames again
  task automatic poll(input string name, input logic [RING_W-1:0] header, input logic [RING_W-1:0] address,
                      input int bit_index, input int limit);
    answer[2] = '0;
    answer[0] = '0;
    while (!(answer[0][13:12] === 2'b10 && answer[2][bit_index] === 1'b1) && cycles - step_start < limit) begin
      sent[0] = '0;
      frame(header, address, 1);
      if (answer[0][13] !== 1'b1) begin
        $display("BENCH FAIL %s: frame came back as %h", name, answer[0]);
        failures++;
      end
    end
    $display("POLL %s: %h after %0d clk cycles", name, answer[2], cycles - step_start);
    if (answer[0][13:12] !== 2'b10 || answer[2][bit_index] !== 1'b1) begin
      $display("BENCH FAIL %s: bit %0d not 1 within %0d clk cycles", name, bit_index, limit);
      failures++;
    end
  endtask

  initial begin
    `include "mbist_steps.svh"
    $display("BENCH END %0d failures", failures);
    $finish;
  end

endmodule
