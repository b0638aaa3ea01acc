Implementation flow
===================

The block is built by our own OpenROAD stages under make, one level at a
time: the pool tile and the allocator first, then the top against their
abstracts and timing views. Each stage reads the previous stage's database
from ``build/<level>/`` and writes its own, so a change restarts the flow at
the stage that it touches. A stage is redone when the content of one of its
inputs changes (its scripts, settings, constraints or the previous stage's
output), not when a file's date moves. The hashes sit in
``build/<level>/<stage>.sum``.

Running it
----------

``make place`` builds all three levels through placement, partitions first.
The netlist's cell counts, before scan, are in ``reports/synth_cells.txt``
(written by the floorplan stage), and the placed counts in
``reports/place_cells.txt``.
Single stages are ``make synth-<level>``, ``floorplan-<level>``,
``global-<level>``, ``scan-<level>``, ``place-<level>``, ``cts-<level>``,
``grt-<level>``, ``route-<level>``, ``eco-<level>``, ``finish-<level>`` and
``views-<level>``, with
``<level>`` one of ``fcc_tile``, ``fcc_alloc`` and ``fcc_top``. ``make
final`` builds the partitions to their GDS and views side by side, then the
top to its GDS, and
``make signoff`` does the same from an empty build folder and then runs the
sign-off command and our own checks (see below). ``make ci`` runs the
checks of every landing, and ``make model`` the protocol models. Every tool
runs with a fixed number of threads, so that a run repeats exactly: twelve
for the tile (fifteen for its route stage and ECO), eight for the top and
``NUM_THREADS`` (4 unless set on the command line) for the allocator. Each
OpenROAD command gets the count both as ``-threads`` and as
``NUM_THREADS``, which ``flow/platform.tcl`` sets; until R85's ECO only
``-threads`` had it, and every stage of every level ran on four. From a clean build folder, ``make place`` takes
about 35 minutes on 4 threads: 18 for the tile, 5 for the allocator and 9
for the top. The tile's share of ``make ci``, through global placement, is
about 13 minutes.

======================== ==================================== ===========================================
stage                    script                               output in ``build/<level>/``
======================== ==================================== ===========================================
synthesis                ``flow/synth.tcl`` (Yosys)           ``synth.v``, ``reports/synth_stat.txt``
floorplan                ``flow/floorplan.py`` and the plan   ``floorplan.odb``, ``reports/floorplan.txt``,
                                                              ``reports/synth_cells.txt``
global placement         ``flow/global.tcl``                  ``global.odb`` (legalized)
scan chains              ``flow/scan_stitch.py``              ``scan.odb``, ``reports/scan_chains.txt``
placement                ``flow/place.tcl``                   ``place.odb``, ``place.png``, ``reports/place.txt``
clock tree               ``flow/cts.tcl``                     ``cts.odb``, ``reports/cts.txt``
global route and repair  ``flow/grt.tcl``                     ``grt.odb`` (with its guides),
                                                              ``reports/route_repaired.txt``
detailed routing         ``flow/route.tcl``                   ``route.odb``, ``route.spef``, ``reports/route.txt``
ECO                      ``flow/eco.tcl`` (allocator),        ``eco.odb``, ``eco.spef``, ``reports/eco.txt``
                         ``flow/eco_keep.tcl`` and
                         ``flow/eco_route.sh`` (tile, top)
finish                   ``flow/finish.tcl``, ``flow/gds.py`` ``final.odb``, ``final.v``, ``final.def``,
                                                              ``final.sdc``, ``final.spef``, ``final.gds``,
                                                              ``final.png``, ``reports/final.txt``
partition views          ``flow/views.tcl``                   ``<level>.lef``, ``<level>_<corner>.lib``
======================== ==================================== ===========================================

The flow reads ``constraints/<level>/flow.sdc``, which leaves the test
controls free so that shift paths are timed and repaired with the rest.

Settings by stage
-----------------

Synthesis
~~~~~~~~~

Yosys reads the RTL with its SystemVerilog front end and maps to the ASAP7
libraries at the slow corner (SS, 0.63 V, 100 C). A partition is flattened
under its own top. At the top, ``fcc_tile`` and ``fcc_alloc`` stay black
boxes, as do the 26 macros at every level.

* Cells are mapped from LVT, RVT and SLVT together. The flops come from the
  LVT library alone, and LVT is the first Vt for the clock tree.
* ABC maps for a delay target of 900 ps, below the 1,111 ps period, to leave
  room for wires, scan and the clock tree. Its script (``flow/abc_speed.script``)
  restructures the logic in three rounds of SOP balancing and resynthesis
  before mapping and sizing. On the tile, with ideal wires after buffering,
  it turned the pool read-modify-write from 126 ps short into 47 ps of
  slack, for 8% more area and an SLVT share of 21% instead of 15%. A
  Kogge-Stone carry map with the plain script was no better (154 ps short).
  Adders are left to ABC, since the kit's full-adder cells are slower than
  what it builds from gates, and Yosys's own early ABC pass is skipped
  (``-noabc``).
