Burgosa-FCC interface specification
====================================

Burgosa-FCC grants the ingress scheduler credit to send a cell to one of 256
egress ports, in one of eight classes, over one of four fabric planes. A grant
takes one credit from the end-to-end (E2E) pool of the port and class and one
from the stage pool of the plane and port. The fabric adapter hands credits
back on four return lanes, one per plane. Software configures the block and
reads its pools and counters over a 16-bit register ring.

This document gives what is seen at the ports and registers. It is the
reference for the testbench and for the reference model in ``model/``.

Ports
-----

All lane buses are packed, with lane ``i`` at bits ``[W*i+W-1 : W*i]``.
Parity is odd over the whole lane word, so the XOR of all its bits is 1.
Every input and output is sampled or driven on the rising edge of its clock.

============== ===== ======== ======== ==========================================================
port           dir   width    clock    use
============== ===== ======== ======== ==========================================================
clk            in    1                 core clock, 900 MHz
rst_n          in    1        none     core reset, active low, asynchronous to both clocks
req_valid      in    4        clk      request lane valid
req_ready      out   4        clk      request lane ready, driven from a register
req_data       in    80       clk      request words
gnt_valid      out   4        clk      grant lane valid, lane k carries grants for plane k
gnt_ready      in    4        clk      grant lane ready
gnt_data       out   96       clk      grant words
ret_valid      in    4        clk      return lane valid, lane k returns to plane k
ret_data       in    96       clk      return words
pt_in          in    576      clk      pass-through cell bus in
pt_out         out   576      clk      pass-through cell bus out
ring_clk       in    1                 ring clock, 125 MHz, asynchronous to clk
ring_rst_n     in    1        none     ring reset, active low
ring_in        in    16       ring_clk ring words in
ring_out       out   16       ring_clk ring words out
test_mode      in    1        static   scan test mode, 0 in operation
scan_en        in    1        clk      scan shift enable, 0 in operation
mbist_mode     in    1        none     memory BIST mode, 0 in operation, synchronized into clk
scan_in        in    46       clk      one bit per scan chain
scan_out       out   46       clk      one bit per scan chain
============== ===== ======== ======== ==========================================================

Lane words
~~~~~~~~~~

Request word (20 bits):

======= ====== =============================================
bits    field  meaning
======= ====== =============================================
7:0     port   egress port, 0 to 255
15:8    flow   flow number
18:16   class  traffic class, 0 to 7
19      parity odd parity over bits 19:0
======= ====== =============================================

Grant word (24 bits):

======= ======== ===================================================
bits    field    meaning
======= ======== ===================================================
7:0     port     egress port
10:8    class    traffic class
21:11   balance  E2E balance of (port, class) after this grant, saturated at 2047
22      borrowed the stage credit was lent by another plane
23      parity   odd parity over bits 23:0
======= ======== ===================================================

Return word (24 bits):

======= =========== ==============================================
bits    field       meaning
======= =========== ==============================================
7:0     port        egress port
10:8    class       traffic class
16:11   stage_count stage credits returned to the lane's plane, 0 to 63
22:17   e2e_count   E2E credits returned to (port, class), 0 to 63
23      parity      odd parity over bits 23:0
======= =========== ==============================================

The plane of a request is the XOR of the eight 2-bit digits of its 16-bit
address ``{flow, port}``. For example port 0x12 and flow 0x00 give plane
``0 ^ 1 ^ 0 ^ 2 = 3``. Every cell of one flow uses one plane.

Credit pools
------------

====== ================ ==============================================================
pool   key              fields
====== ================ ==============================================================
E2E    (port, class)    balance and limit, 16 bits each
stage  (plane, port)    balance, loaned count, floor and limit, 16 bits each
ledger port             for each borrowing plane k and lender j != k, a 5-bit count owed
====== ================ ==============================================================

A sweep writes every E2E entry with the balance and limit registers, every
stage entry with the stage balance, floor and limit registers and a loaned
count of 0, and every ledger count with 0.

Grant rule
~~~~~~~~~~

A request (port p, class c, plane k) is granted when E2E(p,c) and stage(k,p)
both hold a balance of at least 1. Both balances drop by 1 and the grant is
sent on lane k.

