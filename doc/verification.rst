Verification plan
=================

The top-level testbench (``tb/``) drives ``fcc_top`` at its ports only and
checks it against *Burgosa-FCC interface specification*. It was written from
that document and the requirements, not from the RTL. Every run starts the
block from reset, configures it over the ring, sweeps it, runs its case, lets
every granted cell return its credits, and then reads the pools and counters
back over the ring. A run passes when nothing was flagged on the way and the
pools are back at their swept values.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/fcc_tb.sv``
     - clocks, resets, the block as ``dut``, the runs and the end check
   * - ``tb/fcc_tb_score.sv``
     - scoreboard: model of the pools, the ledger and the waiting requests,
       and the port checks
   * - ``tb/fcc_tb_traffic.sv``
     - ingress scheduler and fabric adapter (requests, ``gnt_ready``,
       returns)
   * - ``tb/fcc_tb_ring.sv``
     - ring master, and the check of every word on ``ring_out``
   * - ``tb/fcc_tb_passthrough.sv``
     - random cells on ``pt_in``, and the check of ``pt_out``
   * - ``tb/fcc_bench_pkg.sv``
     - lane words, ring frames, register map and plane fold
   * - ``tb/fakeregfile_64x64.sv``
     - the bench's model of the stage macros, which can hold read bits at 1

``clk`` runs at ``+period_ns`` and ``ring_clk`` at 8 ns, started 3.217 ns in,
so the two clocks slide past each other through a run.

The traffic module plays the two neighbours. The scheduler sends requests
from lane queues that a run fills directly or through a random generator.
Like the real scheduler, it sends the next cell of a (port, class) only after
the previous grant. The adapter returns the credits of every granted cell on
the lane of its plane after a random delay. It merges the cells of one
(port, class) into one word, and sometimes sends the E2E part in a word of its
own. A (port, class) is requested again only after its returns have had 72
cycles to settle. The adapter keeps to the tiles' apply rate, one word per
tile and E2E macro a cycle, as the integration notes ask of it, so ordinary
traffic never fills a return queue. Only the return burst run goes past it.

The scoreboard holds a model of every E2E entry, stage entry and ledger count.
It applies a grant when the grant is first presented and a return when it is
sent. The specification does not say how soon a return reaches its pool, so
the model counts a return as in flight for 64 cycles. The bounds it checks
widen by whatever is in flight for that pool.

Checks in every cycle
~~~~~~~~~~~~~~~~~~~~~

- Every request with good parity that is accepted is granted once, on the lane
  of its plane, with its port and class, and no grant comes without a
  request.
- Grants of one (port, class) from one lane leave in the order they were
  accepted. Two requests for one (port, class) that enter in the same cycle
  from different lanes are granted in lane order (same-word run only).
- The grant word has odd parity. Its balance is the modelled E2E balance after
  the grant, saturated at 2047. A grant finds credit in its E2E pool. It is
  borrowed only when its stage pool may have been empty, and never when its
  stage pool certainly held credit. A loan comes from a plane that can lend.
- ``gnt_valid`` and ``gnt_data`` hold until the transfer.
- ``req_ready`` is 0 in core reset (from the fourth edge), after reset until a
  sweep is started, and in MBIST mode. ``mbist_mode`` passes a two-flop
  synchronizer and the block's mode register, and the interface
  specification has ``req_ready`` at 0 by the fourth or fifth clock edge
  after it rises, so every run allows five edges (``MBIST_LAG``). ``gnt_valid`` is 0 in core reset, and no new grant
  starts in MBIST mode.
- Every word on ``ring_out`` is the word that entered 12 edges earlier. Frames
  for a later block have their hop count lowered, and frames for this block
  have ``done`` set. After ``ring_rst_n``, the words that were inside leave as
  0. Frames spaced 16 cycles apart are never refused unless a run expects a
  refusal.
- ``pt_out`` is ``pt_in`` of two edges earlier.
- Control outputs hold no unknown bits after reset. This check only bites in a
  four-state simulator, because Verilator has two states.

End of run
~~~~~~~~~~

The end check reads every counter register and compares it with the model
(REQ_PARITY_ERRORS, RET_PARITY_ERRORS, RET_DROPS, RET_OVERFLOWS), then STATUS
and the MBIST fail bits, and prints ``pt_latency_cycles``. It then reads pool
words with indirect auto-increment reads, four data words to a frame. Each
word must hold its swept balance, limit and floor, and every loaned count and
ledger count must be 0. With ``+pools=all`` it reads all 24 pool macros and
both ledger macros (2,304 words). Without it, it reads every word of each
port that the run used.

