Allocator
=========

The allocator (``fcc_alloc``, instance ``u_alloc``) sits between the four
pool tiles and the grant lanes. Every cycle it can take one result from each
tile. It reconciles the two pool outcomes of the result, keeps a
grant in the FIFO of its tile and plane, and hands the FIFO heads to the four
grant lanes, one per plane. Beside that it keeps the borrow ledger in two
128x64 macros, records every borrow, splits every repay among the lenders,
and tells each tile which of its (plane, port) pairs owe credit. The signals
to the tiles and the top are fixed in the partition interfaces document.

========================== ======== ====================================================
unit                       count    contents
========================== ======== ====================================================
``fcc_alloc_intake``       4        reconcile and completion of one tile, its four
                                    grant FIFOs, the tile's offer of a borrow record
``fcc_alloc_slot``         16       one seven-entry grant FIFO with pending flags
``fcc_alloc_repay_queue``  4        two-entry queue of one tile's repay requests
``fcc_alloc_lane``         4        round-robin over the tiles, grant output register
``fcc_ledger_pipe``        2        issue arbiter, read-modify-write, forwarding,
                                    owes and repay messages of one macro
``fcc_ledger_update``      2        new ledger word, one ``fcc_ledger_field`` per plane
``fcc_alloc_rr4``          10       round-robin choice of one among four
``fcc_sram_128x64``        2        ``u_ledger0`` (tiles 0 and 1), ``u_ledger1``
                                    (tiles 2 and 3), each with its MBIST collar
========================== ======== ====================================================

Reconcile
---------

A result that arrives in the cycle after edge u is reconciled at edge u+1.
Nothing is stored in between, so the result bus goes through a few gates into
the FIFO and completion registers. At u+1 we send the tile its completion,
one for every result, and push a grant into FIFO (t, plane) when ``e2e_ok``
and ``stage_ok`` are both 1. The two bits say which pools the tile took, and
the tile takes a pool only together with the other, so the one case with a
credit to give back is a loan whose lender failed: the E2E credit was taken
and the stage credit was not.

============= =====================================================
completion    value
============= =====================================================
port, class,  copied from the result
plane
granted       ``e2e_ok`` and ``stage_ok``
refund_e2e    ``e2e_ok`` and not ``stage_ok``
============= =====================================================

A FIFO entry holds the grant word without its tile bits and parity (port[5:0],
class, balance, borrowed), the lender of a borrowed grant, and a pending
flag, which is set for a borrowed grant whose ledger record has not yet been
issued. The FIFO has no full check. The tile's seven grant-slot credits per
plane bound it, because the credit of a grant comes back only when its entry
leaves. Seven entries match the credit loop of seven edges from a pick to the
return of its credit, so one tile's grants on one plane can flow at one a
cycle. The depth is not a power of two, so each pointer is an index with a
lap bit.

Grant lanes
-----------

Lane k looks at the heads of FIFOs (0, k) to (3, k). A head is eligible when
its FIFO is not empty and its pending flag is clear. The lane takes one
eligible head round-robin, starting after the tile it served last, whenever
its output register is empty or is being emptied by a transfer
(``gnt_ready`` 1). The output register holds ``gnt_valid`` and ``gnt_data``
until the transfer. The port field gets the tile number in bits 7:6, and
bit 23 is set so that the word has odd parity.

``slot_pop[4t+k]`` is a register, set for one cycle by the edge that moves a
grant of tile t from FIFO (t, k) into the output register of lane k. A grant
held in an output register is therefore no longer counted against the tile's
credits, and each lane can hold eight grants of one tile while
``gnt_ready`` is low: seven in the FIFO and one in the output register.

With a free lane, a result at edge u gives ``gnt_valid`` after edge u+2: the
push at u+1 and the output register at u+2. A FIFO entry pushed at one edge
can leave at the next, so every lane moves one grant per cycle.

``gnt_ready`` arrives late in the cycle. Everything that decides which head
goes next is computed from flops, and ``gnt_ready`` only enables the output
register, the FIFO read pointers, the lane's round-robin pointer and the
``slot_pop`` registers.

Ledger word and operations
--------------------------

