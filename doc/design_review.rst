Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets, and reported the faults that they could
show, each with a failing case. The plan was fixed before the RTL was written.
Later changes to the architecture were reviewed the same way, and those cases
are S1 to S4.

The budgets that held under review are the tile and allocator areas at 54%
utilization, the pool read-modify-write at SS, the pins on every edge, the
pass-through bus, the scan capacity and the March C- cycle count. Their
arithmetic is in *Burgosa-FCC design plan*. The area budgets rested on cell
counts that synthesis later exceeded (45,664 cells in the tile against
21,000, runs R1 and R32), and the plan's outline is now derived from the
synthesized netlists.

The bench runs named below pass on the RTL in the whole sign-off run of
every level (R31, R34, R37), and at gate level on the synthesized and final
netlists in the same runs. The reference model's case files and tests run in
CI. The Murphi protocol models run with ``make model``, which is not part of
CI or of a numbered run.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 38 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - All four lanes return credit to ports of one tile in classes 0 to 3.
       Every return needs the same E2E macro, which applies one a cycle, so
       the queues fill within a few cycles and later returns are lost.
       Stopping picks cannot slow a valid-only lane.
     - serious
     - The specification states the apply rate (two returns a cycle per tile,
       one when they share class[2]) and the burst that the queues cover.
       Picks stop while a queue holds 6 or more, and a return that finds its
       queue full is dropped and counted in RET_DROPS. The integration notes
       give the adapter the bound. A lossless accumulator per entry was not
       taken, because it costs about 3,000 flops a tile and passes the scan
       capacity, while a tile's long-run return rate is bounded by its own
       grant rate.
     - ``+test=return_burst``, model case ``return_burst``
   * - R2
     - The 32nd loan from plane 1 to plane 0 of one port wraps the 5-bit
       ledger count. Repayment stops early and plane 1 stays 32 credits
       short.
     - serious
     - A loan also needs the lender's loaned count below 31, which bounds
       every ledger count.
     - ``+test=borrow``, model case ``borrow_bound``
   * - R3
     - The sweep copied registers that the same reset clears, so values
       written over the ring after power-up never reached the pools. A core
       reset in mid-traffic let late returns of old grants land on fresh
       balances.
     - serious
     - Configuration registers reset to stated defaults and the sweep is a
       register command. Until it ends, ``req_ready`` stays low and returns
       are dropped and counted. Software drains the adapter before the
       sweep.
     - ``+test=reset_core``
   * - R4
     - After ``rst_n`` alone the core sees a toggle change and repeats the
       last ring access. After ``ring_rst_n`` alone the core executes an
       access that was never sent.
     - serious
     - Each reset, synchronized into the other clock, clears the handshake
       flops on both sides. Frames for the block are refused while the core
       is in reset or sweeping. The minimum reset length covers both clocks.
     - ``+test=reset_ring``, ``+test=reset_both``, ``+test=reset_core``
   * - R5
     - With ``gnt_ready`` low, the tile keeps picking for that plane. The
       second result finds the one-entry grant slot full after both pools
       were charged, and the grant is lost with its two credits. One slot
       also caps a single-plane tile at 0.25 grants a cycle.
     - serious
     - Each (tile, plane) grant slot is a four-entry FIFO. The tile holds a
       credit for each entry and picks only requests whose plane has one.
     - ``+test=stall``, ``+test=workload``
   * - R6
     - Classes 0 and 1 of port 5 share an E2E word. With forwarding by
       entry, two picks in adjacent cycles read the old word for the second
       one, and class 0 gains a credit.
     - serious
     - Forwarding compares word addresses and forwards the whole word. Each
       write masks the field that it changes.
     - ``+test=same_word``, and the fault ``pipe_no_forward`` of
       ``make model``
   * - R7
     - A borrowed grant took 11 cycles, and the 10-cycle limit holds for
       every uncontended grant.
     - serious
     - The tile reads the lender in the cycle after the empty read, ahead of
       other work on that macro. A borrowed grant takes 10 cycles.
     - ``+test=latency`` (``grant_latency_cycles`` 10 in R31, R34 and
       R36)
   * - R8
     - After MBIST every limit and balance reads zero, so nothing is granted
       again and every return is clipped.
     - moderate
     - While ``mbist_mode`` is 1, ``req_ready`` is low, picks stop and
       returns are dropped and counted. The test sequence reads the fail
       bits and then sweeps.
     - ``+test=mbist``
   * - R9
     - The six tile macros do not fit as columns on the outer edge. Two
       128x64 macros stacked are 67.2 um against a 66 um tile, three columns
       are needed, and the logic behind the inner ones has no way out below
       M5.
     - moderate
     - One column (a 128x64 over a 64x64) on the west edge and four macros
       upright along the north edge, each pin edge facing a logic strip that
       opens toward the tile's centre. From R15 to R33 E2E macro 1 stood at
       the top of the west column, and the floorplan of R38 returns it to the
       north row.
     - floorplan check in CI on the tile's global placement, final layout
       check on the routed tile (R36, old arrangement), placement picture
       (R32). Not yet run on the R38 arrangement.
   * - R10
     - The plain channel between the north and south tiles came to 13 um
       against the 12 um allowed.
     - moderate
     - The top's height is two tile heights and the 12 um channel, rounded
       down to a multiple of 2.16 um, and the tile's shape is derived from
       that rule. The channel was 10.78 um on the old outline (R36) and is
       10.8 um on the new one (R38 trial, a floorplan of the top on the R38
       tile).
     - final layout check (``make check-layout-final``) on the routed top,
       R36. The floorplan check in CI runs on the tile only, and the top on
       the new outline has only the R38 trial floorplan so far.
   * - R11
     - The ring ports had 3.0 ns in shift mode, while the requirement gives
       the ring 3.2 ns in every mode.
     - moderate
     - The top's sign-off limits keep 3.2 ns on ``ring_in`` and ``ring_out``
       in shift.
     - ``signoff run --early`` on the top's netlist in CI, and the whole runs
       R36 and R37, where shift setup misses only on ``rst_n``. Hold on
       ``ring_in`` misses by 7 ps at FF in every mode and stands open.