* The tile is mapped with a shorter script (``flow/abc_area.script``):
  structural choices, mapping and sizing, with no SOP balancing. On the
  mended pending table the delay script grew the netlist around the pick
  path to 48,636 cells and 7,117 um2, which widened the tile by two steps
  and placed with 6,420 overflow in the estimate. The shorter script gave
  47,768 cells and 6,980 um2 (the outline of R81), 4,575 overflow, and
  +9 ps of setup after the tree (R84 probes).
* DFFHQx4 is barred because it has no scan twin, as are the kit's
  fractional drives, the scan flops, the clock gates, the latches and the
  negative and asynchronous flops. The one clock gate in the RTL is
  instantiated by name and kept.
* Every flop is named after the register bit that it holds (``splitnets``
  and ``rename -wire`` before flop mapping), which keeps the RTL's register
  names for equivalence and for scan.
* Memories are collected with ``memory -nowiden``. Yosys otherwise merges
  the writes of a shift array (the tile's message buffer, the return queues
  and the ring master's delay line) into wide ports, and the flops of two
  words then carry one word's name, so the sign-off command's RTL check
  matched 263 of the tile's registers to the wrong RTL bits. The coarse
  steps of ``synth`` are therefore run one by one in ``flow/synth.tcl``.

Floorplan
~~~~~~~~~

``flow/floorplan.py`` runs in OpenROAD's Python. It reads the netlist,
replaces every flop by its scan twin (``flow/scan_swap.py``), reads the
constraints and stops on a name that matches nothing or on any
``check_setup`` finding. The outline is then sized from the cell area with
scan flops plus the macro area at the level's starting utilization, in the
shape of the level's plan (``flow/plan_<level>.py``). Both partitions start
at the specification's 54%. The tile started at 46% from run R11 to R33,
because at 54% on its first macro arrangement the global route after
placement overflowed on every layer (7,118 overflow, R10). Heights are whole
multiples of 2.16 um, which is four row pairs and 45 M4 tracks, so that
mirrored tiles keep their rows paired and their pins on the top's tracks.
Widths step by 0.432 um (8 sites, 9 M5 tracks).

The tile's shape follows from the top's 2:1 die. Two tile widths and a
centre column of CENTRE = 108 um (the allocator, the station channels and
the edge strips) must equal twice the height of two tiles and a plain
channel of CHANNEL = 12 um, so a tile outline of W x H has
2 W + 108 = 2 (2 H + 12). The plan solves this together with the core area
for the height, rounds it up to the 2.16 um step, and takes the width from
the area. For R38 that gives a tile of 143.856 x 95.04 um with a core of
142.128 x 92.88 um at 0.539 (the floorplan report of R38). The arithmetic is
in *Burgosa-FCC design plan*, section Outlines.

The plan places the macros, the taps and end caps (``tapcell``, one tap
every 25 um, rows cut 2 um around each macro), the pins and the power grid.
The stage stops on a macro that is unplaced, outside the core, off the
grid, turned other than R0 or MY, or overlapping another, and on a supply
pin that is left off its net or a grid that fails ``check_power_grid``.

Each of these stops was seen to work on a bad input: an SDC that names a
missing port, one that leaves the grant outputs without an output delay, a
macro turned to MX, two overlapping macros, and a cell with its VDD pin
taken off the net. An endpoint that ``check_setup`` lists is accepted when a
``set_max_delay`` bounds it (the reset synchronizers' first stages) or when
the level's plan names it with a reason (at the top, the partitions' scan
outputs, which have no arcs until the chains are stitched).

Tile. The west edge holds a column of two macros, flush with the west and
south edges: stage macro 0, and E2E macro 0 over it. E2E macro 1 and stage
macros 1 to 3 stand upright along the north edge, east of the 16 um strip in
front of the west column. All six face east, toward the pins, and each
north-row macro has a 16 um strip of its own in front of its pins, which
opens south to the tile's centre. M2 to M4 are blocked over the macros and
M5 runs north to south, so every north-row macro is a wall for horizontal
wires, one macro and its keep-outs (12.4 um) wide. A soft placement
blockage covers the corner above the west column, up to E2E macro 1's
keep-out, since every net of a cell placed there would cross that wall.
Being soft, it still takes repair and legalization buffers.

The first layout stood the north row in back-to-back pairs (E2E macro 1
facing west across a shared pocket, stage macros 1 and 2 facing each other)
and failed at routing. Each pair was a double wall, and the placer split
stage pool 1's pipeline across the wall of E2E macro 1 and stage macro 1.
Its wires went round the pair, and on the global route's parasitics setup
fell to -484 ps, from -2 ps after the tree. With single macros facing the
pins, the pool registers move toward their macros (stage pool 1's from a
median y of 32 um to 67 um), and no wall is wider than one macro. Fences for the pool
cells (odb regions) were tried on the old row instead and not taken: the
global placer counted the die's fixed cells into each fence, read a
negative utilization there and diverged (GPL-0305).

=============================== ========= ========= ========== ==============
tile after placement            overflow  setup     setup on   stage pool 1
                                estimate  WNS (ns)  global     registers,
                                                    route (ns) median y (um)
=============================== ========= ========= ========== ==============
back-to-back pairs              559       -0.001    -0.484 *   32
single macros facing east       37        0.000     -0.106     67
=============================== ========= ========= ========== ==============

The starred figure was taken after the tree, on a global route with 99
overflow. The other global route was run on the placed database with ideal
clocks and the routing stage's layer adjustments, with no overflow. Stage
macro 1's pins span y = 72.5 to 100.5 um in both layouts.

The north row stands 8.64 um below the north edge, a routing channel that
counts as core area in the starting utilization, and a 2.16 um corridor runs
just below the row's lowest keep-out. The rows in the channel and the
corridor are cut from the middle of the west column's strip to the row's
east end, so that no cell, tap or rail stands where wires go round a wall. West of the
cut the rows stay, because their rails are the only link between the M5
straps over the west column and the rest of the grid (``check_power_grid``
fails on VDD without them).

The channel was 4.32 um in the first trials of the R38 outline, and the
placement's congestion estimate came to 1,935 overflow, most of it on nets
that cross the north row: global-route cells of capacity 0 over E2E macro
1 and stage macros 2 and 3, and the channel above them. With 6.48 um and
the corner blockage the estimate fell to 883 (M2 340, M4 501), which the
R38 build's own placement repeats. Those trials are scratch runs (R38
trials), the first at a placement density of 0.62 and the second at 0.70.
With 4.32 um and no blockage, the route stage's own global route (below)
still ended with no overflow, so the estimate overstates the problem, and
the wider channel is kept as a margin.