Each macro word holds the ledger of one port, word address port[6:0]. Bits
``[15k+5(d-1) +: 5]`` hold the count that plane k owes plane (k+d) mod 4, for
d = 1 to 3, and bits 63:60 are 0. The tile bounds every lender's loaned count
at 31, so no count wraps.

=============== ================================================================
operation       effect on the word of port p
=============== ================================================================
borrow record   count[k][j] + 1, from a granted result with ``borrowed`` set,
                plane k, lender j
repay           stage count s of a repay request for plane k: lenders k+1, k+2,
                k+3 in turn get min(count, what is left of s), each count drops
                by its amount, and the rest is the remainder
indirect read   the whole word to ``mnt_rdata``
indirect write  the whole word from ``mnt_wdata``
sweep           every word of both macros written with 0
=============== ================================================================

For example, plane 0 of port 3 owes 2, 1 and 4 credits to planes 1, 2 and 3.
A repay with a stage count of 5 pays 2, 1 and 2, leaves the counts at 0, 0
and 2 with no remainder, and the owes bit stays 1. A second repay with a
stage count of 10 pays 0, 0 and 2, returns a remainder of 8, and clears the
owes bit.

A borrow record and a repay each send the tile an owes update (port, plane k,
and owes = 1 when any count of plane k is nonzero afterwards). A repay also
sends the repay result: port, plane, remainder and the three amounts. Both go
out from registers at the edge that writes the word. An indirect write
changes no owes bit and is meant for an idle block, as in test.

Ledger pipelines
----------------

Tiles 0 and 1 own the ports of ``u_ledger0`` and tiles 2 and 3 those of
``u_ledger1``, so every ledger operation of a tile goes through one pipeline.
Each pipeline issues at most one operation per cycle. An indirect access goes
first. Otherwise the issue arbiter takes the head of a tile's repay queue,
round-robin over the two tiles, and with no repay waiting the pending borrow
record offered by a tile, also round-robin. Repays go first because a repay
that waits holds an owing return in its tile's queue, and a full queue drops
returns, while a record that waits only holds its grant in the FIFO. A
record waits at most until the debts that the waiting repays pay off are
cleared, since no new debt can be recorded meanwhile. When none of these
asks, the pipeline takes a borrow record straight from an incoming result,
tile 0 (or 2) ahead of tile 1 (or 3). The arbiter works only on flops, so the result pins see a few gates on
their way to the read address.

The macro is read at the issue edge n, and the new word is computed from the
read data and written at edge n+1, with the owes update, the repay result or
the indirect-access acknowledge sent at n+1 too. An operation issued at n+1
on the same word reads the old word, since the macro returns the old word
when one address is read and written in one cycle. The pipeline therefore
keeps the word written at n+1 in a forward register and uses it in place of
the read data. The address compare for that choice is made in the issue
cycle, one compare per source, so the 64-bit select comes from a flop. An
operation issued two or more cycles later reads the macro directly.

The update is computed for all four planes in parallel and the plane picks
one afterwards. The repay split uses the running sums of the three counts
less the stage count, all computed at once, so that no lender waits for the
one before it. This read-modify-write is the allocator's longest path.

The order of operations in a pipeline is the ledger order, and owes updates
and repay results leave in that order. Operations on one word are applied
one after the other, each on the result of the last. Because every owes
update carries the state after its operation, the tile's owes bit ends equal
to the ledger whatever the order.

The order between a borrow record and a repay of the same (plane, port) is
free, and it decides how much that repay pays. For example, with nothing
owed, a repay of 1 that goes first returns all of it as remainder and the
borrow then leaves a count of 1. If the borrow goes first, the repay pays the
lender and the count ends at 0. Both conserve credit. In the first case the
debt is paid by the return of the borrowed grant itself, which always comes
after its record, so the end state is the same.

Borrow records and the grant
----------------------------

A borrowed grant may leave the block only after its record, so that a return
caused by the grant finds the tile's owes bit set. We hold the grant's FIFO
entry instead of a separate queue. An entry pushed with ``borrowed`` set is
pending unless its record is issued at the push edge. A pending head is
offered to the ledger and not to the lane. Its flag clears when the record is
issued, so the lane can take it at the next edge, which is also the edge that
writes the record and sends the owes update. The grant can then transfer one
edge later at the earliest.

