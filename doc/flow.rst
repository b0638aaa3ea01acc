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
``global-<level>``, ``place-<level>`` and ``views-<level>``, with ``<level>``
one of ``fcc_tile``, ``fcc_alloc`` and ``fcc_top``. ``make ci`` runs the
checks of every landing, and ``make model`` the protocol models. Every tool
runs with ``NUM_THREADS`` threads (4 unless set on the command line), so
that a run repeats exactly. From a clean build folder, ``make place`` takes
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
placement                ``flow/place.tcl``                   ``place.odb``, ``place.png``, ``reports/place.txt``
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
* DFFHQx4 is barred because it has no scan twin, as are the kit's
  fractional drives, the scan flops, the clock gates, the latches and the
  negative and asynchronous flops. The one clock gate in the RTL is
  instantiated by name and kept.
* Every flop is named after the register bit that it holds (``splitnets``
  and ``rename -wire`` before flop mapping), which keeps the RTL's register
  names for equivalence and for scan.

Floorplan
~~~~~~~~~

``flow/floorplan.py`` runs in OpenROAD's Python. It reads the netlist,
replaces every flop by its scan twin (``flow/scan_swap.py``), reads the
constraints and stops on a name that matches nothing or on any
``check_setup`` finding. The outline is then sized from the cell area with
scan flops plus the macro area at 54% utilization, in the shape of the
level's plan (``flow/plan_<level>.py``). Heights are whole multiples of
2.16 um, which is four row pairs and 45 M4 tracks, so that mirrored tiles
keep their rows paired and their pins on the top's tracks. Widths step by
0.432 um (8 sites, 9 M5 tracks).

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

Tile. One macro column stands on the west edge, stage macro 0 under E2E
macro 0, flush with the west and south edges. The other four macros stand
upright along the north edge in back-to-back pairs: E2E macro 1 faces west
across a 16 um strip that it shares with E2E macro 0, stage macros 1 and 2
face each other across the second strip, and stage macro 3 faces east.
Every strip opens south to the tile's centre. The pins all sit on the east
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
MX and u_tile3 in R180, so each tile's pin edge faces the centre column.
The outline height is two tiles and the plain channel between them (the
largest multiple of 2.16 um within 12 um), and the width is twice the
height. The allocator sits in the middle of the centre column. The flops
of the two pass-through stations are fenced into 6 um bands down the middle
of the channels between the tile columns and the centre column, which
leaves the rest of each channel to the buffers between the tiles and the
allocator. Requests, grants and the clock use the centre
column's part of the north edge and the returns its part of the south edge,
on M5. The pass-through bus, the ring and the test pins run over the tiles
on M6, west in and east out.

Power grid. A partition has M1 and M2 rails and M5 straps every 4.32 um,
which are its supply pins. The macros' M4 supply bars are joined where the
M5 straps cross them. The top adds M6 straps that land on the partitions'
M5 straps, and an M7, M8 and M9 mesh, with the via pitches widened above M6
so that the cuts keep the deck's spacing.

Placement
~~~~~~~~~

* Synthesis buffers are removed before global placement, so that the
  placer and the repair size the nets from real distances.
* A partition's ports are buffered, so that its abstract shows one small
  load and one strong driver at every pin.
* Global placement is timing driven, so that the pool read-modify-write
  loop through each macro is kept short, and routability driven, so that
  the strips between the macros do not crowd. Target density 0.62. The
  placer treats the macros' keep-outs as soft, so the stage ends with a
  legal placement, and every database from there on passes
  ``check_placement`` and the floorplan check.
* ``repair_design`` fixes slew, capacitance and fanout, and
  ``repair_timing`` repairs setup at the slow corner with a margin of
  10 ps and all violating endpoints in scope.
* Legalizing moves cells off the spots that the repair chose (on the tile
  it cost 18 ps), so setup is repaired a second time on the legal placement
  and the new cells are legalized after it.
* Repair may resize the flops but not change their Vt, so they stay LVT as
  synthesis mapped them.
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

Partition views
~~~~~~~~~~~~~~~

``flow/views.tcl`` writes the abstract (``write_abstract_lef``) and one
Liberty view per corner (slow, typical, fast), each in a session with that
corner alone, since with several corners loaded every view would take the
slow corner's clock-to-output delays. The constraints are read with
``SDC_FOR_VIEWS`` set, so that the clock port has no driving cell, whose
delay ``write_timing_model`` would otherwise add to every arc. The views
are taken from the placed database, with ideal clocks, until the routed
partitions exist.

Checks on every landing
-----------------------

``make ci`` runs ``signoff run --only lock,design,bench`` on each level, the
tile's flow through global placement with the stops described above,
``signoff run --early`` on each level (the tile on its placed database, the
allocator and the top on their netlists), and the floorplan check
``scripts/check_floorplan.py`` on the tile. Each step prints
``CI PASS <step>`` when it gets through.
