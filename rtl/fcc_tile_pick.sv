// Round-robin pick over the 512 pending slots, searched as eight groups of 64.
// The pointer holds the last slot picked. The pointer's own group is searched
// above the pointer first, then the other groups in rotating order, and last
// the pointer's group below the pointer, so one cycle covers all 512 slots with
// log-depth prefix logic. The plane of the winner is selected beside the
// index, not after it, to keep it off the end of the path.
module fcc_tile_pick (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [511:0]  eligible,
  input  logic [1023:0] plane,
  input  logic          take,
  output logic          found,
  output logic [8:0]    index,
  output logic [1:0]    index_plane
);

  localparam int GROUPS = 8;
  localparam int WIDTH = 64;

  logic [2:0]        last_group;
  logic [5:0]        last_slot;

  logic [GROUPS-1:0] group_any;
  logic [5:0]        group_index [GROUPS];
  logic [1:0]        group_plane [GROUPS];
  logic [WIDTH-1:0]  home;
  logic [2*WIDTH-1:0] home_plane;
  logic [WIDTH-1:0]  above;
  logic [WIDTH-1:0]  home_first;
  logic              home_hit;
  logic [GROUPS-1:0] later;
  logic [WIDTH-1:0]  later_first;
  logic [WIDTH-1:0]  any_first;
  logic [GROUPS-1:0] group_win;
  logic [2:0]        win_group;
  logic [5:0]        win_index;
  logic [1:0]        win_plane;

  // lowest set bit, with a log-depth prefix OR
  function automatic logic [WIDTH-1:0] lowest(input logic [WIDTH-1:0] x);
    logic [WIDTH-1:0] below;
    below = {x[WIDTH-2:0], 1'b0};
    for (int s = 1; s < WIDTH; s = s * 2) begin
      below = below | (below << s);
    end
    return x & ~below;
  endfunction

  // index of a one-hot vector
  function automatic logic [5:0] encode(input logic [WIDTH-1:0] x);
    logic [WIDTH-1:0] mask;
    logic [5:0] result;
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < WIDTH; i++) begin
        mask[i] = i[b];
      end
      result[b] = |(x & mask);
    end
    return result;
  endfunction

  // plane of a one-hot slot within a group
  function automatic logic [1:0] plane_of(input logic [WIDTH-1:0] x, input logic [2*WIDTH-1:0] p);
    logic [WIDTH-1:0] bit0;
    logic [WIDTH-1:0] bit1;
    for (int i = 0; i < WIDTH; i++) begin
      bit0[i] = p[2*i];
      bit1[i] = p[2*i+1];
    end
    return {|(x & bit1), |(x & bit0)};
  endfunction

  // candidate of each group, encoded in the group so that only a few bits
  // are selected at the end
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |eligible[g*WIDTH +: WIDTH];
      group_index[g] = encode(lowest(eligible[g*WIDTH +: WIDTH]));
      group_plane[g] = plane_of(lowest(eligible[g*WIDTH +: WIDTH]), plane[g*2*WIDTH +: 2*WIDTH]);
    end
  end

  // pointer group above the pointer
  assign home = eligible[last_group*WIDTH +: WIDTH];
  assign home_plane = plane[last_group*2*WIDTH +: 2*WIDTH];
  assign above = ({WIDTH{1'b1}} << last_slot) << 1;
  assign home_first = lowest(home & above);
  assign home_hit = |(home & above);

  // rotating order over the groups
  assign later = group_any & ((GROUPS'(8'hFE)) << last_group);
  assign later_first = lowest({56'b0, later});
  assign any_first = lowest({56'b0, group_any});
  assign group_win = (|later) ? later_first[GROUPS-1:0] : any_first[GROUPS-1:0];

  always_comb begin
    win_group = {|(group_win & 8'hF0), |(group_win & 8'hCC), |(group_win & 8'hAA)};
    win_index = '0;
    win_plane = '0;
    for (int g = 0; g < GROUPS; g++) begin
      win_index = win_index | (group_index[g] & {6{group_win[g]}});
      win_plane = win_plane | (group_plane[g] & {2{group_win[g]}});
    end
  end

  assign found = |group_any;
  assign index = home_hit ? {last_group, encode(home_first)} : {win_group, win_index};
  assign index_plane = home_hit ? plane_of(home_first, home_plane) : win_plane;

  // pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_group <= '0;
      last_slot <= '0;
    end else if (take && found) begin
      last_group <= index[8:6];
      last_slot <= index[5:0];
    end
  end

endmodule
