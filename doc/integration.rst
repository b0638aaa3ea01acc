Burgosa-FCC integration notes
=============================

Burgosa-FCC is placed once on the chip as the hard block ``fcc_top``. The
ingress scheduler sits next to its north edge and sends requests and takes
grants there. The fabric adapter is far to the south and returns credit on the
south edge. The packet buffer's 576-bit cell bus enters on the west edge and
leaves on the east edge, two cycles later. The configuration ring and the scan
chains also run west to east.

These notes give what chip integration must provide and what it gets. The
full port list, the lane words, the registers and every rule at the ports are
in *Burgosa-FCC interface specification*.

Ports
-----

================== ============================= ======== ======== =====================
interface          ports                         edge     clock    external budget
================== ============================= ======== ======== =====================
core clock, reset  clk, rst_n                    north    none     none
requests           req_valid, req_data,          north    clk      445 ps in and out
                   req_ready
grants             gnt_valid, gnt_data,          north    clk      500 ps in and out
                   gnt_ready
credit returns     ret_valid, ret_data           south    clk      610 ps in
pass-through bus   pt_in                         west     clk      555 ps in
pass-through bus   pt_out                        east     clk      555 ps out
ring clock, reset  ring_clk, ring_rst_n          west     none     none
ring               ring_in                       west     ring_clk 3.2 ns in
ring               ring_out                      east     ring_clk 3.2 ns out
test controls      test_mode, scan_en,           west     none     3.0 ns in shift
                   mbist_mode
scan               scan_in[45:0]                 west     clk      3.0 ns in shift
scan               scan_out[45:0]                east     clk      3.0 ns in shift
================== ============================= ======== ======== =====================

The block is timed with every input driven by a BUFx4_ASAP7_75t_L and every
output loaded with 10 fF, and with a minimum delay of 0 on both sides. An
input budget is the latest arrival of the input after the clock edge, and an
output budget is the time that the chip needs outside the block before the
next edge of the 1.111 ns period (8 ns for the ring). ``scan_in[45]`` and ``scan_out[45]`` belong to the chain on
``ring_clk``.

Clocks and resets
-----------------

``clk`` runs at 900 MHz and ``ring_clk`` at 125 MHz, asynchronous to each
other. In scan shift both run at 100 MHz. ``clk`` enters at the middle of the
north edge, where the block's clock tree starts.

``rst_n`` and ``ring_rst_n`` are active low and can be asserted and released
at any time. Each is synchronized inside the block. Either must be held low
for at least four periods of each clock, which is 32 ns at the nominal
clocks, and both clocks must run during that time. The two resets can be used
alone or together. ``ring_rst_n`` alone leaves the core and its registers as
they are, and ``rst_n`` alone leaves the ring passing frames. What each reset
clears is listed in the interface specification, section "Resets".

After ``rst_n`` rises, the block refuses ring frames for up to four
``ring_clk`` cycles and accepts no request until a sweep has ended. Returns
that arrive before then are dropped and counted.

Requests and grants
-------------------

The block holds one request for each (port, class) at a time, so the
ingress scheduler normally sends the next request of a queue only after its
grant. One sent earlier waits in its lane. ``req_ready`` comes from a
register. Grant lane k carries the grants of plane k, and a lane held off by
``gnt_ready`` stops only its own plane.

Without contention a grant follows its request by 9 cycles, or 10 when the
stage credit is borrowed from another plane. The ingress credit timer can
rely on at most 10.

Fabric adapter
--------------

Return lanes are valid only and are never held off. Lane k carries the returns
of plane k. The block queues up to 8 returns for each plane in each tile
(RET_QUEUE_DEPTH) and applies up to two a cycle in each tile, but only one a
cycle when the returns all need the same E2E macro (ports of one tile, and
classes that share class[2]).

