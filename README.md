# Burgosa-FCC

Burgosa-FCC is the fabric credit-loop controller of a chassis fabric-interface
device. It grants the ingress scheduler credit to send a cell to one of 256
egress ports in one of eight classes, only when both the end-to-end pool of the
port and class and the stage pool of the cell's fabric plane hold credit, and
takes the fabric adapter's credit returns on four lanes, one per plane. A plane
that runs dry can borrow from another plane of the same port, and the borrow
ledger sees that the lender is repaid first. It is built in ASAP7 at 900 MHz as
a top level (`fcc_top`) with four copies of the pool tile (`fcc_tile`), one
allocator (`fcc_alloc`) and 26 register-file macros, with MBIST and scan.

![fcc_top after routing](runs/fcc_top_final.png)

The picture shows the top after routing and fill (run R89, on the
current RTL's tile and allocator): the four tiles
at the corners (R0, MY, MX, R180), the allocator in the centre column, and
the pass-through stations in the two vertical channels. The picture after
placement is [runs/fcc_top_place.png](runs/fcc_top_place.png).

**Status.** The design is not signed off. Figures below come from the
runs named with them. Its figures come from the runs R89 and R90; R90
ran the flow of 223909e, and the global-route stage and the ECO have
changed since, as below. R89 is the last finished layout of the tile and the
top (the tile's ECO, finish and views and the top's whole build at
1c0dd4e, record [runs/r21_signoff_levels.rst](runs/r21_signoff_levels.rst)).
R90 rebuilt every level's stages from an empty build folder on a new
machine with the flow of 223909e: the allocator through its sign-off run,
the tile through its route stage and the first of its two ECO passes; its record is
[runs/r22_route_estimate.rst](runs/r22_route_estimate.rst). No whole
`make signoff` from an empty folder has been run on this flow.

- RTL: the defects that directed tests found at the ports are mended
  (record [runs/r18_port_defects.rst](runs/r18_port_defects.rst)), except
  design review finding S1: a four-lane return burst of more than ten
  cycles into one E2E macro drops returns (`make check-return-burst`,
  R87: 3 to 162 returns dropped in bursts of 11 to 64 cycles). Its two
  failing bench runs stay outside the bench list. The bench passes every
  run in its list.
- Allocator: SIGNOFF PASS on R90 (setup +19 ps, hold +8 ps at FF, DRC
  clean, IR drop 0.84%), the same figures as R88.
- Tile: its last finished layout, R89, is SIGNOFF FAIL: setup -0.408 ns
  at SS inside (161 endpoints) and -0.211 ns at the `mnt_rdata` outputs,
  400 pins over the slew limit, 88 routing violations with 10 shorts and
  one DRC marker. Since then the ECO moves no register, lays again the
  kept nets at the cells where its global route overflows, and runs in
  two passes, the second repairing on the first's extraction (a1339b0,
  223909e). R90's first ECO pass with these mends reads setup -0.163 ns
  extracted (TNS -17.3 ns; R89's ECO read -0.513 ns) and hold +0.000 ns at
  FF, with 290 routing violations left; its worst paths are now the
  maintenance read registers and outputs and the intake heads, not the
  pick. Its second pass, finish and views were still running when this
  was written. R90's route stage repeats R88 (-0.228 ns extracted, 2,496
  violations after seven passes), and its loss lies in the global-route
  stage: a pre-route hook of the tile, meant to raise the estimate's
  capacitance, set M2 to M5's resistance to zero (since R60), so the repair
  there timed no wire resistance; the kit's own figures also read the
  tile's setup about 0.1 ns light; and the reroute sends timing-critical
  pick nets round the crowded middle at two to three times their length.
  The hook is removed, the estimate is scaled to the tile's extraction
  and the reroute routes critical nets first, and the ECO keeps the wires
  of cells that it only swaps to another threshold-voltage flavour; none
  of these has run on the tile yet.
- Top: its last build, R89 on the R89 tile, is SIGNOFF FAIL: its own
  timing is met at every corner and mode (setup +25 ps at SS, hold +8 ps
  at FF), its DRC deck, routing and LVS are clean and IR drop is 1.69%;
  it misses one slew pin by 1.9 ps (321.9 ps against 320) and levels,
  since the tile's own run fails. The top times the tiles through their
  Liberty views, so the tile's inner misses show only in the tile's run
  and in flat timing. It has not been built on a new tile since.
- `make signoff` builds every level and runs the sign-off command on
  each; a level whose build fails is listed and the others' runs go on.
- `runs/signoff.csv` holds each level's figures from its last whole
  sign-off run: the allocator's from R90, the tile's and the top's from
  R89.

