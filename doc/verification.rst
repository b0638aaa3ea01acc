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
  sweep is started, and from the second edge of ``mbist_mode``. ``gnt_valid``
  is 0 in core reset, and no new grant starts in MBIST mode.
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
and the MBIST fail bits. It then reads pool words with indirect
auto-increment reads, four data words to a frame. Each word must hold its
swept balance, limit and floor, and every loaned count and ledger count must
be 0. With ``+pools=all`` it reads all 24 pool macros and both ledger macros
(2,304 words). Without it, it reads every word of each port that the run
used. The random traffic of those runs is kept to ports 0 to 3 of each tile,
so that read stays short. The workload run uses all 256 ports, so it reads
every word either way.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - case and checks
     - covers
   * - ``workload``
     - Uniform random traffic on all four lanes for 3,500 cycles over all 256
       ports. Prints ``grants_per_kcycle`` over cycles 500 to 3,500, and fails
       below 3,000. Reads all 2,304 pool words.
     - throughput, R5, S4, activity for power
   * - ``latency``
     - One request at a time on every lane and tile (exactly 8 cycles), then
       a stage pool emptied and one borrowed grant (exactly 9 cycles), twice.
       Prints ``grant_latency_cycles``.
     - latency, R7, S3
   * - ``passthrough``
     - ``pt_out`` checked through ``rst_n``, ``ring_rst_n`` and 1,500 cycles
       of MBIST. Prints ``pt_latency_cycles``.
     - pass-through
   * - ``mbist``
     - ``mbist_mode`` raised after traffic. STATUS is polled over the ring
       (done not before 700 cycles, and done within 1,400). The fail bits are
       read, returns are dropped and counted, a waiting request is not taken,
       and pools read as 0. A sweep and traffic follow. Prints
       ``mbist_cycles``.
     - MBIST, R8
   * - ``reset_core``
     - ``rst_n`` alone for 32 ns in mid-traffic, with a frame on the first
       ring edge after it and a request waiting from the first cycle. Returns
       of earlier grants are dropped and counted, a frame in a long reset is
       refused, and the block is configured anew. The waiting request is taken
       no sooner than 128 cycles after the sweep write.
     - resets, R3, R4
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
     - One lender taken to 31 loans and the 32nd loan refused. Loans from two
       other planes take exactly 9 cycles past the full one. Repay in plane
       order, loans split round-robin over three lenders, no loan for a
       request with an empty E2E pool, and a repay that empties the ledger
       meeting a new loan at 11 offsets. Last, after a sweep with a stage
       balance of 3 and a floor of 1, every borrowing plane in both ledger
       macros takes six loans that leave all its lenders at their floor, and a
       seventh request waits with its E2E credit refunded at every try.
     - R2, S2, S3
   * - ``return_burst``
     - All four lanes into one tile and one E2E macro. A 10-cycle burst loses
       nothing, and a 22-cycle burst loses exactly what RET_DROPS counts. The
       stage and E2E credits lost match port by port. An 8-cycle burst into
       each other tile loses nothing. In each tile, a sweep that starts while
       the queues are full leaves nothing queued to reach the fresh pools.
     - R1, S1
   * - ``stall``
     - ``gnt_ready`` held low on one lane for 800 cycles, twice, under full
       traffic. The other lanes keep granting, and nothing is lost or granted
       twice.
     - R5
   * - ``parity``
     - Bad parity on request and return lanes, CONTROL bit 1, and one return
       clipped in both its pools (RET_OVERFLOWS counts 2). Then 2, 6, 10 and
       14 overflows in the four tiles, and a sweep.
     - counters
   * - ``same_word``
     - Both halves of one E2E word and one stage word picked in adjacent
       cycles. Grant against return at 19 offsets on the two halves and at 13
       offsets on one entry. Two returns to one word and to one entry in one
       cycle, lane order on one (port, class), and a lane holding at most five
       requests behind a pending one.
     - R6

The runs are named by their plusargs, as in ``+test=borrow``. ``+seed=N``
reseeds the random choices. ``reset_both`` is meant to run with
``+verilator+rand+reset+2``, so that its first round starts from random
register contents.

Figures
-------

The sign-off command reads these figures from the runs. The table gives the
values measured on the current RTL.

======================== =============== ========== ========
figure                   run             bound      measured
======================== =============== ========== ========
``grants_per_kcycle``    workload        >= 3,000   3,430
``grant_latency_cycles`` latency         <= 10      9
``pt_latency_cycles``    passthrough     2          2
``mbist_cycles``         mbist           <= 20,000  884
======================== =============== ========== ========

``mbist_cycles`` counts from the rise of ``mbist_mode`` to the ring read of
STATUS that first shows the run done, so it is an upper bound. The workload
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
  one to act), and ``mbist_mode`` one, through the ``req_ready`` register.
- A frame for the block may be refused in reset, in a sweep, just after a
  reset, or when its header comes less than 16 cycles after the last one.
  Any other refusal is an error.
- A return reaches its pool within 64 cycles when the tile queues are not
  full.
- A loan comes from a plane that can lend at the time. When three planes can
  lend, each of them takes at least 2 of 9 loans.

Planted faults
--------------

The bench was run on copies of the RTL with one fault planted in each, and it
failed on every one of them. Some of these faults passed at first, as did
some that the sign-off command drew. They led to the same-entry cases of
``same_word``, the loans past a full lender and the all-plane case of
``borrow``, the bursts and sweeps into every tile in ``return_burst``, the
larger overflow counts in ``parity``, and the one-edge window for
``mbist_mode``.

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
     - ``req_ready`` 1 on the third edge of MBIST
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

Run time
--------

On the current RTL the twelve runs take about 76 s of processor time in all,
against the 40 s that the sign-off command aims at. The workload run takes
about 30 s of that, most of it the full pool read. The ring serves one frame
for the block at a time, about 18 ring cycles (144 ns) per pool word, and
Verilator simulates the block at about 9,000 core cycles a second. Most of
that time goes into the pool tiles' 512-slot pending table. Counter
saturation at 0xFFFF is not tested, because it needs 65,535 events on one
counter.
