R73 onward: the tile's wire model against its extraction
=========================================================

This round looked for why every repair before routing left the tile about
150 ps short once its wires were extracted, and changed the model that
those repairs work on. Figures come from the flow's stage reports unless a
line names a sign-off run. Scratch runs were made in folders outside the
build, on copies of the named databases, and are named as such.

A correction to R72
-------------------

The record of R72 gave its route stage -127.3 ps of setup in functional
mode. That scratch timing run left the clocks ideal. With the built tree's
clocks propagated, as every stage report and sign-off time them, the same
database and extraction read -144.5 ps (TNS -23.1 ns) at the slow corner.

The estimate against the extraction
-----------------------------------

On R72's route database, with its route-stage extraction and the
functional constraints (scratch timing runs):

.. code-block:: text

   parasitics                                   setup WNS     TNS
   extraction (route.spef)                      -144.5 ps     -23.1 ns
   placement estimate, kit's signal wire         -11.2 ps      -0.1 ns
   the same, resistance x1.25, capacitance x1.20 -92.1 ps      -9.9 ns
   the same, x1.35 and x1.25                    -119.3 ps     -18.4 ns
   the same, x1.25 and x1.35                    -129.2 ps     -25.1 ns
   the same, x1.30 and x1.35                    -137.0 ps     -28.0 ns
   the same, x1.45 and x1.30                    -147.3 ps     -30.0 ns

The placement and clock-tree stages repair on the placement estimate, so
they had worked to figures about 130 ps kinder than the wires that routing
then laid. Over 1,193 sampled signal nets (every fortieth with two or more
pins), the extraction against the estimate:

.. code-block:: text

   estimated length   nets   capacitance (median ratio)   resistance (sum ratio)
   under 5 um          853   1.11                         3.33 (vias)
   5 to 20 um          210   1.26                         2.01
   20 to 60 um          97   1.31                         1.73
   over 60 um           33   1.47                         1.47

On the worst path the difference is in the wires: the pick register's
buffer (BUFx12f, 13 loads) reached an AND3x1 in 53 ps estimated and in
112 ps extracted, with 29 fF against 33 fF on the net, so most of it is
resistance. The kit's estimate takes 32 ohm/um and 0.173 fF/um for every
signal wire, while the tile's nets run mostly on M2 and M3 (46 and 36
ohm/um) and climb through several vias each.

The tile now scales the estimate's signal wire by 1.30 on resistance and
1.35 on capacitance (``WIRE_RC_SCALE_fcc_tile``, ``flow/wire_rc.tcl``, read by
the placement, clock-tree and placed-timing scripts); the capacitance
factor is that of the long nets, and the resistance factor is the one that
then brings the estimate's WNS and TNS to the extraction's. The allocator
and the top keep the kit's wire.

The route stage's own estimate, from the global route, read -5 ps after
its repair in R72 where the extraction then read -165 ps with the flow's
constraints. A global route run again on the routed database (scratch)
read +52 ps and did not move when the layers' resistance and capacitance
were scaled, so that database cannot calibrate the global route's
estimate; its layers keep the 25% capacitance of R59.

Per-group copies of the pick register (R74)
-------------------------------------------

Before the wire model was found, the pick loop's fanout was cut in the RTL:
each group of 64 slots read its own copy of the pick register's taken bit
and plane (24 flops more). Synthesis gave 1,276 more cells (45,946 against
44,586 in R72), and the placement's congestion estimate read 11,306
overflow against R72's 330, with 622 mm of wire against 499 mm. The route
stage's first global route ended with 15,476 overflow after 50 extra
iterations (28 minutes), and the stage stopped on the overflow limit. A
trial of the copies with the fitted wire model stopped at the placement's
congestion estimate (GRT-0228, an edge usage of 65,535). The copies were
taken out again.

Runs on the fitted model
------------------------

R75 builds the R72 netlist (the RTL at the freeze) again from its scan
database with the fitted wire model:

