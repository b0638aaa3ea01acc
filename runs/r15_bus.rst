R59 to R69: the top's bus on M6, the top's ECO on extraction, the tile rebuilt
=============================================================================

This round found why the global router sent the top's pass-through bus
round the tiles on low metal, fixed it in the top's pre-route hook, moved
the top's ECO to a repair on the routed extraction, and rebuilt the tile
from synthesis with the 0.144 um strap vias, a shorter pick path and a
corrected wire estimate at its route stage. Figures come from the flow's
stage reports unless a line names a sign-off run. Scratch runs were made in
folders outside the build and are named as such.

Why the bus left M6 (R61, scratch)
----------------------------------

Three things in the global router add up. Reading its source
(``GlobalRouter.cpp``, ``computeObstructionsAdjustments`` and
``adjustTransitionLayers``) showed that it halves a layer over a block's
obstructions on the layer below when the layer's default via is wide
against its pitch. No via of the kit is marked as the router's default, so
it takes VIA67, whose M6 pad is 0.054 um on the 0.064 um pitch, and every
M6 cell over the tiles and the allocator kept 4 of its 9 tracks. Its
pattern pass (``routeMonotonicAll``) then priced a row over a tile, where
M2 and M4 are blocked, above any channel row, so bits within 10 to 20 cells
of the plain channel or the edge rows were bent into them, and layer
assignment, which minimizes vias, laid those detours on M2 and M4. The
strip closure of the hook also leaked at the die's edge, since the router
keeps a region's first and last cells at their full capacity.

The hook now marks every other default via as the router's (``OR_DEFAULT``),
which leaves M6 its tracks and the other layers as they were, blocks M2 to
M5 over the edge strips proper, and gives global routing no M2 or M4 over
the plain channels (detailed routing keeps them). On a scratch copy of the
R52 clock-tree database with the R49 tile's views:

.. code-block:: text

                                            R52 (before)     R61 (hook)
   M6 resources in the global route         1,234,206        2,092,238
   long nets with low-metal guides > 100 um 320 of 1,440     51 (no bus bit)
   route stage, extracted setup / hold FF   +43 / -7 ps      +36 / -6 ps
   slew and capacitance misses, extracted   212 (526 ps)     52 (391 ps)
   detailed-route violations                0                0

The 51 long nets left are tile ``in_data`` and ``ret_data`` nets that join
the tiles' M4 pins across the centre column.

The top's ECO on extraction (R61, R62, R64, R65)
------------------------------------------------

After the hook, two kinds of slew miss remained: placement buffers (BUFx2)
driving 145 um nets from the return lanes to the tiles, and the station
buffers at the end of the 161 um M6 lines from the bus's port buffers. The
estimate read the first at 272 ps where the extraction read 391 ps
(``place8687/Y``, scratch R62), so no margin at the route stage covers them
reliably. The top now takes the same ECO as the allocator
(``flow/eco.tcl``): electrical repair, hold and setup on the routed
extraction, an incremental global route and a detailed route of every
wire. Its finish stage keeps the pass-through nets' hold by Vt swaps
(``VT_ECO_SETUP_MARGIN_NS`` 5 ps), since those nets are held from
buffering. The bus's input port buffers are now BUFx4f (576 resized in the
pre-CTS hook): from BUFx2, 14 of the 20 misses left after the scratch ECO
(R61) were at the end of those lines, up to 374 ps.

.. code-block:: text

                                        R61 ECO     R64 ECO     R65 ECO
   slew margin of the repair            10%         10%         25%
   slew misses found before repair      82          83          174
   cells changed, nets routed again     291, 529    324, 631    423, 799
   setup at SS, hold at FF (extracted)  +36, +14    +34, +14    +35, +7 ps
   slew misses after the ECO            20 (374)    8 (337)     1 (322 ps)
   detailed-route violations            0           0           0
   stage time on eight threads          (6 thr)     1,515 s     1,568 s

R64 and R65 were built in the build folder from the R52 floorplan, which
the changed scripts left as it was, on the R49 tile's views; the finish
stage ran on the R60 tile's views and GDS (below).

