// Ring master on ring_clk. Every word passes through a 12-stage delay line. A
// tracker on the second stage parses frames, and a frame for this block that
// can be served is tagged and sent to the core clock through a toggle handshake
// once its last word is in. A second tracker at the end of the line rewrites
// the header (done and not_ready, or hop - 1) and puts the read words into the
// data words. A frame leaves refused when the core answers with ack_refused,
// or when no answer has come by then. Only one tagged frame is in
// the line at a time, and the core holds its read words until it has left.
module fcc_ring_master
  import fcc_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              core_rst_n,
  input  logic [RING_W-1:0] ring_in,
  output logic [RING_W-1:0] ring_out,

  // crossing to the core clock
  input  logic              core_busy,
  output logic              req_toggle,
  output logic [15:0]       req_addr,
  output logic [1:0]        req_count,
  output logic              req_write,
  output logic [63:0]       req_wdata,
  input  logic              ack_toggle,
  input  logic              ack_refused,
  input  logic [63:0]       ack_rdata
);

  localparam int LAST = 10;

  logic [RING_W-1:0] line [LAST+1];
  logic [LAST:2]     tag;

  logic              busy_seen;
  logic              ack_seen;

  logic              in_frame;
  logic [2:0]        in_index;
  logic [1:0]        in_count;
  logic              in_write;
  logic              in_header;
  logic              in_last;
  logic              for_us;
  logic              refuse;
  logic              accept;

  logic              taken;
  logic              waiting;
  logic              acked;
  logic              answer;
  logic              answered;
  logic              launch;
  logic              frame_busy;

  logic              out_frame;
  logic [2:0]        out_index;
  logic [1:0]        out_count;
  logic              out_fill;
  logic              out_tagged;
  logic              out_header;
  logic              out_last;
  logic [1:0]        out_data_index;
  logic [RING_W-1:0] out_word;

  // synchronizers
  fcc_sync u_busy_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_busy),
    .q(busy_seen)
  );

  fcc_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ack_toggle),
    .q(ack_seen)
  );

  // The first two stages have no reset. They stand for the two edges of the
  // reset synchronizer, so a frame that starts on the first edge after
  // ring_rst_n rises reaches the reset part of the line intact.
  always_ff @(posedge ring_clk) begin
    line[0] <= ring_in;
    line[1] <= line[0];
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int i = 2; i <= LAST; i++) begin
        line[i] <= '0;
      end
      tag <= '0;
      ring_out <= '0;
    end else begin
      for (int i = 2; i <= LAST; i++) begin
        line[i] <= line[i-1];
      end
      tag <= {tag[LAST-1:2], accept};
      ring_out <= out_word;
    end
  end

  // input tracker on line[1]
  assign in_header = ~in_frame & line[1][15];
  assign in_last = in_frame && in_index == {1'b0, in_count} + 3'd2;
  assign for_us = line[1][7:0] == 8'd0 && !line[1][13];
  assign refuse = ~core_rst_n | busy_seen | frame_busy | waiting;
  assign accept = in_header & for_us & ~refuse;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
      in_index <= '0;
      in_count <= '0;
      in_write <= 1'b0;
    end else if (in_header) begin
      in_frame <= 1'b1;
      in_index <= 3'd1;
      in_count <= line[1][11:10];
      in_write <= line[1][14];
    end else if (in_frame) begin
      in_frame <= ~in_last;
      in_index <= in_index + 3'd1;
    end
  end

  // request words, held while the core may read them
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      req_count <= line[1][11:10];
      req_write <= line[1][14];
    end
    if (taken && in_index == 3'd1) begin
      req_addr <= line[1];
    end
    for (int i = 0; i < 4; i++) begin
      if (taken && in_write && in_index == 3'(i + 2)) begin
        req_wdata[16*i +: 16] <= line[1];
      end
    end
  end

  // Handshake. Only ring_rst_n clears it. The core answers every access that
  // it has been sent, in core reset too, and sets ack_refused only when the
  // access has left nothing behind, so the frame's answer follows the core.
  assign launch = taken & in_last;
  assign answer = waiting && ack_seen == req_toggle;
  assign answered = acked | (answer & ~ack_refused);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      taken <= 1'b0;
      req_toggle <= 1'b0;
      waiting <= 1'b0;
      acked <= 1'b0;
    end else begin
      if (accept) begin
        taken <= 1'b1;
      end else if (launch) begin
        taken <= 1'b0;
      end
      if (launch) begin
        req_toggle <= ~req_toggle;
      end
      if (launch) begin
        waiting <= 1'b1;
      end else if (answer) begin
        waiting <= 1'b0;
      end
      if (accept) begin
        acked <= 1'b0;
      end else if (answer) begin
        acked <= ~ack_refused;
      end
    end
  end

  // output tracker on line[LAST]
  assign out_header = ~out_frame & line[LAST][15];
  assign out_last = out_frame && out_index == {1'b0, out_count} + 3'd2;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_frame <= 1'b0;
      out_index <= '0;
      out_count <= '0;
      out_fill <= 1'b0;
      out_tagged <= 1'b0;
    end else if (out_header) begin
      out_frame <= 1'b1;
      out_index <= 3'd1;
      out_count <= line[LAST][11:10];
      out_fill <= tag[LAST] & answered & ~line[LAST][14];
      out_tagged <= tag[LAST];
    end else if (out_frame) begin
      out_frame <= ~out_last;
      out_index <= out_index + 3'd1;
    end
  end

  // A tagged frame keeps the next one out until its last word has left.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_busy <= 1'b0;
    end else if (accept) begin
      frame_busy <= 1'b1;
    end else if (out_last && out_tagged) begin
      frame_busy <= 1'b0;
    end
  end

  // header rewrite and read words
  assign out_data_index = 2'(out_index - 3'd2);

  always_comb begin
    out_word = line[LAST];
    if (out_header && !line[LAST][13]) begin
      if (line[LAST][7:0] != 8'd0) begin
        out_word[7:0] = line[LAST][7:0] - 8'd1;
      end else begin
        out_word[13] = 1'b1;
        out_word[12] = ~(tag[LAST] & answered);
      end
    end else if (out_frame && out_fill && out_index >= 3'd2) begin
      out_word = ack_rdata[16*out_data_index +: 16];
    end
  end

endmodule