The ring serves one frame for the block at a time, so every word costs about
16 ring cycles (128 ns, about 115 core cycles), and every new macro or
address one more frame. This read is most of the run time, so the runs keep
their ports together. Random traffic uses ports 0 and 1 of each tile (0 to 3
in ``stall``), and directed cases use the ports next to them. The workload
run uses all 256 ports, and a full read would take it about 30 s. It reads
two adjacent ports of each tile, picked from the seed, and before that sends
one request for every (port, class) to the idle block. With nothing in
flight the scoreboard knows each E2E balance exactly, so the 2,048 grants
check every E2E balance at its swept value in about 1,500 cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - case and checks
     - covers
   * - ``workload``
     - Uniform random traffic on all four lanes over all 256 ports. Prints
       ``grants_per_kcycle`` over 2,000 cycles after 300 cycles of warm-up,
       and fails below 3,000. Then one grant for every (port, class), which
       checks every E2E balance, and the words of two ports of each tile.
     - throughput, R5, S4, activity for power
   * - ``latency``
     - One request at a time on every lane and tile (exactly 9 cycles), then
       in each tile a stage pool emptied and one borrowed grant (exactly 10
       cycles), and a fifth on plane 0 of port 47. Before each loan one grant
       on the next port reads another word of the same stage macro. Prints
       ``grant_latency_cycles``. Then the loan storm: six turns in which
       every tile spends the credits of one plane of its port and borrows 24
       or more, while the cells of the last turn come back a few credits at
       a time and repay them. In the last turn eight words a tile come back
       at once. Then requests with credit beside 16 and 64 requests waiting
       for E2E credit (exactly 9 cycles, never borrowed), a request behind
       one that waits for E2E credit on a plane with one credit left, at 24
       spacings (its own credit, 9 cycles), a return that meets a waiting
       request's try between its read and its mark (granted within 100
       cycles), and in every tile 64 requests on one plane (64 grants in 64
       cycles at 9). The pools of the ports used are read before each sweep.
     - latency, R7, S3, ledger under load, waiting requests, grant slots
   * - ``indirect``
     - IND_MACRO and IND_ADDR widths, unused addresses (read 0, keep
       nothing), writes to read-only registers, and commands for macros 26
       to 31 (no effect). An E2E word written with both command bits and
       then granted from (balance fields 4 and 8), a stage word written
       empty (the next grant borrows and its return repays the lender), and
       a ledger word written and read back. Then, under traffic in tiles 0
       and 2, requests that wait on an empty E2E pool or on a plane with no
       lender, while ring writes and reads go to the macros that wake them. Ports 6 to 9 of tile 0 add refunds to
       planes 0 and 3 from four ports in turn. Then one request a plane in
       every tile waits on an empty E2E pool, and no grant after the returns
       borrows. Last, in tile 0, loans from plane 3 meet returns of two
       credits and refunds in that macro.
     - indirect access, refunds
   * - ``mbist``
     - A first March C- with one read bit stuck at 1 in a stage macro of
       each tile (macros 5, 8, 15 and 22) raises exactly their fail bits.
       Then ``mbist_mode`` is raised again. STATUS is polled over the ring
       (done not before 700 cycles, and done within 1,400). The fail bits are
       read, returns are dropped and counted, a waiting request is not taken,
       and pools read as 0. A sweep and traffic follow, and then five loans
       in every tile and the returns that repay them. Then ``mbist_mode``
       rises 0 to 39 cycles after 16 ports' second requests were accepted
       behind their first: no grant starts after the block takes the
       change, and none without credit. Prints ``mbist_cycles``.
     - MBIST, R8, MBIST entry
   * - ``mbist_clock``
     - March C- started and ended eleven times with ``clk`` running, with
       ``mbist_mode`` rising at a different phase of the clock period each
       time (in the time step of an edge, 1 ps after an edge, 1 ps before
       one, and at each eighth of the period) and falling at another.
       Four of the attempts plant a stuck read bit in two macros each, and
       every attempt must raise exactly those fail bits. STATUS bit 2 shows
       the mode, the run ends no sooner than 768 cycles and within 1,400 of the rise,
       requests wait and returns are dropped and counted. Two words of one
       macro read 0 afterwards, and after a sweep every tile grants again.
       Prints the worst ``mbist_cycles`` of the eleven.
     - MBIST entry and exit
   * - ``reset_core``
     - ``rst_n`` alone for 32 ns in mid-traffic, with a frame on the first
       ring edge after it and a request waiting from the first cycle. Returns
       of earlier grants are dropped and counted. A word written into each
       macro of tile 0 before a long reset reads back after it, before any
       sweep, a frame in the long reset is refused, and the block is
       configured anew. The waiting request is taken no sooner than 128
       cycles after the sweep write. Last, in capture mode
       (``test_mode`` 1, ``scan_en`` 0), ``req_ready`` falls on the first edge
       of ``rst_n`` and ``ring_out`` is 0 on the second ring edge of
       ``ring_rst_n``, since the synchronizers are bypassed. Before that,
       twelve indirect write frames meet ``rst_n`` 2.5 to 4.5 ring cycles
       after their last word: a refused frame leaves its word unchanged.
     - resets, R3, R4, test mode, refused frames
   * - ``reset_ring``
     - ``ring_rst_n`` alone for 32 ns, asserted at each of 24 edges of an
       indirect access, and a frame on the first edge after it. The access
       runs at most once (IND_ADDR moves by 0 or 1), the next frame is
       served, and core traffic and registers carry on.
     - resets, R4
   * - ``reset_both``
     - Four rounds of random activity (junk ring words, bad parity, stalls,
       MBIST bursts), then both resets together for 32 ns, a random
       configuration, a sweep and traffic. The first round starts from random
       register contents.
     - resets
   * - ``borrow``
     - First, with an E2E balance of 10 and three stage credits a plane above
       a floor of 2, a loan that fails because another grant of its port
       takes the lender's last spare credit, with a stage return to the port
       0 to 9 cycles after it. The request's grant must report the E2E
       balance with the refunded credit back (exactly one case and up to 80
       random ones). One lender taken to 31 loans and the 32nd loan refused. Loans from two
       other planes take exactly 10 cycles past the full one. Repay in plane
       order, loans split round-robin over three lenders, no loan for a
       request with an empty E2E pool, and a repay that empties the ledger
       meeting a new loan at 11 offsets. Then, after a sweep with a stage
       balance of 3 and a floor of 1, every borrowing plane in both ledger
       macros takes six loans that leave all its lenders at their floor, and
       a tenth request waits with its E2E credit refunded at every try, on
       both E2E macros of every tile. Then 1,500 cycles of traffic on one
       port a tile with two E2E credits a class, in which most grants
       borrow, nine loans one at a time from three lenders (three each), and
       requests with credit on other planes beside 16 requests waiting for
       stage credit (exactly 9 cycles).
     - R2, S2, S3
   * - ``return_burst``
     - All four lanes into one tile and one E2E macro. A 10-cycle burst loses
       nothing, and a 22-cycle burst loses exactly what RET_DROPS counts. The
       stage and E2E credits lost match port by port. An 8-cycle burst into
       every tile, each cell's credits in a stage-only and an E2E-only word,
       loses nothing. In each tile, a sweep that starts while the queues are
       full leaves nothing queued to reach the fresh pools. A 10-cycle burst
       while a request waits for stage credit drops nothing. The run
       ``return_burst_long``, outside the bench list, sends bursts of 11 to
       18 cycles and fails (S1).
     - R1, S1
   * - ``return_burst_swept``
     - Outside the bench list. With E2E and stage balances of 60 and limits
       of 64, five bursts on all four lanes into one tile and one E2E macro
       are sent, of 11, 11, 11, 24 and 64 cycles into tiles 1, 2, 3, 0 and 1
       with class[2] 0, 1, 0, 1 and 0. A burst of L cycles returns, with
       stage and E2E counts of 1, the grants of 4L (port, class) pairs drawn
       from the seed, each requested once and L to a plane, so no plane
       borrows. After 300 idle cycles RET_DROPS of the tile must be unchanged
       and every E2E and stage balance that the burst used must be back at
       60. The run fails on the RTL at this commit, which drops 3 returns in
       each 11-cycle burst, 42 in the 24-cycle burst and 162 in the 64-cycle
       burst (``make check-return-burst``, S1).
     - R1, S1
   * - ``stall``
     - ``gnt_ready`` held low on one lane for 800 cycles, twice, under full
       traffic. The other lanes keep granting, and nothing is lost or granted
       twice.
     - R5
   * - ``parity``
     - Bad parity on request and return lanes, CONTROL bit 1, and one return
       clipped in both its pools (RET_OVERFLOWS counts 2). Then 2, 6, 10 and
       14 overflows in the four tiles, and a sweep. Last, 40 returns clipped
       at a full E2E pool while a request waits for stage credit count
       exactly 40.
     - counters
   * - ``same_word``
     - Both halves of one E2E word and one stage word picked in adjacent
       cycles. Grant against return at 19 offsets on the two halves and at 13
       offsets on one entry. Two returns to one word and to one entry in one
       cycle, lane order on one (port, class), and a lane holding at most five
       requests behind a pending one.
     - R6

