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

========== ================= ============================================== ====================
level      instances         contents                                       cells (estimate)
========== ================= ============================================== ====================
fcc_tile   u_tile0..u_tile3  intake, pending table, pick, six pool          21,000 each
                             pipelines, return queues, owes and can-lend
                             bits, six MBIST collars
fcc_alloc  u_alloc           reconcile, 16 grant FIFOs, lane arbiters, two  19,000
                             ledger pipelines, repay split, two collars
fcc_top    (top)             lanes, ring master, register file, MBIST       11,000 of its own
                             controller, pass-through stations
========== ================= ============================================== ====================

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

We take 0.105 um² per placed ASAP7 cell on average, and the macro footprints
from the platform LEFs: a fakeregfile_128x64 is 8.36 x 33.6 um (280.9 um²) and
a fakeregfile_64x64 is 8.36 x 28.0 um (234.1 um²). Both partitions start at
54% utilization, counted as cells plus macros over the core.

=========== ============ =============== ================ ================= ====================
level       cells        cell area       macros           cells + macros    core at 54%
=========== ============ =============== ================ ================= ====================
fcc_tile    21,000       2,205 um²       2 x 280.9 +      3,703 um²         6,858 um²
                                         4 x 234.1 =
                                         1,498 um²
fcc_alloc   19,000       1,995 um²       2 x 280.9 =      2,557 um²         4,735 um²
                                         562 um²
fcc_top     11,000       1,155 um²       none             1,155 um²         (what is left)
=========== ============ =============== ================ ================= ====================

All cell counts are estimates. Unique logic is 21,000 + 19,000 + 11,000 =
51,000 cells, and as placed 4 x 21,000 + 19,000 + 11,000 = 114,000 cells, or
about 11,970 um², with 6,554 um² of macros beside them.

Floorplan
---------

The die is a 2:1 rectangle, wide west to east. The tiles stand at the four
corners and the allocator in the middle of the centre column, between a top
region to the north (request lanes and grant pins) and one to the south
(return lanes, ring master, register file, MBIST controller). The vertical
channels between the tile columns and the centre column hold the pass-through
stations (station 1 west, station 2 east).

::

   y (um)
   144.25 +------------+------+--------------+------+------------+
          | u_tile0    |      | north region |      | u_tile1    |
          | R0         |      +--------------+      | MY         |
    77.83 +------------+ st.1 |              | st.2 +------------+
          | plain      |      |   u_alloc    |      | plain      |
    66.42 +------------+      |              |      +------------+
          | u_tile2    |      +--------------+      | u_tile3    |
          | MX         |      | south region |      | R180       |
        0 +------------+------+--------------+------+------------+
          0         103.25  116.25        172.25  185.25       288.5  x (um)

Each tile's pins are on its east edge, which faces the centre column in all
four placements. Its west and north edges are then outer edges, so the tile
keeps one macro column (a 128x64 over a 64x64) on its west edge and stands the
other four macros upright along its north edge. Every macro's pin edge faces a
logic strip that opens toward the tile's centre, and each pool pipeline sits
within about 15 um of its macro's pins. Macros are placed in R0 or MY only,
because their pins are M4 shapes on a vertical edge.

Requests come down from the ingress scheduler on the north edge, and grants
leave north from the allocator. The fabric adapter is far away to the south,
so the return lane registers sit at the south edge, where the 610 ps input
budget leaves the least room. The 576-bit cell bus crosses on M6 over the
tiles, from the west pins to station 1, across the centre column to station 2
and on to the east pins. Its three spans between ports and flops are about
106, 69 and 106 um long.

Outlines
~~~~~~~~

The tile height has two lower bounds. The west macro column is 33.6 + 28.0 =
61.6 um of macros, and with a 2 um halo between them and 1 um at each end it
needs 65.6 um. The second bound comes from the die. With tile width w =
6,858 / h, station channels of s = 13 um (derived below) and an allocator
56 um wide, the 2:1 outline fixes the plain channel between the north and
south tiles at::

   c = s + (56 - (4h - 2w)) / 2

and c <= 12 um needs h >= 66.25 um. We round the height up to 123 row pairs
of 0.54 um, so that the mirrored placements keep the rows on the top's grid,
and the width to a multiple of 0.432 um (eight 0.054 um sites, nine 0.048 um
M5 tracks).

========================== ===================================================== =====================
item                       arithmetic                                            result (estimate)
========================== ===================================================== =====================
tile height                123 x 0.54 um                                         66.42 um
tile width                 6,858 / 66.42 = 103.25, on the 0.432 um grid          103.25 um (54.0%)
die width                  2 x 103.25 + 2 x 13 + 56                              288.5 um
die height                 288.5 / 2                                             144.25 um
plain channel              144.25 - 2 x 66.42                                    11.4 um (limit 12)
allocator                  4,735 / 56 = 84.55, rounded to 157 row pairs          56 x 84.78 um (53.9%)
north and south regions    (144.25 - 84.78) / 2                                  29.7 um each
top's own area             41,615 - 4 x 6,858 - 4,748                            9,436 um²
top utilization            1,155 / 9,436                                         12%
========================== ===================================================== =====================

The plan's first figures (290 x 145 um, tiles of 104 x 66.7 um) differ from
these by less than 1%. The flow recomputes the outlines from the synthesized
netlists with the same rules.

The top is sparse because the 2:1 outline and the four corner tiles set the
die, not the top's own logic. This leaves room for the hold and repeater
buffers that the long top-level buses will need.

Channels
~~~~~~~~

The plain channels between the north and south tiles carry only top wiring
and must stay at most 12 um wide. The station channels are wider because each
holds a pass-through station and the buses from two tiles toward the centre
column. We size them from the station's cells and check them against the
signals that cross them, counted from the widths in ``fcc_pkg`` and the track
pitches of the ASAP7 technology LEF (M4 and M5 at 48 nm, M6 and M7 at 64 nm;
M4 and M6 are horizontal).

