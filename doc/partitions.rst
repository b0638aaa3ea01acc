Partition interfaces
====================

The block is built as a top level (``fcc_top``) holding four copies of the pool
tile (``fcc_tile``, instances ``u_tile0`` to ``u_tile3``) and one allocator
(``fcc_alloc``, instance ``u_alloc``). This document fixes the signals between
them, their timing and the job of each side. Field layouts are in
``rtl/fcc_pkg.sv``, and every ``*_data`` bus is packed with entry ``i`` at
``[W*i+W-1 : W*i]``.

Tile t serves ports 64t to 64t+63 and sees only the low six bits of a port.
The allocator and the top add the tile number where a full port is needed.

Boundary timing
---------------

Every output of a partition is driven straight from a flip-flop, and every
input reaches its first flip-flop through a few levels of logic at most. The
only exceptions are the grant lanes, whose ``gnt_ready`` goes into the
allocator's pop logic in the same cycle. This keeps the budgets simple: an
output leaves at clock-to-output plus wire, and an input has most of the
period to arrive.

Every partition takes ``rst_n`` as a synchronous active-low reset from the
top's reset synchronizer, and ``mbist_mode`` from the top's two-flop
synchronizer ``u_mbist_sync``, one for the whole block, so all five
partitions change mode on the same edge. ``test_mode`` and ``scan_en`` come
from the pins. The scan ports stand in the RTL with ``scan_out`` tied to 0
until the flow stitches the chains. The budget of every pin, set from the
wires of the routed top, is in *Timing budgets*, section Partition budgets.

Request path and latency
------------------------

===== ======================= ============================================================
edge  where                   what happens
===== ======================= ============================================================
E1    top lane register       ``req_valid`` and ``req_ready`` both 1; parity and plane fold
E2    tile intake             ``in_valid`` and ``in_ready`` both 1
E3    tile intake winner      the winning head's slot and plane are registered
E4    tile pending table      the (port, class) slot is set with its plane
E5    tile pick register      round-robin pick over the eligible slots
E6    pool macros             E2E and stage macros read the picked entry
E7    tile result register    both updates written, ``res_valid`` out
E8    allocator grant slot    reconcile, grant pushed into the (tile, plane) FIFO
E9    allocator output        grant output register, ``gnt_valid`` out
===== ======================= ============================================================

A borrow inserts one cycle between E6 and E7, in which the lender's entry is
read and written. The tile therefore turns an intake at edge ``t`` into a
result at edge ``t+5``, or ``t+6`` with a borrow, and the allocator turns a
result at edge ``u`` into ``gnt_valid`` at edge ``u+2`` when its lane is free.

Top to tile: requests
---------------------

``in_valid[i]``, ``in_data[i]`` (port[5:0], class[8:6], plane[10:9]) and
``in_ready[i]`` form one valid/ready channel per request lane. The top steers
lane i's word to tile port[7:6]. ``in_ready`` comes from a register of the
tile and does not depend on ``in_valid``. Each tile lane buffers two words, so
a lane runs at one word a cycle. A word whose (port, class) is already
pending stays at the head of its lane buffer. When two lane heads carry the
same free (port, class) in one cycle, the lower lane enters first.

``ready`` is 1 when the tile has finished a sweep since reset, no sweep is
running and the tile's ``mbist_q`` is 0, so it follows ``mbist_mode`` two
edges later. The top holds every ``req_ready`` low unless all four tiles and
the allocator are ready.

Top to tile: returns
--------------------

``ret_valid[k]``, ``ret_data[k]`` (port[5:0], class[8:6], stage count[14:9],
E2E count[20:15]) carry lane k's returns whose port is in this tile. They are
valid only. The tile queues each plane's returns (RET_QUEUE_DEPTH), drops and
pulses ``evt_ret_drop[k]`` for a return that finds its queue full or arrives
before a sweep has ended since reset, during a sweep or while ``mbist_q`` is
1, and pulses ``evt_overflow`` for each pool
clipped at its limit, one bit for each pipeline (E2E class[2]=0, E2E
class[2]=1, stage planes 0 to 3).

A return adds its E2E count to E2E(p,c) in the tile. Its stage count goes
straight to stage(k,p) when the tile's owes bit for (k,p) is 0, and to the
allocator as a repay request when it is 1.

Tile to allocator: results and completions
------------------------------------------

Each pick gives exactly one result, ``res_valid`` with ``res_data``: port,
class, plane, e2e_ok, stage_ok, borrowed, lender and the E2E balance after
the grant saturated at 2047. ``e2e_ok`` and ``stage_ok`` say which credits
the tile took. The tile takes the stage credit only with the E2E credit, and
the E2E credit only with the stage credit or a loan claimed for the pick. So
a result has both bits set, neither, or only ``e2e_ok`` when the lender of a
loan failed, and ``borrowed`` implies both.