The runs are named by their plusargs, as in ``+test=borrow``. The bench
list of the design holds twelve runs, the most a bench may have, so
``mbist_clock`` stands in the top's sign-off configuration as a bench of its
own on the same files. It has not yet been run in a numbered run.
``+seed=N``
reseeds the random choices. ``reset_both`` is meant to run with
``+verilator+rand+reset+2``, so that its first round starts from random
register contents.

Figures
-------

The sign-off command reads these figures from the runs. The table gives the
values of the whole sign-off runs R31, R34 and R36, which agree at every
level.

======================== =============== ========== ========
figure                   run             bound      measured
======================== =============== ========== ========
``grants_per_kcycle``    workload        >= 3,000   3,362
``grant_latency_cycles`` latency         <= 10      10
``pt_latency_cycles``    every run       2          2
``mbist_cycles``         mbist           <= 20,000  885
======================== =============== ========== ========

``pt_out`` is checked on every edge of every run, so ``pt_latency_cycles``
holds through both resets (``reset_core``, ``reset_ring``) and through MBIST
(``mbist``). The sign-off command takes it from the workload run.

``mbist_cycles`` counts from the rise of ``mbist_mode`` to the ring read of
STATUS that first shows the run done, so it is an upper bound. From R38 it
also includes the synchronizer's two or three edges. ``mbist_clock`` prints
the worst of its eleven attempts under the same name. The workload
run also prints ``workload_start_ns`` and ``workload_end_ns``, which bound the
traffic window for power.

Readings of the specification
-----------------------------

Where the specification leaves a point open, the testbench takes the reading
below.

- A word enters the ring on the edge that samples it, and must be sampled on
  ``ring_out`` 12 edges later. ``pt_out`` is checked the same way, 2 edges
  later.
- The data words of a write frame, and of a refused frame, are not checked on
  ``ring_out``.
- After ``ring_rst_n`` falls, words already inside may still leave unchanged
  for three edges. After that they leave as 0.
- ``rst_n`` takes up to three edges to reach the outputs (two to cross and
  one to act).
- A frame for the block may be refused in reset, in a sweep, just after a
  reset, or when its header comes less than 16 cycles after the last one.
  Any other refusal is an error.
- A return reaches its pool within 64 cycles when the tile queues are not
  full.
- A loan comes from a plane that can lend at the time. When three planes can
  lend, each of them takes at least 2 of 9 loans.
- The MBIST fail bits hold the result of the last run, so a clean run clears
  the bits that an earlier run raised.
- A pool word keeps through ``rst_n`` what was last written to it, and a ring
  access reads it before the first sweep.

Planted faults
--------------

The bench was run on copies of the RTL with one fault planted in each, and it
failed on every one of them. Some of these faults passed at first, as did
some that the sign-off command drew. They led to the same-entry cases of
``same_word``, the loans past a full lender and the all-plane case of
``borrow``, the bursts and sweeps into every tile in ``return_burst``, the
larger overflow counts in ``parity``, the one-edge window for
``mbist_mode``, the refunds of ``indirect``, the loans under load of
``borrow`` and the capture-mode resets of ``reset_core``. The eight rows
from the unset hold register on are the survivors of the sign-off command's
draw at the top, planted by hand in one instance where the draw named one,
and each failed at three seeds. The next row is a survivor of the
allocator's draw (see Mutants below), which failed at eight seeds, and the
last six are survivors of the tile's draw, in ``u_tile0`` alone: five planted
by hand and the last with the draw's netlist.

