Top level
=========

The top level (``fcc_top``) holds everything that is not a pool tile or the
allocator: the request and return lanes, the grant lanes' wiring, the ring
master with its crossing into the core clock, the register file, the MBIST
controller and the two pass-through stations. The partitions' signals are
fixed in the partition interfaces document, and what is seen at the ports is
in the interface specification. This page explains how the top's own units
work and gives the numbers that verification needs beyond those two.

========================= ================= ====================================================
unit                      clock             contents
========================= ================= ====================================================
``fcc_req_lane`` (4)      clk               two-word buffer, parity check, plane fold, steering
``fcc_ret_lane`` (4)      clk               pin register, parity check, steering register
``fcc_ring_master``       ring_clk          12-stage delay line, frame trackers, handshake
``fcc_reg_bridge``        clk               core side of the handshake, access sequencer
``fcc_regfile``           clk               registers, counters, sweep, indirect access
``fcc_reg_counter`` (16)  clk               16-bit saturating event counter
``fcc_mbist_ctrl``        clk, gated        March C- sequencer and its clock gate
``fcc_pt_station`` (2)    clk               576 flops, no reset
========================= ================= ====================================================

Request lanes
-------------

Each request lane has a two-entry buffer. A word accepted at edge E1 with
good parity is written with its plane and a one-hot tile select taken from
port[7:6], and the head entry drives the tiles' ``in_valid`` and ``in_data``
straight from its flops. The word is therefore offered to its tile in the
cycle after E1, and the tile's intake is E2 of the latency table. The parity
check and the plane fold sit in front of the buffer, inside the 445 ps input
budget. ``in_data`` goes to all four tiles, and only the selected tile sees
``in_valid``.

``req_ready`` is a register. It is set when at most one entry will be full
after the current edge, so a lane takes one word every cycle while its tile
keeps up. It is also 0 unless every tile reports ``ready``, the allocator's
``sweep_busy`` is 0, no sweep command is pending (``core_busy`` below) and
the registered ``mbist_mode`` (``mbist_mode_q``, below) is 0. A word
with bad parity is accepted, dropped and counted in REQ_PARITY_ERRORS of its
lane.

A sweep command clears both entries in the cycle after the command, so
requests waiting in a lane are discarded like those inside the partitions.
Since ``req_ready`` comes from a register, it falls one edge after the
command, and a request accepted on that edge is discarded too.

Return lanes
------------

Returns arrive 610 ps into the cycle, so each lane is registered at the south
edge with no logic in front. Parity is checked behind that register, and a
good word is steered to the tile of port[7:6] through a second register: one
21-bit word for all four tiles and a valid bit for each. A return reaches its
tile's ``ret_valid`` two edges after it is sampled at the pins. A word with
bad parity is dropped and counted in RET_PARITY_ERRORS of its lane. Returns
that the tiles cannot take are dropped there, and the tiles report them with
``evt_ret_drop``.

Ring master
-----------

Every ring word passes a line of 12 registers, so a word sampled at edge h
leaves on ``ring_out`` after edge h+11 and is sampled by the next block at
edge h+12. The first two stages have no reset. Because ``ring_rst_n`` reaches
the ring logic through a two-flop synchronizer, those two stages hold the
words of the first two edges after the reset pin rises until the rest of the
line has left reset, so a frame that starts on the first edge is kept.

An input tracker parses frames on the second stage. A header for this block
(hop 0, done 0) is accepted unless one of these holds, and is refused
otherwise:

- the core is in reset (``rst_n`` synchronized into ``ring_clk``),
- a sweep is running (``core_busy`` synchronized into ``ring_clk``),
- an earlier accepted frame has not yet left the line,
- an earlier access has not yet been acknowledged.

An accepted header gets a tag bit that travels beside it down the line. The
tracker stores the address word and, for a write, the data words, and starts
the access when the last word is in. An output tracker at the end of the line
rewrites each header as it leaves. A frame for another block gets hop - 1
(done 0) or passes unchanged (done 1). A frame for this block gets done, and
also not_ready unless it carries the tag and the core has acknowledged its
access without refusing it. The data words of an acknowledged read are replaced by
the read words, and those of every other frame pass unchanged. The ring
timing, counted from the edge h that samples the header:

============================ =================================
event                        edge
============================ =================================
header accepted or refused   h+2
address word stored          h+3
data word i stored           h+4+i
access started (toggle)      h+4+count
acknowledge must be seen     before h+11
header leaves (rewritten)    h+11, sampled downstream at h+12
read word i leaves           h+13+i
next frame can be accepted   after h+13+count
============================ =================================

A frame with four data words leaves the core about two ring cycles (16 ns)
to answer. The core needs at most eight ``clk`` cycles, and the smoke test
measured 7.8 ns. In reset the core answers sooner, so no frame is refused
for lateness. With frame headers 16 cycles apart, no frame is
refused because of the one before it.

Crossing to the core clock
--------------------------

The ring master and the register file talk through a toggle handshake. The
ring side flips ``req_toggle`` to start an access, and the core side flips
``ack_toggle`` back when it has finished, with ``ack_refused`` set when the
frame must leave refused. Each toggle crosses through an
``fcc_sync``. The data on both sides is held stable while the other clock
reads it, so it needs no synchronizer of its own.

============== ============= ===============================================================
signal         from          held stable
============== ============= ===============================================================
req_toggle     ring_clk      synchronized in the core
req_addr       ring_clk      from the accept until the acknowledge
req_count      ring_clk      from the accept until the acknowledge
req_write      ring_clk      from the accept until the acknowledge
req_wdata      ring_clk      from the accept until the acknowledge
ack_toggle     clk           synchronized in the ring
ack_refused    clk           from the acknowledge until the next request
ack_rdata      clk           from the acknowledge until the next request
core_busy      clk           level, synchronized in the ring
============== ============= ===============================================================

The bridge starts when the synchronized request differs from its
acknowledge. It accesses the ``count+1`` registers one a clock cycle, holds
the read words in ``ack_rdata`` (no reset, so they survive a core reset while
their frame is leaving), and flips the acknowledge one cycle after the last
access. ``core_busy`` rises in the cycle of a sweep command, so it is seen on
the ring side no later than the acknowledge of the write that started the
sweep.

The handshake flops are cleared by ``ring_rst_n`` alone, on the ring side
by ``u_ring_reset`` and in the bridge, request synchronizer included, by
``u_ring_reset_core``. That reaches the bridge in two ``clk`` edges, inside
the minimum reset length, so both toggles are 0 before either side leaves
reset. A frame in flight is lost with the line.

``rst_n`` leaves the toggles alone, so the ring side still gets an answer
for every access it has sent, and the answer follows what the core did. In
core reset the bridge accesses no register and answers a pending request,
or one that arrives in that time, on the next edge. Its request
synchronizer keeps running, so no access is taken up after the reset. The
bridge sets ``ack_refused`` for a read and for a write of which no register
has been written. Such a frame leaves refused, and it has changed nothing.
A write of which at least one register was written leaves done, because
that write may have started a sweep or an indirect access whose macro
writes outlive the reset, though the reset cuts them short. The register
file is cleared by the same edge, so it keeps none of the registers that
were written. An access that finished before the reset leaves done as usual.

================== ======== ============== ==========================================
instance           clock    pin            clears
================== ======== ============== ==========================================
u_core_reset       clk      ``rst_n``      core logic and partitions, bridge accesses
u_ring_reset       ring_clk ``ring_rst_n`` ring master and its handshake flops
u_core_reset_ring  ring_clk ``rst_n``      nothing, new frames are refused
u_ring_reset_core  clk      ``ring_rst_n`` bridge and its handshake flops
================== ======== ============== ==========================================

All four are ``fcc_reset_sync``, which ``test_mode`` bypasses.