The adapter must therefore keep to this bound: no return is dropped in a
burst of up to ten cycles in which all four lanes send returns to one tile
and one E2E macro, provided the queues have drained between bursts. In such a
burst each queue gains one return a cycle and loses one every four cycles, so
after ten cycles it holds 10 - 10/4 = 7.5 of its 8 entries. An eleventh cycle
would overflow it. A return that finds its queue full is dropped and counted
in RET_DROPS of its tile, and its credit is lost until the next sweep.

Two habits keep the adapter well inside the bound. Returns for one (port,
class) can be merged into one word, since a word carries up to 63 credits of
each kind. Returns spread over the four tiles (port[7:6]) and over both halves
of the classes do not compete for one macro.

Returns that arrive while ``mbist_mode`` is 1, during a sweep, or after a
reset before the first sweep are dropped and counted too. Software drains the
adapter before it starts a sweep, so that no return of an earlier grant lands
on the fresh balances.

Pass-through bus
----------------

``pt_out`` is ``pt_in`` of two clock edges earlier, through two stations of
flops with no reset. The bus keeps running through either reset, and
``pt_out`` is unknown for the first two cycles after power-up. In shift mode
the station flops are part of the scan chains, so ``pt_out`` then carries scan
data and not the bus.

Configuration sequence
----------------------

The block is configured over the 16-bit ring. A frame is a header word, an
address word and one to four data words, and it is executed by the block
whose hop count in the header has reached 0. Every word leaves the block 12
``ring_clk`` edges after it entered. With the block at hop 0, the frames
below write E2E_BALANCE, start a sweep and read STATUS.

====================== ======== ======== ======== ======================================
frame                  header   address  data     returns
====================== ======== ======== ======== ======================================
write E2E_BALANCE = 16 0xC000   0x0004   0x0010   header 0xE000 (done)
start a sweep          0xC000   0x0001   0x0001   header 0xE000
read STATUS            0x8000   0x0002   0x0000   header 0xA000, data with bit 0 set once
                                                  a sweep has ended
====================== ======== ======== ======== ======================================

A refused frame comes back with ``done`` and ``not_ready`` set (header 0xF000
for a write, 0xB000 for a read) and has no effect. The sequence after power-up
is:

1. Run both clocks and hold ``rst_n`` and ``ring_rst_n`` low for at least
   32 ns, then release them.
2. Wait four ``ring_clk`` cycles and read ID (0x00). It returns 0xFCC0.
3. Write the configuration registers (0x04 to 0x08) that differ from their
   reset values.
4. With the ingress scheduler holding its requests and the adapter drained,
   write CONTROL bit 0 to start the sweep.
5. Read STATUS until a read is not refused and bit 0 is 1. The sweep ends
   within 140 core cycles.
6. Start traffic. ``req_ready`` rises on its own.

The same sequence from step 3 on applies after a core reset alone, and after
MBIST.

Product test
------------

MBIST
~~~~~

1. Reset the block as in step 1 above, with ``test_mode`` and ``scan_en`` at
   0 and ``clk`` at 900 MHz.
2. Set ``mbist_mode`` to 1. ``clk`` may keep running. The pin passes a
   two-flop synchronizer and one register, so the block takes the change on
   the third or fourth clock edge after it. ``req_ready`` falls on the fourth
   or fifth edge, so a request sampled at that edge is still accepted, and
   March C- reaches all 26 macros at once on the sixth or seventh. Requests
   are not accepted and returns are dropped while it runs.
3. Wait at least 1,400 core cycles, or read STATUS until bit 1 is 1.
4. Read MBIST_FAIL_LO (0x20) and MBIST_FAIL_HI (0x21). A 1 marks a failing
   macro. Tile t holds macros 6t to 6t+5 (its two E2E macros, then the stage
   macros of planes 0 to 3), and macros 24 and 25 hold the ledger.
5. Set ``mbist_mode`` to 0. The block leaves MBIST on the third or fourth
   clock edge after the change.
6. Start a sweep as in steps 4 and 5 of the configuration sequence, because
   March C- leaves every word at 0.

Scan
~~~~

The block has 46 scan chains of at most 600 flops each, with ``scan_in[i]``
on the west edge and ``scan_out[i]`` on the east edge.

