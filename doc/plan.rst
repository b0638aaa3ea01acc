Burgosa-FCC design plan
=======================

Burgosa-FCC is the fabric credit-loop controller of the chassis fabric-interface
device. It grants the ingress scheduler credit to send a cell to one of 256
egress ports, in one of eight classes, over one of four fabric planes. We build
it in ASAP7 at 900 MHz as a top level (``fcc_top``) with two hardened
partitions, the pool tile (``fcc_tile``, placed four times as ``u_tile0`` to
``u_tile3``) and the allocator (``fcc_alloc``, ``u_alloc``), and 26 SRAM
macros.

The behaviour at the block's ports is specified in *Burgosa-FCC interface
specification*, and the signals between the levels in *Partition interfaces*.
A figure marked here as an estimate is our own arithmetic, and it is replaced
by the figure of a run once that run exists.

Credit accounting
-----------------

A grant needs credit in two pools at once: the end-to-end (E2E) pool of the
port and class, and the stage pool of the plane that the cell will cross. The
plane is the XOR of the eight 2-bit digits of the 16-bit address ``{flow,
port}``, so every flow stays on one plane and its cells stay in order. A
request that finds both balances at 1 or more takes one credit from each and is
granted on the grant lane of its plane.

When only the stage pool is empty, the tile tries one loan from another plane
of the same port. The lender is picked round-robin among the planes whose
balance is above their floor and whose loaned count is below 31. The lender's
balance drops by one, its loaned count rises by one, the ledger records that
the borrowing plane owes the lender one credit, and the grant carries the
``borrowed`` flag. The bound of 31 keeps the 5-bit ledger counts from
wrapping.

The fabric adapter returns credit on four valid-only lanes, one per plane. A
return adds its E2E count to the E2E pool, and its stage count first repays
what its plane owes for that port (lenders in the order k+1, k+2, k+3) before
the rest reaches its own stage pool. No balance passes its limit, and a clipped
return is counted. Once all granted cells have returned, every balance is back
at its swept value and every loaned and ledger count is zero. The testbench
checks exactly that at the end of each run.

Pools and the rules for them are given in full in the interface
specification, sections "Credit pools" and "Returns".

Partitions and pipeline
-----------------------

Each tile owns 64 ports (port[7:6] selects the tile). It holds the pending
requests of its 512 (port, class) pairs, picks one a cycle round-robin, and
runs six pool pipelines, one per macro, each of which reads, updates and
writes back its macro in one cycle. It also queues the returns of each plane
and keeps an owes bit and a can-lend bit for each (plane, port).

The allocator reconciles each tile result, holds a four-entry grant FIFO for
every (tile, plane), arbitrates round-robin across the tiles for each grant
lane, and keeps the borrow ledger. It is the only writer of the ledger and of
the tiles' owes bits.

The top holds the request and return lanes with their steering, the ring
master and register file, the MBIST controller, the reset synchronizers and
the two pass-through stations.

========== ================= ============================================== =======================
level      instances         contents                                       cells after synthesis
========== ================= ============================================== =======================
fcc_tile   u_tile0..u_tile3  intake, pending table, pick, six pool          45,664 each (R32)
                             pipelines, return queues, owes and can-lend
                             bits, six MBIST collars
fcc_alloc  u_alloc           reconcile, 16 grant FIFOs, lane arbiters, two  16,436 (R31)
                             ledger pipelines, repay split, two collars
fcc_top    (top)             lanes, ring master, register file, MBIST       8,613 of its own (R33)
                             controller, pass-through stations
========== ================= ============================================== =======================

An uncontended request takes nine cycles from the edge that accepts it to the
edge that samples its grant: the top's lane register, the tile's intake, the
intake's winner register, the pending table, the pick, the pool read and update (E2E and stage in parallel),
the tile's result register, reconcile into the grant FIFO, and the grant
output register. A borrow adds the lender's read and write, one more cycle, so
a borrowed grant takes ten. The ingress credit timer allows ten, which leaves
one cycle, and none with a borrow. The winner register was added after the
first routed tile (run R20) missed setup by 125 ps on the path from the intake
heads through the slot lookup into the table. The edges and the job of each side are in
*Partition interfaces*, section "Request path and latency".