``mbist_mode`` enters the core clock through an ``fcc_sync`` of its own
(``u_mbist_sync``). Its output ``core_mbist_mode`` drives six registers and
nothing else: the ``mbist_mode`` pins of the four tiles and the allocator,
each of which registers its pin once, and the top's own ``mbist_mode_q``.
The MBIST clock gate and controller, the lanes and the register file use
``mbist_mode_q``. Every consumer therefore changes on the same edge, one
after ``core_mbist_mode``, even when the pin changes while ``clk`` runs.
The paths from ``core_mbist_mode`` and from the six registers are ordinary
one-cycle paths, timed at the core period in func and mbist. The
synchronizer and ``mbist_mode_q`` are cleared by the core reset and, unlike
the reset synchronizers, are not bypassed by ``test_mode``. The pin is 0 in
shift and capture, and the flops are scan flops like the rest, so in capture
their value comes from the chain.

Register file
-------------

The register file decodes word addresses 0x00 to 0x3F, and the bridge
returns 0 for any address above, including one that wraps past 0xFFFF.

The 80-bit ``cfg`` bus of the configuration registers and the register file's
``sweep_start`` reach the partitions through one more register stage. Each
tile has its own copy of both (``g_tile_feed[t].cfg_q`` and
``g_tile_feed[t].sweep_start_q``), which the floorplan places at the tile's
pins, so the wires across the die from the register file get a whole cycle.
The allocator's start passes a register too (``alloc_sweep_start``), so all
five partitions see ``sweep_start`` in the same cycle, and each tile sees
``cfg`` and ``sweep_start`` one cycle later than the register file does but
in the same relation to each other. The copies carry a keep attribute, since
synthesis would otherwise merge them into one. The tile's indirect access
request passes copy registers of its own in the same ``g_tile_feed`` block
(see Indirect access). Writes to the configuration registers are refused
during a sweep (ring frames are refused while ``core_busy`` is 1), so ``cfg``
is stable while the tiles sweep it into their pools.

A write of CONTROL bit 0 at edge W raises the register file's
``sweep_start``, and the partitions' copies follow one edge later. The
partitions raise ``sweep_busy`` one edge after that, so ``core_busy`` has to
cover two cycles before they report busy:

====== ==================================================================
edge   after the edge
====== ==================================================================
W      ``sweep_start`` and ``core_busy`` are 1 in the register file
W+1    the five start copies are 1, ``sweep_start`` is 0 again
W+2    every partition's ``sweep_busy`` and ``clear`` are 1,
       the tiles' ``ready`` is 0
====== ==================================================================

``core_busy`` is the OR of the command, ``sweep_start``, the allocator's
start copy and every partition's ``sweep_busy``, registered, so it stays 1
from W until the edge after the last ``sweep_busy`` falls. The five start
copies hold one value, and the register file watches the allocator's, which
stands next to it. The lanes, the ring master's refusals and STATUS bit 0
all follow ``core_busy``, and STATUS bit 0 is set when ``core_busy`` falls
after a sweep. The lanes flush on the register file's ``sweep_start``, one
edge ahead of the tiles' start, so a word waiting in a lane can still enter
its tile in the cycle before that tile's start, and the tile's clear
discards it.

A write of CONTROL bit 1 clears all 16 counters at once. Each
counter adds its events every cycle and saturates at 0xFFFF. RET_DROPS adds
the number of bits set in the tile's ``evt_ret_drop``, and RET_OVERFLOWS
those in ``evt_overflow``.

MBIST_FAIL_LO and MBIST_FAIL_HI read the partitions' ``bist_fail`` outputs
directly, in macro order: tile 0's six bits are macros 0 to 5, and the
allocator's two are macros 24 and 25.

Indirect access
~~~~~~~~~~~~~~~