A station is 576 scan flops (SDFHx1, 0.36 um² each) plus about 10% of clock and
hold buffers, 231 um². With the bus on every other M6 track it crosses the
channel in a band of 576 x 0.128 = 74 um, and its cells fill 231 / 74 = 3.1 um
of that band, or 5.2 um at 60% local utilization. The rest of the channel is
routing, and the table below shows that 13 um carries it. A narrower channel
would push the vertical runs over the tiles, and a wider one would need taller
tiles to keep the plain channel within 12 um.

=============================== ============= =========================== ============ ======
signals through one station     count         layer and tracks            tracks       use
channel (west shown)
=============================== ============= =========================== ============ ======
tile pins, u_tile0 and u_tile2  2 x 518       M4 over 144.25 um           3,005        34%
pass-through bus                576           M6 over 144.25 um           2,254        26%
one tile's pins at its edge     518           M4 over 66.42 um            1,384        37%
vertical runs (see below)       393           M5 and M7 over 13 um        473          83%
vertical runs, both channels    786           M5, M7 in both channels,    1,367        57%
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
alone could carry only at 83% of its M5 and M7 tracks. The allocator routes
on M1 to M5 only, so the top's M7 above it is free apart from the power vias,
and taken together the centre third of the die uses about 57% of its usable
vertical tracks. The first global route of the top replaces this estimate.

Pins
~~~~

Pins on a vertical edge use a horizontal layer and pins on a horizontal edge a
vertical one. We place them on every other track. The top's west and east
pins lie over the tiles, where only M6 and M7 belong to the top.

=========== ====== ============================================== ===== =========== ======
level       edge   signals                                        pins  layer       slots
                                                                                    used
=========== ====== ============================================== ===== =========== ======
fcc_top     north  req_* 88, gnt_* 104, clk, rst_n                194   M5, centre  33%
fcc_top     south  ret_* 100                                      100   M5, centre  17%
fcc_top     west   pt_in 576, ring_in 16, scan_in 46, ring_clk,   643   M6          57%
                   ring_rst_n, test_mode, scan_en, mbist_mode
fcc_top     east   pt_out 576, ring_out 16, scan_out 46           638   M6          57%
fcc_tile    east   all                                            518   M4          75%
fcc_alloc   west   tiles 0 and 2, 104 each                        208   M4          24%
fcc_alloc   east   tiles 1 and 3, 104 each                        208   M4          24%
fcc_alloc   north  grant lanes                                    104   M5          18%
fcc_alloc   south  clock, reset, modes, scan, sweep, indirect     173   M5          30%
                   access, MBIST
=========== ====== ============================================== ===== =========== ======

The top's north and south pins are counted against the 56 um of the centre
column. The tile's east edge is the fullest: its 518 pins take 49.7 um of the
66.42 um edge. Each tile's 104 allocator pins face the allocator across the
36.7 um over which their edges overlap, and need 10 um of it.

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
view and on our count of logic levels, and the tile's placed timing replaces
it. Note that the launch and capture clocks are pins of the same macro, so the
clock path adds almost no skew. If the loop runs out of slack, SLVT cells on it
(up to 35% of all cells are allowed) are the first remedy. Pipelining is not,
because back-to-back picks of one word need the update within one cycle.

Latency
~~~~~~~

========================================= ======== ========
case                                      cycles   limit
========================================= ======== ========
uncontended grant                         8        10
uncontended grant with a borrow           9        10
pass-through bus                          2        exactly 2
========================================= ======== ========

Test
----

Scan
~~~~

Every flop is on a scan chain. The chains are stitched inside each level by
our own OpenDB script, with 8 chains per tile, 6 in the allocator and 8 in the
top, 46 in all against the 48 allowed. Chain 45 runs on ``ring_clk`` and the
others on ``clk``, so no chain mixes the clocks. The flop counts below are
counted from the RTL's storage and are estimates until synthesis.

============== ========================================== ======== ====== ========== ======
level          largest storage                            flops    chains capacity   use
============== ========================================== ======== ====== ========== ======
fcc_tile       pending table 512 x 4, return queues       4,300    8      4,800      90%
               4 x 8 x 21, owes and can-lend 512,
               pipelines about 500
fcc_alloc      grant FIFOs 16 x 4 x 23, ledger            2,450    6      3,600      68%
               pipelines about 190, message registers
fcc_top, clk   pass-through 1,152, lanes 420, counters    2,230    7      4,200      53%
               256, registers and indirect access
fcc_top, ring  delay line 12 x 16, frame and access       360      1      600        60%
               registers
============== ========================================== ======== ====== ========== ======

The tile is the tightest. Its balanced chains come to about 540 flops each
against 600, which is also why a lossless per-entry return accumulator (about
3,000 more flops) does not fit.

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

Figures from runs
-----------------

The estimates above are replaced by these figures as the runs come in.

=========================================== =============== =====================
figure                                      estimate        result
=========================================== =============== =====================
cells per tile, allocator, top's own        21,000, 19,000, first synthesis, not
                                            11,000          yet run
flops per level                             4,300, 2,450,   first synthesis, not
                                            2,590           yet run
longest scan chain                          about 540       scan stitching, not
                                                            yet run
tile and allocator outlines                 103.25 x 66.42, first floorplan, not
                                            56 x 84.78 um   yet run
pool read-modify-write at SS                949 ps          tile placement, not
                                                            yet run
static IR drop, top and partitions          14 mV, 7 mV     sign-off, not yet run
MBIST cycles                                772             testbench, not yet run
=========================================== =============== =====================