.. code-block:: text

                                              R72 (kit's wire)    R75 (fitted)
   placement, setup before repair             -378 ps             -551 ps
   placement, after repair                    +10 ps              +4 ps
   placement, functional mode                 +10 ps              +5 ps
   congestion estimate at placement           330                 466
   SLVT share at placement                    11.2%               13.9%
   clock tree, setup / skew at SS             +11 ps / 22 ps      +2 ps / 26 ps
   route stage, first global route            -128 ps             -42 ps
   route stage, after repair and reroute      -5 ps               -5 ps
   detailed route, 30 passes                  9 violations        1 violation
   extracted, flow constraints                -165.3 ps           -236.6 ps
   extracted, TNS                             -35.4 ns            -42.6 ns
   extracted, functional (scratch, clocks
   propagated)                                -144.5 ps           -122.5 ps
   extracted, functional TNS                  -23.1 ns            -18.0 ns
   extracted, hold at FF                      -9 ps               -12 ps

The fitted model moved the functional extraction by 22 ps only. The
estimate that the placement and the tree met (+4 and +2 ps) no longer
describes the routed nets that fail. The worst functional path of R75's
route stage runs from the maintenance port's macro select to
``mnt_rdata[37]``, through a BUFx2 and an OR4x1 on a 33 fF net and a
second BUFx2 on another 33 fF net, each a single load about a tile's
width away (151 and 172 ps of wire). The flow-constraint list is led
again by ``mbist_mode``: its INVx4 drives 54 fF with 561 ps of slew at the
far load, which the ECO's electrical repair then mends (the setup repair
there starts at -120 ps, on ``res_data[25]``).

Vt swaps alone on R75's route (scratch): the finish stage's Vt repair run
straight on the route stage's database and extraction, with no ECO, made
1,983 faster and 63 slower swaps and reached -119 ps with the flow's
constraints (TNS -3.6 ns) and -118.8 ps in functional mode (TNS -3.1 ns),
hold -12 ps at FF. The worst path left is ``res_data[25]``: its register's
BUFx10 drives a 51 fF net to the output buffer at the east edge, 275 ps of
wire on a path that keeps 250 ps of the period inside the tile.

The ECO of R72 (R73)
--------------------

R72's ECO ran with the flow at the commit before this round (the kit's
wire). Its repair on the extraction made 1,855 cells new, resized or moved
(174 hold buffers at register-file pins), and its full reroute with 40
detailed-routing passes took 2 h 58 min and left 9 violations (shorts and
spacing on M2 to M4, at a VDD strap, at stage macro 3 and in the logic).
The finish stage's Vt repair then made 1,307 and 11 swaps:

.. code-block:: text

                                       R73 ECO       R73 finish
   setup, flow constraints, SS         -111 ps       -93 ps
   TNS                                 -12.9 ns      -1.2 ns
   hold at FF                          -4 ps         -3 ps
   detailed-route violations           9             9

