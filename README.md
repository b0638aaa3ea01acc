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

The picture shows the top after routing and fill (run R83, on the mended
RTL and the tile after its ECO): the four tiles
at the corners (R0, MY, MX, R180), the allocator in the centre column, and
the pass-through stations in the two vertical channels. The picture after
placement is [runs/fcc_top_place.png](runs/fcc_top_place.png).

**Status.** The design is not signed off. Figures below come from the
runs named with them; R88 is the build of 6f469bb and 8fc98b5 from an
empty build folder, and its record is
[runs/r20_signoff_flow.rst](runs/r20_signoff_flow.rst).

- RTL: the defects that directed tests found at the ports are mended
  (record [runs/r18_port_defects.rst](runs/r18_port_defects.rst)), except
  design review finding S1: a four-lane return burst of more than ten
  cycles into one E2E macro drops returns (`make check-return-burst`,
  R87: 3 to 162 returns dropped in bursts of 11 to 64 cycles). Its two
  failing bench runs stay outside the bench list. The bench passes every
  run in its list.
- Allocator: SIGNOFF PASS on R88 (setup +19 ps, hold +8 ps at FF, DRC
  clean, IR drop 0.84%).
- Tile: the current RTL's tile goes through its route stage (R88: no
  global-route overflow, 2,496 detailed-routing violations after its
  seven passes, setup -0.228 ns extracted). Its ECO had stopped in its
  global route, the stop of `make signoff` on 3be14ad; started again with
  that mended, its first round of detailed routing restarted once past a
  pin without an access point and left 88 violations, and the run was
  stopped in its second round (R88). So the tile has no routed layout of
  the current RTL past its ECO, and no sign-off run of it.
- Top: not built on the current tile. Its last layout (R83) was built on
  the tile of 5a5af4d's RTL, which lacks the mend of the failed-loan
  retry, and is SIGNOFF FAIL at setup -5 ps on one request input, one
  slew pin and levels; its DRC deck is clean, hold is met and IR is 1.68%.
- `make signoff` builds every level and runs the sign-off command on
  each; a level whose build fails is listed and the others' runs go on.
  A whole run of it on this commit has not been made.
- `runs/signoff.csv` holds each level's figures from its last whole
  sign-off run: the allocator's from R88, the tile's and the top's from
  R83, on 5a5af4d's RTL.

**RTL freeze** is declared at commit 7333105. Later RTL changes need a
reason from a report, a review or a failing test. The mends since
(c8407af, f7ce786, 5f471fb, e461af9) each have a failing bench check as
theirs.

**Die outline.** The outline goal in the top's limits is at most 84,200
um2, from the requirements' 54% start. The tile's shape now comes from the
top's 2:1 die (two macros in the west column, four in the north row), and
the trial floorplan meets the goal; the derivation is in the plan.

![fcc_tile after routing](runs/fcc_tile_final.png)