.. list-table::
   :header-rows: 1
   :widths: 45 18 37

   * - fault
     - run
     - first failure
   * - E2E pool forwarding off (``fcc_pool_e2e``)
     - ``same_word``
     - pool word one credit short at the end
   * - can-lend bit allows 31 loans (``fcc_tile_lend``)
     - ``borrow``
     - borrowed grant after 16 cycles
   * - hop count passed unchanged (``fcc_ring_master``)
     - ``reset_ring``
     - ``ring_out`` word differs
   * - full-queue drop not counted (``fcc_tile_returns``)
     - ``return_burst``
     - RET_DROPS 0 with 36 returns missing
   * - CONTROL bit 1 ignored (``fcc_reg_counter``)
     - ``parity``
     - REQ_PARITY_ERRORS not cleared
   * - loan booked to the wrong lender (``fcc_ledger_field``)
     - ``borrow``
     - ledger count 0 after 31 loans
   * - ``mbist_mode`` left out of ``req_ready`` (``fcc_top``)
     - ``mbist``
     - ``req_ready`` 1 on the sixth edge of MBIST
   * - grant parity inverted (``fcc_alloc_lane``)
     - ``latency``
     - bad grant parity
   * - return queue not emptied by a sweep (``fcc_tile_retq``)
     - ``return_burst``
     - pool word off after the sweep
   * - one bit of a queued return stuck (``fcc_tile_retq``)
     - ``return_burst``
     - E2E balance short after the burst
   * - ledger count kept after a full repay (``fcc_ledger_field``)
     - ``borrow``
     - ledger count 17 where 2 was expected
   * - hold register never set, ``u_tile0`` stage plane 2 (``fcc_pool_stage``)
     - ``indirect``
     - stage(2, 2) 8 to 10 credits short at the end
   * - refund taken beside held work, ``u_tile2`` stage plane 3 (``fcc_pool_stage``)
     - ``indirect``
     - stage(3, 130) 1 to 8 credits short at the end
   * - held refund of 3 credits instead of 1 (``fcc_pool_stage``)
     - ``indirect``
     - RET_OVERFLOWS above 0, or stage(2, 2) over its swept balance
   * - refund of 3 credits instead of 1 (``fcc_pool_stage``)
     - ``indirect``
     - RET_OVERFLOWS0 about 4,800
   * - E2E refund of class[2] 1 lost in ``u_tile3`` (``fcc_tile_msgs``)
     - ``borrow``
     - the waiting request never granted after the returns
   * - stage refund lost in ``u_tile1`` (``fcc_tile_msgs``)
     - ``indirect``
     - stage(0, 66) 16 credits short at the end
   * - test-mode reset bypass stuck at 1 in ``u_core_reset`` (``fcc_reset_sync``)
     - ``reset_core``
     - ``req_ready`` 1 one edge after ``rst_n`` fell in capture mode
   * - next head's parts taken from the wrong word, ``u_tile2`` queue 1
       (``fcc_tile_retq``)
     - every run with traffic
     - grant balance 11 to 14 where 15 was expected
   * - repay queue count with bit 0 of the write pointer inverted, tile 0
       (``fcc_alloc_repay_queue``)
     - ``latency``
     - a stage word 7 to 9 credits short after the loan storm
   * - fail bit cleared in every MBIST cycle, ``u_tile0`` stage plane 3
       (``fcc_sram_64x64``)
     - ``mbist``
     - MBIST_FAIL_LO 8100 with stuck bits, 8120 expected
   * - E2E sweep write held on outside sweeps, ``u_tile0`` class[2] 0
       (``fcc_tile_sweep``)
     - ``reset_core``
     - a word of macro 0 not kept through ``rst_n``
   * - low bit of (plane 0, port 47) written in idle cycles, ``u_tile0``
       (``fcc_tile_lend``)
     - ``latency``
     - uncontended borrowed grant after 16 cycles
   * - waiting refund not loaded into the hold register, ``u_tile0`` stage
       plane 0 (``fcc_pool_stage``)
     - ``indirect``
     - stage(0, 2) 1 to 3 credits short at the end
   * - hold register loaded only when no refund waits, ``u_tile0`` stage
       plane 3 (``fcc_pool_stage``)
     - ``indirect``
     - a stage(3, p) word one credit over, or a grant without credit
   * - hold amount loaded only when no refund waits, ``u_tile0`` stage plane
       3 (the draw's mutant 92)
     - ``indirect``
     - stage(3, 14) 3 credits over at the end

Coverage
--------

``signoff run signoff/fcc_top.toml --only coverage`` merges all twelve runs.
The bench reaches 99.8% of the RTL's lines (1,148 of 1,150) and 99.8% of its
branches (503 of 504), against 97.1% and 96.6% before the ``indirect`` run
and the capture-mode resets. Two arms are excluded in
``signoff/fcc_top.toml``, because no input reaches them: the request lane's
tail store with its tail full (``req_ready`` is low then), and the tile's
select for local macro numbers 6 and 7 (the register file never sends them).
The one branch left is counter saturation at 0xFFFF (``fcc_reg_counter``),
which needs 65,535 events on one counter and is left in ``uncovered.txt``.

Mutants
-------

The sign-off command's draw (seed 0, 30 mutants over all modules and 20 in
control logic) left six survivors on the first bench. On this bench it
catches 29 of 30 and 19 of 20, with the register file fixed as described
below. Each of the six got a case that fails with it. The cases were first
checked by planting the change by hand in a copy of the RTL
(``build/verif/``) and running the bench at seeds 1 to 3 (see the table
above), in the named instance, or in every instance where the draw named
none.

- Stage refund held behind a ring write, or taken beside held work. A refund
  waits in the hold register only when it arrives in the empty cycle after a
  ring write, or behind a refund that did, or when a loan takes its cycle.
  ``indirect`` keeps port 2 of tiles 0 and 2 retrying with no E2E credit,
  one class in four on the opposite plane so that the stream of refunds has
  gaps, and sends 30 ring writes to each of the two stage macros, and 16 to
  the E2E macro that takes port 3's refunds. At seeds 1 to 8, 5 to 12
  refunds a macro arrived in such an empty cycle. The loans under load in
  ``borrow`` add a few holds in every stage pipeline.
- E2E refund of ``u_tile3`` for class[2] 1. The all-plane case of
  ``borrow`` left a class 0 request waiting, because the requests of one
  class go last and one at a time. The waiting request is now the tenth,
  sent after the nine others are granted, and it uses class 5 on one plane
  of each tile and class 1 on the other.
- Stage refund of ``u_tile1``. The bench had no request that waited on an
  empty E2E pool while its stage pool had credit. ``indirect`` now has one on
  every plane of every tile.
- Test-mode reset bypass. *Burgosa-FCC interface specification* gives the
  shift mode's resets straight from the pins, and the product test document
  calls shift with ``scan_en`` 0 capture. ``reset_core`` checks both resets
  in capture mode, where the scan flops capture as in operation, so the check
  also holds on the scan netlist.
