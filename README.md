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

The picture shows the top after routing and fill (run R67): the four tiles
at the corners (R0, MY, MX, R180), the allocator in the centre column, and
the pass-through stations in the two vertical channels. The picture after
placement is [runs/fcc_top_place.png](runs/fcc_top_place.png).

**Status.** The design is not signed off. The allocator passes: rebuilt
with the flow at this commit, its sign-off run (R76) gives SIGNOFF PASS
with the same figures as R66 (setup +0.018 ns, hold +0.006 ns at FF). The
tile, rebuilt from its scan database with the flow at this commit (R75),
is SIGNOFF OPEN: setup -34 ps on 20 endpoints inside and -51 ps at the
``res_data`` outputs, hold -5 ps from two scan inputs, 49 slew pins at SS
(worst 395 ps), and 4 routing violations left by the ECO's detailed
route, one of them a short, which LVS reports too; its DRC, equivalence,
clocks, crossings, IR and gate-level runs pass. The previous tile runs
read -68 and -100 ps (R73) and -123 and -89 ps (R68). The top's sign-off
run (R70, built as R67 on the R60 tile) passes every check but
``levels``, which follows the tile: setup +43.9 ps, hold +13.9 ps, DRC
clean. This round (record [runs/r17_wire_model.rst](runs/r17_wire_model.rst))
found that the placement estimate read the tile's routed wires about
130 ps too kindly (-11 ps against -145 ps extracted on R72); the tile now
repairs at placement and clock tree on a signal wire fitted to the
extraction. The misses left are long single-load wires to the result
outputs and the maintenance read data. The ECO's repair has no estimate
for the nets it makes, so it cannot place repeaters (RSZ-0075); a version
with a global route under the extraction (R77) stopped on a signal 11 in
the global router and is not in the flow. Figures come from the runs
named below (records in [runs/](runs/README.rst)), made on the commits
from 28ca27a to the one that records them, except where a run names
another. The top and the own checks (R70, R71) rest on the R60 tile and
have not been run again on a later one.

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

The tile after routing and fill (run R75); after placement it is
[runs/fcc_tile_place.png](runs/fcc_tile_place.png). The allocator's (R43
build) is [runs/fcc_alloc_final.png](runs/fcc_alloc_final.png).

## Targets and results

| target | requirement | measured | where |
|---|---|---|---|
| core clock | 900 MHz (1,111 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps | allocator: setup +0.018 ns, hold +0.006 ns (R66, R76); tile: setup -0.034 ns, outputs -0.051 ns, hold -0.005 ns (R75; -0.068 ns in R73, -0.123 ns in R68); top: setup +0.044 ns, hold +0.014 ns, every mode (R70) | runs R66, R76, R75, R70 |
| sustained grants | at least 3,000 per 1,000 cycles | 3,362 | bench `+test=workload`, run R25 |
| request to grant | at most 10 cycles uncontended | 9, and 10 with a loan | bench `+test=latency`, run R25 |
| pass-through | exactly 2 cycles | 2 | every bench run |
| MBIST | March C- on 26 macros in at most 20,000 cycles | within 892 cycles on the final netlists (R71); 885 in the bench, and within 963 when started at eleven clock phases (`+test=mbist_clock`) | `check-mbist-final`, run R71; bench |
| coverage | 90% of lines and branches | 99.8% and 99.8% | run R14 |
| mutants | 26 of 30, 14 of 20 in control | every level's draw passes | runs R47, R34, R36 |
| SLVT share | at most 35% of cells | 13.4% over the block (tile 14.4%, allocator 7.6%, top 8.1%), final netlists | `check-slvt`, run R71 |
| outline | 2:1, 54% start in partitions, channels at most 12 um, die at most 84,200 um2 | tile 140.8 x 95.0 um at 0.54 (R60; 143.9 um in R49); allocator 58.8 x 90.7 um at 0.54; top 406.1 x 203.0 um (82,450 um2), plain channel 10.8 um; the layout check passes at every level (R71) | runs R60, R45, R67; `check-layout-final`, run R71 |
| cells | plan: 21,000 tile, 19,000 allocator, 11,000 top | 44,580, 16,436 and 9,858 (with the tiles' copy registers) after synthesis | runs R68, R66, R70 |
| scan | at most 48 chains of at most 600 flops | 46 chains; shift passes through every chain on the final netlists (1,849 cycles) | `check-scan-final`, run R71 |
| static IR drop | 3% (2% top, 1% each partition) | allocator passes (R66); tile 0.66% and 0.98% (R69); top passes (R70) | runs R66, R69, R70 |
| flat timing, all modes, extracted | met | setup -122.6 ps func and mbist (the tile's own paths), shift met; hold -10.4 ps fast (the tile's own scan hop), met slow; 10 budget findings | `check-flat-timing`, `check-budgets`, run R71 |
| DRC, LVS, antennas | clean | allocator clean (R66, R76); tile: DRC clean, 4 routing violations after the ECO's detailed route, one an M2 short that LVS reports too (R75; R73 had 9 with 3 shorts); top DRC, LVS and routing clean (R70) | runs R66, R76, R75, R70 |

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the sign-off command's lock, design and bench checks at each level,
the mutants, coverage, the tile's flow through global placement, `signoff run --early`
at each level, the floorplan check and its planted-fault test, the reference
model's tests, the four-state reset check with its planted fault, and the
SLVT count's planted-fault test and the flat timing script's test on
planted logs, and the product-test tables against their source. It runs
three steps at a time and passed 17 of 17 steps in a fresh clone of
2eb3b16.

`make final` builds every level to GDS and its views (the partitions side by
side, then the top),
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

- Tile (R75): setup -34 ps on 20 endpoints, -51 ps at 15 ``res_data``
  outputs, hold -5 ps from two scan inputs, 49 slew pins, and 4 routing
  violations with one short (LVS). The ECO routes every wire again; it
  needed 40 passes and about 2 h 20 min, and its repair cannot place
  repeaters on the long output wires (no estimate for new nets).
- Top (R70): every check passes but ``levels``, which follows the tile.
- Flat timing on the final data of R68 and R70 (R71) misses by the tile's
  own -123 ps of setup and -10 ps of hold, and the budgets check has 10 findings (hold at
  the allocator's ``mnt_ack`` and two tiles' ``evt_overflow[4]``, about 1 ps
  of setup at two tile outputs).
- Hand-off views (`make handoff`) were last written from the R49 tile and
  the R52 top (R58: 52 files, the manifest check and the consistency step
  pass, the check fails on a removed and an emptied view); they have not
  been written again from this round's builds. Since closure left misses,
  release 1.0 has not been made.
- A legal return burst longer than ten cycles into one tile and one E2E macro
  drops returns (design review finding S1). The integration notes bound the
  adapter's burst.

## Documents

The specification and plan are in [doc/](doc/index.rst): the design plan with
its floorplan and clocking, the interface specification, the partition
interfaces, the timing budgets, the verification plan, the test pin map and
the integration notes.