If E2E(p,c) has credit and stage(k,p) is empty, the block tries one loan from
another plane j of the same port. The lender is taken round-robin among the
planes that can lend at that moment. A plane can lend when its balance is
above its floor and its loaned count is below 31. A successful loan takes 1
from stage(j,p) balance, adds 1 to its loaned count, adds 1 to the ledger
count that plane k owes plane j for port p, and sends the grant with
``borrowed`` set.

A try that finds no credit in one of its pools takes nothing from either
pool. The request then stays pending, without taking picks, until a return,
repay, refund, sweep or ring write adds credit to E2E(p,c) or to any stage
pool of port p. It is then tried again, so requests without credit never
delay requests with credit. Only a loan whose lender turns out unable to
lend takes E2E credit without a grant. That credit is refunded, and the
request is tried again only once the refund has reached E2E(p,c), so that
its grant reports the balance with the credit back.

Returns
~~~~~~~

A return on lane k adds its ``e2e_count`` to E2E(p,c) and its ``stage_count``
to plane k of port p. While the ledger shows that plane k owes credit for
port p, the stage count first repays the lenders in the order k+1, k+2, k+3
(mod 4), each up to what it is owed. A repaid lender's balance rises and its
loaned count falls by the amount repaid, and the ledger count falls by the
same amount. Only the remainder reaches stage(k,p).

A loan and a repayment that meet on one (plane, port) are applied in either
order. The order changes how much that return repays, since a loan recorded
first is repaid at once, but both orders conserve every credit and reach the
same end state.

A return never takes a balance past its limit. A return that would pass it
is clipped at the limit and counted once in RET_OVERFLOWS of the tile, for
each pool clipped. A sweep can leave a balance above its limit. Grants take
from it as usual, and any credit added while it is above the limit sets it to
the limit and counts a clip.

End state
~~~~~~~~~

Once every granted cell has returned its credits and the block is idle, every
balance equals its swept value and every loaned count and ledger count is 0.
The testbench checks this after each run by reading every pool over the ring.

Request lanes
-------------

A request is accepted on an edge where ``req_valid`` and ``req_ready`` are
both 1. ``req_ready`` comes from a register and does not depend on
``req_valid`` in the same cycle. A request with bad parity is accepted,
dropped and counted in REQ_PARITY_ERRORS of its lane.

At most one request is pending for each (port, class). A lane holds
accepted requests that have not yet entered the pending table in two words
of its own and two in each tile, up to four for one tile and ten in all, and
``req_ready`` is 0 while its own two words are full. A request whose (port,
class) is pending waits in its tile's two words, and later requests of that
lane for the same tile wait behind it. Requests for other tiles pass it until
a third request for that tile reaches the head of the lane.

Grants for different (port, class) pairs leave in any order. Each tile picks
round-robin among its pending pairs, and each grant lane takes the tiles
round-robin. Two requests for one (port, class) that reach the block's
pending table in one cycle from different lanes enter it in lane order.
Otherwise the order between lanes is free.

``req_ready`` is 0 while the core is in reset, from reset until the first
sweep has ended, during a sweep, and while ``mbist_mode`` is 1.

Latency
~~~~~~~

Latency is counted in clock edges from the edge that accepts a request to
the first edge that samples its grant's ``gnt_valid`` at 1.

================================================= ========
case                                              cycles
================================================= ========
idle block, both pools have credit                9
idle block, stage pool empty, a plane can lend    10
any grant without contention                      at most 10
================================================= ========

Contention is another request that can be granted pending in the same tile,
a return or indirect access still being applied in that tile, another grant
waiting for the same grant lane, or, for a borrowed grant, other work on its
ledger macro.

Grant lanes
-----------

A grant is transferred on an edge where ``gnt_valid`` and ``gnt_ready`` are
both 1. ``gnt_valid`` and ``gnt_data`` hold until then. Lane k carries only
grants for plane k. Each tile has GRANT_FIFO_DEPTH (7) grant slots for each
plane inside the block, so a tile whose requests all use one plane still
gets one grant a cycle. Because the slots are kept per plane, a lane that is
held off stops only the grants of its plane, and no grant is ever dropped.