**RTL freeze** is declared at commit 7333105. Later RTL changes need a
reason from a report, a review or a failing test. The mends since
(c8407af, f7ce786, 5f471fb, e461af9) each have a failing bench check as
theirs.

**Die outline.** The outline goal in the top's limits is at most 84,200
um2, from the requirements' 54% start. The tile's shape now comes from the
top's 2:1 die (two macros in the west column, four in the north row), and
the trial floorplan meets the goal; the derivation is in the plan.

![fcc_tile after routing](runs/fcc_tile_final.png)

The tile after its ECO and fill (run R89, on the current RTL); after
placement on 02cdfa7 (R85) it is
[runs/fcc_tile_place.png](runs/fcc_tile_place.png). The allocator's (R81)
is [runs/fcc_alloc_final.png](runs/fcc_alloc_final.png).

## Targets and results

| target | requirement | measured | where |
|---|---|---|---|
| core clock | 900 MHz (1,111 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps | allocator: setup +0.019 ns, hold +0.008 ns, SIGNOFF PASS (R90); tile after its ECO: setup -0.408 ns inside (161 endpoints) and -0.211 ns at the outputs, hold +0.006 ns (R89; -0.228 ns extracted after its route stage, R88 and R90); top on that tile: setup +0.025 ns, hold +0.008 ns at FF, through the tile's views (R89) | runs R89, R90 |
| sustained grants | at least 3,000 per 1,000 cycles | 3,344 | bench `+test=workload` at 3539b9a (R81's bench) |
| request to grant | at most 10 cycles uncontended | 9, and 10 with a loan; 9 beside requests that wait for credit; one a cycle on one plane | bench `+test=latency` at 3539b9a |
| pass-through | exactly 2 cycles | 2 | every bench run |
| MBIST | March C- on 26 macros in at most 20,000 cycles | 885 in the bench at 3539b9a; within 892 cycles on the final netlists before the mends (R71) | bench; `check-mbist-final`, run R71 |
| coverage | 90% of lines and branches | 98.8% and 99.1% | CI at 355963e; CI at 02cdfa7 passed its bars |
| mutants | 26 of 30, 14 of 20 in control | top's draw 28 of 30 and 17 of 20 (R89); tile's 27 of 30 and 17 of 20 (R89); allocator's 26 of 30 and 18 of 20 (R81) | runs R89, R81 |
| SLVT share | at most 35% of cells | 17.7% over the block: tile 19.6%, allocator 7.7%, top 8.5% | `check-slvt`, run R89 |
| outline | 2:1, 54% start in partitions, channels at most 12 um, die at most 84,200 um2 | tile 145.152 x 97.2 um at 0.54 (R81, and R85 with the 8.64 um north channel and 2.16 um corridor in its core), allocator 57.888 x 123.12 um at 0.54 (R81); top 406.08 x 203.04 um (82,450 um2) with a 6.48 um plain channel (R82). The layout check last passed on the earlier outline (R71) | runs R81, R82 |
| cells | plan: 21,000 tile, 19,000 allocator, 11,000 top | tile 47,762 after synthesis (R89); allocator 23,309 (R81); top 9,849 (R89) | runs R89, R81 |
| scan | at most 48 chains of at most 600 flops | 46 chains, longest 594 flops; tile 4,745 flops on 8 chains, allocator 3,530 on 6, top 2,958 on 8; shift passes through every chain of the final netlists, 1,855 cycles | `check-scan-final`, run R89 |
| static IR drop | 3% (2% top, 1% each partition) | allocator 0.84% (R90), tile 0.67% (R89), top 1.69% (R89) | runs R89, R90 |
| flat timing, all modes, extracted | met | setup -407.8 ps in func and mbist at SS (the tiles' own paths) and -39.4 ps on the boundary (into a tile's moved mnt_rdata register); hold met, +7.0 ps at FF and +13.5 ps on the boundary; shift met; budgets 8 findings | `check-flat-timing`, `check-budgets`, run R89 |
| DRC, LVS, antennas | clean | allocator clean (R90); tile after its ECO: 88 routing violations, 10 LVS shorts and 1 V4 spacing marker of the kit's deck, most at stage macro 3's pin edge (R89); top: DRC deck, routing and LVS clean (R89) | runs R88, R89 |

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the sign-off command's lock, design and bench checks at each level,
the mutants, coverage, the tile's flow through global placement, `signoff run --early`
at each level, the floorplan check and its planted-fault test, the reference
model's tests, the four-state reset check with its planted fault, and the
SLVT count's planted-fault test and the flat timing script's test on
planted logs, and the product-test tables against their source. It runs
three steps at a time. It passed 18 of 18 steps in fresh clones of
223909e and of 3fdc9c6, in about 18 and 17 minutes, beside the R90 runs.

`make final` builds every level to GDS and its views (the partitions side by
side, then the top),
`make signoff` rebuilds everything from an empty build folder and runs the
sign-off command on each level and then the project's own checks; a
level whose build fails is named in `build/signoff/failed` and the other
levels' sign-off runs go on, `make
model` runs the Murphi protocol models, and `make help` lists the stages. A
stage is redone when the content of its inputs changes.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with its SystemVerilog front end, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, Python 3 with pytest, and rumur for `make model`.

## What is open

`signoff/pending` lists every open item with its figure. In short:

- Tile closure (rows `fcc_tile:*` and `tile_eco`): the last finished
  layout, R89, misses setup by 0.408 ns inside and 0.211 ns at the
  outputs, with 400 slew pins and 88 routing violations; its ECO made the
  route stage's -0.228 ns worse by moving five `mnt_rdata` registers away
  from their logic and by routing its changed nets around the kept wires.
  The flow of 223909e no longer moves registers in the ECO, lays again
  the kept nets where the ECO's global route overflows, and repairs in a
  second pass on the first pass's extraction; R90's first pass with these
  mends reads -0.163 ns extracted with 290 routing violations (R89: 88),
  its second pass had not ended when this was written, and the rip-up,
  which chooses nets by their pins' span, laid 867 kept nets again. The route stage's own loss (R90):
  its resistance-aware reroute routes critical pick nets at two to three
  times their length (`net10975`: 77 um apart, 202 um routed, 41 fF
  extracted), the estimate on which the repair before detailed routing
  works had no M2 to M5 resistance (the pre-route hook's `set_layer_rc
  -capacitance` zeroed it), and the kit's figures read the tile's setup
  106 ps light on average over its 500 worst endpoints (1.2 times their
  wire capacitance extracted). The flow now has the hook removed, both
  figures scaled by 1.2, the critical nets first in the reroute, and an
  ECO that keeps the wires of flavour swaps; none of this has run through
  the tile's route stage.
- Top (R89, rows `fcc_top:*`): one slew pin at 321.9 ps against 320 ps
  at SS, and levels, since the tile's own run fails.
- Own checks (`make checks` on R89): SLVT share, MBIST on the final
  netlists and the layout check pass; flat timing fails on the tiles'
  setup (-407.8 ps) and one boundary path (-39.4 ps, into the moved
  `mnt_rdata[63]` register), the budgets check has 8 findings, and the
  return-burst check fails as below. The scan shift through all 46
  chains of the final netlists passes once the product-test tables hold
  R89's chain lengths.
- A four-lane return burst longer than ten cycles into one tile and one
  E2E macro drops returns, and their credit is lost until the next sweep
  (design review finding S1; `make check-return-burst`, R87: 3 to 24
  returns in bursts of 11 to 18 cycles on fixed ports, and 3, 42 and 162
  in bursts of 11, 24 and 64 cycles on random ones). It is not mended.
  Each 1R1W E2E macro applies one update a cycle, the return lanes are
  valid-only, and any lossless scheme must hold the waiting credit of
  each E2E entry, about 2,000 bits at the least, where the tile has room
  for 655 more flops under the scan limit and the macro words have no
  free field to hold it; the design review's row S1 gives the
  arithmetic. Until a mend is found, the integration notes bound the
  adapter's burst at ten cycles.
- Scripts kept in the tree outside the build and CI:
  `flow/eco_pass.tcl`, the ECO stage that passed a routed database on
  unchanged, last used by the Makefile at e192a59;
  `scripts/drt_more.tcl`, the probe of run R85c, at 89b9d7c; and
  `flow/retired/eco_move_registers.tcl`, the ECO's move of output
  registers, which runs as part of `flow/eco_repair.tcl` at 9e64b20
  (R89's tile ECO ran it at 1c0dd4e).
- Hand-off views (`make handoff`) were last written from the R49 tile and
  the R52 top (R58); since closure left misses, release 1.0 has not been
  made.
- Weaknesses seen this round and not mended: the bench's twelve runs take
  42 to 46 s of wall time against the 40 s that the sign-off command
  recommends (CI and the sign-off bench at e461af9); a failed loan's E2E refund can
  still count a second clip after a return filled the pool.

## Documents

The specification and plan are in [doc/](doc/index.rst): the design plan with
its floorplan and clocking, the interface specification, the partition
interfaces, the timing budgets, the verification plan, the test pin map and
the integration notes.