Both pool updates of a pick are speculative. When one of them fails, the
allocator sends the other back as a refund, and every pick that ends without a
grant gives back its grant-slot credit to the tile.

Clocks, resets and modes
------------------------

========= =========== ========== =========================================
clock     func, mbist shift      reaches
========= =========== ========== =========================================
clk       1.111 ns    10 ns      every partition and the top's core logic
ring_clk  8 ns        10 ns      the ring master in the top only
========= =========== ========== =========================================

The two clocks are asynchronous in every mode. Signals cross between them only
in the ring master: its toggle handshake to the register file with the
qualified data, a status level back, and the resets. The partitions see
``clk`` alone, and their clock insertion delays are held to one target so
that paths between levels see little skew. The MBIST controller sits behind a clock gate that is enabled
by ``mbist_mode``, so it takes no clock power in operation.

=========== =========== ========= ============ ===========================
mode        test_mode   scan_en   mbist_mode   what runs
=========== =========== ========= ============ ===========================
func        0           0         0            normal operation
shift       1           1         0            the 46 scan chains shift
mbist       0           0         1            March C- on all 26 macros
=========== =========== ========= ============ ===========================

Every flip-flop has a synchronous reset or none, because ASAP7 scan flops have
no asynchronous reset. ``rst_n`` and ``ring_rst_n`` each pass a two-flop
synchronizer into their own clock and another into the other clock, where they
clear that side of the ring handshake. ``test_mode`` bypasses the
synchronizers so that the tester drives the resets directly. The minimum reset
length (four periods of each clock, 32 ns at the nominal clocks) and what each
reset clears are given in the interface specification, section "Resets". The
pass-through stations have no reset.

Memories
--------

All 26 macros are 1R1W register files of the ASAP7 platform. A read and a
write of one address in one cycle return the old word, which is why every pool
pipeline forwards the word it wrote in the previous cycle. Forwarding compares
word addresses, because an E2E word holds two classes, and each write sets
``wmask_in`` to the field that it changes. Each macro sits inside its collar
wrapper (``fcc_sram_128x64`` or ``fcc_sram_64x64``), which hands its pins to
the MBIST broadcast while ``mbist_mode`` is 1.

=========== ======================= =================== ================================ ===================
macro       instance                type                holds                            word address
=========== ======================= =================== ================================ ===================
6t          u_tile<t>.u_e2e0        fakeregfile_128x64  E2E pools, classes 0 to 3        {port[5:0], class[1]}
6t+1        u_tile<t>.u_e2e1        fakeregfile_128x64  E2E pools, classes 4 to 7        {port[5:0], class[1]}
6t+2..6t+5  u_tile<t>.u_stage0..3   fakeregfile_64x64   stage pool of planes 0 to 3      port[5:0]
24          u_alloc.u_ledger0       fakeregfile_128x64  ledger, ports 0 to 127           port[6:0]
25          u_alloc.u_ledger1       fakeregfile_128x64  ledger, ports 128 to 255         port[6:0]
=========== ======================= =================== ================================ ===================

That makes ten 128x64 and sixteen 64x64 macros. An E2E word holds class[0]=0
in its low half and class[0]=1 in its high half, each half a balance and a
limit. A stage word holds balance, loaned count, floor and limit. A ledger
word holds the twelve 5-bit counts of one port (60 bits). The field positions
are in the interface specification, section "Pool words".

The macros have only a typical Liberty view, so their timing is derated by 10%
and every figure that rests on it is an estimate. They have no GDS and stand
as black boxes in DRC and LVS.

Sizes and area
--------------

Our first estimates took 0.105 um² per placed ASAP7 cell, and 21,000 cells
for the tile, 19,000 for the allocator and 11,000 for the top's own logic.
The synthesized netlists replace them in the table below. Cell area is
counted with the scan flops that the floorplan stage swaps in, and the macro
footprints come from the platform LEFs: a fakeregfile_128x64 is 8.36 x
33.6 um (280.9 um²) and a fakeregfile_64x64 is 8.36 x 28.0 um (234.1 um²).
Both partitions start at 54% utilization, counted as cells plus macros over
the core.

