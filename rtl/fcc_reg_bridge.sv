// Core side of the ring crossing. A change of the ring's request toggle, seen
// through a two-flop synchronizer, starts an access of up to four consecutive
// registers, one a cycle. The address and write words come straight from the
// ring side, which holds them until we answer, and the read words are held here
// until the next request. The acknowledge toggle follows the last access by one
// cycle, so a sweep that the access started is already seen as busy by then.
// In core reset the bridge accesses nothing and answers a pending request on
// the next edge. It sets ack_refused unless the request is a write of which
// at least one register was written before the reset, since that write may
// have started a sweep or an indirect access that outlives the reset.
module fcc_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        req_toggle,
  input  logic [15:0] req_addr,
  input  logic [1:0]  req_count,
  input  logic        req_write,
  input  logic [63:0] req_wdata,
  output logic        ack_toggle,
  output logic        ack_refused,
  output logic [63:0] ack_rdata,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [5:0]  acc_addr,
  output logic [15:0] acc_wdata,
  input  logic [15:0] acc_rdata
);

  logic        req_seen;
  logic        active;
  logic [2:0]  step;
  logic        access;
  logic        last;
  logic [16:0] word_addr;
  logic        mapped;

  // The request synchronizer keeps running through a core reset, so a
  // request that arrives then is answered and never taken up afterwards.
  fcc_sync u_req_sync (
    .clk(clk),
    .rst_n(ring_rst_n),
    .d(req_toggle),
    .q(req_seen)
  );

  assign active = req_seen ^ ack_toggle;
  assign access = rst_n && active && step <= {1'b0, req_count};
  assign last = step == {1'b0, req_count} + 3'd1;

  // Registers live below 0x40. Any address above reads 0, even past 0xFFFF.
  assign word_addr = {1'b0, req_addr} + 17'(step[1:0]);
  assign mapped = word_addr[16:6] == '0;

  assign acc_valid = access & mapped;
  assign acc_write = req_write;
  assign acc_addr = word_addr[5:0];
  assign acc_wdata = req_wdata[16*step[1:0] +: 16];

  // access steps and acknowledge
  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      step <= '0;
      ack_toggle <= 1'b0;
      ack_refused <= 1'b0;
    end else if (!rst_n) begin
      step <= '0;
      if (active) begin
        ack_toggle <= req_seen;
        ack_refused <= !req_write || step == '0;
      end
    end else if (active && last) begin
      step <= '0;
      ack_toggle <= req_seen;
      ack_refused <= 1'b0;
    end else if (active) begin
      step <= step + 3'd1;
    end
  end

  // read words for the ring
  // Each word is selected by a compare, since Yosys reads a variable
  // part-select on the left-hand side as a write to word 0 only.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (access && !req_write && step[1:0] == 2'(word)) begin
        ack_rdata[16*word +: 16] <= mapped ? acc_rdata : 16'h0000;
      end
    end
  end

endmodule