Return lanes
------------

Return lanes are valid only and are never held off. A return with bad parity
is dropped and counted in RET_PARITY_ERRORS of its lane. A return that
arrives while the core is in reset is lost. One that arrives before the first
sweep after a reset has ended, during a sweep, or while ``mbist_mode`` is 1 is
dropped and counted in RET_DROPS of its tile.

Each tile queues up to RET_QUEUE_DEPTH (8) returns for each plane. A tile
applies up to two returns a cycle, one to each E2E macro (class[2] 0 and 1),
so returns that share class[2] apply one a cycle. While any queue of a tile
holds 6 or more returns, the tile starts no new grant, so returns get every
pool slot. A return that finds its queue full is dropped and counted in
RET_DROPS. With these rates, no return is dropped in a burst of up to ten
cycles in which all four lanes send returns to one tile and one E2E macro,
once the queues have drained between bursts. The bound holds for returns to
ports whose plane owes no credit. A return whose stage count repays a loan
waits for its repayment to come back from the ledger, and the two tiles that
share a ledger macro share its rate, so such returns drain more slowly. The
integration notes give the adapter this bound.

Pass-through bus
----------------

``pt_out`` equals ``pt_in`` of two clock edges earlier, every cycle, in the
func and mbist modes and through either reset. In shift mode the stations are
part of the scan chains. The bus has no reset, so ``pt_out`` is unknown
for two cycles after power-up.

Configuration ring
------------------

The ring is a 16-bit daisy chain on ``ring_clk``. Every word entering on
``ring_in`` leaves on ``ring_out`` exactly 12 ``ring_clk`` edges later. An
idle word is 0x0000.

A frame is a header word, an address word and one to four data words, sent on
consecutive edges. A word whose bit 15 is 1 and that is not inside a frame
starts a frame.

Header word:

======= ========= =============================================================
bits    field     meaning
======= ========= =============================================================
7:0     hop       0 addresses this block; otherwise the frame is for a later block
9:8     reserved  0
11:10   count     number of data words minus 1
12      not_ready set with done when the frame was not executed
13      done      set by the block that executed or refused the frame
14      write     1 writes the data words, 0 reads into them
15      start     1
======= ========= =============================================================

A frame with ``done`` 0 and ``hop`` 0 is for this block. It reads or writes
``count+1`` consecutive registers from the address word, and leaves with
``done`` set. A read frame leaves with the registers' values in its data
words. A frame that is not for this block leaves with ``hop`` reduced by one
if ``done`` is 0, and unchanged otherwise.

A frame for this block is refused, and leaves with ``done`` and ``not_ready``
set, when the core is in reset, when a sweep is running, when the access of
an earlier frame has not yet finished, or when its header comes 11 + count
cycles or less after the header of the earlier accepted frame for this block,
count being that frame's. An access finishes within 8 ``ring_clk`` cycles of
the frame's last word, so frames for this block whose headers are at least 16
cycles apart are never refused for either reason.

A frame that leaves with ``done`` and ``not_ready`` set has had no effect. A
frame that leaves with ``done`` set and ``not_ready`` clear was carried out.
When ``rst_n`` falls during or after its access, the reset clears the
registers as usual and cuts short any sweep or indirect access that the frame
started, so a macro word that such an access was writing keeps either its old
or its new value. A write frame that ``rst_n`` interrupts after its first
register was written also leaves with ``done`` set and ``not_ready`` clear,
and its remaining registers are not written.

Registers
~~~~~~~~~

Registers are 16 bits wide and live in the core clock domain. Reads of
unused addresses return 0 and writes to them have no effect. Every register
takes its reset value on ``rst_n``; ``ring_rst_n`` changes none of them.

