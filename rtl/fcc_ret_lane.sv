// Return lane from the south pins to the tiles. The lane register stands at the
// pins with no logic in front of it, because the returns arrive late in the
// cycle. Parity is checked behind it, and a good word is steered to the tile of
// port[7:6] through a second register.
module fcc_ret_lane
  import fcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ret_valid,
  input  logic [RET_W-1:0]  ret_data,
  output logic [TILES-1:0]  out_valid,
  output logic [TRET_W-1:0] out_data,
  output logic              parity_error
);

  logic             edge_valid;
  logic [RET_W-1:0] edge_data;
  logic             edge_good;

  // south edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    edge_data <= ret_data;
  end

  assign edge_good = ^edge_data;

  // steering register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      parity_error <= 1'b0;
    end else begin
      out_valid <= (edge_valid && edge_good) ? (TILES'(1) << edge_data[7:6]) : '0;
      parity_error <= edge_valid & ~edge_good;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      out_data <= {edge_data[22:17], edge_data[16:11], edge_data[10:8], edge_data[5:0]};
    end
  end

endmodule
