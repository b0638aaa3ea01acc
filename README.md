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

**Status.** The design is not signed off. The allocator is: its whole
sign-off run ends in SIGNOFF PASS (run R31, the same figures as R25). The
tile is rebuilt with register names that match the RTL and a repair at
global route, and routed to GDS with no violation after one net was routed
again in the ECO stage (run R32). Its whole sign-off run (R34) passes 22
checks, DRC, LVS, the RTL check and mutants among them, and misses setup by
42 ps at SS, its output budget by 22 ps, hold by 7 ps at FF, slew on 2
pins, one unbuffered scan port, clock slew on 13 pins at TT and its 1% drop
(1.17% and 1.36%). The top was routed to GDS on the earlier tile (run R28)
and has no whole sign-off run. Figures come from the runs named below
(records in [runs/](runs/README.rst)), made on the commits from 7592a92 to
the one that records them, except where a run names another.

**RTL freeze** is declared at commit 7333105. The last changes were the
tile intake's winner register (the tile missed setup by 125 ps through the
slot lookup, run R20), synthesis keeping the RTL's state encoding, and two
unreachable arms that had been coverage exclusions. Later RTL changes need
a reason from a report, a review or a failing test.

**Die outline.** At the freeze the die was declared as 449.28 um by 224.64
um (die_area_um2 = 100,926), two tile heights of 105.84 um and the plain
channel, twice as wide as high. Synthesis with unwidened memories (R29)
gave the tile 2% more cells, and the flow's floorplan, which sizes the tile
from its cell area at 0.46, took it one row step taller to 108.0 um, so the
top now comes out at 457.92 by 228.96 um (104,845 um2). Holding the tile at
105.84 um and letting it grow in width would bring back the declared
outline, and that is open.

![fcc_tile after routing](runs/fcc_tile_final.png)

The tile after routing and fill (run R32). The allocator's is
[runs/fcc_alloc_final.png](runs/fcc_alloc_final.png).

## Targets and results

| target | requirement | measured | where |
|---|---|---|---|
| core clock | 900 MHz (1,111 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps | allocator: setup +0.003 ns, hold +0.000 ns (sign-off); tile: setup -0.042 ns, outputs -0.022 ns, hold -0.007 ns at FF (sign-off); top: routed on the earlier tile, not checked by sign-off (R28) | runs R31, R34, R28 |
| sustained grants | at least 3,000 per 1,000 cycles | 3,362 | bench `+test=workload`, run R25 |
| request to grant | at most 10 cycles uncontended | 9, and 10 with a loan | bench `+test=latency`, run R25 |
| pass-through | exactly 2 cycles | 2 | every bench run |
| MBIST | March C- on 26 macros in at most 20,000 cycles | within 884 cycles (poll bound); 774 in the four-state run; 892 on the placed netlists | bench `+test=mbist`, `make xcheck`, `check-mbist-final` |
| coverage | 90% of lines and branches | 99.8% and 99.8% | run R14 |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20 (R24); tile and allocator pass (R34, R31) | runs R24, R31, R34 |
| SLVT share | at most 35% of cells | 17.2% over the block (tile 18.6%, allocator 7.7%, top 9.4%), placed and trial databases | `check-slvt` |
| outline | 2:1, 54% start in partitions, channels at most 12 um | tile 154.2 x 108.0 um at 0.46 (open), 0.472 after routing; allocator 58.8 x 90.7 um at 0.54; top 457.9 x 229.0 um in its floorplan on the new tile | runs R31, R32, R33 |
| cells | plan: 21,000 tile, 19,000 allocator, 11,000 top | 45,670, 16,436 and about 10,350 after synthesis | runs R31, R32 |
| scan | at most 48 chains of at most 600 flops | 46 chains; the tile's 8 of 591 and 592 flops (R32); shift passes on the routed allocator and a trial top | `check-scan-final` |
| static IR drop | 3% (2% top, 1% each partition) | allocator passes (sign-off, R31); tile 1.17% VDD, 1.36% VSS (sign-off, R34); top 1.87% and 1.76% in the flow's estimate on an earlier grid (R18) | runs R18, R31, R34 |
| flat timing, all modes, extracted | met | not run on final data | |
| DRC, LVS, antennas | clean | allocator and tile clean (R31, R34); top not yet checked by sign-off | runs R31, R34 |

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the sign-off command's lock, design and bench checks at each level,
the mutants, coverage, the tile's flow through global placement, `signoff run --early`
at each level, the floorplan check and its planted-fault test, the reference
model's tests, the four-state reset check with its planted fault, and the
SLVT count's planted-fault test. It runs three steps at a time and took 22
minutes in a fresh clone.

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

- The top has no routed database on the new tile and no whole sign-off
  run. On the earlier tile its flow timing missed hold by 26 ps
  (pass-through bus pins into the west station, run R28).
- The tile misses setup by 42 ps at SS (146 endpoints, the pick's slot to
  plane path), its output budget by 22 ps (mnt_rdata), hold by 7 ps at FF,
  max slew on 2 pins and clock slew on 13, and its drop reads 1.17% and
  1.36% against 1% at the north-row stage macros (run R34). `scan_in[2]`
  meets its chain's head flop with no buffer, since the ports are buffered
  before the chains are stitched.
- The die outline is 457.92 by 228.96 um against the 449.28 by 224.64 um
  declared at the freeze, since the tile grew one row step (see above).
- The tile starts at 0.46 utilization against the 54% of the requirements,
  because at 0.54 its global route overflowed on every layer (run R10).
- A timing repair after detailed routing routes every wire again, so only
  the allocator takes it. The tile and the top route again only the nets
  that the router left in violation.
- Mutants: the top's draw catches 30 of 30 and 19 of 20 (run R24), and the
  tile's and the allocator's pass (runs R34, R31). The top's survivor is
  argued in the verification plan.
- Flat timing, the partition budgets, and the scan and MBIST runs on the
  final netlists are written (`make checks`, each with a planted-fault test
  in `make checks-test`) but have no final top to run on.
- The bench takes 39 to 52 s of processor time against the 40 s that the
  sign-off command recommends.
- `mbist_mode` reaches the MBIST clock gate and the controller's mode
  register with no synchronizer, so the test sequence changes it with the
  clock stopped.
- A legal return burst longer than ten cycles into one tile and one E2E macro
  drops returns (design review finding S1). The integration notes bound the
  adapter's burst.

## Documents

The specification and plan are in [doc/](doc/index.rst): the design plan with
its floorplan and clocking, the interface specification, the partition
interfaces, the timing budgets, the verification plan, the test pin map and
the integration notes.
