R49 to R58: the tile's ECO with a full reroute, Vt repair of the flow's own, the top on the new outline
=======================================================================================================

This round took the tile's R46 route to a final database through an ECO
that routes every net again with the route stage's options, replaced the
timer-driven Vt swap that had stopped twice on a signal 11 with a loop of
the flow's own, built the top on the new outline for the first time (first
on the R46 tile's views, then on the final tile's), and traced two of the
top's misses to their causes. Figures come from the flow's stage reports
unless a line names a sign-off run. Scratch runs were made in folders
outside the build and are named as such.

Why the tile's estimate missed (R46 data, scratch)
--------------------------------------------------

The R46 routed netlist was routed again globally in a scratch session with
the route stage's options, and its estimate set beside the extraction of
the same netlist:

.. code-block:: text

                                global route (fresh)   extraction (route.spef)
   setup_wns_ns slow            -0.023                 -0.111
   setup_tns_ns slow            -0.188                 -25.115
   slew or capacitance misses   89 (worst 840 ps)      259 (worst 584 ps)
   wire capacitance, fF
     net11748 (BUFx10, 74 loads)  28.7                 34.5
     net12524 (BUFx10, 48 loads)  30.8                 36.6
     net13542 (BUFx6f, 36 loads)  30.9                 38.4

Extraction reads about 20% more wire capacitance than the estimate on these
nets, and the same netlist routed again reads 89 slew misses where the
route stage's second route had read none. So the route stage's 20% slew
margin does not cover a fresh route of long high-fanout nets, and repair
on one route's estimate does not carry over to the next route.

Tile ECO with a full reroute (R49)
----------------------------------

``flow/eco.tcl`` now takes a level that routes every net again at its
route stage (``ROUTE_REROUTE full``) through the same in its ECO: the
repair works on the extracted parasitics alone, every wire is destroyed,
and a full global route with the route stage's options
(``-resistance_aware``) and overflow limit gives the guides. The tile's
electrical repair in the ECO keeps 30% of slew and 20% of capacitance
(``ECO_REPAIR_DESIGN_ARGS``).

.. code-block:: text

   extracted before: setup -103.8 ps, 897 endpoints
   repair_design: 294 slew and 4 capacitance misses, 247 buffers on 260 nets, 51 resized
   hold: 102 buffers, and 176 at register-file pins
   setup: -28.8 ps on the extraction (1,443 resized, 944 of them Vt; 28 clones)
   1,735 cells changed, 4,233 nets on them
   global route: no overflow, 53.9% of the tracks (M2 63.5%), 5 min 50 s
   estimate after it: setup -0.041 ns (TNS -1.24 ns), hold -0.000 ns at FF
   detailed route: 34,776 / 12,491 / 12,532 / 2,800 / 1,123 / 558 / 429 ... 24 / 3 / 1 / 0 violations
   extracted after: setup -0.128 ns (TNS -12.5 ns), hold -0.000 ns at FF,
                    clock latency 0.323 ns mean, skew 0.044 ns at SS
   stage time 7,574 s on eight threads

The route is clean and the clock tree keeps the route stage's skew, which
the trial with a plain full route had lost (113 ps). The setup repair on
extracted parasitics gives the nets that it creates no wire (EST-0027, wire
load models), and its rebuffering failed on many drivers (RSZ-0075), so the
estimate after the reroute (-41 ps) was again far from the extraction
(-128 ps). The worst path ran through two clones that the repair had made
in RVT (``clone15677``, BUFx4 RVT with 14 loads, 129 ps).

Vt repair of the flow's own
---------------------------

``repair_timing -sequence vt_swap`` stopped on a signal 11 on the tile's R46
route and again on the top's first route on the new outline (R50).
``flow/eco_vt.tcl`` replaces it: in rounds, the combinational cells on the
worst path of every endpoint below the setup margin go one Vt faster (RVT
to LVT, LVT to SLVT) where every pin of the cell keeps the hold guard, and
those on hold-violating paths go one Vt slower where setup keeps twice the
margin. The launching clock tree and the flops are left alone. Three faults
were found and fixed on a scratch copy of the allocator before it ran in a
build: the timer lists a path's pins from the endpoint back, so the first
version swapped 36 clock buffers; ``sta::worst_slack`` read -361 ps after a
round of swaps where the paths read +36 ps, so the loop reads its slack
from a path search; the search's slack is in seconds and is scaled to ps.

