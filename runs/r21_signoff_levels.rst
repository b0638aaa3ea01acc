R89: every level through the sign-off command
=============================================

``make signoff`` on 3be14ad stopped in the tile's ECO with no sign-off of
any level. With the flow of 6f469bb and 8fc98b5 (a failed level no longer
stops the others, the tile's ECO routes with nothing held back and in
rounds), this round takes the R88 build on through the tile's ECO,
finish, views and sign-off, builds the top on that tile, and runs the
top's sign-off and the project's own checks. It is the sequence of
``make signoff``, run stage by stage on the R88 build folder, not one
whole ``make signoff`` from an empty folder: that takes longer than a
working session here (tile synthesis to its ECO about 5 h on this
machine, the top about 1.5 h, the sign-off runs of the tile and the
top about 1 h and 1.5 h, and the own checks about 1.5 h).

The tile's ECO
--------------

The ECO stage's first round of detailed routing (R88) had left 88
violations in ``eco_round1.odb``; the second round had been stopped at
the end of R88's session. Started again from ``eco_round1.odb`` with the
stage's own settings (a copy of ``flow/eco_route.sh``, kept outside the
repository, that begins at round 2), the second round read 88, 88, 88, 87 and 87
violations after its first passes, about 5 minutes each on 15 threads,
and was stopped (R89). The violations lie where the ECO's global route
left its overflowed edges: 76 of the 88 in a spot of about 4 x 4 um at
the north end of stage macro 3's pin edge (x 106.5 to 110 um, y 84 to
88 um), a corner already crowded with the macro's clock buffer and
placement buffers, which nets of the ECO's new long-wire buffers
(``wire20121``, ``wire20187`` and others) and nets that it changed now
cross, and 11 at stage macro 1's pin edge. The route
stage had left none at that spot; restarting the router's schedule does
not clear it. The tile therefore routes its ECO in one round
(``ECO_DRT_ROUNDS`` 1), and the stage's extraction step
(``flow/eco_route.tcl`` with ``ECO_EXTRACT`` 1, as ``flow/eco_route.sh``
runs it after its last round) wrote ``eco.odb`` from round 1's database,
after ``make`` had recorded the stage's new settings; ``make`` then took
``eco.odb`` as current and ran finish and views.

Extracted, the ECO reads setup -0.513 ns (TNS -43.0 ns) at the slow
corner and hold +0.001 ns at the fast one, against -0.228 ns (TNS
-27.3 ns) and -0.010 ns on the route stage's extraction and the repair's
own estimate of -0.165 ns (R88). The finish stage's Vt swaps (1,938 for
setup, 14 for hold) took setup to -0.408 ns (TNS -18.8 ns). Two causes
were read off the databases (``route.odb`` against ``eco.odb``):

- The ECO moved five ``mnt_rdata`` result registers 41 to 80 um towards
  their output buffers, but their D drivers and QN loads stayed where
  they were: ``mnt_rdata[63]_reg`` went from (19.8, 61.8) to
  (81.9, 44.0) um, its D net from 0.8 um to 177 um, driven by an
  AO21x1 at 622 ps of slew, and its QN net from 0.4 um to 309 um. The
  register's path from ``mnt_valid`` misses by 0.513 ns, and its output
  still misses by 0.211 ns.
- Nets that the repair changed, routed again around the kept wires, run
  two to three times their half-perimeter: ``_12748_`` (79 um across)
  went from 87 to 254 um, ``net13900`` from 82 to 187 um. Over the tile,
  137 nets grew by more than 20 um, by 8,742 um in all, and the wire
  length from 544,701 to 567,879 um.

R89: the tile's sign-off run
----------------------------

On that build (excerpt ``excerpts/r89_tile_signoff.txt``): SIGNOFF FAIL,
21 checks passed; failed structure, drc and record; open routing, lvs,
slack and electrical.

- slack: setup -0.408 ns at SS, ``u_mnt.macro[0]_reg`` to
  ``gen_e2e[0].u_pool.pick_addr[0]_reg``, 161 of 10,282 endpoints, TNS
  -17.97 ns; outputs -0.211 ns at ``mnt_rdata[63]`` (16 of 138); -0.125
  ns at TT; hold met (+0.006 ns).
- electrical: 400 pins over the 320 ps slew limit at SS (worst 873 ps at
  ``place14074/A``), one over its capacitance limit (43.6 fF against
  23.04).
- routing: 88 violations; lvs: 10 shorts, those of the routing
  violations; drc: one V4 spacing marker at (107.53, 87.49) um, in the
  spot above.
- structure: an ``[[allow]]`` of ``cpl_data[9]`` and ``cpl_data[10]`` as
  unread inputs matched nothing. Since 355963e the tile reads the
  completion's plane field again (``done_plane``), so the entry was stale
  and is removed; the structure check alone then passes (same excerpt).
- record: the figures differed from R83's rows in ``runs/signoff.csv``;
  those rows now hold R89's (``scripts/record_figures.py``).