The mended pending table (R85) changed that balance. Its netlists placed
with 4,575 to 9,636 overflow in the estimate against 837 before, again
mostly on cells of capacity 0 over the north-row macros, and the channel
itself overflowed. Placement trials on the same netlist (R85 probes):

=================================== ========== ========= ==========
north channel and corridor          estimate   setup     global route
=================================== ========== ========= ==========
6.48 um, none                       4,575      +0.007    3,153 \*
8.64 um, 2.16 um                    2,070      -0.025    0
10.8 um, 2.16 um                    2,047      -0.022
8.64 um, 3.24 um                    2,135      -0.014
=================================== ========== ========= ==========

Setup is the placement stage's slack at the slow corner (ns). The global
route used the route stage's layer adjustments on the placed database,
except the starred one, which is the route stage's own after the tree. A
wider channel or corridor than 8.64 and 2.16 um gains nothing more, and each
takes rows from the placer, so the tile keeps those two.

The pins all sit on the east
edge on M4, north to south in the order of the data flow: requests,
returns, results and completions, clock and reset, ledger traffic,
configuration and indirect access, and test.

Allocator. The two ledger macros stand back to back at the middle of the
south edge, ledger 0 facing west and ledger 1 facing east. The buses of
tiles 0 and 2 use the west edge and those of tiles 1 and 3 the east edge,
north tile first. The grant lanes and the clock leave north. The register
file and test signals enter at the south ends of the west and east edges,
since the ledgers fill the middle of the south edge.

Top. The tiles sit at the corners, u_tile0 in R0, u_tile1 in MY, u_tile2 in
MX and u_tile3 in R180, so each tile's pin edge faces the centre column. The
outline height is two tiles and the plain channel between them (the largest
multiple of 2.16 um within 12 um), and the width is twice the height. A
5.184 um strip of rows runs down the west and east die edges, between the
edge and the tile column, for the buffers of the ports on those edges. The
allocator sits in the middle of the centre column. The flops of the two
pass-through stations are fenced into 8 um bands (``STATION_BAND``) down the
middle of the channels between the tile columns and the centre column, which
leaves the rest of each channel to the buffers between the tiles and the
allocator. Each tile's copy registers of ``cfg`` and ``sweep_start`` (81
flops, ``g_tile_feed``) are fenced between the tile's keep-out and its
station band, in a 24 um band (``FEED_HEIGHT``) level with the tile's
``cfg`` pins. The tile's copies of the indirect access request are not
fenced. Requests, grants and the clock use the centre column's part of the
north edge and the returns its part of the south edge, on M5. The
pass-through bus runs over the tiles on M6, west in and east out, and the
ring, test and scan pins take the plain channel on M6. For R38 the die comes
to 406.08 x 203.04 um (82,450 um², within the specification's goal of at
most 84,200 um²), with a 10.776 um plain channel and station channels of
23.76 um, in a scratch floorplan of the top on the R38 tile. The top has not
been built on it yet.

