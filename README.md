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
(1.17% and 1.36%). The top is rebuilt on the new tile and routed to GDS
with no violation (run R33). Its whole sign-off run ends in SIGNOFF OPEN, every miss listed (R37), and
passes
DRC, LVS, equivalence, the RTL check, gate-level simulation, coverage and
mutants, and misses hold by 7 ps, shift-mode setup by 242 ps on the reset
pin, slew on 408 pins, port buffers on 185 ports and its VSS drop by a
hair (2.008% against 2%). Flat timing across both levels misses setup by
139 ps in func (the top's configuration wires into the tiles) and the
partition budgets have 31 findings, while the scan shift and the MBIST run
pass on the final netlists (R36). Figures come from the runs named below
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
| core clock | 900 MHz (1,111 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps | allocator: setup +0.003 ns, hold +0.000 ns; tile: setup -0.042 ns, outputs -0.022 ns, hold -0.007 ns at FF; top: func setup met, shift setup -0.242 ns, hold -0.007 ns (all sign-off) | runs R31, R34, R36 |
| sustained grants | at least 3,000 per 1,000 cycles | 3,362 | bench `+test=workload`, run R25 |
| request to grant | at most 10 cycles uncontended | 9, and 10 with a loan | bench `+test=latency`, run R25 |
| pass-through | exactly 2 cycles | 2 | every bench run |
| MBIST | March C- on 26 macros in at most 20,000 cycles | within 892 cycles on the final netlists; 885 in the bench | `check-mbist-final`, run R36 |
| coverage | 90% of lines and branches | 99.8% and 99.8% | run R14 |
| mutants | 26 of 30, 14 of 20 in control | every level's draw passes | runs R31, R34, R36 |
| SLVT share | at most 35% of cells | 17.2% over the block (tile 18.6%, allocator 7.7%, top 9.4%), placed and trial databases | `check-slvt` |
| outline | 2:1, 54% start in partitions, channels at most 12 um | tile 154.2 x 108.0 um at 0.46 (open), 0.472 after routing; allocator 58.8 x 90.7 um at 0.54; top 457.9 x 229.0 um in its floorplan on the new tile | runs R31, R32, R33 |
| cells | plan: 21,000 tile, 19,000 allocator, 11,000 top | 45,670, 16,436 and about 10,350 after synthesis | runs R31, R32 |
| scan | at most 48 chains of at most 600 flops | 46 chains, longest 592; shift passes through every chain on the final netlists | `check-scan-final`, run R36 |
| static IR drop | 3% (2% top, 1% each partition) | allocator passes (R31); tile 1.17% VDD, 1.36% VSS (R34); top VDD within 2%, VSS 2.008% (R36) | runs R31, R34, R36 |
| flat timing, all modes, extracted | met | setup -138.8 ps func, -94.9 ps mbist, -397.5 ps shift at the slow corner; hold -18.4 ps slow, -7.1 ps fast | `check-flat-timing`, run R36 |
| DRC, LVS, antennas | clean | clean at every level (sign-off) | runs R31, R34, R36 |

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the sign-off command's lock, design and bench checks at each level,
the mutants, coverage, the tile's flow through global placement, `signoff run --early`
at each level, the floorplan check and its planted-fault test, the reference
model's tests, the four-state reset check with its planted fault, and the
SLVT count's planted-fault test. It runs three steps at a time and took 12
minutes in a fresh clone of 28259e7.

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

- The top (run R36) misses hold by 5 ps at SS and 7 ps at FF (the
  pass-through and ring inputs), shift-mode setup by 242 ps (the reset pin
  through the test-mode bypass, timed at the core period although the test
  sequence holds it high), slew on 408 pins (the pass-through inputs'
  buffers at the end of wires across a tile), a buffer on 185 ports, and
  its VSS drop by 0.008%. Its global router detours some pass-through bits
  round the M6 strap pairs (run R33), which detailed routing happened to
  straighten.
- Flat timing misses setup by 139 ps in func, from the top's
  configuration and maintenance wires into the tiles, and the budgets
  check has 31 findings (run R36). The flat timing also counts the timer's
  warning that the two clocks share no period as a failure.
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
- The tile's grid change for its drop (run R35) is in the flow and not yet
  built.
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