- Return queue head parts (``fcc_tile_retq``, ``u_tile2`` queue 1). The draw
  now catches it in ``indirect``, and a hand-planted reading of it fails in
  every run with traffic. ``return_burst`` also backs up every queue with
  words that differ in which parts they carry.

Two survivors stay:

- ``hold_valid`` stuck at 0 where it selects the held operation's kind
  (``u_tile0.gen_stage[2]``). Held work is always a pool update of one kind,
  since a loan never displaces a ring access, so this change only shows when
  a ring access reaches the same stage macro in the one cycle in which held
  work is taken. The ring brings one access every 115 core cycles at most,
  and no short test lines the two up. Stuck at 0 everywhere in the pipeline
  (the hand-planted version) it is caught by ``indirect`` and ``borrow``.
- Round-robin pointer of the ledger issue arbiter (``fcc_alloc_rr4``, index
  bit 0 stuck at 1 in ``u_alloc.gen_ledger[0]``). The pointer then skips a
  source after some grants, so a repay request can wait while borrow records
  of the same tile keep coming. Every update is still applied, and the
  specification leaves the order of loans and repayments free and bounds no
  repay latency, so no port shows the change. The hand-planted copy passed
  all twelve runs.

The ``indirect`` run once failed on the RTL as Yosys reads it, because Yosys
dropped the ring writes to IND_DATA1 to IND_DATA3 through the variable part
select in ``fcc_regfile``. The register file now writes the four words under
their own compares, and the mutant check runs on the repository.

Allocator draw
~~~~~~~~~~~~~~

``signoff/fcc_alloc.toml`` draws its own 30 and 20 mutants in the
allocator's modules. The bench caught 22 of 30 and 16 of 20 of them at
first, below the bar of 26 of 30. The survivors sat in the ledger path, which
the runs exercised one loan at a time: a borrow record that has to wait for
the ledger macro, a repay queue that fills, and a ledger read after MBIST
never happened. The numbers below are those of the draw's table.

- Borrow records of tiles 0 and 2 held back from the issue (mutants 14 and
  27, ``fcc_ledger_pipe``). Each ledger pipeline takes a record straight from
  the result only when no other source asks, and ``latency`` had a borrowed
  grant in tiles 1 and 3 only. It now has one in every tile, and a record
  held back makes that grant take 10 cycles instead of 9.
- Pending flags of the grant-slot entries never cleared or cleared too soon
  (mutants 11, 17, 26, 96 and 103, ``fcc_alloc_slot``). A borrowed grant
  waits in its entry until its record has been issued, which needs a ledger
  macro that is busy when the result arrives. The loan storm at the end of
  ``latency`` gives every tile loans on one plane at a time, tile t on
  request lane t and plane (turn + t) mod 4, so each grant lane serves one
  tile and a tile can take a loan in most cycles. Once the loans of a turn
  have started, the cells of the last turn come back in words of one or two
  credits every three cycles, and their repays keep both tiles of each
  ledger macro asking. Checked on the clean RTL with monitors on the
  allocator's entries (in a scratch build, not in the bench), every entry of
  every grant-slot FIFO held a pending record, and one that waited more than
  a cycle, at seeds 1 to 3. A flag that is never cleared stalls the plane and
  the run stops on waiting requests. A flag cleared before its record is
  issued loses the loan from the ledger, and the pools end off.
- The repay queue's count (mutant 23, ``fcc_alloc_repay_queue``, tile 0).
  The queue holds two repays, and a count that is off lets a third overwrite
  the head, so one repay is lost and another is applied twice. In the sixth
  turn of the storm eight words a tile come back at once while loans still
  run, so records and repays of both tiles compete for the macro. The words
  carry 1, 2 and 3 credits in turn, so the lost and the repeated repay differ
  and the stage pools end off by their difference.
- The read enable of ``u_ledger1`` taken from the BIST bus in operation
  (mutant 10, ``fcc_sram_128x64``). After MBIST the bus holds a read enable
  of 0, so the macro returns its last word for every read. ``mbist`` now
  ends with five loans in every tile and the returns that repay them, and
  the lenders end short.

Each case was checked with the sign-off command's own mutated netlist, built
with the bench in a scratch folder and run with one mutant on, at seeds 1 to
3, and the repay queue's count also with the fault planted by hand at seeds
1 to 8. All runs pass on the clean RTL. The draw now gives 29 of 30 and 18 of
20.

Three survivors stay, and we take them as equivalent at the block's ports.
They drop the reset of state that the reset itself, or the sweep that must
follow it, empties again:

- Pending flags of the grant FIFO of ``u_tile2``, plane 3, kept through reset
  (mutant 3). After reset both pointers are 0, so only the flag of entry 0 is
  read, and a stale flag there offers its record to the ledger at once. The
  ledger pipeline runs in reset, issues the record and clears the flag, and
  its own reset drops the update. A flag that outlived the reset would add a
  loan that was taken before it, the same word that the ledger holds had the
  record been issued a cycle before the reset, and the sweep that must come
  before any request rewrites it.
- Pointers of the grant FIFO of ``u_tile0``, plane 3, kept through reset
  (mutant 97). The grant lane pops a ready head in every cycle of reset, since
  its output register is held empty, so the at most four entries leave within
  four cycles and the lane's reset drops them. A reset lasts at least 28 core
  cycles (4 ring clock periods). In a scratch bench the mutant shows up as a
  grant after a 3-cycle reset with the lane stalled, and not after a 30-cycle
  one.
- Repay queue of ``u_tile1`` kept through reset and sweep (mutant 92). Reset
  empties it the same way, through the ledger pipeline. After a sweep it can
  hold two repays, which the pipeline issues in the first two cycles after its
  own sweep ends, when nothing else can ask for the macro. Their results reach
  the tile in the last two cycles of its own sweep, which ends four cycles
  after the allocator's, and the tile drops both. In a scratch bench a sweep
  was started with one and with two repays in that queue, the mutant passed,
  and a monitor showed both results dropped.

Tile draw
~~~~~~~~~