=========== ======== ============ ================ =============== ============== ========
level       cells    cell area,   macros           cells + macros  core at 54%    run
                     scan flops
=========== ======== ============ ================ =============== ============== ========
fcc_tile    45,664   5,617.8 um²  2 x 280.9 +      7,115.9 um²     13,178 um²     R32, R38
                                  4 x 234.1 =
                                  1,498.1 um²
fcc_alloc   16,436   2,155.3 um²  2 x 280.9 =      2,717.1 um²     5,032 um²      R31
                                  561.8 um²
fcc_top     8,613    1,396.9 um²  none             1,396.9 um²     (what is left) R33
=========== ======== ============ ================ =============== ============== ========

The allocator and the top came out below their estimates and the tile at more
than twice its own, already in the first synthesis (44,088 cells, run R1). The
tile's flops were close to the estimate (4,709 against 4,300 in R1, and 4,729
in R32), so the difference lies in the logic. Most of the tile is the 512-slot
pending table with its intake match, round-robin pick and completion logic
(R1). The return queues stay at RET_QUEUE_DEPTH 8, because a dropped return
loses credit until the next sweep and depth 8 absorbs a ten-cycle burst. Depth
4 would have saved 336 flops and about 1,800 cells (R1). Of the 45,664 cells,
7,896 are buffers and inverters (R32). Since R1 the tile has grown by about
1,600 cells with the intake's winner register and a synthesis that keeps the
RTL's state encoding (R21, 44,743 cells), and with memories left unwidened
(R29). The scan flops add area but no cells (5,273.1 um² at synthesis, 5,617.8
um² once they are swapped in, R38), and the average synthesized cell takes
0.115 um² rather than 0.105 um².

Unique logic is 45,664 + 16,436 + 8,613 = 70,713 cells, and as placed
4 x 45,664 + 16,436 + 8,613 = 207,705 cells, against 51,000 and 114,000 in
the first estimate (R31, R32, R33). With their scan flops they take about
26,020 um², and 6,554 um² of macros stand beside them.

Floorplan
---------

The die is a 2:1 rectangle, wide west to east. The tiles stand at the four
corners and the allocator in the middle of the centre column, between a top
region to the north (request lanes and grant pins) and one to the south
(return lanes, ring master, register file, MBIST controller). The vertical
channels between the tile columns and the centre column hold the
pass-through stations (station 1 west, station 2 east). A strip of rows
5.184 um wide runs down the west and east die edges for the buffers of the
ports on those edges (the narrow columns in the picture).

The picture gives the outline of the R38 trial, a floorplan of the top on
the tile of run R38, before each partition is moved by less than a track
pitch onto the top's tracks. The edge strips end at x = 6.05 and 400.03 um.

::

   y (um)
   203.04 +--+-------------+------+--------------+------+-------------+--+
          |  | u_tile0     |      | north region |      | u_tile1     |  |
          |  | R0          |      +--------------+      | MY          |  |
   106.92 |  +-------------+ st.1 |              | st.2 +-------------+  |
          |  | plain       |      |   u_alloc    |      | plain       |  |
    96.12 |  +-------------+      |              |      +-------------+  |
          |  | u_tile2     |      +--------------+      | u_tile3     |  |
          |  | MX          |      | south region |      | R180        |  |
        0 +--+-------------+------+--------------+------+-------------+--+
          0                149.90 173.66         232.42 256.18        406.08  x (um)