The tile's finish stage runs it on the ECO's extraction with a 10 ps margin
(``VT_ECO_SETUP_MARGIN_NS``); the top's ECO (``flow/eco_drc.tcl``) runs it
on the route stage's:

.. code-block:: text

   tile finish (R49):  rounds -83.6 / -70.5 / -56.0 / -54.9 / -47.4 / -46.3 ps, 1,274 cells faster
                       final: setup -0.046 ns (TNS -0.58 ns), hold -0.000 ns at FF
   top ECO (R50):      3 cells faster, 48 slower: setup -2 -> +5.6 ps, hold at FF -20 -> -10.8 ps

Top on the R46 tile's views (R50)
---------------------------------

The top was built on the new outline from synthesis to GDS on views
written from the tile's R46 route (a scratch finish of that database),
and its whole sign-off run was made into a folder of its own. It routed
with no violation:

.. code-block:: text

   route stage: setup -0.002 ns, hold -0.011 ns at SS and -0.020 ns at FF, clk skew 0.068 ns
   sign-off R50: SIGNOFF FAIL fcc_top; failed: ir, drc, goals, record; open: slack, electrical, levels
     slack: setup -5.3 ps (pt_in[409] into its station), hold -2.4 ps at FF (pt_in[256])
     electrical: 542 pins over the slew limit at SS, worst 903 ps
     ir, goals: nothing fails under their pending rows (VDD and VSS within 2%, die 82,450 um2)
     drc: 1,864 M4.S.2 markers (16 nm gaps between M4 ends, on a 1.536 um pitch in y)
     levels: the tile's GDS had no run of its own

Hold. The route stage's estimate had met hold with 15 ps of margin (+3 ps
after repair), and the extraction read -20 ps at FF on pass-through inputs
into station flops whose leaf buffers drive long wires (57.8 ps on
``clkbuf_leaf_52_clk_regs``). The top now repairs hold to 40 ps at its
route stage; its rows are mostly empty.