- bench 15 of 15, gatesim 24 of 24, mutants, equiv, crossings, power,
  ir, coverage and the rest passed. The run took 59 minutes on 4 cores.

R89: the top
------------

The top was built on the R89 tile's views and the R88 allocator's at
1c0dd4e (``make finish-fcc_top``, 8 threads, 97 minutes from synthesis to
GDS; excerpt ``excerpts/r89_top_stages.txt``). Global route: no overflow,
15.24% usage. Detailed routing: 4,445, 621, 488, 23, 10, 6, 6 and 0
violations after its eight passes in 40 minutes, setup +0.004 ns and hold -0.001 ns at
the fast corner extracted. Its ECO that keeps the wires (first run on the
top) changed 416 cells on 761 nets, its global route of those nets left
no overflow, and its one round of detailed routing went 2,625, 94, 30, 2,
2 and 0 in 29 minutes; extracted, setup +0.025 ns and hold +0.004 ns at the fast corner,
and +0.008 ns after the finish stage's 16 hold swaps.

Its sign-off run (excerpt ``excerpts/r89_top_signoff.txt``, 80 minutes on
10 cores, beside the project's own checks for its last 35): SIGNOFF FAIL,
26 checks passed; failed slack and record; open electrical and levels.

- slack: every item is met, setup +0.025 ns at SS (``mnt_valid`` into
  ``u_tile1``) and hold +0.008 ns at FF, in func, shift and mbist. The
  check failed only on the pending row of R83's setup miss, which nothing
  now fails under; the row is removed.
- electrical: one pin over the 320 ps slew limit at SS, ``place9774/Y``
  at 321.9 ps.
- levels: the tile's own run fails (R89); the allocator's passes (R88).
- record: power 261.2 mW and setup +0.025 ns against R83's 236.4 mW and
  -0.005 ns; ``runs/signoff.csv`` now holds R89's top figures.
- DRC deck, routing and LVS clean; IR drop 1.45% on VDD and 1.69% on VSS
  against 2%; bench 16 of 16; mutants 28 of 30 and 17 of 20 in control.

With the slack row removed and ``runs/signoff.csv`` holding R89's
figures, ``signoff run --only slack,electrical,levels,record`` (a
separate folder, same excerpt) passes slack (45 of 45) and record (4 of
4 on the figures that those checks give) and leaves electrical and levels
open.

R89: the project's own checks
-----------------------------

``make checks`` on the three levels' sign-off runs, beside the top's run
(excerpt ``excerpts/r89_checks.txt``):

- ``check-flat-timing`` fails: setup -407.8 ps (TNS -65,962 ps) in func
  and mbist at the slow corner, the four tiles' own paths, and -39.4 ps on
  the boundary, ``g_tile_feed[1].mnt_valid_q_reg`` to
  ``u_tile1/mnt_rdata[63]_reg``, the register that the tile's ECO moved;
  hold met, +9.1 ps slow and +7.0 ps fast, +13.5 ps on the boundary;
  shift met. About 15 minutes a mode and corner, two at a time.
- ``check-budgets`` fails with 8 findings: ``evt_ret_drop[2]`` of two
  tiles 37.2 and 22.7 ps short of its minimum at FF, ``sweep_busy`` of one
  2.2 ps short at SS, each in func and shift, and ``in_data[41]`` of two
  tiles at 511.0 and 490.5 ps against its 490 ps budget.
- ``check-slvt`` passes: 17.7% of the block's cells (tile 19.6%,
  allocator 7.7%, top 8.5%).
- ``check-mbist-final`` passes: 26 macros, done within 892 cycles.
- ``check-layout-final`` passes on the three levels.
- ``check-return-burst`` fails as in R87 (design review finding S1): 3,
  6, 9, 12, 21 and 24 returns dropped in bursts of 11 to 18 cycles, and
  3, 3, 3, 42 and 162 on random ports.
- ``check-scan-final`` first failed before simulating: the chain lengths
  in the product-test source were those of R60 (tile), R45 (allocator)
  and R67 (top), and every level's chains have changed since (tile 593
  and 594 flops a chain, allocator 588 and 589, top 378). The source and
  the test document's tables were written again from the stitcher's
  reports (``scripts/test_tables.py``, R89 and R88). Run again, the shift
  through all 46 chains of the final netlists passes: 1,855 cycles, no
  mismatch, 1,499 s of simulation. A first rerun was stopped by a time
  limit of 25 minutes set on the command, 1,560 cycles in.

What is open
------------

- The tile misses setup by 0.408 ns, 400 slew pins, 88 routing
  violations with 10 shorts and one DRC marker (rows ``fcc_tile:*``).
  Its ECO that keeps the wires makes timing worse than the route stage
  left it (above); a repair that does not move registers away from their
  logic, and an ECO route that does not detour the changed nets around
  the kept wires, are what the causes above call for. Neither was tried
  in this round.
- The top misses one slew pin by 1.9 ps, and levels on the tile.
- Flat timing, budgets and the return-burst check fail (above).
- No whole ``make signoff`` from an empty build folder has been run on
  this commit; the runs above are its steps on the R88 build folder.