The tile after its ECO and fill (run R83, on 5a5af4d's RTL); after
placement on 02cdfa7 (R85) it is
[runs/fcc_tile_place.png](runs/fcc_tile_place.png). The allocator's (R81)
is [runs/fcc_alloc_final.png](runs/fcc_alloc_final.png).

## Targets and results

| target | requirement | measured | where |
|---|---|---|---|
| core clock | 900 MHz (1,111 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps | allocator: setup +0.019 ns, hold +0.008 ns, SIGNOFF PASS (R88); on 5a5af4d's RTL, tile after its ECO: setup -0.051 ns at the outputs, -0.031 ns inside, hold -0.010 ns at FF (R83); top on that tile: setup -0.005 ns, hold met (R83). Tile of the current RTL after its route stage: setup -0.228 ns, hold -0.010 ns extracted; its ECO's repair reaches -0.165 ns on that extraction (R88) | runs R88, R83 |
| sustained grants | at least 3,000 per 1,000 cycles | 3,344 | bench `+test=workload` at 3539b9a (R81's bench) |
| request to grant | at most 10 cycles uncontended | 9, and 10 with a loan; 9 beside requests that wait for credit; one a cycle on one plane | bench `+test=latency` at 3539b9a |
| pass-through | exactly 2 cycles | 2 | every bench run |
| MBIST | March C- on 26 macros in at most 20,000 cycles | 885 in the bench at 3539b9a; within 892 cycles on the final netlists before the mends (R71) | bench; `check-mbist-final`, run R71 |
| coverage | 90% of lines and branches | 98.8% and 99.1% | CI at 355963e; CI at 02cdfa7 passed its bars |
| mutants | 26 of 30, 14 of 20 in control | top's draw 28 of 30 and 17 of 20; allocator's 26 of 30 and 18 of 20 (R81) | CI at 355963e, run R81 |
| SLVT share | at most 35% of cells | 13.4% over the block on the final netlists before the mends; tile 16.4% after its R85 placement | `check-slvt`, run R71; R85 |
| outline | 2:1, 54% start in partitions, channels at most 12 um, die at most 84,200 um2 | tile 145.152 x 97.2 um at 0.54 (R81, and R85 with the 8.64 um north channel and 2.16 um corridor in its core), allocator 57.888 x 123.12 um at 0.54 (R81); top 406.08 x 203.04 um (82,450 um2) with a 6.48 um plain channel (R82). The layout check last passed on the earlier outline (R71) | runs R81, R82 |
| cells | plan: 21,000 tile, 19,000 allocator, 11,000 top | tile 47,768 after synthesis at 02cdfa7 with its area script (R85), 46,471 on 5a5af4d's RTL; allocator 23,309 (R81); top 9,858 before the mends (R70) | runs R85, R81, R70 |
| scan | at most 48 chains of at most 600 flops | 46 chains; tile 4,745 flops on 8 chains and allocator 3,530 on 6 (R87); shift passed through every chain before the mends (R71) | runs R87, R71 |
| static IR drop | 3% (2% top, 1% each partition) | allocator 0.84% (R88), tile 0.73% and top 1.68% on 5a5af4d's RTL (R83) | runs R88, R83 |
| flat timing, all modes, extracted | met | on the R82 build (tile without its ECO): setup -111.5 ps and hold -3.8 ps inside the tiles, boundary paths +50.7 ps of setup and +18.5 ps of hold; budgets 8 findings, the ``mbist_mode`` pins within budget (R83b). Not yet run on the R83 tile | `check-flat-timing`, `check-budgets`, run R83b |
| DRC, LVS, antennas | clean | allocator clean (R88); on 5a5af4d's RTL, tile after its ECO: kit deck clean, 4 routing violations and 1 LVS short; top: DRC deck, routing and LVS clean (R83) | runs R88, R83 |

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the sign-off command's lock, design and bench checks at each level,
the mutants, coverage, the tile's flow through global placement, `signoff run --early`
at each level, the floorplan check and its planted-fault test, the reference
model's tests, the four-state reset check with its planted fault, and the
SLVT count's planted-fault test and the flat timing script's test on
planted logs, and the product-test tables against their source. It runs
three steps at a time. It passed 17 of 17 steps in a fresh clone of
313ebd6; its eighteenth step, `eco-route-test` (the ECO routing driver's
restarts and rounds on a stand-in for openroad), was added since.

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

- Layout of the current RTL: the tile has not gone through its ECO, and
  the top has not been built on it. The tile's route stage ends with no
  global-route overflow and 2,496 detailed-routing violations after its
  seven passes (R88), most of them in a band under the north row's two
  western macros (R87). Its ECO repairs 1,412 cells and routes the 3,409
  nets on them around the kept wires, in rounds of detailed routing
  (`flow/eco_route.sh`); on the tile its first round left 88 violations,
  and the later rounds have not yet run to their end (R88). The tile's middle has no routing room to
  spare: its global route overflows with more than a fifth of M2 to M4
  held back (R85b), and its outline follows from its netlist at the
  required 54% start.
- The top's ECO that keeps its wires (`flow/eco_keep.tcl` with one round
  of `flow/eco_route.sh`) has not yet run on the top.
- Tile and top on 5a5af4d's RTL (R83): the rows of `signoff/pending`. The
  tile misses setup at the ``res_data`` outputs (-51 ps) and inside (-31
  ps), hold at FF on a scan input (-10 ps), 129 slew pins, 4 routing
  violations and one LVS short; the top misses setup by 5 ps on one
  request input and one slew pin, and levels. A pre-CTS hook of the tile
  now moves the result registers towards their ports from placement on.
- Flat timing and the budgets check have run only on the R82 build.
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
  unchanged, last used by the Makefile at e192a59, and
  `scripts/drt_more.tcl`, the probe of run R85c, at 89b9d7c.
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
