Pool tile
=========

The pool tile (``fcc_tile``, instances ``u_tile0`` to ``u_tile3``) serves 64
ports. It keeps a pending slot for each of its 512 (port, class) pairs, picks
one slot a cycle round-robin, and runs six read-modify-write pipelines, one
per macro: two E2E macros (``u_e2e0`` for class[2] = 0, ``u_e2e1`` for
class[2] = 1) and four stage macros (``u_stage0`` to ``u_stage3``, one per
plane). A pick reads its E2E and stage entries in parallel and takes a credit
from each only when both hold one. A request without credit waits in its
slot, taking no picks, until a pool write can let it go ahead. The signals to
the allocator and the top are fixed in *Partition interfaces*.

======================= ===== ======================================================
unit                    count contents
======================= ===== ======================================================
``fcc_tile_intake``     1     four two-word lane buffers, entry into the table
``fcc_tile_slots``      1     pending table (valid, in flight, plane), wakes,
                              grant-slot credits, pick register
``fcc_tile_pick``       1     round-robin search over the 512 slots
``fcc_tile_lend``       1     low and can-lend bits per (plane, port), lend claim
``fcc_tile_result``     1     pick stage, borrow stage, result register, mark
                              of a try that took nothing
``fcc_tile_msgs``       1     completion register, repay result buffer
``fcc_tile_returns``    1     four return queues (``fcc_tile_retq``), owes bits,
                              repay request register
``fcc_tile_mnt``        1     indirect access
``fcc_tile_sweep``      1     sweep counter, ``sweep_busy`` and ``ready``
``fcc_tile_rr4``        5     round-robin choice of one among four
``fcc_pool_e2e``        2     pipeline of one E2E macro
``fcc_pool_stage``      4     pipeline of one stage macro
======================= ===== ======================================================

Request path
------------

The tile's part of the request path runs from E2 to E7 of the latency table
in *Partition interfaces*.

===== ============================================================================
edge  tile
===== ============================================================================
E2    the word enters its lane buffer
E3    the winning head's slot and plane are registered
E4    the slot is set in the pending table with its plane
E5    the pick register takes the slot, one pick a cycle
E6    the E2E and stage macros read the two entries
E7    both updates are written, the result register is loaded
E8    with a loan only: the lender's entry is written, the result register loaded
===== ============================================================================

A try that took nothing is marked in the pending table one edge after its
result, at E8, or at E9 after a loan.

Intake
~~~~~~

Each lane has a two-word buffer and a registered ``in_ready``, so a lane
accepts a word every cycle while its head moves on. One head a cycle enters
the table. The lanes whose head finds its slot free take turns round-robin,
and a head that carries the same slot as the head of a lower lane waits for
it, so two requests for one (port, class) enter in lane order. The winner's
slot and plane are registered before they reach the table, since the slot
lookup, the round-robin and the table's 512 slot decodes with their 1,024
plane bits missed the cycle by 125 ps at the slow corner in one (run R20). A
head whose slot matches the registered winner waits as if the slot were set. One entry a
cycle matches the pick rate, so the single write port costs no throughput.
In the cycle of a refund's completion no head enters, and the register takes
the refunded slot and its plane instead (see below). ``in_ready`` is 0
whenever ``ready`` is 0.

Pending table and pick
~~~~~~~~~~~~~~~~~~~~~~

Slot ``s = {port[5:0], class[2:0]}`` holds a valid bit, an in-flight bit and
the plane. The two bits give four states:

========= ===== ========= ================================================
state     valid in flight meaning
========= ===== ========= ================================================
empty     0     0         no request
pending   1     0         can be picked
in flight 1     1         picked, and either not yet marked or granted
waiting   0     1         tried without credit, waits for a pool write
========= ===== ========= ================================================

The intake sees every state but empty as occupied. A slot is eligible when it
is pending, its plane holds a grant-slot credit, and neither of its two macros
has other work claimed for the read cycle (the busy masks below). The pick is held off while a return
queue holds 6 or more returns and while ``ready`` is 0. A pick made in the
same cycle as a lend claim is cancelled in the pick register, which keeps
the late claim off the pick path, and its slot stays eligible.