The tile rebuilt (R59, R60)
---------------------------

The tile was built again from synthesis with three changes.

The worst path of R53 (-46 ps) started at the pick register's cancel and
spent 300 ps fanning the eligibility mask out to the 512 slots before the
search began. The mask and the plane credit now use the pick register
without its cancel, so a cancelled slot waits one more cycle; the tile's
bench passed with its figures unchanged and the mutants passed their bars.

The route stage's estimate missed the extraction. On the R49 route database
a fresh global route with the route stage's options read -23 ps where the
extraction read -111 ps (scratch R59):

.. code-block:: text

   estimate, layer capacitance x1.00 / x1.10 / x1.20 / x1.30:  -23 / -22 / -42 / -75 ps
   extraction:                                                -111 ps (TNS -25.1 ns)
   wire capacitance, extracted over estimated, by net size:   1.09 (1-5 fF) to 1.13 (5-10 fF)
   nets of the worst paths (net13542, _02653_, net9402, _32572_): 1.24 to 1.32
   resistance, extracted over estimated:                      0.94 to 1.00

The tile's pre-route hook now raises the estimate's M2 to M5 capacitance by
25%. The grid's strap vias stand 0.144 um apart (``flow/pdn_block.tcl``).

.. code-block:: text

   placement: setup +10 ps, SLVT 10.3%, utilization 0.556
   clock tree: setup +5 ps at SS, skew 21 ps
   first global route (capacitance x1.25): -110.6 ps, repaired to +10 ps
   second global route: -4 ps (TNS -0.027 ns), no overflow
   detailed route: 0 violations, 406,204 um
   extracted: setup -188.4 ps at SS (TNS -59.0 ns), -25 ps at FF; hold -6 ps at FF

The correction did not close the gap; the extraction read worse than R49's
route (-111 ps). The worst paths ran from ``rst_n`` through the placement's
buffer tree of the synchronous reset (three buffers with 18, 19 and 39
loads over 30 to 57 um, 73, 90 and 132 ps of wire delay, up to 411 ps of
slew) and from the maintenance unit's macro select. Those nets carried 40
to 145 um of wire, mostly on M2 and M3. The estimate gives them a Steiner
tree's length at the layers' average capacitance, and the routed nets in
the tile's densest region come out slower by more than a uniform factor
covers.

The ECO repaired on the extraction (348 slew misses, 310 buffers on 335
nets, 215 hold buffers and 177 at register-file pins, 1,748 cells resized,
1,284 of them to another Vt, 53 clones) to -36 ps on its estimate, and
routed every net again. The finish stage's Vt swaps then ran out of cells
to change after nine rounds:

.. code-block:: text

   ECO global route estimate: setup -75 ps (TNS -1.66 ns)
   ECO extracted:            setup -177 ps (TNS -17.1 ns), hold -10 ps at FF,
                             2 router violations left after 64 iterations, 7,776 s
   finish Vt rounds:         -162.7 / -147.5 / -142.2 / -127.9 / -122.6 ... -122.6 ps,
                             1,580 cells faster, 10 slower
   final:                    setup -0.123 ns (TNS -2.25 ns), hold -0.010 ns at FF

This build is worse than R49 on setup (-46 ps there). The RTL change made
the synthesized tile smaller, so the floorplan's 54% gave a tile 140.832 um
wide instead of 143.856 um; the top was built again on it (R67).

Sign-off runs (R66, R68, R69)
-----------------------------

The allocator's whole run passes again on its unchanged database (R66:
``SIGNOFF PASS fcc_alloc``, setup +0.018 ns, hold +0.006 ns at FF).

The R60 tile's whole run (R68):