The allocator reconciles each result in the cycle after it arrives. When
``e2e_ok`` and ``stage_ok`` are both 1, it pushes the grant into the FIFO of
(tile, plane) and records a borrow in the ledger. In every case it sends the
tile one completion, ``cpl_valid`` with ``cpl_data``: port, class, plane,
granted and refund_e2e, which is set when only ``e2e_ok`` is. The tile clears
the pending slot of a granted completion. It applies a refund ahead of other
work, clears the refunded request's slot and enters it again through its
intake. It marks every
other try that took nothing in its own pending table, one edge after the
result, so a completion with granted 0 and refund_e2e 0 changes no slot.

Grant-slot credits: the tile holds GRANT_FIFO_DEPTH (7) credits for each
plane. A pick takes one. ``slot_pop[k]`` returns one when a grant of this tile
leaves the FIFO of plane k, and the tile's mark of a try that took nothing
returns the credit of that try. A pick skips requests whose plane has no
credit, so a FIFO never overflows and no grant is lost when ``gnt_ready`` is
held low. A credit taken at edge n can be taken again at n+7, so seven
credits let one tile and plane be granted one request a cycle.

Ledger traffic
--------------

Only the allocator writes the ledger, and only the allocator sets or clears
the tile's owes bits, by ``owes_valid`` with ``owes_data`` (port, plane,
owes). It sends one update after each ledger operation that can change
whether plane k owes credit for port p, in ledger order, with owes set when
any count owed by (k,p) is nonzero. A borrow is recorded and its owes update
sent before its grant can leave the block, so a return caused by that grant
always finds the owes bit set.

``lend_ready`` is a registered level. The tile tries a loan only while it is
1, and the allocator keeps it 1 only while it has room for every borrow
record that the tile may have in flight.

``rpq_valid`` with ``rpq_data`` (port, plane, stage count) and ``rpq_ready``
form a valid/ready channel for repay requests. ``rpq_ready`` is a registered
level with room for the requests in flight behind it. The allocator reads the
ledger word of the port, repays the lenders in the order k+1, k+2, k+3, each
up to its count, writes the word back and sends ``rpy_valid`` with
``rpy_data``: port, plane, the remainder for stage(k,p), and the amount
repaid to each lender. The tile adds each amount to the lender's balance,
subtracts it from the lender's loaned count, and adds the remainder to
stage(k,p), clipped at the limit. The tile accepts every ``rpy`` and ``cpl``
message in the cycle it arrives.

Sweep, indirect access and events
---------------------------------

``sweep_start`` is a one-cycle pulse. The partition clears its pending
requests, queues, credits and owes state, writes every macro word from
``cfg`` (tiles) or zero (allocator), and holds ``sweep_busy`` until it has
finished. ``cfg`` is stable during a sweep.

The top drives each tile's ``cfg``, ``sweep_start`` and indirect access
request (``mnt_valid``, ``mnt_write``, ``mnt_macro``, ``mnt_addr``,
``mnt_wdata``) from copy registers of its own, one cycle after the register
file. The copies of ``cfg`` and ``sweep_start`` are placed beside the tile's
pins. The allocator's ``sweep_start`` passes one register too, so all five
partitions start a sweep on the same edge. The allocator's indirect access
request comes straight from the register file.

``mnt_valid`` is a one-cycle request: read (``mnt_write`` 0) or write of the
whole word at ``mnt_macro``, ``mnt_addr``. The partition serves it in a
pipeline slot of that macro, so it sees forwarded data and is ordered like
any other update, and pulses ``mnt_ack`` within 12 cycles, with
``mnt_rdata`` valid in the same cycle for a read. The top sends no new
request before the acknowledge.

MBIST
-----

``bist_bus`` comes from the top's controller. Each partition registers it once
at its input and hands the registered word (``bist_q``) to the collar of
every macro wrapper (``fcc_sram_128x64``, ``fcc_sram_64x64``). Each partition
also registers its ``mbist_mode`` pin once (``mbist_q``), and the pin drives
nothing else. While ``mbist_q`` is 1 the collar drives every macro pin from
``bist_q`` and checks each read in the next cycle. ``bist_fail`` holds one
sticky bit for each macro, in the order of the macro numbers.

Counted from the edge T at which ``mbist_mode`` rises at the partitions,
``mbist_q`` rises at T+1, the controller puts its first word on ``bist_bus``
at T+1, that word reaches ``bist_q`` at T+2, and the first March C-
operation reaches every collar at T+3, two edges after its select changed.
While ``mbist_q`` is 1 every partition holds its dynamic state cleared, as a
sweep clears it. The tile then counts no clip, drops and counts returns, and
acknowledges an indirect access at once with no effect. The allocator takes
no result, sends no completion and starts no grant, and a grant already
presented on a lane stays until its transfer. Pending requests and work in
flight are discarded, since March C- leaves every word at 0 and a sweep must
follow MBIST.
