R3: allocator and top placement
===============================

``make place-fcc_alloc`` met timing at placement in 41 s: +0.020 ns in func,
0.545 utilization, 7.5% SLVT, on a 58.8 x 90.7 um outline. Its first
placement, before the ledger read-modify-write was mapped with more LVT, ended
at -0.000 ns.

The top (``make place-fcc_top``) is 397.4 x 198.7 um, 2:1, with the four
tiles at the corners in R0, MY, MX and R180, the allocator in the middle of
the centre column, and the two pass-through stations in placement regions in
the vertical channels between the tile columns and the centre column (the
red bars in ``fcc_top_place.png``). The plain channel between the north and
south tiles is 12 um.

In func mode (``constraints/fcc_top/func.sdc``, case analysis on the test
controls) the top's own logic has +0.161 ns of setup slack. The flow's own
SDC leaves the test controls free so that shift paths are repaired too, and
there the worst paths are from the static test inputs into ring_clk flops::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_ring_master.line[0][47]_reg (ring_clk)
  Path Group: path delay
  -102.329   slack (VIOLATED)

These paths are bounded by the one-period maximum delay that the crossings
get, which is tighter than a static control needs. The bound stays, since it
is the same constraint that sign-off reads, and the paths are left for the
clock tree stage, where the ring domain's insertion delay is known.

The top was placed against partition views from placement, so its figures
are estimates until the partitions are routed. Not run: flat timing across
the levels, clock tree, routing.