A read or write command sends a one-cycle ``mnt_valid`` to the partition
that holds the macro, with the macro number within it on ``mnt_macro``
(macro m below 24 is tile m/6, macro m mod 6; 24 and 25 are the allocator's
0 and 1). ``mnt_addr`` and ``mnt_wdata`` come from IND_ADDR and IND_DATA.
The allocator takes the request straight from the register file. Each tile
takes it one cycle later from copy registers of its own
(``g_tile_feed[t].mnt_valid_q``, ``mnt_write_q``, ``mnt_macro_q``,
``mnt_addr_q`` and ``mnt_wdata_q``). Driven straight across the die, the
tiles' ``mnt_wdata`` took up to 758 ps outside the tile in R36, where the
tile allows 600 ps (*Timing budgets*, section Partition budgets). The
register file holds write, macro, address and data for as long as the access
is busy, so the copies stay stable until the tile acknowledges the delayed
``mnt_valid``. The access is busy from the command until that partition's
``mnt_ack``, when a read loads IND_DATA. The register file adds these rules,
which the interface specification leaves open:

- IND_MACRO keeps 5 bits and IND_ADDR 7 bits; the other bits read 0.
- A command for a macro number above 25 does nothing and never sets busy.
- Bits 0 and 1 of IND_CONTROL read 1 while a read or a write is busy, and 0
  once it has finished. With both written as 1, the command is a write.
- While busy, writes to IND_MACRO, IND_ADDR and IND_DATA and new commands
  are ignored, so the request stays stable. Bit 2 can be written at any
  time.
- With bit 2 set, a read of IND_DATA3 while not busy adds 1 to IND_ADDR
  (wrapping at 127) and starts a read. IND_DATA3 returns the word read before.

For example, to read the stage pool of plane 2 of tile 1 (macro 10): write
IND_MACRO = 10, IND_ADDR = 0 and IND_CONTROL = 0x5. Then each four-word read
frame at 0x34 returns one word and starts the read of the next.

MBIST controller
----------------

The controller runs on a clock from ``fcc_clock_gate``, enabled by
``mbist_mode_q`` and forced on by ``test_mode`` for scan, so it takes no
clock power in operation. A flop on the free clock detects
``mbist_mode_q`` rising and restarts the sequence, since the gated state
is undefined before the first run. The done flag also sits on the free
clock, so ``rst_n`` clears it whatever the gate does.

On the first edge after ``mbist_mode_q`` rises, the controller sends a
clear of every collar's fail bit, then one operation a cycle on ``bist_bus``.
``core_mbist_mode`` rises on the second edge after the pin, or the third when
the pin changes too close to the first, and ``mbist_mode_q`` one edge later,
so the clear leaves on the fourth or fifth edge after ``mbist_mode`` rises
and the first operation reaches the macros two edges later:

======= ========== =========== =================================
element order      operation   bus fields
======= ========== =========== =================================
M0      up         w0          wen
M1      up         r0, w1      ren, compare, wen, wdata 1
M2      up         r1, w0      ren, compare, expected 1, wen
M3      down       r0, w1      ren, compare, wen, wdata 1
M4      down       r1, w0      ren, compare, expected 1, wen
M5      up         r0          ren, compare
======= ========== =========== =================================

Each element covers words 0 to 127, and a 64-word macro takes part only in
words 0 to 63. A read and a write of one word in the same cycle return the
old word, so each element step takes one cycle. An operation leaves the
controller's output register, is registered once at the partition's input
and drives every macro in the next cycle, and the collar compares the read
word one cycle later. The controller therefore waits three cycles after the
last read before it sets STATUS bit 1. A full run takes 1 + 768 + 3 cycles,
and the done flag is seen 776 cycles after ``mbist_mode`` rises (777 when the
synchronizer takes the third edge), against the 1,400 allowed.

Pass-through bus
----------------

Two ``fcc_pt_station`` instances, ``u_pt_west`` and then ``u_pt_east``, carry
the 576-bit cell bus, so ``pt_out`` equals ``pt_in`` of two edges earlier.
They have no reset and keep running through either reset.

Scan
----

Chains 0 to 31 go to the tiles (tile t on chains 8t to 8t+7) and 32 to 37 to
the allocator. Chains 38 to 45 are the top's own. They are tied to 0 in the
RTL and stitched by the flow, with the ring master's flops on chain 45.