======= ================== ==== ======== =================================================================
address name               type reset    meaning
======= ================== ==== ======== =================================================================
0x00    ID                 RO   0xFCC0   block identifier
0x01    CONTROL            WO   0        bit 0 starts a sweep, bit 1 clears every counter; reads as 0
0x02    STATUS             RO   0        bit 0 a sweep has ended since reset, bit 1 MBIST done until ``mbist_mode`` next rises or ``rst_n``, bit 2 ``mbist_mode``
0x04    E2E_BALANCE        RW   16       swept E2E balance
0x05    E2E_LIMIT          RW   64       E2E limit
0x06    STAGE_BALANCE      RW   32       swept stage balance
0x07    STAGE_LIMIT        RW   64       stage limit
0x08    STAGE_FLOOR        RW   4        lowest stage balance that a lender keeps
0x10-13 REQ_PARITY_ERRORS  RO   0        one per request lane
0x14-17 RET_PARITY_ERRORS  RO   0        one per return lane
0x18-1B RET_DROPS          RO   0        one per tile: queue full, not initialized, sweep or MBIST
0x1C-1F RET_OVERFLOWS      RO   0        one per tile: pools clipped at their limit
0x20    MBIST_FAIL_LO      RO   0        fail bits of macros 0 to 15
0x21    MBIST_FAIL_HI      RO   0        fail bits of macros 16 to 25 in bits 9:0
0x30    IND_MACRO          RW   0        macro number of the indirect access, 0 to 25
0x31    IND_ADDR           RW   0        word address of the indirect access
0x32    IND_CONTROL        RW   0        bit 0 read, bit 1 write (self-clearing), bit 2 auto-increment, bits 14:3 read 0, bit 15 busy (RO)
0x34-37 IND_DATA           RW   0        the 64-bit word, IND_DATA0 holding bits 15:0
======= ================== ==== ======== =================================================================

Counters saturate at 0xFFFF.

Macro numbers: tile t holds macros 6t to 6t+5, which are its E2E macro for
class[2]=0, its E2E macro for class[2]=1 and its stage macros for planes 0 to
3. Macros 24 and 25 are the ledger for ports 0 to 127 and 128 to 255.

Pool words
~~~~~~~~~~

========= ====================== ==========================================================================
macro     word address           word
========= ====================== ==========================================================================
E2E       {port[5:0], class[1]}  class[0]=0 in bits 31:0, class[0]=1 in bits 63:32; each half is
                                 balance[15:0] and limit[31:16]
stage     port[5:0]              balance[15:0], loaned[31:16], floor[47:32], limit[63:48]
ledger    port[6:0]              count owed by plane k to plane (k+d) mod 4 in bits [15k+5(d-1) +: 5],
                                 d = 1 to 3
========= ====================== ==========================================================================

Indirect access
~~~~~~~~~~~~~~~

Writing IND_CONTROL with bit 0 set reads the word at IND_MACRO, IND_ADDR into
IND_DATA. Writing it with bit 1 set writes IND_DATA to that word. Bit 15 reads
1 until the access has finished, which takes at most 16 clock cycles. With
bit 2 set, a read of IND_DATA3 adds 1 to IND_ADDR, whatever IND_MACRO holds,
and starts a read of the next word, so a pool can be read with one four-word
frame a word. IND_MACRO keeps 5 bits and IND_ADDR 7 bits, and their other
bits read 0. A stage macro uses IND_ADDR bits 5:0, so words 64 to 127 are
words 0 to 63. A macro number above 25 starts no access. Bits 0 and 1 of
IND_CONTROL read 1 while their access is busy, and a write that sets both
starts a write. While an access is busy, writes to IND_MACRO, IND_ADDR and
IND_DATA and new commands are ignored. An indirect write of a ledger word does
not update the tiles' record of which planes owe credit, so ledger words are
written only in an idle block. An indirect access takes a slot of the macro's
pipeline, so it sees every earlier update and is ordered against traffic like
any other update.

Sweep
-----

Writing CONTROL bit 0 starts a sweep. Every tile and the allocator clear their
pending requests, queues, grant slots and ledger state, and write every pool
and ledger word from the configuration registers. Returns still queued in a
tile when the sweep starts are discarded without a count. The sweep takes 128
cycles of writes and ends within 140 cycles of the edge that writes CONTROL,
when STATUS bit 0 is set. While it runs, ``req_ready`` is 0, returns are
dropped and counted, and ring frames for the block are refused. When it
ends, requests are accepted again.