The search is one round-robin over all 512 slots with a 9-bit pointer at the
last slot picked. The slots form eight groups of 64, and every group finds its
lowest eligible slot with a log-depth prefix. The pointer's group is searched
above the pointer first, then the other groups in rotating order, and last the
pointer's group below the pointer. The winner's plane is selected beside its
index. To keep the 512 in-flight bits and the credit counters off the end of
this path, both are updated from the pick register one cycle later, and until
then the pick register masks its own slot and counts its credit as taken.
The mask and the credit use the pick register without its cancel, so a
cancelled pick holds its slot and its plane's last credit off for one more
cycle. The cancel then reaches only the in-flight and credit updates. In the
R53 sign-off run the worst setup path (-46 ps at the slow corner) started
at the cancel register and spent 300 ps fanning the mask out before the
search began.

Each plane has GRANT_FIFO_DEPTH (7) grant-slot credits, set at reset, at a
sweep and under MBIST. A pick takes one. ``slot_pop`` returns the credit of a
grant when it leaves the allocator's FIFO, and the mark returns the credit of
a try that took nothing. The allocator pushes a result into the FIFO exactly
when both pools were taken, which are exactly the results that the tile does
not mark, so every credit comes back once. A credit taken by a pick at edge n
can be taken again at n+7 (pick register, pool read, result register, FIFO,
lane output register, ``slot_pop`` register and the tile's credit level), so
seven credits let a tile be granted one request a cycle on one plane. A
completion with ``granted`` 1 clears its slot, and one with ``granted`` 0
leaves the table alone.

Waiting slots and wakes
~~~~~~~~~~~~~~~~~~~~~~~

The result stage knows the outcome of each try. A try that took nothing goes
to waiting, except one whose E2E entry had credit and whose stage entry was
empty while another plane could lend but no claim was made (``lend_ready`` 0,
or the lender's macro avoided in that cycle). That try goes back to pending.
A failed loan took an E2E credit, so its slot stays in flight. Its mark
returns only the plane's grant-slot credit. The completion that refunds the
E2E credit clears the slot as a granted completion does, and the intake
enters it again on the next edge, so the request is pending two edges after
the completion register. This uses the table's existing clear and entry
terms, since a release term of its own in each of the 512 slots cost about
1,100 cells where the tile is most crowded (run R84).

A waiting slot goes back to pending on every pool write that can let it go
ahead. Picks and lends only take credit, so they wake nothing.

=================================== ================================ =======================
write                               slots woken                      edge
=================================== ================================ =======================
E2E return, refund or ring write    all eight classes of the port    the write edge
stage return, repay to borrower or  all eight classes of the port    one edge after the write
lender, ring write, on any plane
=================================== ================================ =======================

A stage write on another plane wakes the port because it can let that plane
lend. An E2E write wakes the whole port too, so that both kinds of write
share one 64-bit vector and each slot needs a single gate for its wake. A
class woken without new credit of its own is tried once and waits again.

No wake is lost between a try's reads and its mark. The lend claim sees stage
writes up to E4, through the low and can-lend bits, and the pool reads see
writes up to E6 through the forward registers. A stage write at E5 or E6
reaches the table at E6 or E7, while the slot is still in flight, so the
result stage records it and the mark sends the slot back to pending. A stage
write at E7 and an E2E write at E8 reach the table on the edge of the mark,
where a wake at the marked slot's port makes the mark pending. The E2E
macro's write at E7 is the try's own. Any later write finds the slot
waiting. A failed loan's slot is never woken. It enters again after its
refund's completion, and its next try reads the E2E macro no earlier than
the refund's write, through the pipeline's forwarding, so the balance has
the credit back.

Pool pipelines
--------------

Every pipeline does one operation a cycle. The operation is chosen into an
issue register at edge n-1, the macro reads at edge n, and the update is
computed from the read data and written at edge n+1. The pick does not pass
through the issue register: the pick register drives the read directly in a
cycle that no other work has claimed.

A read of a word that the previous operation writes returns the old word, so
the balance being written is kept in a forward register and replaces the
read data when the word addresses match. The addresses are compared from
registers one cycle ahead. On an E2E word the forward is per half, because
the two halves hold two classes, and each write sets ``wmask`` to the half
that it changes. A stage write masks the balance, and the loaned count too
when it changes. Limit and floor are never forwarded: a ring write, which is
the only operation that changes them, leaves the next read cycle of its macro
empty.

The read-modify-write is the tile's limiting loop: macro clock-to-output,
forward and half select, a 16-bit add beside the clip test, the clip select,
the word-write select and the collar mux, and the macro's setup. The clip test
``balance + amount > limit`` is written as one three-input sum whose sign is
the test, so it settles beside the add rather than after it, and the
saturated balance of the result is found from the read balance, also beside
the add.

========================= ====================== ===============================================
operation                 pipelines              update
========================= ====================== ===============================================
pick                      E2E                    balance - 1 if balance >= 1 and the stage read
                                                 holds a credit or a loan is claimed
pick                      stage                  balance - 1 if balance >= 1 and the E2E read
                                                 holds a credit
lend                      stage of the lender    balance - 1 and loaned + 1, if the borrow goes
                                                 ahead, balance > floor and loaned < 31
refund of a failed loan   E2E                    balance + 1, clipped at the limit
return                    E2E, stage             balance + count, clipped at the limit
repay, borrower           stage                  balance + remainder, clipped
repay, lender             stage                  balance + amount, clipped; loaned - amount
ring read, ring write     all                    whole word
sweep                     all                    whole word from ``cfg``
========================= ====================== ===============================================

Neither pool of a pick is taken on its own read alone. Each E2E pipeline gets
the nonzero bit of the pick's stage read, selected by the registered plane,
and each stage pipeline gets the nonzero bit of the pick's E2E read, selected
by the registered class[2]. The bit meets one and-gate in front of the write
enable, beside the adder, so the loop gains the wire between two macros and
one gate. The result's two taken bits say what was written. Only a loan whose
lender fails leaves an E2E credit taken without a stage credit, and the
allocator refunds it.

Every clip pulses the pipeline's bit of ``evt_overflow``. A refund only
clips if returns have already filled the pool past what was granted.

Order within a pipeline
~~~~~~~~~~~~~~~~~~~~~~~

Each cycle a pipeline takes the first of these that wants it:

#. sweep write
#. nothing, in the cycle after a ring write is issued
#. lend (stage pipelines)
#. held work, then a new refund (E2E pipelines)
#. ring access that has waited two cycles
#. repay update (stage pipelines)
#. return
#. ring access
#. pick

Completions and repay results are taken in the cycle they arrive. The lend
claim is known late in the cycle, so a stage pipeline chooses its other work
without it, and when a lend takes the cycle the chosen work moves to a
one-entry hold register and goes first in the next cycle. A lend never goes
to a macro whose hold register is full or whose ring access is in progress,
so one entry is enough. On an E2E pipeline a refund that arrives in the gap
after a ring write waits in its hold register, and a ring write is issued
only when no refund is waiting.
Repay results wait in a six-entry buffer, and each stage pipeline takes its
part when it is free.

The pick is chosen in the same cycle as the other work, so it sees a busy
mask per macro built from registers only: sweep, the gap after a ring write,
held work, a new refund (E2E), a repay update (stage), a waiting ring access,
or a return queue head with that part still to do. The mask may block a pick that would
have found the macro free, never the other way round.

Loans
-----

Two bits per (plane, port) follow every stage write, one cycle after it:
``low`` (balance 2 or less) and ``can_lend`` (balance above floor and loaned
below 31). While the pick register holds a request whose stage entry is low,
the tile claims the next read of one lender macro at the same port, chosen
round-robin among the other planes whose ``can_lend`` bit is set. The lend
goes to the top of that macro's order, and the pick made in that cycle is
cancelled, so the lender's write and the borrowed result take the next cycle
without meeting other work. Without ``lend_ready``, or with no candidate, no
claim is made.

The mark of 2 follows from the timing. The bit that a pick looks up after E5
holds the writes up to E4, and two more writes, each a decrement at most, can
reach the entry before the pick reads it at E6. So a request that finds
its bit clear always finds a stage credit, and a request whose stage entry is
empty always has a lend claim behind it when some plane can lend.

Example: plane 1 of port 7 is empty and plane 2 can lend. A request picked at
E5 reads E2E(7, c) and stage(1, 7) at E6, and the lend claim reads stage(2,
7) at E7. At E7 the E2E entry is written (balance - 1), since the E2E read
holds a credit and a loan is claimed, the stage entry is found empty and not
written, and the tile registers that the borrow goes ahead. At E8 stage(2, 7)
is written (balance - 1, loaned + 1) and the result leaves with ``borrowed``
1 and ``lender`` 2, one cycle after an unborrowed result. When the lender
turns out unable to lend, the result leaves at E8 with the stage credit not
taken, the allocator refunds the E2E credit, and the slot waits for that
refund.

Returns
-------

Each plane's queue holds RET_QUEUE_DEPTH (8) returns. A return that arrives
before a sweep has ended since reset, during a sweep, while the registered
``mbist_mode`` is 1, or that finds its queue full, is dropped and pulses its
bit of ``evt_ret_drop``. The head's two parts are applied separately. The
E2E part goes to the E2E macro of its class[2], and the queues that want one
E2E macro take turns round-robin, so the tile applies up to two E2E parts a
cycle. The stage part goes to its own stage macro when the owes bit of (plane,
port) is 0, and is otherwise sent as a repay request on ``rpq``. A part with a
count of 0 is skipped. The head leaves when both parts are done.

At most six repay requests are outstanding, counted from the request until
its repay result has been applied, which is what the repay buffer holds. With
the allocator's round trip of about five cycles this keeps up with one owing
return a cycle, as long as the allocator takes the tile's repay requests at
that rate. The burst that the return queues cover (see *Burgosa-FCC interface
specification*, "Return lanes") therefore holds for owing returns only while
the tile sharing the ledger macro sends no repay requests of its own. The
owes bits are written only by ``owes`` messages and cleared by a sweep.

Indirect access
---------------

A ring access waits for a cycle of its macro's pipeline and is acknowledged
with the update that ends it, so it sees every earlier update. After two
cycles of waiting it goes ahead of returns and repay updates. Picks avoid its
macro from the cycle it arrives, lends avoid it until it is acknowledged, and
refunds can hold it only as long as the picks already made produce
completions, so ``mnt_ack`` follows ``mnt_valid`` within 10 cycles. One
register holds the write data and then the read data, which is ``mnt_rdata``.
Under MBIST an access is acknowledged one edge after ``mnt_valid`` and has
no effect, and its read data is not valid.

Sweep, ready and MBIST
----------------------

``sweep_start`` raises ``sweep_busy`` at once. The next cycle clears the
pending table, the queues, the hold registers and repay buffer, the owes, low
and can-lend bits, the pipelines' operations and the pick, borrow, result and
mark registers, and sets every plane's credits to seven. Then 128 cycles
issue one sweep write a cycle to every pipeline (the stage pipelines only for
addresses 0 to 63), with E2E words ``{limit, balance}`` in both halves and
stage words ``{limit, floor, 0, balance}`` from ``cfg``. ``sweep_busy`` falls
132 cycles after ``sweep_start``, once the low and can-lend bits hold the last
writes. A ring access still waiting when the sweep starts is acknowledged
then and not carried out.

The top drives ``mbist_mode`` from its own synchronizer, so every tile and
the allocator change mode on the same edge. The tile registers the pin once
(``mbist_q``), and the pin drives nothing else. The collars, ``ready`` and the
rest of the tile use the register. While it is 1 the tile holds everything
that the sweep's clear clears at its cleared value, takes no completion,
repay result or owes update, counts no clip, and drops and counts every
return. ``ready`` is a register: a sweep has ended since reset, no sweep is
running and ``mbist_q`` is 0. The return queues use the same terms without
the register, so they follow ``mbist_q`` on its own edge.

Counted from the edge T at which the top's synchronizer raises
``mbist_mode``, the tile enters MBIST as follows:

===== ========================================================================
edge  tile
===== ========================================================================
T     the pools are read and written as usual
T+1   ``mbist_q`` is 1: the collars take the macro pins from ``bist_q``, and a
      return that reaches the tile after T+1 is dropped and counted
T+2   every dynamic register holds its cleared value, ``ready`` and
      ``in_ready`` are 0, and ``bist_q`` holds the controller's first word
T+3   the first March C- operation reaches every collar
===== ========================================================================

An operation read at T+1 has read the pool, but its write at T+2 goes to the
collar, and its result and any clip are discarded. March C- leaves every word
at 0, so a sweep must follow MBIST, and the requests and work that MBIST
discards need no other repair. Leaving MBIST takes the same edges: ``mbist_q``
falls at L+1, returns are taken from the cycle after it, and ``ready`` rises
at L+2 when a sweep has ended since reset.

The tile registers ``bist_bus`` once and hands the registered word to all
six collars, and ``bist_fail`` holds their fail bits in macro order (E2E 0,
E2E 1, stage 0 to 3).

Floorplan
---------

The tile's pins are on its east edge, which faces the top's centre column
in all four placements, so the macros take the west and north edges, which
are outer edges of the die. In R85 the tile is 145.152 x 97.2 um, with a
core of 143.424 x 95.04 um of which cells (with their scan flops) and
macros take 0.540. Its shape follows from the top's 2:1 die, as derived in
*Implementation flow*, section Floorplan, together with the history of the
macro arrangement.

=========== ================== ============ ==================================
instance    macro              place        lower left corner (um), R85
=========== ================== ============ ==================================
u_stage0    fakeregfile_64x64  west column  (0.864, 1.104)
u_e2e0      fakeregfile_128x64 west column  (0.864, 29.136)
u_e2e1      fakeregfile_128x64 north row    (25.218, 53.904)
u_stage1    fakeregfile_64x64  north row    (49.572, 59.520)
u_stage2    fakeregfile_64x64  north row    (73.926, 59.520)
u_stage3    fakeregfile_64x64  north row    (98.280, 59.520)
=========== ================== ============ ==================================

Every macro is turned MY, so that its pins face east. Each north-row macro
has a 16 um strip of rows in front of its pins, and the two macros of the
west column share one, so every pool pipeline can sit at its macro's pins.
The strips open south to the tile's centre. M2 to M4 are blocked over
every macro, so the wires that go round a north-row macro take an 8.64 um
channel along the north edge or a 2.16 um corridor just below the row, both
kept free of cells. The corner above the west column is open to cells, which
reach the tile through the west strip below it and the north channel. The pins run north to south along the
east edge on M4 in the order of the data flow, with the clock at the
middle.

Global placement targets a density of 0.70 and holds the cells on each
macro's pins in rows beside the pin edge until legalization. The clock tree
gives each macro a leaf buffer of its own beside its clock pins. In R38 the
placed tile meets setup (0 ps) and hold (+2 ps) against the flow's
constraints, at a placed utilization of 0.553 with 8.2% of its cells SLVT
and a congestion estimate of 883 overflow.

Size and timing
---------------

Synthesis with Yosys and ABC on the ASAP7 RVT cells at the slow corner, with
the macros as black boxes and without the cells that the platform leaves out
(``*xp*``), gives the figures below. They are estimates from a synthesis
without placement, and the flow's own runs replace them.

========================================== ============ ============
unit                                       cells        flip-flops
========================================== ============ ============
pending table, credits and pick            18,100       2,090
intake                                     3,700        102
return queues, owes bits, repay requests   4,400        988
low and can-lend bits, lend claim          3,000        520
six pipelines                              5,900        650
completions, repays, ring access, results  1,750        358
tile, with collars and ``bist_q``          37,050       4,729
========================================== ============ ============

The flow's own synthesis gave 45,664 cells, 7,896 of them buffers and
inverters, and 4,729 flip-flops (R32, the same netlist in R38). The current
RTL counts 4,743 flip-flops in a Yosys coarse synthesis that reads it as the
flow does, and the flow has not been run on it yet.

The tile is well above the plan's 21,000 cells. Most of the difference is in
the table, where each slot costs about 18 cells beside its four flip-flops,
in the pick's prefix logic and in the intake's four table look-ups. The
4,743 flip-flops leave 57 of the scan budget of 4,800.

The same netlist mapped with the flow's speed script, then buffered and sized
by OpenROAD without placement, with the macros derated by 10%, gives these
worst setup paths at 1,111 ps with 30 ps of uncertainty (RVT only, no wires):

================================================ =========
path                                             slack
================================================ =========
read-modify-write, macro read to macro write     +51 ps
repay buffer and busy masks to the pick register -84 ps
================================================ =========

The pick path fails by a few endpoints only (-0.8 ns in all). It starts at a
register, crosses the busy masks, the eligibility of every slot and the
search, and needs LVT cells and a compact placement of the pending table
around the picker. Each pipeline must sit next to its macro's pins.
