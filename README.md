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

The picture shows the top after routing and fill (run R33): the four tiles
at the corners (R0, MY, MX, R180), the allocator in the centre column, and
the pass-through stations in the two vertical channels. The picture after
placement is [runs/fcc_top_place.png](runs/fcc_top_place.png).

**Status.** The design is not signed off. The last round (runs R38 to R44,
[record](runs/r12_outline.rst)) moved both partitions to the 54% start and
the die to the outline goal: the tile is 143.856 by 95.04 um at 0.539, and
the top's floorplan on it is 406.08 by 203.04 um (82,450 um2 against at most
84,200, trial floorplan on the R38 tile). This round (runs R45 to R48,
[record](runs/r13_routing.rst)) found why the tile's detailed routing had
stalled: short of free rows, the global placer had packed the middle of the
tile to a target density of 0.97. With the corner over the west column
open to cells and no placement padding, the tile's detailed routing
converged to one violation in 86 minutes (R46). Its routed database reads
-111 ps of setup and 261 slew misses at extraction, against -16 ps and none
at global route, and its ECO (R48) stopped in the incremental global route
of the repaired nets (GRT-0232), so the tile has no final database on the new outline and the top has
not been built on it. A trial route stage of the top on the new outline
routed with no violation in 31 minutes. The flow's repair margins are now
read in ps at every stage (they had meant almost nothing before R45), and
the allocator, rebuilt with them, signs off again: SIGNOFF PASS (R47:
setup +0.018 ns, hold +0.006 ns at FF). The tile's and the top's last whole
runs are on the earlier outline (tile R34, top R36 and R37), and their
misses stand in `signoff/pending`. Figures come from the runs named below
(records in [runs/](runs/README.rst)), made on the commits from 28ca27a to
the one that records them, except where a run names another.

**RTL freeze** is declared at commit 7333105. The last changes were the
tile intake's winner register (the tile missed setup by 125 ps through the
slot lookup, run R20), synthesis keeping the RTL's state encoding, and two
unreachable arms that had been coverage exclusions. Later RTL changes need
a reason from a report, a review or a failing test.

**Die outline.** The outline goal in the top's limits is at most 84,200
um2, from the requirements' 54% start. The tile's shape now comes from the
top's 2:1 die (two macros in the west column, four in the north row), and
the trial floorplan meets the goal; the derivation is in the plan.

![fcc_tile after routing](runs/fcc_tile_final.png)

The tile after routing and fill on the earlier outline (run R32). The allocator's (R43 build) is
[runs/fcc_alloc_final.png](runs/fcc_alloc_final.png).

## Targets and results

| target | requirement | measured | where |
|---|---|---|---|
| core clock | 900 MHz (1,111 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps | allocator: setup +0.018 ns, hold +0.006 ns (R47); tile: setup -0.042 ns, outputs -0.022 ns, hold -0.007 ns at FF (R34, earlier outline); top: hold -0.007 ns, shift setup -0.242 ns (R36, earlier outline) | runs R47, R34, R36 |
| sustained grants | at least 3,000 per 1,000 cycles | 3,362 | bench `+test=workload`, run R25 |
| request to grant | at most 10 cycles uncontended | 9, and 10 with a loan | bench `+test=latency`, run R25 |
| pass-through | exactly 2 cycles | 2 | every bench run |
| MBIST | March C- on 26 macros in at most 20,000 cycles | within 892 cycles on the final netlists of the earlier outline (R36); 885 in the bench, and within 963 when started at eleven clock phases (`+test=mbist_clock`) | `check-mbist-final`, run R36; bench |
| coverage | 90% of lines and branches | 99.8% and 99.8% | run R14 |
| mutants | 26 of 30, 14 of 20 in control | every level's draw passes | runs R47, R34, R36 |
| SLVT share | at most 35% of cells | 17.2% over the block (tile 18.6%, allocator 7.7%, top 9.4%), placed and trial databases | `check-slvt` |
| outline | 2:1, 54% start in partitions, channels at most 12 um, die at most 84,200 um2 | tile 143.9 x 95.0 um at 0.539; allocator 58.8 x 90.7 um at 0.54; top 406.1 x 203.0 um (82,450 um2), plain channel 10.8 um, in a trial floorplan (not built) | runs R38, R31, R38 trial |
| cells | plan: 21,000 tile, 19,000 allocator, 11,000 top | 45,664, 16,436 and 9,858 (with the tiles' copy registers) after synthesis | runs R32, R31, R38 trial |
| scan | at most 48 chains of at most 600 flops | 46 chains, longest 592; shift passes through every chain on the final netlists | `check-scan-final`, run R36 |
| static IR drop | 3% (2% top, 1% each partition) | allocator passes (R47); tile 1.17% VDD, 1.36% VSS (R34); top VDD within 2%, VSS 2.008% (R36) | runs R47, R34, R36 |
| flat timing, all modes, extracted | met | setup -138.8 ps func, -94.9 ps mbist, -397.5 ps shift at the slow corner; hold -18.4 ps slow, -7.1 ps fast | `check-flat-timing`, run R36 |
| DRC, LVS, antennas | clean | clean at every level (sign-off) | runs R47, R34, R36 |

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the sign-off command's lock, design and bench checks at each level,
the mutants, coverage, the tile's flow through global placement, `signoff run --early`
at each level, the floorplan check and its planted-fault test, the reference
model's tests, the four-state reset check with its planted fault, and the
SLVT count's planted-fault test and the flat timing script's test on
planted logs, and the product-test tables against their source. It runs
three steps at a time and passed 17 of 17 steps in a fresh clone of
d790140.

`make final` builds every level to GDS and its views (partitions first),
`make signoff` rebuilds everything from an empty build folder and runs the
sign-off command on each level and then the project's own checks, `make
model` runs the Murphi protocol models, and `make help` lists the stages. A
stage is redone when the content of its inputs changes.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with its SystemVerilog front end, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, Python 3 with pytest, and rumur for `make model`.

## What is open

`signoff/pending` lists every open item with its figure. In short:

- The tile's detailed routing on the new outline converges (R46), but its
  routed database misses setup by 111 ps and slew on 261 pins at
  extraction, and its ECO stopped in global routing (R48), so neither the
  tile nor the top has a final database on the new outline. Their
  misses on the earlier outline (tile R34: setup 42 ps, outputs 22 ps, hold
  7 ps, slew, clock slew at TT, drop 1.17% and 1.36%; top R36: hold 7 ps,
  shift setup, slew on the pass-through inputs, unbuffered ports, VSS drop
  2.008%) have fixes in this commit that no build has checked yet.
- Flat timing and the budgets check have not run on the new outline. On
  the R36 data with this commit's constraints, shift setup passes, the
  budget findings fall from 31 to 7, and func setup still misses by 139 ps
  on the cfg wires that the new copy registers replace.
- Hand-off views (`make handoff`) and the product-test tables from one
  source are in place, but they have not run on release data, and release
  1.0 has not been made.
- A legal return burst longer than ten cycles into one tile and one E2E macro
  drops returns (design review finding S1). The integration notes bound the
  adapter's burst.

## Documents

The specification and plan are in [doc/](doc/index.rst): the design plan with
its floorplan and clocking, the interface specification, the partition
interfaces, the timing budgets, the verification plan, the test pin map and
the integration notes.