Slew on the pass-through bus. All 542 pins are on the bus: 250 station
buffers, 219 output buffers and 57 input buffers. The bits were meant to
run straight over the tiles on their pins' M6 track, but the saved guides
put 484 of the 1,408 nets wider than 100 um on M2 to M5 for more than 100
um, in the plain channel between the tile rows (y 96 to 107 um) and in the
edge strips at y 0 and y 202 um. ``net349`` (``pt_in[349]``) ran 157 um of
M2 and 69 um of M3 round through the channel: 8.9 kOhm and 58 fF, 903 ps of
slew. A scratch global route of the R50 tree database with no congestion
passes showed the cause: over the partitions, whose M2 to M5 the router
may not use, it counted three horizontal tracks in each 0.57 um cell, all
on M6 (38% to 45% of the M6 tracks; the top's grid takes 6.5% of M6 there),
and the bus overflowed those cells by one to three. The congestion passes
then moved 495 long nets round through the channels. The router also
derated M6 and M7 by 28% and 32% where no adjustment was set; with both at
0, 320 went round (scratch). The top's layer adjustments are now 0 on M6
and M7 (R52). What takes the rest of the M6 capacity over a partition in
the router was not found; with M6 alone over the tiles, the bus needs its
bits spread so that no 0.57 um cell carries more than the router's count,
or feedthrough repeaters in the tiles.

DRC. All 1,864 markers lie inside the tiles, over their register-file
macros, in pairs of vertical M4 edges 16 nm apart on a 0.12 um step in x.
They are the M4 covers of the vias that the tile's grid copies across its
widened macro straps every 0.12 um (``MACRO_STRAP_WIDTH``, built for the
first time with R46's floorplan): the cover of ``VIA45_1_2_58_58`` is
0.104 um wide and 0.024 um tall, so neighbouring copies stand 0.016 um
apart against the deck's 0.040 um. In the tile's own runs the register
files, black boxes, are taken as their LEF pins, whose M4 bars cover those
gaps; the top's run judged the tiles' GDS without them. The tile's own DRC
passed on two draws of windows (R53 and R56, ``--seed 2``). The copies now
stand 0.144 um apart (``flow/pdn_block.tcl``), 0.040 um between covers;
no tile has been built with that yet.

Allocator (R51)
---------------

The changes to ``flow/eco.tcl`` and ``flow/finish.tcl`` made the allocator's
ECO and finish run again. Its figures came out as in R47 (setup +0.018 ns,
hold +0.006 ns at FF, 94 hand buffers at register-file pins) and its
abstract's hash did not change.

Tile sign-off (R53, R56)
------------------------

The R49 tile's whole run:

.. code-block:: text

   SIGNOFF FAIL fcc_tile (not signed off): 22 passed; failed: routing, ir, clocks, record; open: slack, electrical
     routing, ir, clocks: nothing fails under their pending rows (removed); IR drop 0.67%,
                          clock skew 0.044 ns, clock slew 21 ps
     slack: setup -46.3 ps (19 endpoints, TNS -0.455 ns, u_slots.cancelled to the pick's last_slot),
            outputs -16.5 ps (res_data[11], 8 ports), hold -0.4 ps at FF (one scan input)
     electrical: 66 pins over the slew limit at SS, worst 520 ps
     record: the figures of runs/signoff.csv were R34's (now R53's, scripts/record_figures.py)

The widened macro straps bring the drop from 1.17% and 1.36% (R34) to 0.67%.
``signoff run --only drc --seed 2`` on the same data (R56) drew other
windows and passed as well.

Allocator sign-off (R55)
------------------------

``SIGNOFF PASS fcc_alloc`` with the figures of R47 (setup +0.018 ns, hold
+0.006 ns at FF).

Top on the final tile (R52, R54)
--------------------------------

The top was built again from its floorplan on the R49 tile's views, with
M6 and M7 unadjusted in global routing and the hold repair moved: a 40 ps
hold margin at the route stage had not ended after 45 minutes (each hold
buffer routed the dirty nets again, 3,924 endpoints; stopped), and 40 ps
after the clock tree reached the repair's buffer limit (RSZ-0060 after
4,012 buffers, worst +23.5 ps on placement parasitics). At 20 ps after the
clock tree it put in 3,006 buffers, and the route stage's 15 ps repair 16
more.

.. code-block:: text

   route stage: global route no overflow, estimate after repair setup +0.033 ns, hold +0.009 ns at FF
                detailed route 5,099 ... 20 / 20 / 0 violations, 1,960 s
                extracted: setup +0.043 ns, hold -0.007 ns at FF, clk skew 0.056 ns, ring_clk 0.051 ns
   ECO:         36 cells one Vt slower: hold -0.001 ns at FF, setup +0.043 ns
   sign-off R54: slack: setup met in every mode; hold -2.9 ps at FF on 17 pass-through inputs
                 electrical: 212 pins over the slew limit at SS, worst 526 ps (R50: 542, worst 903 ps)
                 ir: nothing fails under the pending row (removed)
                 drc: 2,064 M4.S.2 markers, the tiles' strap vias as in R50
                 levels: the tile's own run fails (R53)
   SIGNOFF FAIL fcc_top (not signed off): 23 passed; failed: ir, drc, goals, record; open: slack, electrical, levels
   (ir and goals: nothing fails under their pending rows, now removed; record: runs/signoff.csv held R36's figures)

With M6 and M7 unadjusted the bus's slew pins fell from 542 to 212 and the
worst from 903 to 526 ps. 210 of them are at port and placement buffers;
two are elsewhere (``g_tile_feed[3].mnt_wdata_q[10]_reg`` and one gate).

Own checks on the final netlists (R57)
--------------------------------------

.. code-block:: text

   check-slvt          PASS  11.7% SLVT over the block (tile 12.3%, allocator 7.6%)
   check-layout-final  PASS  every level (tile at 0.584 of its core after repair, from 0.54)
   check-scan-final    PASS  46 chains, 1,849 cycles, no mismatch
   check-mbist-final   PASS  26 macros, done within 892 cycles
   check-flat-timing   FAIL  setup -46.3 ps func and mbist (slow); hold -6.1 ps func slow (pt_in[530]),
                             -0.9 ps fast (cfg[73] to ack_rdata[42]), -4.7 / -0.9 ps shift and mbist; shift setup met
   check-budgets       FAIL  6 findings: u_alloc gnt_data[90] 597.0 ps against 590 and scan_out[2] 548.2 against 530
                             (mbist, slow); u_tile0 evt_overflow[2] -4.0 ps and u_tile1 evt_ret_drop[2] -10.4 ps
                             against a minimum of 0 (fast, func and shift)

Hand-off views (R58)
--------------------

``make handoff`` on the R49, R45 and R52 databases and the R53, R55 and R54
sign-off runs wrote 52 files in 7 minutes; the manifest check
(``HANDOFF PASS``) and the consistency step (``HANDOFF CONSISTENT``) pass,
and ``make check-test-handoff`` saw the check fail on a removed Liberty
view and on an emptied LEF. Release 1.0 was not made, since closure left
misses.