``signoff/fcc_tile.toml`` draws in ``u_tile0`` alone, with the same bench.
Before the intake's winner register it caught 25 of 30 and 17 of 20, one
short of the bar. The draw on the RTL with the winner register names the
same places, and the numbers below are those of its table.

- The collar's fail bit of ``u_stage3`` cleared in every MBIST cycle but the
  first (mutant 7, ``fcc_sram_64x64``). No macro ever failed in the bench, so
  a fail bit that can't rise went unseen. The bench now has its own model of
  the 64-word macro, which holds read bits at 1 on request, and ``mbist``
  starts with a run in which one stage macro of each tile reads one bit stuck
  at 1. Exactly those four fail bits must rise, and the clean run after it
  must clear them.
- The sweep write of ``u_e2e0``'s pipeline held on outside sweeps (mutant 8,
  ``fcc_tile_sweep``). The sweep counter stops past the last address, so the
  change only acts between a reset and the first sweep, where the pipeline
  then writes word 0 from the configuration in every cycle and never takes a
  ring access. ``reset_core`` now writes a word into each macro of tile 0
  after the first reset and reads it back after the long one, before the
  sweep.
- The low bit of (plane 0, port 47) taken from the pipeline's update bus in
  every cycle without a stage write (mutant 12, ``fcc_tile_lend``). On idle
  cycles that bus carries the macro's last read word less one, so after a
  grant on another port the bit reads clear while stage(0, 47) is empty, and
  the first try of a loan finds no claim and is refunded. ``latency`` now
  reads another word of the stage macro before each loan, and borrows once
  more on plane 0 of port 47. The retry makes that grant take 16 cycles.
- A stage refund that waits in the hold register of plane 0 leaves the
  register's kind as it was (mutant 28, ``fcc_pool_stage``), so the refund is
  lost or older held work runs again. ``indirect`` refunded at every try on
  plane 0 of tile 0 only from port 2, and its ring writes went to plane 2.
  Ports 6 to 9 of tile 0 now wait on an empty E2E pool with one request on
  plane 0 and one on plane 3 each, and 30 more ring writes alternate between
  those two macros, so refunds arrive in the empty cycle after a ring write.
- On plane 3 the hold register's amount is loaded in every cycle except the
  one in which a refund waits (mutant 92). A waiting refund then keeps the
  amount of the work that a loan moved into the register one cycle before.
  Every held amount in the bench was 1, since returns and repays came one
  credit at a time where loans ran. ``indirect`` now ends with port 12 of
  tile 0 borrowing on plane 0 from plane 3 alone, port 13 returning credits
  to plane 3 in words of two, and port 14 waiting on an empty E2E pool on
  plane 3. Some refund of port 14 then follows a loan that held a return, and
  stage(3, 14) ends 3 credits over with the mutant.

Each case was checked with the sign-off command's own mutated netlist
from the tile's mutant run (run R24), built with the bench and run with one
mutant on at seeds 1 to 3, and the first five also with the survivor
planted by hand in ``u_tile0`` of a copy of the RTL. All runs pass with no
mutant on. The draw now gives 29 of 30 and 18 of 20 (run R24).

Three survivors are left:

- Bit 2 of the tile's count of outstanding repay requests inverted on every
  edge (mutant 19, ``fcc_tile_returns``). The count then moves by 4 in every
  cycle, so the bound of six holds only in every other cycle, and a seventh
  repay request can go out. That only matters when the repay buffer fills
  up, and a repay update waits only behind refunds, held work and ring
  accesses, while picks stay off a macro whose repay update waits. With a
  monitor in a scratch copy the buffer never held more than three results in
  any run. A case with refunds on every plane of tile 0 during a burst of
  repays of two borrowing planes reached three as well, and was dropped.
- The round-robin pointer of the tile's repay requests never moved (mutant
  100, ``fcc_tile_returns``). Owing queue heads are then served in a fixed
  order, at the same rate. The repays of different borrowing planes go to
  different ledger counts, and the specification neither orders them nor
  bounds the time a repay takes, so no port shows the change.
- The read enable of ``u_stage1`` raised for every issued operation (mutant
  102, ``fcc_pool_stage``). The extra reads come with ring writes and sweep
  writes, which take nothing from the read word, and the cycle after a ring
  write issues nothing, so the next read replaces the word before any
  operation looks at it. The tile's result register copies the stage
  macro's pick outcome in every cycle, so ``res_data`` changes in cycles
  without ``res_valid``, which the allocator ignores. We take it as
  equivalent at the block's ports.

Run time
--------

Verilator simulates the block at about 9,000 core cycles a second on this
machine, nearly all of it in the pool tiles, so the run time follows the
simulated time. The end-of-run pool read was most of it.

=================== ============== ===================================
bench               simulated      processor time of the 12 runs
=================== ============== ===================================
first bench         769 us         76 to 95 s
before tile cases   368 us         31 to 52 s
this bench          403 us         35 to 40 s
=================== ============== ===================================

The time went down by these changes:

- The workload run reads two ports of each tile and probes every E2E entry
  with one grant, instead of reading 2,304 words (from 305 us to 20 us).
  Its throughput is measured over 2,000 cycles after 300, instead of 3,000
  after 500, and stays well above its bound (3,362 in R36).
- Random traffic uses two ports a tile instead of four, and directed cases
  use ports next to them, so the end read needs fewer words and fewer
  addresses. Directed cases that ran on a fresh port for every offset reuse
  two ports, and the bench model returns the credits of each cell on its
  own (``same_word``, ``latency``, ``parity``, ``mbist``, ``return_burst``).
- The pass-through run is gone. ``pt_out`` is checked in every run, through
  both resets and MBIST, and every run prints ``pt_latency_cycles``. Its
  slot holds ``indirect``.
- The offsets of ``borrow``'s repay-against-loan case read the two planes
  that change and the ledger word, and the port is read in full at the end.
  ``reset_ring`` no longer idles 16 ring cycles after each offset, since the
  frame spacing already gives that gap.