Each tile's pins are on its east edge, which faces the centre column in all
four placements. Its west and north edges are then outer edges, so the tile
keeps E2E macro 0 (128x64) over stage macro 0 (64x64) in a 61.6 um column on
its west edge, and stands the other four macros (E2E macro 1 and stage
macros 1 to 3) upright along its north edge, east of the west column's 16 um
strip. Each north-row macro has a 16 um strip of its own
in front of its pins. Every strip opens toward the tile's centre, and each
pool pipeline sits within about 15 um of its macro's pins. M2 to M4 are
blocked over the macros, so an 8.64 um channel along the north edge and a
2.16 um corridor under the north row are kept free of cells for the wires
that cross the north row. The placer's
congestion estimate showed 1,935 overflows with a 4.32 um channel, and 883
with the 6.48 um channel and a soft blockage over the corner above the west
column (R38 trials). That blockage took 654 um2 of rows from a placer that
was already short of them, and detailed routing stalled in the crowded
middle of the tile (R38), so the corner is open to cells again (R46). On
the mended pending table of R85 the estimate read 4,575 with the 6.48 um
channel, most of it on global-route cells of capacity 0 over the north-row
macros, and 2,070 with the wider channel and the corridor, whose global
route with the route stage's settings then had no overflow (R85 probes).
Macros are placed
in R0 or MY only, because their pins are M4 shapes on a vertical edge.

Requests come down from the ingress scheduler on the north edge, and grants
leave north from the allocator. The fabric adapter is far away to the south,
so the return lane registers sit at the south edge, where the 610 ps input
budget leaves the least room. The 576-bit cell bus crosses on M6 over the
tiles, from the west pins to station 1, across the centre column to station
2 and on to the east pins. Each ``pt_in`` and ``pt_out`` bit passes a buffer
in the edge strip beside its pin, so the long wire over a tile is driven by
a buffer. Driven from the port alone, those wires left 850 ps of slew at the
station's input buffers against the 320 ps limit (run R36). The three spans
between the edge buffers and the station flops are about 155, 89 and 155 um
long (R38 trial).

Outlines
~~~~~~~~

The outline follows from the tile's cell and macro area at the 54% start
and from the top's 2:1 die. The floorplan scripts compute it from the
synthesized netlists with the rules below.

Until run R33 the tile's west edge held three macros (stage macro 0, E2E
macro 0 and E2E macro 1, 95.2 um plus keep-outs). That held the tile's core
at 99.36 um high or more at any utilization, so the tile came to 154.224 x
108.0 um at its 0.46 start (R32) and the die to 457.92 x 228.96 um (R33).
The 2:1 die then left each station channel 44.5 um wide, mostly empty. With
two macros on the west edge (61.6 um), the tile's height can follow the die.

Across the die run two tile widths and the centre column, which holds the
allocator (57.888 um wide as built, R81), the two station channels and the
two buffer strips. We allow CENTRE = 108 um for them. Up the die run two
tile heights and the plain channel, at most CHANNEL = 12 um. For a tile
outline of width W and height H the 2:1 die then asks for::

   2 W + CENTRE = 2 (2 H + CHANNEL),  so  W = 2 H - 42 um

The tile's core is its outline less 0.864 um at the west and east and
1.08 um at the north and south, so for a core of w x h and area A::

   w = 2 h - 39.408 um,  and  2 h² - 39.408 h - A = 0

We round the core height up to a multiple of 2.16 um, so that the rows stay
paired and the pins of the mirrored placements stay on the top's tracks, and
the width up to a multiple of 0.432 um (eight 0.054 um sites, nine 0.048 um
M5 tracks). The top's core height is two tile heights and its plain channel
(6.5 um, ``CHANNEL_UM_fcc_top``), rounded down to the same step, and the die
is twice as wide as it is high.

========================== ===================================================== ======================
item                       arithmetic                                            result
========================== ===================================================== ======================
tile cells and macros      5,857.8 + 1,498.1 um² (R81)                           7,355.9 um²
tile core area             7,355.9 / 0.54, north channel included                13,622 um²
tile core height           root 92.97 um, up to the 2.16 um step                 95.04 um
tile core width            13,622 / 95.04 = 143.33, up to the 0.432 um step      143.424 um
tile outline               core + 1.728 um and + 2.16 um of margins              145.152 x 97.2 um,
                                                                                 0.540 (R81)
top core height            2 x 97.2 + 6.5 = 200.9, down to the 2.16 um step      200.88 um
plain channel              200.88 - 2 x 97.2                                     6.48 um (limit 12)
die                        200.88 + 2.16 high, twice that wide                   406.08 x 203.04 um,
                                                                                 82,450 um²
allocator                  3,101.9 / 0.54 at an aspect of 0.48 (R81)             57.888 x 123.12 um,
                                                                                 0.54