Every port of the top is buffered at global placement, and the top's pre-CTS
hook then puts each pass-through bit's input port buffer in the west strip
and its output port buffer in the east strip, level with the bit's pins, so
that the wire over each tile is driven by a buffer. In R36 the top buffered
no port, 185 ports met logic with no buffer, and the wires over the tiles,
driven from the pins, left 850 ps of slew at the station's input buffers
(408 pins over the 320 ps limit at SS).

Power grid. A partition has M1 and M2 rails and M5 straps every 4.32 um,
which are its supply pins. The macros' M4 supply bars are joined where the
M5 straps cross them. The top adds M6 straps that land on the partitions'
M5 straps, and an M7, M8 and M9 mesh, with the via pitches widened above M6
so that the cuts keep the deck's spacing.

Placement
~~~~~~~~~

* Synthesis buffers are removed before global placement, so that the
  placer and the repair size the nets from real distances.
* Every level's ports are buffered (``BUFFER_PORTS``, at the top since
  R38), so that a partition's abstract shows one small load and one strong
  driver at every pin, and so that no top port meets logic directly.
* Global placement is timing driven, so that the pool read-modify-write
  loop through each macro is kept short, and routability driven, so that
  the strips between the macros do not crowd. The target density is 0.62
  in the allocator and the top, 0.08 over their starting utilization, with
  one site of padding on each side of a cell. The tile takes 0.70, because
  its core also holds the north channel and the macros' keep-outs, and no
  padding. Padded, its cells took 85% of the free rows after the
  timing-driven resizing, so the routability passes had no room to spread
  the crowded middle of the tile, packed the rest to a density of 0.97, and
  detailed routing stalled there (runs R38 and R46). The placer treats the
  macros' keep-outs as soft, so the
  stage ends with a legal placement, and every database from there on
  passes ``check_placement`` and the floorplan check.
* The placer costs a wire across a macro like one beside it, and on the
  tile it put part of a north-row macro's pool pipeline on the far side of
  the macro. In the tile, the cells on a macro's pins (the collar, 1,646
  cells in all, ``MACRO_HOLD_DEPTH`` = 1) are therefore held in rows beside
  the pin edge during global placement and released for legalization.
  Holding the pools' registers as well cost 55 ps of setup and tripled the
  overflow, and the allocator holds nothing, since held there its
  placement came out 0.5 ns short.
* ``repair_design`` fixes slew, capacitance and fanout. The tile limits
  every net to 16 loads (``MAX_FANOUT``), since its routed misses ran
  through placement buffers that drove 18 to 53 loads over long, slow
  wires (R60, R68). A 50 um wire limit instead added 2,796 buffers and
  took setup before repair from -170 to -278 ps (R72 trial). Then
  ``repair_timing`` repairs setup at the slow corner with a margin of
  10 ps and all violating endpoints in scope. The Makefile gives margins
  in ns, and each stage scales them to ps, the constraints' unit, in which
  ``repair_timing`` reads them. Before R45 they went in unscaled, so the
  place, tree and route stages of the earlier runs repaired to no margin.
* Legalizing moves cells off the spots that the repair chose (on the tile
  it cost 18 ps), so setup is repaired a second time on the legal placement
  and the new cells are legalized after it.
* Repair may resize the flops but not change their Vt, so they stay LVT as
  synthesis mapped them.
* The placement and clock tree stages repair on a Steiner estimate of each
  net with the kit's average signal wire, which a level may scale to its
  own routed extraction (``WIRE_RC_SCALE``: factors on resistance and
  capacitance, ``flow/wire_rc.tcl``). On the tile's R72 route database the
  kit's wire read -11 ps of setup in functional mode where the extraction
  read -145 ps (TNS -0.1 ns against -23 ns). Over 1,193 sampled nets the
  extraction carried 1.3 to 1.5 times the estimate's capacitance on nets
  over 20 um, and 1.5 to 1.7 times its resistance counted over the whole
  net, vias included. The tile therefore takes factors of 1.30 and 1.35,
  with which the same database reads -137 ps (TNS -28 ns); factors of 1.25
  and 1.35 read -129 ps and 1.45 and 1.30 read -147 ps (scratch timing
  runs on R72). The allocator and the top keep the kit's wire.
* A global route with five rounds of rip-up is run after the database is
  written, for a congestion estimate only.

Timing is reported at SS, 0.63 V, with the constraints' 5% derates and
30 ps setup uncertainty, and hold at the fast corner. ``reports/place.txt``
holds the worst and total setup slack against the flow's constraints, the
worst hold slack, the SLVT share of the cells and the utilization. The stage
stops when SLVT passes 35% of the cells. ``flow/timing.tcl`` then times the
placed database again in functional mode (``func.sdc``, test controls held
at 0) into ``reports/place_func.txt``, which is the figure that the
placement target (no worse than -55 ps) is held to.

Scan chains
~~~~~~~~~~~