Each tile offers the ledger one pending FIFO head at a time, round-robin over
the planes, and beside it the incoming borrowed result. An uncontended
borrowed result therefore has its record issued at the push edge, and its
grant keeps the usual timing:

==== =================================================================
edge what happens, borrowed result arriving after edge u
==== =================================================================
u+1  FIFO push with the pending flag clear, completion out, ledger read
u+2  ledger write, owes update out, grant into the output register
u+3  earliest grant transfer
==== =================================================================

When the pipeline is busy, the entry is pushed pending and waits until it is
the head of its FIFO and its tile wins the issue arbiter. That costs its lane
at least one cycle.

Flow control
------------

``lend_ready`` is one register for all four tiles, 1 outside reset, a sweep
and MBIST. Borrow records wait in the FIFO entries of their grants, and the
grant-slot credits already bound those, so no record can be lost and
``lend_ready`` needs no occupancy term.

``rpq_ready[t]`` is a register. A repay request is taken at an edge where
``rpq_valid[t]`` and ``rpq_ready[t]`` are both 1. The register is set when
the tile's two-entry queue will hold at most one request after the current
edge, so the request that the level admits always fits and a tile can send one
request per cycle while its pipeline keeps up. It is 0 during a sweep.

The tile receives at most one completion, one owes update and one repay
result per cycle, and must take each in the cycle it arrives.

Sweep, indirect access and MBIST
--------------------------------

``sweep_start`` clears the FIFOs, the output registers, the repay queues, the
round-robin pointers and both pipelines, and starts a sweep that writes one
zero word into each macro per cycle. ``sweep_busy`` is 1 for the 128 cycles
after the edge that samples ``sweep_start``. Results and repay requests that
arrive in the cycle of ``sweep_start`` or during the sweep are dropped with no
completion, since the tiles clear their own state on the same pulse.

An indirect access to macro ``mnt_macro`` is registered at the edge that
samples ``mnt_valid``, issued at the next edge and acknowledged at the one
after, three edges in all, with the read word in ``mnt_rdata`` for a read.
One register carries the write data in and the read word out, since the top
starts no access before the acknowledge. An access that finds a sweep running
or MBIST on is acknowledged two edges after ``mnt_valid`` and has no effect.
Its read data is not valid.

``bist_bus`` is registered once and the registered word goes to both
collars, whose fail bits are ``bist_fail[0]`` (``u_ledger0``, macro 24) and
``bist_fail[1]`` (``u_ledger1``, macro 25). The ``mbist_mode`` pin drives one
register (``mbist_q``), and the collars and the rest of the allocator use
that register. While it is 1 the allocator takes no result and sends no
completion, loads no grant into a lane's output register, issues no ledger
operation, holds ``lend_ready`` and ``rpq_ready`` at 0, and holds its grant
FIFOs, repay queues and ledger pipelines cleared. A grant already in a lane's
output register stays there until its transfer. Counted from the edge T at
which the top's synchronizer raises ``mbist_mode``, ``mbist_q`` rises at
T+1. A result taken, a grant loaded or a ledger operation issued at T+1 was
decided before the register rose, so at most one grant per lane starts at
T+1 and none after it. A ledger operation issued at T+1 read its word, but
its write at T+2 goes to the collar. March C- leaves every word at 0, and the
sweep that must follow MBIST restores the ledger.

Boundary timing
---------------

Two inputs have paths that are longer than the usual few gates. The result
bus feeds the ledger's read address through about five gates and the collar
mux, because an uncontended borrow is issued straight from the incoming
result. ``gnt_ready`` enables the lane's registers and the FIFO read
pointers. ``sweep_start``, ``mnt_*`` and ``mbist_mode`` are kept off the
macro pins. Every output comes straight from a register.

Size
----

A Yosys coarse synthesis that reads the RTL as the flow does counts 3,550
flops, about 592 on each of its six scan chains of at most 600. Most of them
are the grant FIFOs (16 FIFOs of seven 24-bit entries, 2,688 flops). A trial
synthesis with RVT cells at the slow corner of the RTL with four-entry FIFOs
gave about 13,600 cells (estimate), against 19,000 in the plan, most of it in
the grant FIFOs with their write and read multiplexers and the two ledger
updates. The flow has not been run on the seven-entry FIFOs yet.