Size
----

A quick Yosys mapping to the ASAP7 RVT library at the slow corner, with the
partitions as black boxes, gives the estimate below. The count includes 1,770
inverters that come from mapping every flop to a flop with an inverted
output, and the flow's own synthesis will give the figure of record.

================================ =======
item                             count
================================ =======
flip-flops                       2,325
of which pass-through            1,152
of which on ``ring_clk``         312
logic cells, inverters excluded  3,533
inverters                        1,770
total cells                      7,628
================================ =======

This is below the 11,000 cells planned for the top's own logic. The plan's
figure was an estimate, and nothing is added to reach it. The table does not
yet hold the tiles' feed registers (157 flops a tile, 628 in all: 80 of
``cfg``, 1 of ``sweep_start`` and 76 of the indirect access request), the
allocator's start copy (1), the ``mbist_mode`` synchronizer (2) and
``mbist_mode_q`` (1). The
flow's synthesis of the top counted 2,326 flip-flops in R33 and counts
2,957 with them (R38 trial).

Floorplan
---------

The outline follows the partitions. The four tiles (143.856 x 95.04 um in
R38) sit at the corners and the allocator (58.752 x 90.72 um, R31) in the
middle of the centre column, each turned so that its pins face the centre.
The core is two tile heights and the plain channel between them, rounded
down to 2.16 um, and the die is twice as wide as it is high. A strip of
rows 5.184 um wide stands between each die edge and its tile column for the
port buffers. The positions below come from a scratch floorplan of the top
on the R38 tile (R38 trial), and stand as an estimate until the top is
built.

=========== ================= ========== ==================================
instance    cell              orient     lower left corner (um)
=========== ================= ========== ==================================
u_tile0     fcc_tile          R0         (6.048, 106.896)
u_tile1     fcc_tile          MY         (256.176, 106.896)
u_tile2     fcc_tile          MX         (6.048, 1.080)
u_tile3     fcc_tile          R180       (256.176, 1.080)
u_alloc     fcc_alloc         R0         (173.664, 56.160)
=========== ================= ========== ==================================

================================= ==============================
item                              size
================================= ==============================
die                               406.080 x 203.040 um
core                              404.352 x 200.880 um
edge strips, west and east        5.184 um each
plain channel, north to south     10.776 um (limit 12)
station channels, west and east   23.76 um each
station bands (fenced flops)      8 um, mid-channel
tile feed bands (fenced flops)    24 um high, beside the ``cfg`` pins
================================= ==============================

The die takes 82,450 um², within the specification's goal of at most
84,200 um². The top built in R33 had a die of 457.92 x 228.96 um on the
old tile of 154.224 x 108.0 um, with station channels of 44.5 um.

Each copy of the tile is shifted by less than one track pitch so that its
M4 pins lie on the top's M4 tracks, in all four orientations. A partition's
keep-out is one row pair (1.08 um) all round.

Each tile's copies of ``cfg`` and ``sweep_start`` (81 flops) are fenced
between the tile's keep-out and its station band, in a band 24 um high
centred on the tile's ``cfg`` pins, which they fill to about a third. Fed
across the die from the one register set, ``cfg`` missed setup by 139 ps
into the tiles' macro write data (flat timing, R36). The copies of the
indirect access request are not fenced and go where the placer puts them.

Every port of the top is buffered. The pre-CTS hook puts each pass-through
bit's input port buffer in the west strip beside its ``pt_in`` pin and its
output port buffer in the east strip beside its ``pt_out`` pin, and lays
the bit's station flops and buffers on the row of its pins, so that the
wire over each tile runs straight on its M6 track and is driven by a
buffer. A strip holds the 576 buffers of its edge at about a tenth of its
rows. In R36, with no port buffers, those wires were driven from the pins
and left 850 ps of slew at the station flops' input buffers (408 pins over
the 320 ps limit at SS), and 185 ports met logic with no buffer.