``flow/scan_stitch.py`` stitches the scan flops of ``global.odb`` by their
legal locations into ``scan.odb``, from which placement starts. It cuts
each level's flops into regions of equal count and walks each region in a
serpentine, so that a chain runs between neighbours, and it turns a chain
round when its far end lies nearer the chain's ports. Chains never mix
``clk`` and ``ring_clk``, and a synchronizer's first stage is moved off the
end of its chain, since a chain that ends there fails the crossing check.
Each chain leaves through a buffer beside its ``scan_out`` port, like every
other output, since the port buffer that ``buffer_ports`` put after the
RTL's tie goes with the tie. Each chain also enters through a new buffer
beside its ``scan_in`` port. The ports are buffered at global placement,
before the chains exist, when a scan input has no load and gets no buffer.
In R34, ``scan_in[2]`` met its chain's head flop directly. The stage stops
on a chain over 600 flops, on a chain that ends on a first stage, on a
chain with two clocks and on a chain that does not enter through exactly
one port buffer. ``reports/scan_chains.txt`` lists each
chain's clock, length, wire length and end flops.

========= ======== ====== ============== ==========
level     chains   flops  longest chain  run
========= ======== ====== ============== ==========
fcc_tile  8        4,729  592            R32, R38
fcc_alloc 6        2,334  389            R31
========= ======== ====== ============== ==========

The top's eight chains (seven on ``clk``, one on ``ring_clk``) are in its
own report.

Clock tree
~~~~~~~~~~

``flow/cts.tcl`` builds the tree of ``clk`` from ``place.odb``. The
platform's clock wire model is an average of the lower layers (51 ohm/um),
while the tree routes on M4 and M5, so the stage sets the clock wire model
to M5 before the tree is built. The tree uses LVT ``BUFx12`` at the root and
in its levels, with sink clustering and no non-default rule.

The register-file macros' clock pins are taken off the clock net before the
tree is built, since the tree builder puts macros on a tree of their own,
clocked well ahead of the registers around them. Once the tree exists,
each macro gets a leaf buffer of its own: a copy of the leaf buffer that
drives the register nearest to the macro's ``wclk`` pin, on the same input
net, placed at the pin. Both clock pins of the macro (``rclk`` and
``wclk``, 25 fF each) hang on it, so the macro is clocked at the
registers' depth. Hung on the register's leaf net itself, as before R38,
they raised that leaf's slew over the 60 ps limit at TT (13 clock pins,
worst 67.7 ps, R34). Where the nearest register's leaf driver is not a
buffer, the pins still join its net. ``reports/cts.txt`` counts the new
buffers (``macro_leaf_buffers``, 6 for the 12 pins of the tile in an R38
trial).

Both partitions are held to one insertion delay, 300 ps at the slow corner
(mean arrival at the registers, placement parasitics), because the top
balances its own tree against that number and it must not move between
builds. The tree alone gives 171 ps in the allocator and 242 ps in the
tile, so 300 leaves room in both. The stage adds ``BUFx4`` buffers in
series between the ``clk`` port and the tree's root until the mean latency
reaches the target, then resizes the first of them over the three Vts to
land nearest (``flow/latency.tcl``). Every step is measured on a legal
placement and fresh parasitics: an inserted or resized buffer leaves its
nets without wires until the next estimate, which read 25 ps short on the
allocator. The stage stops if the tree alone is already over the target.

After the tree, ``::clock_tree_built`` is set and the constraints are read
again, so that the port budgets count from the mean clock arrival. Setup is
then repaired at the slow corner with 10 ps of margin, and hold at both
corners with 10 ps of margin, which leaves the 4 to 6 ps that hold inside a
block loses in flat timing across the levels. Repair and legalization run
twice. ``reports/cts.txt`` holds latency and skew by corner, setup and hold
slack by corner, the tree's own latency and the tuned one.

Routing
~~~~~~~

Routing runs in two stages: ``flow/grt.tcl`` routes globally and repairs on
that route's parasitics, and writes ``grt.odb`` with the guides, which
``flow/route.tcl`` then follows in detailed routing, so that a change to
detailed routing starts from the saved global route. Both route the
partitions on M2 to M5 and the top on M2 to
M7, with the clock on M4 and up as the tree's wire model assumed. Global
routing holds back 25% of the tracks on every layer in the allocator and
the top. The stage stops with an error while more overflow is left than the
level allows, which is none in the allocator and the top, so that detailed
routing doesn't start on a congested guide.

The tile's routing took the most work. In its first layout, with the north
row in back-to-back pairs, 25% held back on every layer left 346 overflow
after 50 rounds of rip-up, all at the mouth of the pocket west of E2E macro
1, while M5 carried a quarter of its tracks. The tile therefore holds back
20% on M2 to M4 and 10% on M5, and with the north row as single macros
facing east its global route ends with no overflow. On the R38 outline, at
54% and with the 4.32 um channel of the first trial, the route stage's
global route also ended with no overflow, and the repair on its
parasitics took setup from -141.6 ps to +0.038 ps (R38 trial, stopped
before detailed routing).

