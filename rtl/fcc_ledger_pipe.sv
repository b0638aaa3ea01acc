// Ledger pipeline of one macro, serving the two tiles whose ports it holds.
// Each cycle it issues one operation: an indirect access first, then a
// repay and after it a pending borrow record, round-robin over the two tiles,
// and with none of those a borrow record straight from an incoming result.
// The macro is read at the issue edge and the new word is written at the
// next edge. A read of the word written at that same edge takes the
// forwarded copy, because the macro then returns the old word. Owes updates
// and repay results leave in ledger order, one per cycle at most.
module fcc_ledger_pipe
  import fcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 run,
  input  logic                 sweep_busy,
  input  logic [6:0]           sweep_addr,

  // borrow records and repay requests of the two tiles
  input  logic [1:0]           record_valid,
  input  logic [11:0]          record_port,
  input  logic [3:0]           record_plane,
  input  logic [3:0]           record_lender,
  output logic [1:0]           record_issue,
  input  logic [1:0]           incoming_valid,
  input  logic [11:0]          incoming_port,
  input  logic [3:0]           incoming_plane,
  input  logic [3:0]           incoming_lender,
  output logic [1:0]           incoming_issue,
  input  logic [1:0]           repay_valid,
  input  logic [2*RPQ_W-1:0]   repay_data,
  output logic [1:0]           repay_pop,

  // indirect access
  input  logic                 mnt_take,
  input  logic                 mnt_write,
  input  logic [6:0]           mnt_addr,
  input  logic [63:0]          mnt_data,
  output logic                 mnt_done,
  output logic                 mnt_read_done,
  output logic [63:0]          mnt_word,

  // macro pins
  output logic                 ren,
  output logic [6:0]           raddr,
  input  logic [63:0]          rdata,
  output logic                 wen,
  output logic [6:0]           waddr,
  output logic [63:0]          wdata,

  // messages to the two tiles
  output logic [1:0]           owes_valid,
  output logic [OWES_W-1:0]    owes_data,
  output logic [1:0]           rpy_valid,
  output logic [RPY_W-1:0]     rpy_data
);

  logic [3:0]   asking;
  logic [3:0]   request;
  logic [3:0]   grant;
  logic [1:0]   grant_index;
  logic [1:0]   first_q;
  logic         issue_tile;
  logic [RPQ_W-1:0] issue_repay_data;
  logic [5:0]   issue_port;
  logic [1:0]   issue_plane;
  logic [1:0]   issue_lender;
  logic         issue_record;

  logic         m_borrow_q;
  logic         m_repay_q;
  logic         m_read_q;
  logic         m_write_q;
  logic [6:0]   m_addr_q;
  logic [1:0]   m_plane_q;
  logic [1:0]   m_lender_q;
  logic [5:0]   m_count_q;

  logic [3:0]   source_match;
  logic [1:0]   incoming_match;
  logic         forward_q;
  logic [63:0]  forward_data_q;
  logic [63:0]  word;
  logic [63:0]  new_word;
  logic         write_update;
  logic         write_mnt;
  logic         writes;
  logic         owes;
  logic [5:0]   remainder;
  logic [14:0]  repaid;

  // issue, sources in the order record 0, repay 0, record 1, repay 1
  assign asking = {repay_valid[1], record_valid[1], repay_valid[0], record_valid[0]} & {4{run & !mnt_take}};

  // Repays go ahead of pending borrow records. A repay that waits holds a
  // return in its tile's queue, and a full queue drops returns, while a
  // record that waits only holds its grant in the FIFO. Records wait at most
  // until the debts that the repays pay off are cleared.
  assign request = (|(asking & 4'b1010)) ? (asking & 4'b1010) : asking;

  fcc_alloc_rr4 u_pick (
    .request(request),
    .first(first_q),
    .grant(grant),
    .index(grant_index)
  );

  // An incoming result is taken only when no other source asks. That keeps
  // the arbiter, which works on flops, off the path from the result pins.
  assign incoming_issue[0] = incoming_valid[0] & run & !mnt_take & !(|request);
  assign incoming_issue[1] = incoming_valid[1] & run & !mnt_take & !(|request) & !incoming_valid[0];

  // one-hot select, so the read address sees one gate level per source
  assign issue_tile = grant[2] | grant[3] | incoming_issue[1];
  assign issue_repay_data = ({RPQ_W{grant[1]}} & repay_data[0 +: RPQ_W]) | ({RPQ_W{grant[3]}} & repay_data[RPQ_W +: RPQ_W]);
  assign issue_record = grant[0] | grant[2] | (|incoming_issue);
  assign issue_port = ({6{grant[0]}} & record_port[5:0]) | ({6{grant[2]}} & record_port[11:6])
                    | ({6{incoming_issue[0]}} & incoming_port[5:0]) | ({6{incoming_issue[1]}} & incoming_port[11:6])
                    | issue_repay_data[5:0];
  assign issue_plane = ({2{grant[0]}} & record_plane[1:0]) | ({2{grant[2]}} & record_plane[3:2])
                     | ({2{incoming_issue[0]}} & incoming_plane[1:0]) | ({2{incoming_issue[1]}} & incoming_plane[3:2])
                     | issue_repay_data[7:6];
  assign issue_lender = ({2{grant[0]}} & record_lender[1:0]) | ({2{grant[2]}} & record_lender[3:2])
                      | ({2{incoming_issue[0]}} & incoming_lender[1:0]) | ({2{incoming_issue[1]}} & incoming_lender[3:2]);
  assign record_issue = {grant[2], grant[0]};
  assign repay_pop = {grant[3], grant[1]};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      first_q <= 2'd0;
    end else if (|request) begin
      first_q <= grant_index + 2'd1;
    end
  end

  // read at the issue edge
  assign ren = mnt_take | (|request) | (|incoming_issue);
  assign raddr = mnt_take ? mnt_addr : {issue_tile, issue_port};

  // modify stage
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      m_borrow_q <= 1'b0;
      m_repay_q <= 1'b0;
    end else begin
      m_borrow_q <= issue_record;
      m_repay_q <= grant[1] | grant[3];
    end
  end

  // An indirect access survives the clear so that it is always acknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_read_q <= 1'b0;
      m_write_q <= 1'b0;
    end else begin
      m_read_q <= mnt_take & !mnt_write;
      m_write_q <= mnt_take & mnt_write;
    end
  end

  always_ff @(posedge clk) begin
    m_addr_q <= raddr;
    m_plane_q <= issue_plane;
    m_lender_q <= issue_lender;
    m_count_q <= issue_repay_data[13:8];
  end

  // The word written at the read edge is taken from the forward register. The
  // address compare is made in the issue cycle so that the 64-bit select comes
  // straight from a flop.
  assign word = forward_q ? forward_data_q : rdata;

  fcc_ledger_update u_update (
    .word(word),
    .borrow(m_borrow_q),
    .plane(m_plane_q),
    .lender(m_lender_q),
    .count(m_count_q),
    .new_word(new_word),
    .owes(owes),
    .remainder(remainder),
    .repaid(repaid)
  );

  assign writes = m_borrow_q | m_repay_q | m_write_q;

  // compare each source with the write address while the arbiter decides
  assign source_match[0] = {1'b0, record_port[5:0]} == m_addr_q;
  assign source_match[1] = {1'b0, repay_data[5:0]} == m_addr_q;
  assign source_match[2] = {1'b1, record_port[11:6]} == m_addr_q;
  assign source_match[3] = {1'b1, repay_data[RPQ_W +: 6]} == m_addr_q;
  assign incoming_match[0] = {1'b0, incoming_port[5:0]} == m_addr_q;
  assign incoming_match[1] = {1'b1, incoming_port[11:6]} == m_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= writes && (mnt_take ? (mnt_addr == m_addr_q) : |{grant & source_match, incoming_issue & incoming_match});
    end
  end

  always_ff @(posedge clk) begin
    forward_data_q <= wdata;
  end

  // Write, or the sweep's zero words. The selects all come from flops, so the
  // late updated word passes one and-or level on its way to the macro.
  assign write_update = !sweep_busy && !m_write_q;
  assign write_mnt = !sweep_busy && m_write_q;
  assign wen = sweep_busy | writes;
  assign waddr = sweep_busy ? sweep_addr : m_addr_q;
  assign wdata = ({64{write_update}} & new_word) | ({64{write_mnt}} & mnt_data);

  // indirect access result
  assign mnt_done = m_read_q | m_write_q;
  assign mnt_read_done = m_read_q;
  assign mnt_word = word;

  // owes updates and repay results
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      owes_valid <= 2'b00;
      rpy_valid <= 2'b00;
    end else begin
      owes_valid[0] <= (m_borrow_q | m_repay_q) & !m_addr_q[6];
      owes_valid[1] <= (m_borrow_q | m_repay_q) & m_addr_q[6];
      rpy_valid[0] <= m_repay_q & !m_addr_q[6];
      rpy_valid[1] <= m_repay_q & m_addr_q[6];
    end
  end

  always_ff @(posedge clk) begin
    owes_data <= {owes, m_plane_q, m_addr_q[5:0]};
    rpy_data <= {repaid, remainder, m_plane_q, m_addr_q[5:0]};
  end

endmodule