The spread comes from the load of the machine. The sign-off command's bench
check measured 39 s at the top and 44 and 52 s for the same runs at the two
partition levels, against the 40 s that it aims at, so the runs meet it
only on a quiet machine. The ledger cases for the allocator's draw added
2 us of simulated time to ``latency`` and less than 1 us to ``mbist``, and
the next runs took 40 s at the top and 42 s at the allocator's level.
The cases for the tile's draw added 35 us of simulated time, 20 us of it
in ``indirect`` (more ring writes, ports 6 to 14 of tile 0 and their end
read) and 9 us in ``latency`` (the fifth loan and the grants on the next
port). The sign-off command's bench check then took 35 s at the top and at
the allocator's level, and 40 s at the tile's level while the machine ran
other jobs, against 31 s for the top before them on the same machine.
The next step would be to read the E2E words only in the runs that
change them, which we have not done because it drops the check of the E2E
limits.

Own sign-off checks
-------------------

The sign-off command judges each level on its own. Six scripts of ours
cover the targets that it does not measure: timing across both levels at
once, the partition budgets against the paths that the top really gives
them, the Vt mix of the whole block, the scan chains and the MBIST run on
the final netlists, and the floorplan targets on the final databases.
``make checks`` runs them at the end of ``make signoff``, and each prints
``CHECK PASS`` or ``CHECK FAIL`` with its name and keeps its log in
``build/checks/``. A check fails when a file, a tool or a section of a
report is missing, when it meets a line that it can't parse, and when it runs
out of time.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - target
     - pass when
     - reads
   * - ``check-flat-timing``
     - Setup and hold slack are 0 or more in func, shift and mbist at SS and
       FF, with every driver annotated.
     - each level's sign-off run: ``layout/final.v``, ``parasitics/SS.spef``,
       ``parasitics/FF.spef``
   * - ``check-budgets``
     - Every partition pin of every copy keeps its budget, setup and hold.
     - the flat timing reports
   * - ``check-slvt``
     - SLVT cells are at most 35% of the cells of each level and of the whole
       block.
     - ``build/LEVEL/final.v``
   * - ``check-scan-final``
     - All 46 chains shift a pattern through with their stated lengths.
     - ``build/LEVEL/final.v``, ``build/LEVEL/reports/scan_chains.txt``
   * - ``check-mbist-final``
     - March C- ends within 20,000 cycles and both fail words read 0.
     - ``build/LEVEL/final.v``, ``rtl/models/``
   * - ``check-layout-final``
     - The floorplan targets hold on the routed databases, every net is
       routed and every flop is on a chain.
     - ``build/LEVEL/final.odb``

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.py`` links the top with its four tiles and the
allocator in OpenSTA. It runs one session for each mode and corner, as the
sign-off command does, with the top's SDC of that mode, propagated clocks and
the 5% derate (10% on the macros). Each session also lists the worst paths
through a partition pin (``build/checks/flat_timing/MODE_CORNER.txt.*``).

The parasitics are read in a fixed order, each file once. The top's SPEF
comes first, then each partition's SPEF once for every copy of it
(``read_spef -path``), which joins the partition's part of every net that
crosses a boundary to the top's part. OpenSTA gets both wrong on a second
read. A partition's SPEF read again adds its wire capacitance a second time
(one tile net went from 28 to 51 fF, and the placed tiles from -10 to -345 ps),
and the top's SPEF read again drops the partitions' part of 1,758 crossing
nets. A flat run therefore can't read the parasitics again after its SDC, as
the sign-off command does to pick up a late ``set_load``. The top's SDC sets
its loads before it asks for the mean clock arrival, and the session stops if
an SDC ever sets one after that.

The top's SDC reads flat as it is, because it names only ports and library
cells, and the partitions' SDCs hold no exception of their own that a flat
run would miss. One thing does change. ``at_mean_arrival`` now averages over
every register of the block, the partitions' included, while the top's own
run averages over the top's registers. The report prints both means, so
that a difference between the levels' trees shows.

OpenSTA passes no rising edge through an ASAP7 clock gate that case analysis
holds open, because the condition on the gate's falling arc disables its
default arc. In mbist mode that would leave the whole MBIST controller
untimed. The flat run therefore reads a copy of the sequential Liberty
without that condition.

``clk`` and ``ring_clk`` have no common period within the timer's limit,
so in func and mbist it warns that it found none. The run takes that
warning, in exactly its own text, only where the session counts no clock
check between the two clocks (``crossing_clock_checks`` 0), since every
path between them must be bounded by ``set_max_delay`` with its hold cut.
Any other warning or error in the timer's log fails the check. The script's
``--self-test`` judges eight planted logs (another clock name, added text,
a crossing clock check, a missing count, other warnings and errors) and
must fail all but the clean one. It runs in CI. Run on the R38 sources,
it failed the seven planted logs and passed the clean one.