Its timing depends on how the nets are put on layers. A plain global route
of the repaired tile read -68 ps, and the same route with
``-resistance_aware``, which weighs each layer's resistance when it assigns
the nets, read -22 ps. The tile's first global route therefore takes that
option. The incremental route that ``repair_design`` drives can't run after
it (GRT-0183, a heap underflow in the 3D maze), and a plain incremental
route rerouted the repaired nets round the others and lost the repair. The
tile therefore repairs on its first route's parasitics with the router idle,
legalizes, and routes every net again with the same option. On the
fanout-limited placement of R72 the setup repair's own routes of the nets
that it changed stopped with the same GRT-0183, so the tile's first route is
now plain (-128 ps before repair in R72) and only the reroute, whose guides
the detailed router follows, is resistance-aware. The other levels
repair with the router in incremental mode.

=============================== ======== ======== ===================
tile routing stage, slow corner WNS (ps) TNS (ns) worst endpoint
=============================== ======== ======== ===================
after the tree                  -14      -0.01
plain global route              -93      -71      stage macro 1 wmask
after repair                    -25      -0.14
after the incremental reroute   -99      -18      pending slot plane
resistance-aware route (R30)    -47      -5.5
repaired, routed again (R30)    -24      -0.37    pick ``last_slot``
=============================== ======== ======== ===================

A trial on the placed database with ideal clocks behaved the same way:
-110 ps before repair, -17 ps after it and after legalization, and -120 ps
once the router had ended its incremental mode.

The estimate misses the routed timing. On the R49 route database a fresh
global route read -23 ps where the extraction read -111 ps, and the nets of
the worst paths carried 24 to 32% more capacitance once routed, at about the
same resistance (R59). From R60 to R90 a pre-route hook of the tile raised
the M2 to M5 capacitance of the estimate by 25% with ``set_layer_rc
-capacitance`` alone, which sets those layers' resistance to zero, in the
estimate and in the session's database layers. The repair at global route
then saw no wire resistance, and the resistance-aware reroute had none to
weigh: the repaired route read -4 ps and the extraction -188 ps (R60), and
-7 ps against -228 ps (R85 to R90). The hook is gone. ``flow/layer_rc.tcl``
scales both figures of every routing layer by ``LAYER_RC_SCALE``, per
corner and without touching the database, and the tile takes 1.2 for
both: on the R90 route stage the kit's figures read setup 106 ps better
than the extraction on average over the 500 worst endpoints, and 1.2
times them 19 ps worse (``scripts/rc_calibration.tcl`` and ``.py``). The
tile's reroute also passes ``-critical_nets_percentage 10``, since R90's
laid pick nets at two to three times their length round the crowded
middle (``net10975``: 77 um apart, 202 um routed, 41 fF extracted); on
R90's database the option laid it over 109 um. Neither change has been
through a route stage yet.

=============================== ========= ======== ======== ======== ==========
tile global route               M2        M3       M4       M5       overflow
=============================== ========= ======== ======== ======== ==========
at 54%, after placement         70.7%     67.7%    62.6%    32.9%    7,118
at 46%, after placement         67.2%     61.7%    56.8%    26.3%    3,669
46% and north channel           63.4%     57.6%    53.7%    23.5%    559
after the tree, 25% held back   67.0%     61.7%    52.1%    25.2%    346
after the tree, 20% and 10%     63.0%     57.0%    50.9%    22.6%    99
single macros, after placement  60.5%     55.6%    51.2%    20.2%    37
single macros, after the tree   59.1%     52.1%    50.6%    17.8%    0
R38 trial, 4.32 um, placement   64.3%     62.0%    54.7%    33.9%    1,935
R38, 6.48 um, placement         60.9%     59.7%    54.6%    31.6%    883
R38 trial, 4.32 um, routing     59.0%     52.4%    58.2%    39.9%    0
=============================== ========= ======== ======== ======== ==========

The placement rows are the stage's estimate with five rounds of rip-up,
the others the routing stage's own with fifty. The repair on the global
route's parasitics covers slew and capacitance, setup, and hold at both
corners. Detailed routing starts only if the slow corner's setup slack is
above -50 ps (-150 ps in the tile, so that its misses reach sign-off). ``detailed_route`` runs at most 64
iterations on ``NUM_THREADS`` threads, except in the tile, whose stage stops
after its seventh pass and leaves the rest to its ECO (below): run on in
one stage, its passes from the twelfth on took 13 to 19 minutes each on one
core (R87). ``check_antennas`` finds nothing on
ASAP7, which has no antenna rules. ``route.odb`` is written before
extraction, which drops the router's patches, and the kit's extraction
rules give ``route.spef``.

The insertion delay is not tuned again after global routing. The two
parasitic estimates can't be mixed in one session (EST-0104), and a global
route after the tuning, in the same session, left nets without routes
(EST-0026). The
routed latency is reported against the target in ``reports/route.txt``.

ECO
~~~