station channels           (404.352 - 2 x 5.184 - 2 x 145.152 - 57.888) / 2      22.90 um each
north and south regions    (200.88 - 123.12) / 2                                 38.88 um each
========================== ===================================================== ======================

The tile's and the allocator's figures come from their R81 floorplans, with
404.352 um the top's core width (the die less its 0.864 um margins).

The tile's core is derived with the 12 um channel limit, but the top uses a
6.48 um plain channel. That channel carries only the ring, test and scan
ports on M6 (about 70 pins an edge on every track), and no top cells, so it
needs no more. With the 12 um channel the die would be 414.72 x 207.36 um
(85,996 um²), past the outline goal of at most 84,200 um². The allocator's
seven-entry grant FIFOs made it a quarter larger than R31's, so it stands at
an aspect of 0.48 instead of the plan's 56 x 86 um. At the plan's aspect it
came out 67.392 um wide (R80), which would leave 18.1 um station channels on
this die.

The first estimate was a 288.5 x 144.25 um die with tiles of 103.25 x
66.42 um for 21,000 cells a tile. At 0.54 on the old macro arrangement, the
tile's global route overflowed on every layer (R10), which is why the tile
started at 0.46 until R33. R38 is the first build at 0.54 since then, and
its route-stage global route has no overflow.

The top is sparse because the 2:1 outline and the four corner tiles set the
die, not the top's own logic. This leaves room for the hold and repeater
buffers that the long top-level buses need, and for the port buffers in the
edge strips.

Channels
~~~~~~~~

The plain channels between the north and south tiles carry only top wiring
and must stay at most 12 um wide. They are 10.8 um on the new outline (R38
trial) and were 10.78 um on the old one (final layout check, R36). The ring,
test and scan ports of the west and east edges enter through them on M6 (see
Pins).

Each station channel holds a pass-through station and the buses from two
tiles toward the centre column. A station is 576 scan flops (SDFHx1,
0.36 um² each) plus about 10% of clock and hold buffers, 231 um². Its flops
are fenced into an 8 um band down the middle of the channel, since a 6 um
band was too dense for the global placer once the station's repair buffers
came in (R23). The bus bits are spread over the two tiles' spans, so the
band runs the height of the die and the flops fill 231 / (8 x 200.88) = 14%
of it. The rest of the channel is routing. We check the channel against the
signals that cross it, counted from the widths in ``fcc_pkg`` and the track
pitches of the ASAP7 technology LEF (M4 and M5 at 48 nm, M6 and M7 at
64 nm, with M4 and M6 horizontal).

=============================== ============= =========================== ============ ======
signals through one station     count         layer and tracks            tracks       use
channel (west shown)
=============================== ============= =========================== ============ ======
tile pins, u_tile0 and u_tile2  2 x 518       M4 over 203.04 um           4,230        24%
pass-through bus                576           M6 over 203.04 um           3,172        18%
one tile's pins at its edge     518           M4 over 95.04 um            1,980        26%
vertical runs (see below)       393           M5 and M7 over 23.76 um     866          45%
vertical runs, both channels    786           M5, M7 in both channels,    1,988        40%
                                              M7 over the allocator,
                                              75% usable
=============================== ============= =========================== ============ ======

A tile's 518 pins fall into four groups: 52 toward the request lanes in the
north region, 104 toward the allocator, 341 toward the south region (return
lanes 88, configuration 80, indirect access 141, MBIST 19, event pulses 10,
sweep and ready 3), and 21 of clock, reset, modes and scan. The north tile
faces the north region and the allocator directly, but its 341 south-bound
wires must run down past the allocator. The south tile's 52 request wires
must run up. That gives 393 vertical wires per channel, which the channel
alone carries at 45% of its M5 and M7 tracks. The allocator routes on M1 to
M5 only, so the top's M7 above it is free apart from the power vias, and
taken together the centre column uses about 40% of its usable vertical
tracks.

These counts were what first sized the channel, at 13 um and 83% of its
vertical tracks. The outline now gives 23.76 um. On the old outline, with
44.5 um channels, the top's global route had no overflow (R33). The new
channels will be checked at the top's global route (R40).

