// March C- on every macro at once: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
// down(r1,w0), up(r0) over words 0 to 127, one element step a cycle, broadcast
// on bist_bus after a clear of the collars' fail bits. The sequencer runs on a
// clock that is gated off unless mbist_mode is 1, so its state is only defined
// from the first edge after mbist_mode rises. The edge detect and the done flag
// therefore sit on the free clock.
module fcc_mbist_ctrl
  import fcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              mbist_mode,
  output logic [BIST_W-1:0] bist_bus,
  output logic              done
);

  localparam logic [2:0] PHASE_DRAIN = 3'd6;
  localparam logic [2:0] PHASE_END = 3'd7;

  logic       gclk;
  logic       mode_q;
  logic       start;
  logic [2:0] phase;
  logic [6:0] count;
  logic       descending;
  logic       write;
  logic       read;
  logic       write_bit;
  logic       expect_bit;
  logic [6:0] address;

  fcc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(mbist_mode),
    .test_en(test_mode),
    .gclk(gclk)
  );

  // mbist_mode rising, on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
    end else begin
      mode_q <= mbist_mode;
    end
  end

  assign start = mbist_mode & ~mode_q;

  // element table
  always_comb begin
    descending = 1'b0;
    write = 1'b0;
    read = 1'b0;
    write_bit = 1'b0;
    expect_bit = 1'b0;
    case (phase)
      3'd0: begin
        write = 1'b1;
      end
      3'd1: begin
        read = 1'b1;
        write = 1'b1;
        write_bit = 1'b1;
      end
      3'd2: begin
        read = 1'b1;
        write = 1'b1;
        expect_bit = 1'b1;
      end
      3'd3: begin
        descending = 1'b1;
        read = 1'b1;
        write = 1'b1;
        write_bit = 1'b1;
      end
      3'd4: begin
        descending = 1'b1;
        read = 1'b1;
        write = 1'b1;
        expect_bit = 1'b1;
      end
      3'd5: begin
        read = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign address = descending ? ~count : count;

  // Sequencer. The drain phase waits three edges after the last read, since a
  // read reaches its collar two edges after it leaves here and is checked one
  // edge later.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= PHASE_END;
      count <= '0;
      bist_bus <= '0;
    end else if (start) begin
      phase <= '0;
      count <= '0;
      bist_bus <= {1'b1, {(BIST_W-1){1'b0}}};
    end else if (phase != PHASE_END) begin
      bist_bus <= {1'b0, expect_bit, read, write_bit, read, write, address};
      count <= count + 7'd1;
      if (phase == PHASE_DRAIN && count == 7'd2) begin
        phase <= PHASE_END;
      end else if (count == 7'd127) begin
        phase <= phase + 3'd1;
      end
    end
  end

  // done flag, held until the next run or reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else if (mbist_mode && phase == PHASE_END) begin
      done <= 1'b1;
    end
  end

endmodule