=========== ============================== ==========
chains      level                          clock
=========== ============================== ==========
0 to 31     tile t on chains 8t to 8t+7    clk
32 to 37    allocator                      clk
38 to 44    top                            clk
45          top, ring master               ring_clk
=========== ============================== ==========

Shift runs with ``test_mode`` and ``scan_en`` at 1 and ``mbist_mode`` at 0,
with both clocks at 100 MHz. Capture runs with ``scan_en`` at 0 and
``test_mode`` still at 1. In ``test_mode`` the reset synchronizers are
bypassed, so ``rst_n`` and ``ring_rst_n`` act directly and must be held high
unless a pattern drives them. The shift is timed with both held at 1. Each
chain enters and leaves through a buffer beside its port. The chains'
lengths and the shift and MBIST sequences are in *Product test*.

Floorplan and power
-------------------

The block is a 2:1 rectangle, wide west to east, of 406.08 x 203.04 um in
the floorplan of R38. That figure is an estimate until the top is built on
the R38 tile. The request and grant pins sit in the middle 106 um of the
north edge, between the tile columns, and the return pins in the same span
of the south edge. The pass-through bus pins spread along the west and east
edges over the tiles, and the ring, test and scan pins sit between the
tiles, near the middle of those edges, all on M6. Every port is buffered
inside the block. Signals use M1 to M7. M8 and M9 carry the
block's power mesh.

The mesh is fed from a 10 x 5 array of bumps over the block, which sign-off
takes as the power sources. The pitch p is a fifth of the die height
(40.608 um on this outline), so the array spans the die. Bump (i, j),
counted from the south-west corner with i from 0 to 9 and j from 0 to 4,
stands at x = p (i + 0.5), y = p (j + 0.5). VDD and VSS alternate like a
checkerboard with VDD at the south-west corner, so bump (i, j) is VDD when
i + j is even and each rail has 25 bumps. Each pad is 16 um square and feeds
the M9 straps of its rail that pass under it. At the load planned for IR
analysis, a bump carries about 16 mA on average.

The block's static IR drop, measured from the bumps, is held to 3% of the
supply: 2% in the top's mesh and 1% inside each partition. It holds for this
feed and for no sparser one, and the chip's own drop to the bumps is not part
of it. For IR analysis each 128x64 macro counts 3 mW and each 64x64 macro
2 mW, 62 mW for the 26 macros. Sign-off put the block's power at 256.8 mW on
the old outline of 457.92 x 228.96 um (R36).

Hand-off views
--------------

Every view is built from a clean checkout with the installed tools, and
none is committed. ``make final`` builds the three levels to GDS, and the
partitions' LEF abstracts and Liberty models. After the sign-off runs,
``make handoff`` gathers the views of every level into ``build/handoff``,
writes the top's own abstract and Liberty models, lists every file in
``MANIFEST.tsv`` (level, kind, corner or mode, size, SHA-256) and fails
when a file is missing or empty, or when the views come from different
builds. ``make check-test-handoff`` shows the check failing on a copy with
one file removed and another emptied.

======== ======================================================== ===================
view     contents                                                 levels
======== ======================================================== ===================
GDS      routed layout with fill; the top's holds the partitions' every level
         GDS, and the register files stay black boxes
LEF      abstract                                                 every level
Liberty  timing model at the slow, typical and fast corners, each every level
         written in a session of its own from constraints with no
         driving cell
netlist  final Verilog netlist with the scan chains               every level
SPEF     the parasitics that sign-off extracts, one per corner    every level
SDC      constraints of each mode (func, shift, mbist) with the   every level
         files that they source, and each mode resolved on the
         final database into one file that sources nothing
======== ======================================================== ===================

The resolved SDCs stand in for the sign-off command's helper that the
constraints source to find the mean clock arrival. The macro views (LEF and
Liberty of fakeregfile_128x64 and fakeregfile_64x64) come from the ASAP7
platform.