Pins
~~~~

Pins on a vertical edge use a horizontal layer and pins on a horizontal edge
a vertical one. We place them on every other track, apart from the
pass-through bus. The top's west and east pins lie over the tiles, where
only M6 and M7 belong to the top, and in the plain channel. The bus is split
over the two tiles of its edge, 288 bits to a tile, and spread evenly over
the tile's span clear of the M6 strap pairs, so that a global-route cell
meets at most two bits (R18). The ring, test and scan ports take the plain
channel, where the top has every layer. The top's figures below are
arithmetic on the R38 tile.

=========== ====== ============================================== ===== ============ ======
level       edge   signals                                        pins  layer        slots
                                                                                     used
=========== ====== ============================================== ===== ============ ======
fcc_top     north  req_* 88, gnt_* 104, clk, rst_n                194   M5, centre   18%
fcc_top     south  ret_* 100                                      100   M5, centre   9%
fcc_top     west   pt_in 576                                      576   M6, tiles    27%
fcc_top     west   ring_in 16, scan_in 46, ring_clk, ring_rst_n,  67    M6, plain    87%
                   test_mode, scan_en, mbist_mode                       channel
fcc_top     east   pt_out 576                                     576   M6, tiles    27%
fcc_top     east   ring_out 16, scan_out 46                       62    M6, plain    75%
                                                                        channel
fcc_tile    east   all                                            518   M4           54%
fcc_alloc   west   tiles 0 and 2, 104 each                        208   M4           24%
fcc_alloc   east   tiles 1 and 3, 104 each                        208   M4           24%
fcc_alloc   north  grant lanes                                    104   M5           18%
fcc_alloc   south  clock, reset, modes, scan, sweep, indirect     173   M5           30%
                   access, MBIST
=========== ====== ============================================== ===== ============ ======

The top's north and south pins are counted against the 106.27 um of the
centre column between the tile columns. The bus pins keep 1.2 um
(BUS_KEEP_OFF) off each M6 strap pair, which leaves 1,061 of the 1,468 M6
tracks over a tile, and a tile's 288 bits use a little over one in four of
them. The tile's 518 pins take 49.7 um of the 92.88 um core span of its east
edge, or 55.5 um with the gaps between groups. Each tile's 104 allocator
pins face the allocator across the 40.0 um over which their edges overlap,
and need 10 um of it. The fullest
span is the plain channel, where the west edge's ring, test and scan pins
take 146 of about 168 M6 tracks with their group gaps.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M5 and the top on M1 to M7. M8 and M9 carry the
top's power mesh, which is fed from a bump array (given to sign-off as the
power sources) and comes down to the partitions' M5 straps. The static IR-drop
limit of 3% per rail is shared between the levels because a cell in a
partition sees the top's drop from the bumps to the partition's straps plus
the partition's own drop from the straps to the cell.

========= ================ ==================== ==================================
level     share of supply  at 0.7 V (typical)   macro power used for IR
========= ================ ==================== ==================================
fcc_top   2%               14 mV                all 26 macros, 62 mW
fcc_tile  1%               7 mV                 2 x 3 mW + 4 x 2 mW = 14 mW
fcc_alloc 1%               7 mV                 2 x 3 mW = 6 mW
========= ================ ==================== ==================================

The worst cell in either partition then sees at most 2% + 1% = 3%. The tiles
and the allocator are fed in parallel, so their shares do not add to each
other. The cell power comes from the workload run on the final netlist and is
not estimated here.

Timing
------

Timing is closed at SS, 0.63 V, 100 C with 5% OCV, with hold also checked at
FF, and with 30 ps of setup and 8 ps of hold uncertainty. The port budgets and
the partitions' budgets derived from them are in *Timing budgets*.

Pool read-modify-write
~~~~~~~~~~~~~~~~~~~~~~

The limiting loop of the design is a pool pipeline. The macro is read at one
edge, and before the next edge its word must pass the forwarding mux, the
16-bit update, the operation select and the collar mux and meet the macro's
setup. The worst update is a return, which adds a count and clips the sum at
the limit. We compute the sum and the clip decision in parallel: the clip is
the carry out of limit - balance - count, one carry-save level ahead of a
16-bit prefix carry chain. The cell delays below are from the SS LVT Liberty
at 50 ps input slew and 4 fF load.

