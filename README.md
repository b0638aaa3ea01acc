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

**Status.** The design is not signed off. Every level is synthesized and
placed, and the RTL passes its testbench and the mutant bars. No level has a
clock tree, routing, GDS or a whole sign-off run yet, and RTL freeze has not
been declared. The bench and mutant figures below come from commit `241fe80`.
The placement figures come from the runs named in the table (records in
[runs/](runs/README.rst)), made on the RTL of the commits just before it; the
tile's placement predates its last return-queue change, so it is to be
repeated.

## Targets and results

| target | requirement | measured | where |
|---|---|---|---|
| core clock | 900 MHz (1,111 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps | placed func WNS: tile 0.000 ns, allocator +0.020 ns, top +0.161 ns (ideal clocks, estimate) | runs R4, R6, R8 |
| sustained grants | at least 3,000 per 1,000 cycles | 3,430 | bench `+test=workload` |
| request to grant | at most 10 cycles uncontended | 8, and 9 with a loan | bench `+test=latency` |
| pass-through | exactly 2 cycles | 2 | bench `+test=passthrough` |
| MBIST | March C- on 26 macros in at most 20,000 cycles | done within 884 cycles (poll bound); 774 in the four-state run | bench `+test=mbist`, `make xcheck` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | run R9 |
| SLVT share | at most 35% of cells | tile 17.5%, allocator 7.5%, top 11.4% (placed) | runs R4, R6, R8 |
| outline | 2:1, 54% start in partitions, channels at most 12 um | top 397.4 x 198.7 um; tile 141.3 x 95.0 um at 0.539; allocator 58.8 x 90.7 um at 0.538; plain channel 12 um | floorplan reports |
| cells | plan: 21,000 tile, 19,000 allocator, 11,000 top | 44,088, 16,436 and 8,660 (with buffers) | run R1 |
| scan | at most 48 chains of at most 600 flops | 46 chains, longest 577 (trial stitch, not yet in the flow) | Product test, "Scan chains" |
| static IR drop | 3% (2% top, 1% each partition) | not run | |
| flat timing, all modes, extracted | met | not run | |
| DRC, LVS, antennas | clean | not run | |

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the sign-off command's lock, design and bench checks at each level,
the mutants, the tile's flow through global placement, `signoff run --early`
at each level, the floorplan check and its planted-fault test, the reference
model's tests and the four-state reset check with its planted fault.

`make place` builds every level through placement (partitions first), `make
model` runs the Murphi protocol models, and `make help` lists the stages. A
stage is redone when the content of its inputs changes.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with its SystemVerilog front end, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, Python 3 with pytest, and rumur for `make model`.

## What is open

- Clock trees, routing, fill, GDS and the hand-off views other than the
  partitions' placed LEF and Liberty; every layout, decks and timing check of
  the sign-off command. `signoff/pending` lists each one with its reason.
- Coverage is not yet judged, and five mutants survive (run R9 lists them).
- The bench takes 83 s against the 40 s that the sign-off command recommends,
  and `.ci/run` took 31 minutes in a fresh clone (mutants 12, the tile's flow
  13), against the 20 that CI aims at.
- The tile is about twice its planned size (run R1), so the die is larger
  than the plan's 290 x 145 um.
- A legal return burst longer than ten cycles into one tile and one E2E macro
  drops returns (design review finding S1). The integration notes
  bound the adapter's burst.
- Scan stitching is written and tested on placed databases but is not yet a
  stage of the flow.

## Documents

The specification and plan are in [doc/](doc/index.rst): the design plan with
its floorplan and clocking, the interface specification, the partition
interfaces, the timing budgets, the verification plan, the test pin map and
the integration notes.