Review of the later changes
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 38 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A legal burst of returns, all four lanes into one tile and one E2E
       macro for longer than the queues cover, overflows them and the
       dropped credits are lost.
     - serious, open
     - No fix within the required macros and scan limits. Each 1R1W E2E
       macro makes one word update a cycle, so in such a burst at least
       three returns a cycle must wait, and a burst may last as long as the
       macro has credit out (up to 256 entries times E2E_BALANCE). Any
       lossless scheme must hold the credit that waits, entry by entry.
       With two lanes into each E2E macro, the waiting entries grow by one
       a cycle until about half of the tile's 512 entries wait, each with
       an amount of 1 to 63 that the adapter picks, so no scheme holds them
       in under about 2,000 bits, and with the largest amount applied first
       a count for each entry needs 11 bits (about 5,600 flops). The tile
       has room for 655 more flops (9 chains of 600 against its 4,745 in
       R87, with the allocator's 6 chains and the top's 5 at the least),
       1,327 with its present queues, and the die 2% more area under its
       outline goal (R83). The macro words carry no free field except 11
       unused bits of each stage word's loaned count, and those are indexed
       by plane and port, where one plane's returns to one port can be in
       eight classes. The requirements bound each return queue at 2 to 8
       entries. Holding back grants until the credit out of a macro fits
       the queues (about 46 credits) would cut a tile's credit in flight
       from 8,192 at the default E2E balance of 16 to 92, and with it throughput
       whenever the fabric's round trip exceeds about 120 cycles. We keep
       RET_QUEUE_DEPTH (8) queues with drop and count, and the
       specification bounds the adapter's burst at ten cycles of all four
       lanes into one macro.
     - ``+test=return_burst``, model case ``return_burst``, and the runs
       ``return_burst_long`` and ``return_burst_swept`` outside the bench
       list, which fail. The finding stays among the open items.
   * - S2
     - A repay that empties the ledger of (plane k, port p) and a new borrow
       for the same pair are in flight together. The clear of the owes bit
       lands after the set, so the bit reads 0 while a credit is owed, the
       next return bypasses the lender and the lender stays one credit
       short.
     - serious
     - Only the allocator sets and clears owes bits, and it sends the
       updates in ledger order. A borrow is recorded before its grant can
       leave the block, so a return caused by that grant always finds the
       bit set.
     - ledger protocol model (``make model``, fault
       ``msgs_repay_owes_late``), ``+test=borrow``, model case
       ``repay_reborrow``
   * - S3
     - The lender is picked round-robin among the other three planes. When
       that plane is at its floor or at 31 loans, the loan fails, the
       request waits for another pick, and a grant that another plane could
       have lent misses the 10-cycle limit.
     - serious
     - The tile keeps a can-lend bit per (plane, port), updated on every
       stage write, and picks round-robin only among planes whose bit is
       set. An uncontended borrowed grant takes 10 cycles.
     - ``+test=borrow``, ``+test=latency``, and the fault
       ``pipe_trust_can_lend`` of ``make model``
   * - S4
     - A pick takes a grant-slot credit, and a pick that ends without a
       grant never gave it back. After four failed picks on one plane the
       tile stops picking that plane for good.
     - serious
     - Every completion with ``granted`` 0 returns the credit to the tile.
     - ``+test=borrow``, ``+test=workload``
