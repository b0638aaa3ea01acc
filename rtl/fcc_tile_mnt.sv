// Indirect access to the tile's six macros. A request waits for a slot in its
// macro's pipeline and is acknowledged when that slot's update ends, so it is
// ordered against traffic like any other update. After two cycles of waiting
// it goes ahead of returns and repay updates, to keep the acknowledge within
// its limit. Under MBIST a request is acknowledged at once and has no effect.
module fcc_tile_mnt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        refuse,

  input  logic        mnt_valid,
  input  logic        mnt_write,
  input  logic [2:0]  mnt_macro,
  input  logic [6:0]  mnt_addr,
  input  logic [63:0] mnt_wdata,
  output logic        mnt_ack,
  output logic [63:0] mnt_rdata,

  // pipelines, indexed by macro number
  output logic [5:0]  request,
  output logic        urgent,
  output logic        write,
  output logic [6:0]  addr,
  output logic [63:0] data,
  output logic [5:0]  busy,
  input  logic [5:0]  take,
  input  logic [5:0]  done,
  input  logic [383:0] word
);

  logic       pending;
  logic       issued;
  logic [2:0] macro;
  logic [1:0] wait_cycles;
  logic [5:0] select;
  logic       finished;

  // macro numbers 6 and 7 do not exist and are acknowledged at once
  assign select = 6'd1 << macro;
  assign request = select & {6{pending}};
  assign busy = select & {6{pending | issued}};
  assign urgent = pending && wait_cycles[1];
  assign finished = issued && (|(done & select));

  // one register holds the write data and then the read data
  assign mnt_rdata = data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      issued <= 1'b0;
      mnt_ack <= 1'b0;
      wait_cycles <= '0;
    end else if (clear) begin
      pending <= 1'b0;
      issued <= 1'b0;
      mnt_ack <= pending | issued;
      wait_cycles <= '0;
    end else if (refuse) begin
      pending <= 1'b0;
      issued <= 1'b0;
      mnt_ack <= pending | issued | mnt_valid;
      wait_cycles <= '0;
    end else if (mnt_valid) begin
      pending <= mnt_macro < 3'd6;
      issued <= 1'b0;
      mnt_ack <= mnt_macro >= 3'd6;
      wait_cycles <= '0;
    end else begin
      mnt_ack <= finished;
      if (pending && (|(take & select))) begin
        pending <= 1'b0;
        issued <= 1'b1;
      end else if (pending && (wait_cycles != 2'd3)) begin
        wait_cycles <= wait_cycles + 2'd1;
      end
      if (finished) begin
        issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mnt_valid) begin
      macro <= mnt_macro;
      write <= mnt_write;
      addr <= mnt_addr;
      data <= mnt_wdata;
    end else if (finished && !write) begin
      data <= word[64*macro +: 64];
    end
  end

endmodule