Software starts a sweep only with the block idle and the adapter drained. A
sweep started with requests or grants in flight discards them, the requests
held in the lane buffers included, and ``gnt_valid`` may fall without a
transfer. Because ``req_ready`` comes from a register, a request accepted on
the edge after the CONTROL write is discarded too.

MBIST
-----

While ``mbist_mode`` is 1, ``req_ready`` is 0, no grant is started, returns
are dropped and counted, and the MBIST controller runs March C- once, on all
26 macros in parallel. It ends within 1,400 cycles of ``mbist_mode`` rising.
It then sets STATUS bit 1 and holds each macro's fail bit in MBIST_FAIL_LO
and MBIST_FAIL_HI, readable over the ring. A sweep started while
``mbist_mode`` is 1 writes no macro word, and an indirect access in that time
writes nothing and reads no pool word. March C- leaves every word at 0, so
after reading the fail bits and setting ``mbist_mode`` to 0, the test
sequence must start a sweep before traffic.

``mbist_mode`` may change while ``clk`` runs. It passes a two-flop
synchronizer and one register, and the whole block takes each change on one
edge, the third clock edge after the change, or the fourth when the change
falls too close to the first edge to be sampled there. Counted from the
change, that gives:

=============================================== =========== ===========
clock edge after the change                     rising      falling
=============================================== =========== ===========
block takes the change, STATUS bit 2            3rd or 4th  3rd or 4th
``req_ready`` falls, or rises again             4th or 5th  5th or 6th
first March C- operation at the macros          6th or 7th
return at the pins first dropped and counted    2nd or 3rd
return at the pins first taken again                        2nd or 3rd
=============================================== =========== ===========

A request sampled at the edge where ``req_ready`` falls is still accepted.
``req_ready`` rises again only if a sweep had ended before MBIST. When the
block takes the change to 1, pending requests, returns still queued and all
work in flight are discarded without a count, so no clip is counted either.
Requests still in a lane's own two words wait there until the sweep that
follows MBIST discards them. A grant already presented on a lane stays until
it is taken.

Resets
------

========== ======================================================================================
reset      effect
========== ======================================================================================
rst_n      clears every core register, counter, pending request, queue, grant and fail bit.
           ``req_ready`` and ``gnt_valid`` are 0, and the pools keep their contents but are not
           used until a sweep. New ring frames for the block are refused. A frame whose access
           has written no register is refused and has no effect, and a write frame that has
           written one leaves with ``done`` set.
ring_rst_n clears the ring's delay line, so ``ring_out`` is 0 until new words come through.
           An access crossing to the core may still be done, wholly or in part, and its frame is
           lost. The core and its registers are not affected otherwise.
========== ======================================================================================

Each reset passes a two-flop synchronizer into its own clock and another into
the other clock, where it clears that side of the ring crossing. A reset must
therefore be held low for at least 4 ``ring_clk`` periods and at least 4
``clk`` periods: two edges to cross, one to act, and one for the unknown
phase. At the nominal clocks that is 32 ns for either reset.

The resets are synchronized, so ``req_ready`` and ``gnt_valid`` fall within
three ``clk`` edges of ``rst_n`` falling, and the same delay applies when it
rises. After ``rst_n`` rises, the block refuses ring frames for at most 4
``ring_clk`` cycles, accepts ring frames from then on, and accepts no request
until a sweep has ended. After ``ring_rst_n`` rises, the next frame is taken
as normal, even one that starts on the first edge.

Modes
-----

========= ========= ======= ========== =========================================
mode      test_mode scan_en mbist_mode behaviour
========= ========= ======= ========== =========================================
func      0         0       0          normal operation
shift     1         1       0          scan chains shift, resets come from the pins
mbist     0         0       1          March C- on every macro, as above
========= ========= ======= ========== =========================================

Scan chains
-----------

Chains 0 to 31 are the tiles' (eight each, tile t on chains 8t to 8t+7),
chains 32 to 37 the allocator's and chains 38 to 45 the top's. Chain 45 is
clocked by ``ring_clk`` and every other by ``clk``. Every flip-flop is on one
chain, and no chain is longer than 600 flip-flops.
