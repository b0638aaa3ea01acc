// Reset synchronizer. The reset pin is sampled as data, since ASAP7 scan flops
// have no asynchronous reset, so assertion waits for the second clock edge.
// test_mode hands the pin straight to the logic for scan.
module fcc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
