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

![fcc_top after placement](runs/fcc_top_place.png)

The picture shows the top after placement: the four tiles at the corners
(R0, MY, MX, R180), the allocator in the centre column, and the pass-through
station regions in the two vertical channels.

**Status.** The design is not signed off. The allocator is: its whole
sign-off run ends in SIGNOFF PASS (run R25). The tile is rebuilt with a
register between its intake and its pending table and routed to GDS with
no router violations (run R26). Its whole sign-off run (R27) passes 21
checks, DRC and LVS among them, and misses setup by 104 ps at SS, its
output budget, hold by 4 ps at TT, slew limits, its 1% drop (1.19% and
1.28%) and the RTL check. The top is routed to GDS with no router
violations (run R28); the flow's extracted timing reads setup +0.020 ns
and hold -0.026 ns, and its whole sign-off run has not been made. Figures come from the runs named below (records in
[runs/](runs/README.rst)), made on the commits from 5bc8a1b to dd5fa92,
and the bench, coverage and mutant figures from the runs R24 and R25.

**RTL freeze** is declared at commit 7333105. The last changes were the
tile intake's winner register (the tile missed setup by 125 ps through the
slot lookup, run R20), synthesis keeping the RTL's state encoding, and two
unreachable arms that had been coverage exclusions. Later RTL changes need
a reason from a report, a review or a failing test. The die outline that
54% utilization gives is 449.28 um by 224.64 um (die_area_um2 = 100,926):
the top's height is set by two tiles and the plain channel, and its width
is twice its height. A scratch floorplan of the frozen tile at 0.54 is
133.5 by 105.8 um, the same height as the 156.4 by 105.8 um tile that the
flow builds at 0.46, so the die is the same (run R21).

![fcc_tile after routing](runs/fcc_tile_final.png)

The tile after routing and fill (run R26). The allocator's is
[runs/fcc_alloc_final.png](runs/fcc_alloc_final.png).

## Targets and results

| target | requirement | measured | where |
|---|---|---|---|
| core clock | 900 MHz (1,111 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps | allocator: setup +0.003 ns, hold +0.000 ns (sign-off); tile: setup -0.104 ns, outputs -0.078 ns, hold -0.004 ns (sign-off); top routed, not yet checked by sign-off (R28) | runs R25, R27, R28 |
| sustained grants | at least 3,000 per 1,000 cycles | 3,362 | bench `+test=workload`, run R25 |
| request to grant | at most 10 cycles uncontended | 9, and 10 with a loan | bench `+test=latency`, run R25 |
| pass-through | exactly 2 cycles | 2 | every bench run |
| MBIST | March C- on 26 macros in at most 20,000 cycles | within 884 cycles (poll bound); 774 in the four-state run; 892 on the placed netlists | bench `+test=mbist`, `make xcheck`, `check-mbist-final` |
| coverage | 90% of lines and branches | 99.8% and 99.8% | run R14 |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20; tile 29 of 30 and 18 of 20; allocator passes | runs R24, R25 |
| SLVT share | at most 35% of cells | 17.2% over the block (tile 18.6%, allocator 7.7%, top 9.4%), placed and trial databases | `check-slvt` |
| outline | 2:1, 54% start in partitions, channels at most 12 um | tile 154.2 x 105.8 um at 0.46 (open), 0.478 after routing; allocator 58.8 x 90.7 um at 0.54; top 449.3 x 224.6 um, plain channel 10.8 um | runs R16, R17 |
| cells | plan: 21,000 tile, 19,000 allocator, 11,000 top | 43,944, 16,436 and about 10,350 after synthesis | runs R16, R17 |
| scan | at most 48 chains of at most 600 flops | 46 chains, longest 577; shift passes on the routed allocator and a trial top | `check-scan-final` |
| static IR drop | 3% (2% top, 1% each partition) | allocator passes on the new grid's feed points (sign-off, R25); tile 1.19% VDD, 1.28% VSS (sign-off, R27); top 1.87% and 1.76% in the flow's estimate on the earlier grid (R18) | runs R18, R25, R27 |
| flat timing, all modes, extracted | met | not run on final data | |
| DRC, LVS, antennas | clean | allocator and tile clean (R25, R27); top routed, not yet checked by sign-off (R28) | runs R25, R27, R28 |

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

- The top is routed to GDS (run R28) but has no whole sign-off run. Its
  flow timing misses hold by 26 ps (pass-through bus pins into the west
  station), since the top takes no ECO.
- The tile misses setup by 104 ps at SS (609 endpoints), its output
  budget by 78 ps (mnt_rdata), hold by 4 ps at TT, max slew on 173 pins
  and clock slew on 2, and its drop reads 1.19% and 1.28% against 1% (run
  R27). Its route stage takes no repair: with the resistance-aware global
  route the repair stopped on GRT-0183, and without it the reroute after
  repair ended at -0.300 ns (run R21).
- The tile's RTL check finds 263 registers whose next states differ from
  the RTL and leaves 3 macro inputs undecided (run R27); the cause is not
  found yet.
- The tile starts at 0.46 utilization against the 54% of the requirements,
  because at 0.54 its global route overflowed on every layer (run R10).
- A repair after detailed routing routes every wire again (the ECO stage);
  only the allocator takes it, as the tile's routing took 1 h 20 min.
- Mutants: the tile's draw catches 29 of 30 and 18 of 20, the top's 30 of
  30 and 19 of 20 (run R24), and the allocator's passes (run R25). The
  survivors are argued in the verification plan.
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