The ECO stage works on the routed database and repairs on the routed
parasitics. Electrical repair comes first where the level asks for it
(``ECO_REPAIR_DESIGN``), then hold at the fast corner, buffers in front of
register-file pins that are still short of their hold margin, and setup at
the slow corner. The cells that the repair leaves alone are locked during
legalization.

The allocator's ECO (``flow/eco.tcl``) extracts the routed wires, repairs,
and lays every signal and clock wire again along new guides, since with
only the changed nets' wires destroyed in the same session the router laid
new wires over the old ones (585,569 violations in the allocator's first
pass).

The tile's and the top's ECO keeps the routed wires. ``flow/eco_keep.tcl``
reads the route stage's database and its SPEF, repairs, destroys the wires
of the nets on new, resized or moved cells and of the nets whose pins
changed, routes those globally and writes ``eco_open.odb``.
``flow/eco_route.sh`` then routes it in rounds of ``flow/eco_route.tcl``,
each a session of its own whose detailed routing starts the router's
schedule of passes again from the last round's wires, while a round leaves
violations and fewer than the one before, up to ``ECO_DRT_ROUNDS``: one
round for both, of 17 passes on the tile, since a second round on the
tile took its violations, which lie at one spot, only from 88 to 87 in
five passes of about 5 minutes (R89). A round that
stops with DRT-1231, a pin that its net's old wire leaves without an access
point, starts again with that net's wire destroyed, so that the router lays
it again on its saved guide; ``reports/eco.txt`` counts such pins
(``relaid_pins``), the rounds and the violations left. The last round's
database becomes ``eco.odb`` and is extracted.

The tile and the top run both in two passes (``flow/eco_passes.sh``,
``ECO_PASSES``). The repair times the nets that it changes at no wire,
or at their old extracted parasitics, so one pass cannot see what routing
its own changes costs; the second pass repairs on the extraction of the
first (``eco_pass1.odb`` and ``eco_pass1.spef``, whose reports and logs
stay in ``reports/eco_pass1`` and ``logs/eco_pass1``) and routes what it
changes in turn. A pass that changes nothing still runs one round of
detailed routing, which on the allocator's probe took about 7 minutes on
three threads.

================= ============ ========= ========= =========== ===================
level             electrical   hold      setup     guides      then at finish
================= ============ ========= ========= =========== ===================
allocator         no           5 ps      20 ps     incremental none
tile              30% slew     10 ps     20 ps     kept wires  Vt swaps, 10 ps
top               25% slew     15 ps     5 ps      kept wires  Vt swaps, 5 ps
================= ============ ========= ========= =========== ===================

The finish stage's Vt swaps, which move no wire, take back part of what
the routed ECO loses against its repair. On the tile of R89 they did not
take back enough: the nets that its repair changed ran two to three times
their half-perimeter around the kept wires, and the registers that it moved
towards their output buffers left their own logic behind, so that the
tile read -0.513 ns after its ECO, against -0.228 ns after its route
stage, and -0.408 ns after the swaps. The top's
routed database kept slew misses where the estimate had met the limit with
20% to spare, since extraction read up to 45% more slew on its 145 um nets
(R61). Its pass-through nets are held from buffering, so their hold is kept
by Vt swaps at finish.

The ECO moves no register. Until R89 the tile moved output registers that
stood over 60 um from their output buffer towards it before the repair;
R89 moved five maintenance read registers 41 to 80 um, the repair saw
their new D and Q wires at the old nets' extracted parasitics, and their
paths missed by up to 0.513 ns once routed. That code is kept, outside the
flow, in ``flow/retired/eco_move_registers.tcl``. The placement hook
(``flow/hooks/fcc_tile_pre_cts.tcl``) moves output registers before the
clock tree instead, where every later stage sees their wires.

Where the global route of the changed nets leaves overflow, the kept nets
whose pins span an overflowed cell, widened by ``ECO_RIPUP_MARGIN_UM``
(1 um), lose their wires too, and every open net is routed globally again,
up to ``ECO_RIPUP_ROUNDS`` (3) times while each round leaves less overflow
than the one before. In R89 the tile's ECO route left 23 overflowed edges
in one spot at stage macro 3's pin edge, where 76 of the 88 violations of
its detailed routing lay. ``reports/eco_repair.txt`` counts the rounds,
the nets laid again, and the changed nets of two or three pins whose
global route runs over 1.5 times their pin box's half perimeter and 20 um
more (``detoured_nets``, ``detour_um``).

The repair here has the extraction for the nets that exist, but no
estimate for the nets that it changes or makes (EST-0027). It therefore
cannot build a buffer tree (1,001 RSZ-0075 warnings in the tile's ECO, R73
and R75) and counts no wire on a net it creates, so it resizes, swaps pins
and clones. In R73 its full reroute ran 40 passes in about three hours and
left 9 violations. A version that routes globally before the repair, so
that the repair has that route's estimate under the extraction, stopped
on a signal 11 in the global router during the repair's last Vt swaps
(R77); the run record of R73 to R77 has the trials.