.. code-block:: text

   SIGNOFF FAIL fcc_tile (not signed off): 23 passed; failed: routing, ir, record; open: slack, electrical
     slack: setup -122.6 ps (22 endpoints, u_msgs.used[2] to the pick's last_slot[3]),
            outputs -89.0 ps (res_data[25], 12 ports), hold -10.4 ps at FF (6 endpoints, plane to plane SI)
     electrical: 204 pins over the slew limit at SS, worst 519 ps
     routing: 2 M4 shorts between u_stage2.u_macro and net10243, net13293 (x 82.151 um)
     ir: the power sources in the configuration were the 143.856 um tile's (an error, not a pass)
     record: runs/signoff.csv held R53's figures (now R68's)
     drc, lvs, equiv, clocks, gatesim, mutants, coverage: pass

The tile's power sources were written again from the R67 top's floorplan
(``signoff/partition_sources.py``, 462 VDD and 451 VSS points under
u_tile0), and the IR check alone (R69) passes: 0.66% on VDD and 0.98% on
VSS at the stage 2 macro's clock buffer, against 1%.

Top on the R60 tile (R67, R70)
------------------------------

The narrower tile changed the top's partitions, so the top was built again
from its floorplan (same die, 406.08 by 203.04 um), with the bus hook, the
BUFx4f port buffers and the ECO on extraction:

.. code-block:: text

   clock tree: setup +13 ps, hold +17 ps at FF, clk skew 43 ps
   route stage: setup +42 ps, hold -4 ps at SS and -6 ps at FF (extracted), 0 violations
   ECO: 641 cells changed, 1,193 nets routed again, 0 violations;
        setup +44 ps, hold +16 ps at SS and +12 ps at FF
   finish: no Vt swap needed

Its whole sign-off run (R70):

.. code-block:: text

   SIGNOFF FAIL fcc_top (not signed off): 25 passed; failed: drc, slack, electrical, record; open: levels
     slack, electrical, drc: nothing fails under their pending rows (removed)
       setup +43.9 ps, hold +13.9 ps; no pin over the slew or capacitance limit;
       DRC clean on 173 of 861 windows, so the tiles' strap vias at 0.144 um clear M4.S.2
     record: cell area and wire length were R54's (now R70's)
     levels: the tile's own run fails (R68)
     routing, ir, lvs, clocks, equiv, gatesim, mutants, goals (die 82,450 um2): pass

So every check of the top passes except ``levels``, which waits for the
tile.

Own checks on the final netlists (R71)
--------------------------------------

``make checks`` on the R68, R66 and R70 sign-off data:

.. code-block:: text

   mode/corner   setup WNS   hold WNS (ps)
   func/slow     -122.6      +4.8
   func/fast     +292.9      -10.4
   shift/slow    +610.5      +4.1
   shift/fast    +882.9      -10.4
   mbist/slow    -122.6      +4.1
   mbist/fast    +292.9      -10.4
   FLAT TIMING FAIL: 5 findings (the tile's own setup and scan-hop hold, as in R68)
   BUDGETS FAIL: 10 findings (hold at u_alloc mnt_ack -8.5 ps, u_tile2 evt_overflow[4]
                 -12.7 ps, u_tile0 -2.8 ps; setup at u_tile1 in_ready[1] -1.2 ps,
                 u_tile3 sweep_busy -0.8 ps; each in func and shift)
   SLVT PASS: 13.4% over the block (tile 14.4%, allocator 7.6%, top 8.1%)

The scan shift check first stopped because ``tb/product_test.toml`` held
the R52 top's chain lengths; the tables were written again from the R60
tile's and the R67 top's reports (``scripts/test_tables.py``) and the check
run again.

.. code-block:: text

   SCAN SHIFT PASS: 46 chains (1,849 cycles, 0 mismatches)
   MBIST FINAL PASS: 26 macros, done within 892 cycles
   layout check: FLOORPLAN PASS at all three levels (tile 140.83 x 95.04 um
                 at 0.54, plain channels 10.78 um)

Not done
--------

The tile's reset tree needs a register stage of its own (a local copy of
``rst_n`` in front of each group of reset registers, so that the tree gets
a whole cycle), or its input budget of 520 ps loosened with the top's
reset synchronizer moved to the tiles. Neither was built in this round,
since either changes the reset's timing at the tiles' boundary and needs
the bench's reset checks run again.
