R21 to R28: the rebuild after the intake change
===============================================

Every level was built again from synthesis, which now keeps the RTL's state
encoding (``-nofsm``), and the tile with a register between its intake and
its pending table. Figures are from the flow's stage reports
(``build/<level>/reports``) unless the line names a sign-off run.

R21: tile, intake winner register
---------------------------------

The tile's worst paths in run R20 ran from the intake's head registers
through the slot lookup, the round-robin and the table's 512 slot decodes
into 1,024 plane bits. The winner's slot and plane now pass a register on
their way to the table, and a head whose slot matches the registered winner
waits. Request to grant takes 9 cycles, and 10 with a loan, against the
limit of 10 (bench, ``bench_grant_latency_cycles``). Synthesis gave 44,743
cells, and the die grew from 154.2 to 156.4 um in width at the same
starting utilization.

======================== ============= =============
tile                     R20           R21
======================== ============= =============
setup WNS after the tree n/a           -0.014
setup TNS after the tree n/a           -0.014
first global route, WNS  -0.069        -0.066
first global route, TNS  n/a           -5.6
======================== ============= =============

The route stage's repair did not survive the new netlist. With
``-resistance_aware`` the incremental route inside ``repair_design``
stopped three times with GRT-0183 (heap underflow in the 3D maze), with and
without the new slew margins and also with the option on the first route
only. A probe of the stage without the option ran ``repair_design``
through, but its first route read -0.236 ns and the reroute after the
repair ended congested at -0.300 ns, with wires of 380 and 632 ps slew on
the slot lookup of the intake (``u_intake.head[1][6]_reg`` to
``u_intake.count[1][1]_reg``). The tile therefore takes no repair in the
route stage and goes on from its resistance-aware first route, with the
repair of its clock-tree stage. Its hold at the fast corner reads -0.013 ns
there.

R22: allocator, whole sign-off run
----------------------------------

The allocator's synthesis came out unchanged. Its route stage, with the new
20% slew and 10% capacitance margins, repaired to +0.002 ns and routed with
no violations, and the ECO stage left setup at +0.001 ns and hold at
-0.001 ns (fast corner, flow's report). The whole sign-off run
(``signoff run signoff/fcc_alloc.toml -j 3 --record``, commit ad38b7c)
passed 27 checks, IR drop on the new feed points included. It failed only
its record check, on the pending row that said the record was missing,
which is now removed. The run used the bench before the tile's new mutant
tests. A rerun of the allocator's route stage with a later script wrote a
byte-identical database.

R23: top on the earlier partition views (scratch)
-------------------------------------------------

Before the partitions were done, the top was taken through its stages in a
scratch folder on the views of R20 and R16, to try the new grid. The core
grid stops at each partition's halo, so each tile had been fed from the
single M6 pair on its middle. The partitions' grids now carry M6 pairs at
the full 8.64 um pitch (13 rows over a tile, 11 over the allocator), and the
pass-through bus pins keep off all of them.

Global placement diverged twice: in a 6 um station band (GPL-0307, the
station's repair buffers took the band past its density target) and, with
8 um bands, after 12 routability iterations that each reverted to their
snapshot (GPL-0305). Without routability-driven mode, which the partitions
keep, the top placed at once.

======================== =============
scratch top              R23
======================== =============
placement, setup WNS     +0.002
placement overflow       127
after the tree, WNS      -0.031
clock latency, slow (ps) 550
after repair, WNS        -0.096
after repair, hold (FF)  -0.015
======================== =============

The worst paths after repair ran from ``rst_n`` through the reset
synchronizers' test bypass into every reset flop, which the flow's
constraints bound to one core period because ``test_mode`` is free there.
The bypass only serves test mode, at the 100 MHz test clock, so the flow
SDC now gives those paths three periods, as it does the test controls, and
keeps one to the synchronizers' first stages. On the repaired scratch
database that left -0.047 ns (placement parasitics) as the worst path.
The next paths were the ring's outputs at -0.017 ns.

R25: allocator signed off
-------------------------

The allocator's whole run again, on the same build with the bench of R24
and without the pending row (``signoff run signoff/fcc_alloc.toml -j 3
--record``, commit 04c9ccc plus these records): SIGNOFF PASS, 27 checks,
setup slack +0.003 ns and hold slack +0.000 ns. Its figures are the
allocator's rows of ``runs/signoff.csv``.

R24: tile mutants
-----------------

New bench tests for the tile's survivors (verification plan, section "Tile
draw") took the tile's own draw from 25 of 30 to 29 of 30, and from 17 of 20
to 18 of 20 in control (``signoff run signoff/fcc_tile.toml --only
lock,design,bench,mutants -j 3``). The three left are argued in the
verification plan. On the same bench the top's own draw (``signoff run
signoff/fcc_top.toml --only lock,design,bench,coverage,mutants -j 3``)
caught 30 of 30 and 19 of 20 in control, and coverage passed.

R26: tile routed to GDS
-----------------------

The tile's detailed route ran from the resistance-aware first route with no
repair in the route stage, on eight threads, and ended with no violations
after 1 h 20 min. The ECO stage passes the database on unchanged. The
flow's timing on the extracted layout (``reports/eco.txt``, excerpt in
``runs/excerpts/r26_tile_route.txt``):

