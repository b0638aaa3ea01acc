R86 onward: the current RTL's tile with an ECO that keeps its wires
==================================================================

The tile of the current RTL (that of 355963e, with the area script,
north channel and corridor of 02cdfa7) had no routed layout after R85.
Its route stage left 2,496 detailed-routing violations after seven
passes, and the ECO that followed removed every wire and routed the whole
tile again, which stalled near 700 violations and was stopped. Routed on
with no change, the route stage's own wires came to 88 violations in 17
more passes (R85c). So we wrote an ECO that keeps them.

The ECO that keeps the wires
----------------------------

``flow/eco_keep.tcl`` (75a1cdb) reads the routed database and the route
stage's own SPEF, so it extracts nothing before the repair. It makes the
same repairs as ``flow/eco.tcl`` (both source ``flow/eco_repair.tcl``),
locks every cell that the repair did not touch around the legalization,
and then destroys the wires of the nets that changed: the nets on new,
resized or moved cells, and the nets whose pin list changed. A full
``global_route`` on the routed database then routes only the nets without
wires, and ``detailed_route`` works from the remaining wires. The
database is written before extraction, so a failed extraction leaves the
routed database. The Makefile selects it for the tile and the top; the
allocator, whose full reroute ends clean in four passes, keeps
``flow/eco.tcl``. The tile's route stage now runs to its 31st pass
(``DRT_END_ITERATION`` 30), since its ECO no longer routes every net again.

Probes on the allocator (R86a, R87a)
------------------------------------

The first use was a probe on the allocator's route stage (R86a, on the
build of 75a1cdb's tree, three threads). It changed 86 cells on 173 nets,
destroyed the wires of 93 of them, and its detailed routing went from 623
violations to 18, 4 and none in four passes, with setup +22 ps and hold
+10 ps extracted, in 857 s. That machine was replaced before the run
was recorded, so its logs are gone, and R86a's figures come from the
notes taken during the run, which do not say which ECO settings it
had. R87a repeats it on this machine, on the allocator's route stage of
the R87 build, with the allocator's own ECO settings, next to that build's own full-reroute ECO on the same
database (``runs/excerpts/r87a_alloc_eco_keep.txt``):

=============================== ==================== ==================
                                full reroute (R87)   keeps wires (R87a)
=============================== ==================== ==================
threads                         4                    3
changed cells, nets             84, 145              84, 145
nets laid again                 all                  53
violations after each pass      7,455 909 576 15 0   301 2 2 0
setup at SS, extracted          +0.019 ns            +0.020 ns
hold at FF, extracted           +0.008 ns            +0.008 ns
run time                        1,693 s              1,054 s
=============================== ==================== ==================

Both start from +0.008 ns of setup on the route stage's parasitics. The
allocator's sign-off stays on its full-reroute ECO, which gives SIGNOFF
PASS (R87, 28 checks passed, the same figures as R84: setup +19 ps, hold
+8 ps, power 23.5 mW, IR drop 0.84%, bench 3,344 grants per 1,000 cycles,
MBIST 885 cycles; ``runs/excerpts/r87_alloc_signoff.txt``).

R86: the build that was lost
----------------------------

R86 rebuilt every level from 75a1cdb. The allocator gave SIGNOFF PASS with
the figures above. The tile's route stage reached the same first global
route as R85 (no overflow, 62.29% usage), and repair then added 350
buffers and resized 318 cells. Its detailed routing, on fifteen threads,
left 55,912, 27,786 and 25,648 violations after its first three passes,
2,496 after the seventh (as R85), and 1,907, 1,604, 1,148, 771, 553, 479
and 343 after the next seven. The session ended in pass 14
and the machine was replaced, so R86 left no database and its figures
come from the notes taken during the run.

R87: the tile's route stage again
---------------------------------

R87 rebuilt every level from 313ebd6 on a new machine. The tile came out
as in R85 and R86: 4,745 scan flops on 8 chains of 593 and 594, setup
-25 ps and hold -2 ps after placement, -24 ps and +6 ps at FF after the
tree. Its first global route had no overflow at 62.29% usage (M2 72.7%,
M3 68.1%, M4 63.5%, M5 43.4%). Repair on the global-route parasitics
added 350 buffers, removed 21 and added 35 for hold, and left setup at
-7 ps and hold at +2 ps on that estimate, and the second global route had
no overflow at 62.59%. The stage began at 00:32, its first global route
ended at 00:55, and repair and the second global route then ran on one
thread until 02:05. Detailed routing then gave the same counts
as R86, pass for pass:

====== ====== ====== ====== ====== ====== ====== ====== ======
pass   0      1      2      3      4      5      6      7
count  55,912 27,786 25,648 9,144  4,665  3,171  2,496  1,907
min    11     11     11     11     7      6      5      4
====== ====== ====== ====== ====== ====== ====== ====== ======

====== ====== ====== ====== ====== ====== ====== ====== ====== ======
pass   8      9      10     11     12     13     14     15     16
count  1,604  1,148  771    553    479    343    267    224    187
min    5      7      8      13     13     13     18     15     19
====== ====== ====== ====== ====== ====== ====== ====== ====== ======

From pass 11 on, each pass took 12 to 19 minutes on one core of
the fifteen (``top`` showed the router at 100%, the machine's load at
1.0), since the router works only the regions that still have
violations, and those lie close together. At that pace the fourteen
passes left would take four hours or more, so the route stage cannot
end, and the ECO, the tile's
sign-off and the top cannot follow, within this session. The stage was
in pass 17 when the session ended, and it left no database.

The router's report after pass 12 (``route_drc.rpt-12.rpt``, 479
violations) shows where the remainder lies. ``scripts/route_hotspots.py``
on it and the tree database, which lacks the stage's repair buffers
(``runs/excerpts/r87_tile_route_hotspots.txt``),
puts 356 of them in the band from x 40 to 70 um and y 0 to 60 um, below
the north row's E2E macro (``u_e2e1``, x 25 to 34 um) and plane 1's stage
macro (``u_stage1``, x 50 to 58 um), the worst bins at x 60 um, y 10 um
(64) and x 50 um, y 30 um (57). The cells there fill 0.54 to 0.72 of each
bin with up to 2,338 signal pins per 100 um2, about as in the bins east of
it, which hold most of the other 123. M2 end-of-line keep-outs and shorts are 187 of the 479,
and M3 and M4 spacing, keep-outs and shorts most of the rest. So the band
is crowded by the wires that run between those two macros' pins and the
logic to the south and east, as in R85. Synthesis is flat, so most cells
carry no module name, but of those that keep a register's name, the lend
unit's are the densest there (219 in the band against 208 in the area
east of it, twice as large), and the lend unit claims reads on every
stage macro.

What this leaves: the tile of the current RTL has no routed layout, the
ECO that keeps the wires has not run on it, and the top has not been
built on it. At this pace the route stage would take about seven and a
half hours from the tree, before its ECO, which is more than a whole
session. The candidates are fewer
detailed-routing passes in the route stage, with the ECO that keeps the
wires routing on from there, and a floorplan that gives the band under
the north row's west macros more room. Neither has been tried.