Finish
~~~~~~

``flow/finish.tcl`` fills the empty sites with filler cells (no decaps,
since their M1 shapes can break spacing to wires routed before them),
connects their supplies and writes ``final.odb``, ``final.def``,
``final.v`` (with the scan ports), ``final.sdc`` and ``final.spef``.
``flow/gds.py`` streams the DEF with KLayout, empties the cells that came
from LEF and fills them from the kit's cell GDS, and at the top from the
partitions' ``final.gds``. The register files have no layout in the kit, so
``fakeregfile`` cells may stay empty (``GDS_ALLOW_EMPTY = fake.*``); any
other empty cell, or a cell left outside the level's tree, stops the
stage. ``flow/layout_picture.py`` draws ``final.png``, 800 pixels wide.

Partition views
~~~~~~~~~~~~~~~

``flow/views.tcl`` writes the abstract (``write_abstract_lef``) and one
Liberty view per corner (slow, typical, fast) from ``final.odb`` and
``final.spef``, each in a session with that corner alone, since with
several corners loaded every view would take the slow corner's
clock-to-output delays. The constraints are read with ``SDC_FOR_VIEWS``
set, so that no port has a driving cell, whose delay
``write_timing_model`` would otherwise add to every arc. The clock is
propagated through the built tree, so each arc carries the insertion delay.

Top-level hooks
~~~~~~~~~~~~~~~

The top runs the same clock tree and routing stages with ``LEVEL=fcc_top``.
Its own steps go in hook scripts, each sourced only if it exists:

====================================== ============================================================
hook                                   sourced
====================================== ============================================================
``flow/hooks/<level>_pre_cts.tcl``     in ``cts.tcl`` after the database and constraints are read,
                                       before ``clock_tree_synthesis``
``flow/hooks/<level>_post_cts.tcl``    right after ``clock_tree_synthesis``, before the macro clock
                                       pins are hung on the tree and before any repair
``flow/hooks/<level>_pre_route.tcl``   in ``grt.tcl`` before ``global_route``
====================================== ============================================================

The top has no insertion delay target of its own (``LATENCY_TARGET_PS`` is
0). Its GDS merges both partitions' ``final.gds``.

Results
-------

Timing is at SS for setup and FF for hold, on placement parasitics after
the tree and on extracted ones after routing, from the stages' reports.
The table comes from early builds, up to run R12: the allocator's first
routed build and the tile at 0.46 on its first macro arrangement. The later
builds are in *Runs*.

============================== ======================== ==========================
figure                         fcc_alloc                fcc_tile
============================== ======================== ==========================
die                            58.75 x 90.72 um         155.09 x 105.84 um
cells without buffers (all)    13,533 (17,016)          36,567 (46,555), placed
utilization                    0.562, final             0.464, placed
tree alone, tuned latency      171 ps, 301 ps           242 ps, 298 ps
skew after the tree, SS / FF   29 / 15 ps               42 / 27 ps
WNS / TNS / hold, tree         +1 ps / 0 / 0 ps         -2 ps / -5 ps / -3 ps
global route overflow          0                        99 (stops the stage)
WNS / TNS / hold, routed       0 ps / 0 / -4 ps         not routed
latency and skew, routed       292 ps, 30 ps            not routed
router violations              0 (64 iterations max)    not routed
run time: tree, route, finish  4.5, 21, 1 min           18 min, stopped
============================== ======================== ==========================

The allocator's routed hold misses are input ports into registers
(``mnt_wdata[9]`` to ``mnt_rdata[9]_reg``, 4 ps). The sign-off command,
with its own extraction, gives +4.6 ps of setup and -1.2 ps of hold on five
such endpoints. Its views in ``build/fcc_alloc`` were written from this
database, before the scan output buffers were added, so its chains 2, 4
and 5 still end on a flop.

Sign-off run
------------

``make signoff`` removes every level's build folder and its sign-off
output and builds the tile and the allocator to their views side by side.
It then runs ``signoff run signoff/<level>.toml`` on both partitions while
the top is built to its GDS, runs it on the top last, since the top's check
of its levels reads the partitions' runs under ``build/signoff``, and ends
with ``make checks``, our own scripts. A failing level does not stop the
others, so one run lists every miss, and ``build/signoff/failed`` names the
levels and checks that failed. A level whose build stops is listed there
as ``<level>-build``, and the sign-off command still runs on it and lists
what it lacks; the top is not built while a partition's build has failed.
The
sign-off configurations read ``build/<level>/final.odb`` and
``final.gds``.

Checks on every landing
-----------------------

``make ci`` runs ``signoff run --only lock,design,bench`` on each level, the
tile's flow through global placement with the stops described above,
``signoff run --early`` on each level (the tile on its placed database, the
allocator and the top on their netlists), and the floorplan check
``scripts/check_floorplan.py`` on the tile. Each step prints
``CI PASS <step>`` when it gets through.
