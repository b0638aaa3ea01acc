// Integrated clock gate. test_en forces the clock on during scan.
module fcc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