The tile's sign-off run on R73 (made from a second checkout at 5f72547, so
the lock check had no lock to compare and reads N/A; every other check ran):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed      3 shorts
   OPEN  electrical   10 of 19 items passed    62 slew pins at SS, worst 510 ps
   OPEN  routing      4 of 10 items passed     9 violations, 3 shorts
   OPEN  slack        43 of 54 items passed
   FAIL  drc          3 of 5 items passed      M4.S.1, M4.AUX.3 at 75.70, 42.95 um
   FAIL  record       18 of 20 items passed    (cell area and wire length of R68's)
   SIGNOFF FAIL fcc_tile: 21 passed; failed: drc, lvs, record; open: routing, slack, electrical

   setup/func/SS           -0.068 ns   pick_plane[1] to pick_slot[2], 21 of 10,248 endpoints
   output_setup/func/SS    -0.100 ns   res_data[25], 11 of 138 outputs
   hold/func/FF            -0.003 ns   in_flight[5] to in_flight[1] SI, 2 endpoints

Against R68 (the R60 build) internal setup went from -123 to -68 ps, hold
from -10 to -3 ps and the slew pins from 204 to 62; the outputs went from
-89 to -100 ps, and the routing left 3 shorts where R68 had 2. The record
check failed only because the file of recorded figures still held R68's;
R73's figures are now recorded in their place.

The ECO's repair and its missing estimate
-----------------------------------------

The ECO repairs on the routed extraction. Its log carries
``EST-0027: no estimated parasitics`` and 1,001 ``RSZ-0075: makeBufferedNet
failed`` warnings (R73, and R75's ECO the same): without an estimate the
resizer cannot build a buffer tree, so the repair can only resize, swap
pins and clone, and a net it makes has no parasitics at all. The placement,
clock-tree and route stages, which have an estimate, log none.

Two scratch trials on R75's route database:

* With a placement estimate set before the extraction was read, the setup
  repair stopped on a signal 11 in ``makeBufferedNetGroute``.
* With a global route run on the routed database, the estimate read +54 ps
  where the extraction reads -237 ps, and the repair stopped on
  ``RSZ-0074`` (a global route that reached one of a net's two pins): the
  router leaves out nets that already have wires.
* With every wire destroyed first (as the ECO does before its reroute),
  then a resistance-aware global route (its estimate again +54 ps), and
  the extraction read over it: the electrical repair took the flow-constraint WNS from
  -236.6 to -121.3 ps, and the setup repair to -2.2 ps with 272 resized
  cells, 18 buffers added and 38 removed, and no RSZ-0075. The nets that it
  changed carry the global route's estimate, which reads light, so this
  figure is the repair's own view and not an extraction.

R75's ECO, finish and sign-off run
----------------------------------

R75's ECO (the flow's script, repair on the extraction alone) made 1,427
cells new, resized or moved, with 248 buffers from the electrical repair,
228 hold buffers and 213 at register-file pins; its full reroute ran the
40 passes in 2 h 22 min and left 4 violations. The finish stage then made
671 and 9 Vt swaps:

.. code-block:: text

                                       R75 ECO       R75 finish    R73 finish
   setup, flow constraints, SS         -77 ps        -34 ps        -93 ps
   TNS                                 -6.5 ns       -0.58 ns      -1.2 ns
   hold at FF                          +3 ps         +5 ps         -3 ps
   detailed-route violations           4             4             9

The tile's sign-off run on R75 (from the project's checkout, with the flow
at this commit):

.. code-block:: text

   OPEN  lvs          6 of 7 items passed      1 short
   OPEN  electrical   10 of 19 items passed    49 slew pins at SS (worst 395 ps), 10 at TT, 2 at FF
   OPEN  slack        39 of 54 items passed
   OPEN  routing      4 of 8 items passed      4 violations, 1 short
   FAIL  drc          3 of 4 items passed      only the pending row, which nothing failed under any more
   FAIL  record       19 of 20 items passed    (R73's recorded setup figure)

   output_setup/func/SS   -0.051 ns   res_data[16], 15 of 138 outputs
   setup/func/SS          -0.034 ns   u_mnt.macro[0] to gen_e2e[0].u_pool.pick_half, 20 endpoints
   hold/func/SS           -0.005 ns   scan_in[2] to u_slots.plane[72] SI (FF: scan_in[5], -0.005 ns)

Its figures are now the recorded ones, and the DRC row is gone from the
pending list. Run again on the same data with these rows and figures, the
verdict is ``SIGNOFF OPEN fcc_tile: 24 passed; open: routing, lvs, slack,
electrical``.

The ECO with a global route under the extraction (R77)
------------------------------------------------------

The ECO of a level that routes every net again now destroys the wires
first, routes globally, and reads the extraction over that route's
estimate before it repairs; a second global route with the route stage's
options then gives the guides. R77 runs it on R75's route database. Its
first global route was resistance-aware at first, and the electrical
repair stopped at once on ``GRT-0183`` (a heap underflow on a net that it
had changed), as the route stage's repair did in R72; with a plain first
route it runs:

.. code-block:: text

                                      R75 ECO (old)      R77 ECO
   electrical repair, buffers         248 on 280 nets    398 on 277 nets
   hold buffers, then at macro pins   228, 213           131, 156
   setup repair, start                -120.4 ps          -114.7 ps
   setup repair, end                  -112.6 ps          -89.7 ps after 1,800 moves
   buffers placed by setup repair     0 (RSZ-0075)       88
   RSZ-0075 warnings                  1,001              0

Both figures are the repair's own view (extraction for the nets it left
alone), not an extraction of the result. R77 then stopped: in the setup
repair's last phase, a Vt swap of a critical cell (``swapVTCritCells``)
called the global router's callback for the swapped cell
(``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), which ended
on a signal 11 after 70 minutes of repair. The router's callbacks are live
once it has routed in the session. The ECO script was set back to the one
that R75 ran; ``repair_timing -skip_crit_vt_swap`` (the finish stage swaps
Vt without the router) is the next trial. R77's repair was still running,
and its detailed route had not started, when this was written.

What stays open
---------------

* The top has not been built on a tile of this round.
* The tile's remaining misses are long single-load wires: the maintenance
  read data (``mnt_rdata``), the ``res_data`` outputs and the pick loop. They
  need repeaters, which the ECO cannot place while its repair has no
  estimate (above), or registers nearer their loads.
* The ECO's full reroute takes 40 detailed-routing passes and about three
  hours on the tile, and left 9 violations in R73, so a release build of
  the tile does not yet fit one working session together with the top.