The west and east ports use M6, the lowest horizontal layer that the top
has over the tiles. The pass-through bus is split over the two tiles of its
edge, bits 0 to 287 over the north tile and 288 to 575 over the south one,
spread evenly over the tile's span on the M6 tracks that the strap pairs
leave free (about one in four). The ring, test and scan ports (67 on the
west, 62 on the east) take every other track of the plain channel between
the tiles, where the top has every layer. With all of them on every other
track across the whole edge, each global-route cell within 10 um of the
edge met four or five pins against a capacity of three, and a trial
placement of the top left about 450 of its 545 global-route overflows
there.

Power grid
----------

The top's own rows get M1 and M2 rails and M5 straps like the partitions.
Above them, M6 to M9 form one mesh over the whole die, partitions included,
since the partitions use only M1 to M5. Every strap pair has a VDD and a
VSS strap.

====== ========== ======== ============ ============= ============================
layer  direction  width    VDD to VSS   pair pitch    where
====== ========== ======== ============ ============= ============================
M1, M2 rails      0.018    row          0.54          top rows
M5     vertical   0.12     0.072        4.32          top rows
M6     horizontal 0.288    0.096        8.64          top rows and channels
M6     horizontal 0.288    0.096        8.64          over partitions, one pair on the middle
M7     vertical   0.544    0.544        10.8, 5.4     top; over partitions
M8     horizontal 1.6      1.6          10.8          everywhere
M9     vertical   1.6      1.6          10.8          everywhere
====== ========== ======== ============ ============= ============================

All figures are in um. The partitions' supply pins are their own M5 straps,
every 4.32 um, and the top's M6 straps drop vias wherever they cross them.
pdngen packs the cuts of its via arrays above M6 at the cut layer's default
spacing, which the DRC deck refuses, so the connections from M6 to M7 and
from M7 to M8 use a cut pitch of 0.078 um and those from M8 to M9 one of
0.114 um. The kit's technology LEF gives M8 and M9 no resistance, so every
drop analysis sets them to the extraction rules' 8.4 and 8.9 mohm/um
(``set_layer_rc``).

The core grid stops at each partition's halo, so every partition has a grid
of its own in the top: M6 pairs at the core pitch, one of them straddling
the partition's middle, and M7 at half the core pitch to carry the current
up to M8. Sign-off's solver takes a partition's current at the middle of
each of its supply pins, which is where the middle pair lands, and the other
pairs feed the partition's own straps along their length. The partition's
sign-off takes the crossings of these rows with its M5 straps as its power
sources (11 rows over a tile and 11 over the allocator on the R38 outline,
against 13 over the tile of R33). The grid script stops when a partition's
middle lacks its M6 pair, and the pass-through bus pins keep 0.64 um off
every pair over the tiles.

Bumps
~~~~~

The mesh is fed from a 10 x 5 array of bumps at a pitch p of a fifth of the
die height (40.608 um on the R38 outline), so that the array is centred on
the die. VDD and VSS alternate like a checkerboard, with VDD at the
south-west corner, which gives 25 bumps to each rail, each p x 1.414 (57.4
um) from its nearest neighbours of the same rail. Bump (i, j), counted from
the south-west, stands at x = p (i + 0.5) and y = p (j + 0.5) and is a VDD
bump when i + j is even. Each pad is 16 um square and lands on the M9 straps
of its rail that pass under it. Sign-off takes the M8 to M9 via stacks under
each pad as the feed points (``[power]`` in the top's sign-off
configuration, written by ``flow/hooks/fcc_top_bumps.tcl``).

Static drop
~~~~~~~~~~~

The requirements allow 3% of the supply per rail in all. The top takes
2% (14 mV at 0.7 V) from the bumps to the partitions' pins and its own
cells, and each partition 1% from its pins to its cells.