============================================ ========================== ===========
step                                         cells                      ps
============================================ ========================== ===========
macro clock to rdata, 218 ps + 10%           fakeregfile Liberty        240
rdata fanout buffer                          BUFx4                      45
forwarding mux, select from a register       AO22                       55
sum: propagate, 4 prefix levels, sum XOR     XOR2, 4 x AO21, XOR2       278
clip: carry-save, generate, 4 prefix levels  MAJ, NAND2, 4 x AO21       284
clip select                                  AO22                       55
operation select, from registered controls   AO22                       55
collar mux                                   AO22                       55
driver and 15 um of wire to the macro pins   BUFx4                      50
logic, +5% OCV                               (599 ps)                   629
macro setup                                  fakeregfile Liberty        50
clock uncertainty                                                       30
total                                        240 + 629 + 50 + 30        949
============================================ ========================== ===========

The sum and clip rows run in parallel and only the longer (284 ps) counts. The
loop takes about 950 ps of the 1,111 ps period, which leaves about 160 ps for
real fanout and wire. This is an estimate: it rests on the macros' typical
view and on our count of logic levels. In the tile's first placements the loop
missed by 126 ps, and it met with 47 ps of slack once synthesis mapped for a
900 ps target (R2). Since then the tile's worst paths have run through the
pick instead (R30, R34). Note that the launch and capture clocks are pins of
the same macro, so the clock path adds almost no skew. If the loop runs out of
slack, SLVT cells on it (up to 35% of all cells are allowed) are the first
remedy. Pipelining is not, because back-to-back picks of one word need the
update within one cycle.

Latency
~~~~~~~

========================================= ======== ========== =====================
case                                      cycles   limit      run
========================================= ======== ========== =====================
uncontended grant                         9        10         bench, R21
uncontended grant with a borrow           10       10         bench, R21, R31, R34,
                                                              R36
pass-through bus                          2        exactly 2  every bench run, R31,
                                                              R34, R36
========================================= ======== ========== =====================

Test
----

Scan
~~~~

Every flop is on a scan chain. The chains are stitched inside each level by
our own OpenDB script, with 8 chains per tile, 6 in the allocator and 8 in the
top, 46 in all against the 48 allowed. Chain 45 runs on ``ring_clk`` and the
others on ``clk``, so no chain mixes the clocks. The flop counts below are
the stitcher's, on the builds named. The RTL's storage had given 4,300, 2,450
and 2,590 flops.

============== ========================================== ======== ====== ========== ====== ======
level          largest storage                            flops    chains capacity   use    run
============== ========================================== ======== ====== ========== ====== ======
fcc_tile       pending table 512 x 4, return queues       4,745    8      4,800      99%    R87
               4 x 8 x 21, owes and can-lend 512,
               pipelines about 500
fcc_alloc      grant FIFOs 16 x 4 x 23, ledger            3,530    6      3,600      98%    R87
               pipelines about 190, message registers
fcc_top, clk   pass-through 1,152, lanes 420, counters    2,013    7      4,200      48%    R33
               256, registers and indirect access
fcc_top, ring  delay line 12 x 16, frame and access       312      1      600        52%    R33
               registers
============== ========================================== ======== ====== ========== ====== ======

The tile is the tightest. Its chains hold 593 and 594 flops against 600
(R87), which is also why no lossless store of the return credit that
waits for an E2E macro fits in flops (design review finding S1). The allocator's chains hold 588 and 589 flops (R87)
and the top's 287 to 312 (R33). Shift passes through all 46 chains on the final
netlists (R36).

MBIST
~~~~~

The controller runs March C- on all 26 macros in parallel by broadcasting each
operation to every collar. March C- makes 10 operations per word in six
elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). A
macro returns the old word when one address is read and written in the same
cycle, so the controller issues both operations of an element step in one
cycle. Over the 128 broadcast addresses a run then takes 6 x 128 = 768 cycles,
plus one to clear the fail bits and three to drain the last read through the
collars. Even at one operation a cycle (10 x 128 = 1,280) it would end within
the 1,400 cycles that the interface specification promises, far below the
20,000 allowed. The 64-word macros take part in the lower half of each sweep,
which keeps the order of their addresses. At 900 MHz a run lasts under 1 us.

