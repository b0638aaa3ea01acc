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

- Under both, the stage's own estimate timed M2 to M5 at no resistance:
  the tile's pre-route hook, meant to raise their capacitance, zeroed it
  (R90a below).

All three belong to the global-route stage, before detailed routing; the
ECO can only repair after it. Their mends have not been through a route
stage yet.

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
not been looked into. The nets that the rip-up laid again are those whose
pins span the spot, so long nets among them lost wires that did not pass
through it; a choice by the wires' own path would lay fewer again.

Its detailed routing read 53,728, 11,480, 8,732, 3,449, 2,207, 1,661,
1,447, 1,211, 1,163, 1,066, 776, 699, 534, 459, 451, 335 and 290
violations after its 17 passes, 5 to 16 minutes each on 15 threads, 2 h
39 min in all; the route stage's own wires, routed on with no change, had
read 88 after their seventeenth pass (R85c), and R88's and R89's ECO round
88 as well. The round restarted once at its start on DRT-1231 at
``u_slots.credit[2][0]_reg/SE``, the pin of R85c and R88. Extracted, pass
1 reads setup -0.163 ns (TNS -17.3 ns) at the slow corner and hold
+0.000 ns at the fast one, against -0.513 ns (TNS -43.0 ns) after R89's
ECO. The worst paths are no longer the pick: ``mnt_valid`` into the
maintenance read registers (-163 ps), the ``mnt_rdata`` outputs (-150 ps)
and the intake heads (-133 ps).

Pass 2 started at 13:43 UTC on the run's machine. By 14:04 its repair,
on pass 1's extraction, had put in 173 buffers for slew and capacitance
and resized 35 cells, and 25 buffers for hold, and was in its setup
repair; it, finish and views had not ended when this record was last
written, and the session's end stops them.

R90a: the global-route stage with both mends (probe), and the hook that zeroed the resistance
---------------------------------------------------------------------------------------------

A copy of R90's ``cts.odb`` went through ``flow/grt.tcl`` with the
estimate's layer resistance and capacitance scaled by 1.2
(``flow/layer_rc.tcl``, ``LAYER_RC_SCALE``) and the reroute given
``-critical_nets_percentage 10``, four threads (excerpt
``excerpts/r90a_tile_grt_probe.txt``). The repair put in 624 buffers for
slew and capacitance (350 in R90's own stage) and resized 1,177 cells for
setup (394 up, 783 to another flavour; 318 in R90), and ended at -71 ps;
the reroute left no overflow at 62.47% usage, and the stage ended at setup
-37 ps (TNS -0.26 ns) and hold +5 ps at the fast corner on its own
estimate. It took 130 minutes on four threads, against 99 on fifteen.

Reading why the probe's estimate moved so far showed a defect older than
this round. The tile's pre-route hook (``flow/hooks/fcc_tile_pre_route.tcl``,
from R60) raised M2 to M5's capacitance by a quarter with ``set_layer_rc
-layer M2 -capacitance ...`` alone, and that command sets the layer's
resistance to zero when it is given no ``-resistance``, in the estimate
of every corner and in the session's database layers. On a floorplan
database, M3 read 36.3 ohm/um and 0.154 fF/um before the hook and 0 ohm/um
and 0.192 fF/um after it, and its resistance per square went from 0.654
to 0. Since R60 the tile's repair at global route has therefore timed its
nets with no wire resistance, and its resistance-aware reroute has had no
resistance to weigh: the repaired route read -4 ps and the extraction
-188 ps in R60, -7 ps and -228 ps in R85 to R90. The calibration above was
made without the hook, on the kit's figures. In the probe the hook ran
after the scaling, so it timed M2 to M5 at no resistance and 1.5 times the
kit's capacitance; its figures are of that setting, not of the one now in
the flow. The hook is removed, and ``flow/layer_rc.tcl`` scales both
figures per corner without touching the database. No global-route stage
has run with the flow as it now stands.

R90b: flavour swaps in the ECO (probe)
--------------------------------------

Of the 735 resizes of R90's first ECO pass, 493 only swapped a cell to
another threshold-voltage flavour. The kit's L, R and SL cells differ only
in their implant layer (their LEF entries are the same but for it), so
such a cell keeps its pins, and the finish stage already swaps flavours on
routed wires. The ECO laid the wires of their nets again all the same. A
version of ``flow/eco_keep.tcl`` that keeps them, run on a copy of the
allocator's route stage with a setup margin of 60 ps so that its repair
swaps (two threads; excerpt ``excerpts/r90b_alloc_eco_flavour.txt``):
271 changed cells on 482 nets and 102 flavour swaps
that kept their wires, and its round of detailed routing ended with no
violation after 1,379, 79, 30, 3, 3 and 0 in six passes, with setup
+51 ps at the slow corner and hold +10 ps at the fast one extracted
(+19 ps and +8 ps on the route stage). That version is the
ECO's from a later commit of this round; R90's own ECO runs the version
of 223909e.

What is open
------------

- The tile has no finished layout of this flow; its last finished layout
  is R89's (1c0dd4e), with the misses that R89's record lists. R90's ECO
  runs the flow of 223909e on a route stage whose repair timed no wire
  resistance.
- The global-route stage as it now stands (no hook, both figures scaled
  by 1.2, critical nets first in the reroute) and the ECO that keeps the
  wires of flavour swaps have not run on the tile.
- The top has not been built on a new tile; its last build is R89's.
