R90: the tile's ECO mended, and the route stage's own loss found in its global route
====================================================================================

R89's tile missed by far more than its earlier layouts: -0.228 ns extracted
after its route stage, -0.513 ns after its ECO and -0.408 ns after the
finish stage's Vt swaps. This round mends the ECO's two causes that R89's
record names, rebuilds every level's stages from an empty build folder on
a new machine (R90), and reads where the route stage itself loses its
0.22 ns. The top has not been built on a new tile in this round; its last
build is R89's.

The ECO's mends (a1339b0, 223909e)
----------------------------------

- The ECO moves no register. R89's moved five ``mnt_rdata`` registers 41
  to 80 um towards their output buffers, and the repair timed their new D
  and Q wires at the old nets' extracted parasitics, so it did not buffer
  them. That code is kept outside the flow
  (``flow/retired/eco_move_registers.tcl``).
- Where the ECO's global route of the changed nets leaves overflow, the
  kept nets whose pins span an overflowed cell (widened by 1 um) lose
  their wires too, and every open net is routed globally again, up to
  three rounds while each leaves less overflow. The stage report counts
  the rounds, the nets laid again and the changed two- and three-pin nets
  whose route runs over 1.5 times their half-perimeter and 20 um more.
- The ECO runs in two passes (``flow/eco_passes.sh``): the second repairs
  on the extraction of the first, so that it sees what routing the first
  pass's changes cost, which one pass cannot.

Probes on a copy of the allocator's route stage, three threads, with the
tile's ECO settings: 86 cells and 173 nets changed, no overflow, no
detour; pass 1 ended with no violation and setup +20 ps, and pass 2 found
nothing to change, its round of detailed routing taking about 7 minutes.
With 97% of every layer held back, the rip-up round ran (3 overflowed
edges, 166 kept nets laid again) and the next route's overflow rose,
which ends the rounds.

R90: the allocator
------------------

Rebuilt from an empty build folder at a1339b0 (its ECO script lost an
unused call, which changes nothing in its result), the allocator gives
SIGNOFF PASS again, 28 checks, with R88's figures: setup +0.019 ns, hold
+0.008 ns, power 23.5 mW, 3,344 grants per 1,000 cycles, MBIST 885 cycles
(excerpt ``excerpts/r90_alloc_signoff.txt``).

R90: the tile's route stage
---------------------------

The tile's synthesis, floorplan, placement, tree, global-route stage and
route stage repeat R88 exactly at the same thread counts (excerpt
``excerpts/r90_tile_route.txt``): 47,762 cells, setup -24 ps and hold
+6 ps at the fast corner after the tree, no global-route overflow at
62.29% and 62.59% usage, -7 ps on the global route's estimate after
repair, 2,496 violations after seven passes of detailed routing, and
-0.228 ns (TNS -27.3 ns) extracted. The global-route stage took 99
minutes, the route stage 65.

Where the 0.22 ns goes (excerpt ``excerpts/r90_tile_route_estimate.txt``):

- The worst extracted paths run from ``u_slots.taken_reg`` through the
  pending table's pick to the pick registers and the E2E pool's pick
  address, the same logic that the tree stage read at -24 ps, and from
  ``cfg[31]`` into an E2E macro's write data. On them, single nets carry
  most of the loss. ``net10975``, driven by ``place10975`` with one load
  77 um away (half-perimeter), has a global route of 202 um in the
  stage's reroute and 41.1 fF extracted, 344 ps of slew at its load and
  115 ps of wire delay, and its load then takes 120 ps. ``net16213``
  (three pins, 135 um) is routed over 221 um and carries 50.0 fF.
  ``_15651_`` (two pins, 27 um) runs 67 um. The resistance-aware reroute
  of the global-route stage, whose guides detailed routing follows, sends
  these timing-critical nets round the congested middle at two to three
  times their length, as it does the others.
- The global route's estimate reads the tile light. Over the 500 worst
  register endpoints of the extraction the estimate reads setup 106 ps
  better on average (62 ps in the median), and the extraction carries
  1.18 to 1.24 times the estimate's wire capacitance on nets over 10 um.
  On the allocator's route stage the same comparison reads the estimate
  16 ps worse than the extraction, and 0.93 of its capacitance, so the
  kit's layer figures hold there but not in the tile's crowded routing.
  With the layer resistance and capacitance scaled by 1.2 the tile's
  estimate comes within 19 ps of the extraction on average (-5 ps in the
  median), and the repair at global route would see those paths.
- A probe of the reroute with ``-critical_nets_percentage 10`` on the same
  database (six threads; the placement estimate picks the critical nets)
  routed ``net10975`` over 109 um instead of 202 and ``net16213`` over 152
  instead of 221, with -26 ps on its own estimate.

Both belong to the global-route stage, before detailed routing; the ECO
can only repair after it. They have not been through a route stage yet.

R90: the tile's ECO, pass 1
---------------------------

The ECO of 223909e on this route stage (excerpt
``excerpts/r90_tile_eco.txt``): the repair changed 1,395 cells, among them
145 hold buffers at register-file pins, on 3,381 nets, and destroyed the
wires of 2,618. Its global route of those left 16 overflowed edges,
against 23 in R88 and R89, whose repair also moved registers. The rip-up
round laid 867 kept nets again, and the next global route left no
overflow. 123 changed nets of two or three pins run over 1.5 times their
half-perimeter and 20 um more, 7,969 um over it in all. The round of
detailed routing started with 4,235 open nets (``eco_open.odb``), every
kept net with its guides, and read 53,728 violations after its first
pass, against 353 in R88's ECO; why the first pass reads so many more has
not been looked into.

Its detailed routing read 53,728, 11,480, 8,732, 3,449, 2,207, 1,661, 1,447, 1,211, 1,163, 1,066, 776, 699 violations after its first 12 passes of
17, 5 to 10 minutes each on 15 threads, when this record was last written
(12:21 UTC on the run's machine); the route stage's own wires, routed on
with no change, had read 958 after their ninth pass and 416 after their
twelfth (R85c). The round, pass 2, finish and views had not ended.

What is open
------------

- The tile has no finished layout of this flow; its last finished layout
  is R89's (1c0dd4e), with the misses that R89's record lists.
- The top has not been built on a new tile; its last build is R89's.
- The global-route stage's mends above (critical nets in the reroute,
  the estimate scaled to the tile's extraction) have not run through a
  route stage.
