// Lane words, ring frames and register map of the block, as the testbench sees them
package fcc_bench_pkg;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_E2E_BALANCE = 16'h0004;
  localparam logic [15:0] REG_E2E_LIMIT = 16'h0005;
  localparam logic [15:0] REG_STAGE_BALANCE = 16'h0006;
  localparam logic [15:0] REG_STAGE_LIMIT = 16'h0007;
  localparam logic [15:0] REG_STAGE_FLOOR = 16'h0008;
  localparam logic [15:0] REG_REQ_PARITY_ERRORS = 16'h0010;
  localparam logic [15:0] REG_RET_PARITY_ERRORS = 16'h0014;
  localparam logic [15:0] REG_RET_DROPS = 16'h0018;
  localparam logic [15:0] REG_RET_OVERFLOWS = 16'h001C;
  localparam logic [15:0] REG_MBIST_FAIL_LO = 16'h0020;
  localparam logic [15:0] REG_MBIST_FAIL_HI = 16'h0021;
  localparam logic [15:0] REG_IND_MACRO = 16'h0030;
  localparam logic [15:0] REG_IND_ADDR = 16'h0031;
  localparam logic [15:0] REG_IND_CONTROL = 16'h0032;
  localparam logic [15:0] REG_IND_DATA = 16'h0034;

  localparam logic [15:0] BLOCK_ID = 16'hFCC0;
  localparam int LOANED_MAX = 31;

  // read bits that the bench's macro model holds at 1, by macro number
  logic [63:0] stuck_bits [26] = '{default: 64'h0};

  // header word fields
  localparam int HDR_NOT_READY = 12;
  localparam int HDR_DONE = 13;
  localparam int HDR_WRITE = 14;
  localparam int HDR_START = 15;

  typedef struct {
    int e2e_balance;
    int e2e_limit;
    int stage_balance;
    int stage_limit;
    int stage_floor;
  } config_t;

  function automatic config_t default_config();
    config_t cfg;
    cfg.e2e_balance = 16;
    cfg.e2e_limit = 64;
    cfg.stage_balance = 32;
    cfg.stage_limit = 64;
    cfg.stage_floor = 4;
    return cfg;
  endfunction

  // plane of a request: XOR of the eight 2-bit digits of {flow, port}
  function automatic int plane_of(int port, int flow);
    logic [15:0] address;
    logic [1:0] plane;
    address = {flow[7:0], port[7:0]};
    plane = 2'd0;
    for (int i = 0; i < 8; i++) begin
      plane ^= address[2*i +: 2];
    end
    return int'(plane);
  endfunction

  // a random flow whose cells take the given plane
  function automatic int flow_for_plane(int port, int plane);
    int flow;
    flow = int'($urandom_range(0, 255));
    flow = flow ^ (plane_of(port, flow) ^ plane);
    return flow;
  endfunction

  function automatic logic [19:0] request_word(int port, int flow, int class_id, bit bad_parity);
    logic [19:0] word;
    word = '0;
    word[7:0] = port[7:0];
    word[15:8] = flow[7:0];
    word[18:16] = class_id[2:0];
    word[19] = ~(^word[18:0]) ^ bad_parity;
    return word;
  endfunction

  function automatic logic [23:0] return_word(int port, int class_id, int stage_count, int e2e_count, bit bad_parity);
    logic [23:0] word;
    word = '0;
    word[7:0] = port[7:0];
    word[10:8] = class_id[2:0];
    word[16:11] = stage_count[5:0];
    word[22:17] = e2e_count[5:0];
    word[23] = ~(^word[22:0]) ^ bad_parity;
    return word;
  endfunction

  function automatic logic [15:0] header_word(bit write, int count, int hop);
    logic [15:0] word;
    word = '0;
    word[7:0] = hop[7:0];
    word[11:10] = count[1:0];
    word[HDR_WRITE] = write;
    word[HDR_START] = 1'b1;
    return word;
  endfunction

  function automatic int saturate16(int value);
    return (value > 16'hFFFF) ? 16'hFFFF : value;
  endfunction

  // ledger word field of the count that plane k owes plane (k+d) mod 4
  function automatic int ledger_lsb(int borrower, int lender);
    int distance;
    distance = (lender - borrower + 4) % 4;
    return 15 * borrower + 5 * (distance - 1);
  endfunction

  // macro numbering
  function automatic int e2e_macro(int port, int class_id);
    return 6 * (port / 64) + class_id / 4;
  endfunction

  function automatic int stage_macro(int port, int plane);
    return 6 * (port / 64) + 2 + plane;
  endfunction

  function automatic int e2e_word_address(int port, int class_id);
    return 2 * (port % 64) + (class_id / 2) % 2;
  endfunction

endpackage