The planned load is an estimate: each tile draws 60 mW (14 mW for its
register files at 3 mW per 128x64 and 2 mW per 64x64 macro, and 46 mW of
logic and clock at an input activity of 0.1 from its placed netlist), the
allocator 25 mW (6 mW and 19 mW), and the top's own cells about 13 mW, so
278 mW or 0.40 A in all. Each bump then carries about 16 mA. The drop was
computed with ``analyze_power_grid`` on the placed top with these loads
(the last row on the top after its clock tree, where the route stage's
hook ``flow/hooks/fcc_top_pre_route.tcl`` repeats it).

======================================================= ========== ========== ==========
grid                                                    VDD (mV)   VSS (mV)   worst at
======================================================= ========== ========== ==========
M6 8.64, M7 10.8 everywhere                             38.3       40.4       tile pins
a second M6 set over the partitions, one pair centred   24.8       21.4       tile pins
the same, and M7 at 5.4 over the partitions (adopted)   16.7       15.9       top cells
one centred M6 pair only, M7 at 5.4                     20.1       19.7       tile pins
======================================================= ========== ========== ==========

The top now uses the third grid (since run R23). Its second set of M6
straps over the tiles once raised the global router's M6 overflow at
placement from 267 to 597, where the pass-through bus crossed the tiles,
so the fourth grid was used for a while. That grid fed each tile's own
straps from the middle row alone, 53 um from its north and south edges,
which the tile's own 1% cannot take. The bus now runs straight on tracks
between the pairs (run R18), and a scratch top with the full rows placed
with 127 overflow on the global router's estimate (run R23). The
workload's own power replaces the estimate at sign-off.

Clock tree
----------

The top's tree serves its own registers, and each partition's clock pin
gets a branch of its own that is timed against the partition's insertion
delay. A top register and a partition register see the same edge when the
latency at the top's registers equals the latency at the partition's pin
plus the partition's insertion delay, which its Liberty view gives as the
clock tree path of its clock pin (300 ps at the slow corner, the
partitions' common target).

Before the tree is built, the five partition clock pins are taken off the
clock net, so that the tree builder does not put them on a macro tree of
its own. The tree is built for the top's registers alone. One BUFx12 at
the clock port then drives a branch to each partition: BUFx12 repeaters at
most 60 um apart, down the station channel at the pin's x and along the
north region at the port's y, and a last BUFx12 3 um outside the
partition, level with its clock pin. Without the repeaters, the one trunk
net out to five partitions put 0.8 to 1.6 ns on their pins at the slow
corner. The branches reach the pins in about 205 to 220 ps, so the top's
own tree must be later than that by the partitions' insertion delay.

BUFx2 delay steps then go in series at the root of the top's tree until no
partition is later than the top's registers, and ahead of each partition's
last buffer until it is within half a step (about 10 ps). The delay of one
step is measured and the rest are inserted together, since each timing
update of the whole top takes tens of seconds. The hooks
``flow/hooks/fcc_top_pre_cts.tcl`` and ``fcc_top_post_cts.tcl`` do this,
and ``reports/cts_partitions.txt`` gives the result. The ring clock has its
own small tree.

The first balanced tree, on placement parasitics, against partition views
that give 300 ps of insertion delay at the slow corner and 185 ps at the
fast one (estimates, until the partitions' routed views exist):

=========== ============ ================ =============== ==============
corner      place        latency at pin   pin + insertion skew to top
=========== ============ ================ =============== ==============
slow        top (mean)   508.2            508.2           0
slow        u_alloc      203.5            503.5           -4.7
slow        u_tile0..3   204.5 to 216.6   504.5 to 516.6  -3.7 to +8.4
fast        top (mean)   294.4            294.4           0
fast        u_alloc      115.7            300.7           +6.3
fast        u_tile0..3   118.5 to 132.4   303.5 to 317.4  +9.2 to +23.1
=========== ============ ================ =============== ==============

All figures are in ps. Eleven delay steps went ahead of the top's tree and
one to seven ahead of each partition. The spread among the top's own
registers was 64 ps at the slow corner after repair. The fast corner's skew
follows from the ratio of the partitions' fast and slow insertion delays,
which the routed views will fix.