======================== ============= =============
tile                     R20 (sign-off) R26 (flow)
======================== ============= =============
setup WNS, slow (ns)     -0.125        -0.104
setup TNS, slow (ns)     -119.8        -12.7
hold WNS, fast (ns)      -0.008        -0.014
router violations        0             0
clock latency, slow (ps) 322           314
======================== ============= =============

The register between the intake and the table took the total negative
slack down by a factor of ten, but the worst paths still run through the
intake's slot lookup into its own lane buffers, on long wires.

R27: tile, whole sign-off run
-----------------------------

``signoff run signoff/fcc_tile.toml -j 4 --record`` on the R26 build, with
the power sources taken from the top's new floorplan (commit 692abed): 21
checks pass, DRC, LVS, equivalence, gatesim, crossings, coverage and
mutants among them, and the short of R20 is gone.

======================== ============= =============
tile, sign-off           R20           R27
======================== ============= =============
setup WNS, SS (ns)       -0.125        -0.104
setup endpoints missed   1,865         609
outputs, SS (ns)         -0.050        -0.078
hold WNS (ns)            -0.0075 (FF)  -0.0037 (TT)
pins over slew, SS       67            173
clock pins over slew, TT 6             2
IR drop VDD / VSS        1.75 / 1.88%  1.19 / 1.28%
registers unlike the RTL 291           263
======================== ============= =============

The drop fell with the 13 M6 rows but still misses 1% at the north-row
stage macros. The slew misses grew, since the route stage made no repair.
The RTL check no longer finds the one-hot state registers; it now names
263 registers of ``u_msgs`` and others and leaves three macro data inputs
undecided, and the cause has not been looked into.

R28: top routed to GDS
----------------------

``make finish-fcc_top`` on the R26 tile and R25 allocator views (commit
62dd84b): the placer without routability mode, 8 um station bands, M6
rows across the partitions and the reset bypass bounded like the test
controls. The repair at global route reached setup -0.002 ns and hold
0.000 ns, the detailed route ended with no violations on eight threads,
and the flow's extracted timing (``reports/route.txt``, excerpt in
``runs/excerpts/r28_top_route.txt``) reads:

======================== =============
top, flow, extracted     R28
======================== =============
setup WNS, slow (ns)     +0.020
hold WNS, slow (ns)      -0.026
hold WNS, fast (ns)      -0.019
clock latency, slow (ps) 530
router violations        0
======================== =============

The worst hold paths run from the pass-through bus pins into the west
station's flops (``pt_in[423]`` to ``pt_middle[423]_reg``, -0.019 ns). The
top takes no ECO, so they stand. Its whole sign-off run, flat timing and
the own checks on final data were not made in this pass.