The testbench measures 885 cycles (R31, R34, R36). It counts from the rise of
``mbist_mode`` to the ring read of STATUS that first shows the run done, so
the figure includes the polling over the ring. On the final netlists every
macro passes within 892 cycles (R36).

Figures from runs
-----------------

The table sets the estimates and targets of this plan against the latest runs
at each level: the allocator's whole sign-off run (R31, SIGNOFF PASS), the
tile's build and whole run (R32, R34), the top's build and whole runs (R33,
R36, R37), and the flat timing and budget checks (R36). Figures marked "old"
in the last column were measured on the outline of those builds (tile 154.224
x 108.0 um, die 457.92 x 228.96 um), which the floorplan scripts now replace.
They are to be measured again on the R38 build. Figures marked "new" belong to
the R38 outline.

================================= ================= ================================ ============= =======
figure                            plan              result                           run           outline
================================= ================= ================================ ============= =======
cells: tile, allocator, top's own 21,000, 19,000,   45,664, 16,436, 8,613            R32, R31, R33
                                  11,000
flops: tile, allocator, top       4,300, 2,450,     4,729, 2,334, 2,325              R32, R31, R33
                                  2,590
longest scan chain                about 540         592 (tile)                       R32
scan shift on the final netlists                    passes on all 46 chains          R36           old
tile outline                      103.25 x 66.42 um 154.224 x 108.0 um at 0.46       R32           old
tile outline                                        143.856 x 95.04 um at 0.539      R38           new
allocator outline                 56 x 84.78 um     58.752 x 90.72 um at 0.538       R31
die                               288.5 x 144.25 um 457.92 x 228.96 um               R33           old
die                                                 406.08 x 203.04 um               R38 trial     new
plain channel                     11.4 um           10.78 um                         R36           old
plain channel                                       10.8 um                          R38 trial     new
station channels                  13 um             44.5 um                          R33           old
station channels                                    23.76 um                         R38 trial     new
pool read-modify-write at SS      949 ps            met, 47 ps of slack at placement R2
setup at SS, allocator            met               +0.003 ns                        R31
setup at SS, tile                 met               -0.042 ns                        R34           old
setup at SS, top                  met               func met, shift -0.242 ns        R36, R37      old
hold, allocator                   met               +0.000 ns                        R31
hold, tile                        met               -0.007 ns at FF                  R34           old
hold, top                         met               -0.007 ns at FF                  R36, R37      old
flat timing, setup at SS          met               -138.8 ps func, -94.9 ps mbist,  R36           old
                                                    -397.5 ps shift
flat timing, hold                 met               -18.4 ps at SS, -7.1 ps at FF    R36           old
partition budgets                 met               31 findings                      R36           old
static IR drop, top               14 mV (2%)        VDD within 2%, VSS 2.008%        R36, R37      old
static IR drop, allocator         7 mV (1%)         within 1%                        R31
static IR drop, tile              7 mV (1%)         1.17% VDD, 1.36% VSS             R34           old
uncontended request to grant      8, and 9 with a   9, and 10 with a borrow          R21, R36
                                  borrow
grants per 1,000 cycles           3,240 (model, R1) 3,362                            R31, R34, R36
MBIST cycles                      772               885 in the bench                 R31, R34, R36
MBIST on the final netlists                         every macro within 892 cycles    R36           old
================================= ================= ================================ ============= =======

The tile's IR drop rests on feed points taken from the top's floorplan, so it
belongs to the old outline as well. The flow's grid change for that drop (R35)
is carried for the first time by the R38 build. The "R38 trial" figures
come from a floorplan of the top on the R38 tile, made outside the numbered
runs, and are to be replaced by the top's build (R40). Not yet run on the
new outline: the tile's detailed routing and sign-off, the top's build,
global route and sign-off, the flat timing and the budgets.