A mode that stops a clock leaves the registers behind it untimed. In func and
shift, the MBIST controller's gate is closed, so the SI pins after it and the
allocator's ``bist_q`` flops have no arrival. As in the sign-off command, an
endpoint that ``check_setup`` lists fails the check only when no mode of that
corner times it. A driver without parasitics fails it too, unless nothing
loads it (the clock tree's dummy loads, unused outputs).

Budgets
~~~~~~~

``scripts/check_budgets.py`` takes each partition's budgets from its own SDC
of the mode and compares them with what the flat paths leave outside the
partition. As in the partition's own run, a maximum budget counts from the
late mean clock arrival at the partition's own registers and a minimum
budget from the early mean. Up to R36 both counted from the midpoint of
the two, about 35 ps from either at SS.

- For an input, the outside delay is the latest arrival at the first cells
  inside, less the reference. It must not exceed the input budget, and the
  earliest arrival must not come before the reference.
- For an output, the outside delay is the reference plus the period, less
  the setup uncertainty and the required time at the driver inside. It must
  not exceed the output budget. For hold, the required time must not pass
  the reference plus the hold uncertainty.

The wire between the pin and the first cell inside counts as outside. That
is safe for setup and optimistic for hold by that wire's delay, which the
port buffers keep to about a picosecond. The table in the log gives the
worst margin for each port group and partition copy.

Scan and MBIST on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-scan-final`` runs ``scripts/scan_shift_sim.py``, as described in the
product test document, on the final netlists of all three levels. It holds
the test controls and resets at the values that the level's ``shift.sdc``
gives them by case analysis, so the simulation and the shift timing assume
the same pins. It fails when a test control or reset of the level is not
held there, or when a case analysis hides in a file that the SDC sources.

``scripts/mbist_sim.py`` simulates the final netlists of the top and both
partitions in Icarus, with the kit's cell models and the macros' models.
The testbench (``tests/mbist_final/mbist_final_tb.sv``) releases both resets
after 32 ns, reads ID over the ring, raises ``mbist_mode``, polls STATUS
every 16 ring cycles until bit 1 is set, and reads MBIST_FAIL_LO and
MBIST_FAIL_HI. The clock tree has no delay in this simulation, so every
register and macro output changes 10 ps after its edge. Without that, a
register on a deeper branch of the tree could take its neighbour's new value.
Clock gate outputs keep no delay, because they are clocks. The cycle count
runs from ``mbist_mode`` to the STATUS read that shows the run done, so it is
an upper bound.

Layout targets
~~~~~~~~~~~~~~

``check-layout-final`` runs the floorplan check of CI
(``scripts/check_floorplan.py``) on each level's ``final.odb`` with
``STAGE=final`` and the flow's own settings. On a routed database it also
fails on an unplaced cell, a signal net without wires and a chain that is not
stitched. The starting utilization is held to the specification's 54% in
both partitions, and the placed utilization to the flow's own setting. In
R36 the tile's start at 0.46 was the one failing item
(``utilization/setting``). The tile starts at 0.54 from R38.

Given ``PENDING=signoff/pending``, the check prints an item that the list
names as ``floorplan/LEVEL/ITEM`` as open, with its figure, and passes with
``FLOORPLAN OPEN``. That is meant for CI, where an agreed miss may land. The
sign-off run does not pass the list, because an open item is not a pass.

Planted faults
~~~~~~~~~~~~~~

``make checks-test`` plants a fault for each check and expects the check to
fail on it and to pass without it. Only the SLVT test and the flat timing
script's log test stand alone and take about a second. The others need the
final build and take minutes each.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - test
     - planted fault, and what must fail
     - time
   * - ``scripts/flat_timing.py --self-test``
     - Timer logs with the clock warning in another text, with a clock
       check between ``clk`` and ``ring_clk``, without the count, and with
       other warnings and errors. Each must fail.
     - 1 s
   * - ``tests/slvt/slvt_test.py``
     - Small netlists whose tiles hold 50% SLVT cells (block share 38.3%),
       a top with three tiles, and a statement the count can't parse.
     - 1 s
   * - ``tests/flat_timing/flat_timing_test.py``
     - 40 buffers between ``u_tile0`` ``res_valid`` and the allocator. Flat
       setup fails, and so does the tile's output budget.
     - 3 min
   * - ``tests/layout_final/layout_final_test.py``
     - A tile pin moved to the south edge, a wire on M6, a macro turned R90
       and, once the chains are stitched, a flop taken off its chain.
     - 1 min
   * - ``tests/scan_final/scan_final_test.py``
     - One flop of the allocator's chain 2 takes its SI from two flops back.
       That chain fails and no other.
     - 1 min
   * - ``tests/mbist_final/mbist_final_test.py``
     - Bit 17 of macro 15 (``u_tile2``, stage pool of plane 1) reads 1. Its
       fail bit is set and no other.
     - 4 min

Before routing
~~~~~~~~~~~~~~

Until the levels are routed, ``make checks-placed`` runs flat timing and the
budget check on copies of the placed databases, with estimated parasitics and
ideal clocks. Such a run never passes, and its figures are estimates. The
last one, with the allocator taken after its clock tree, gave these figures:

============================================= ==========================================
check                                         result
============================================= ==========================================
flat setup WNS, func and mbist, SS            +2.1 ps
flat hold WNS, SS and FF                      -7.3 and -9.5 ps, at the top's return lane
                                              registers, which have no hold repair yet
tile inputs ``cfg`` and ``mnt_wdata``         440 to 628 ps outside, budget 400
allocator input ``mnt_wdata``                 379 ps outside, budget 360
partition scan ports in func and mbist        545 to 817 ps outside, budget 367
partition scan ports in shift                 up to 3,412 ps outside, budget 3,300
SLVT share (top, tile, allocator, block)      10.0%, 17.7%, 7.7%, 16.5%
MBIST on the placed netlists                  done within 892 cycles, both fail words 0
scan shift, allocator after its clock tree    6 chains pass
scan shift, whole block, top after its tree   46 chains pass, once three net names were
                                              changed (see below)
MBIST, the same netlists                      done within 892 cycles, both fail words 0
allocator routed: flat, with its extracted    setup +2.1 ps, every loaded driver annotated,
SPEF in place of the estimate (func)          the same budget misses
allocator routed: layout, scan shift          layout targets pass, 6 chains pass
SLVT, whole-block trial netlists              9.4%, 18.6%, 7.7%, 17.2%
============================================= ==========================================

The scan ports carry nothing outside shift, but their budgets don't add up:
the top gives its scan inputs 333 ps and the partitions expect theirs by
367 ps, which leaves 34 ps for a wire across the top.

The whole-block runs took the top from a trial of the larger die, after its
clock tree, with the tile placed at 0.46 and the allocator after its tree.
Its netlist named three clock delay buffers and three nets alike
(``u_alloc_clock_delay7905`` and two more), which Verilog does not allow and
Icarus refuses, so both simulations failed until the nets were renamed in a
copy. A final netlist with such a clash fails both checks.

Flat timing with propagated clocks, as the sign-off source runs it, has not
been seen on routed data yet. On the placed netlists, where one clock net
reaches several thousand registers, a session grew past 13 GB inside the
top's ``at_mean_arrival`` and was stopped. The allocator alone after its clock
tree reads its SDC in 7 s at 0.5 GB, so a routed block is expected to behave,
but the first sign-off run should be watched.
