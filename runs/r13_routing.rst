R45 to R47: where the tile's detailed routing stalled, repair margins in ps
==========================================================================

The tile on the new outline (R38) reached global routing with no overflow,
but its detailed routing had not converged after 140 minutes. This round
found where the router's violations gathered and why the cells there were
packed so tightly, changed the tile's floorplan and placement for it, and
corrected the unit of the flow's repair margins. The allocator was built
and signed off again with the corrected margins. Figures come from the
flow's stage reports unless a line names a sign-off run.

Where the violations were (R38 repeated)
----------------------------------------

The R38 route stage was run again from its clock-tree database in a
scratch folder, with the router writing its violations after every pass.
After the second pass (17,809 violations, as in R38) they lay in a band
under the north-row macros, from about 27 to 59 um in y and 38 to 113 um in
x. Counts in 5.4 um squares there were 100 to 342, against 10 to 60 over
most of the rest. The band held 8,771 unnamed gates and 1,294 placement
buffers in 2,336 um2 at 58% cell area, mostly the pending table's
eligibility, decode and pick logic around the 512 ``slot_valid`` registers.
Types after the second pass:

=========================== ====== ====== ======
violation                   M2     M3     M4
=========================== ====== ====== ======
end-of-line keep-out        4,360  1,338  2,341
short                       1,828  648    1,255
end-of-line spacing         1,137  415    440
metal spacing               479    1,519  657
=========================== ====== ====== ======

The global placer's log gives the cause. The rows left free by the macros,
their halos, the north channel and the soft blockage over the west corner
came to 9,312 um2 (GPL-0058). With one site of padding on each side of every cell,
the cells took 7,026 um2 of it at the start and 7,882 um2 after the
timing-driven resizing, so the placer raised its target density from 0.70
to 0.76 (GPL-0302). The routability passes then found no free area to
spread the crowded band into. They inflated the cells there and raised the
target density instead, each pass, and ended at 0.97 with a weighted
congestion of 1.389. The padded placement of the earlier trial (R38 record)
spread every cell alike after the fact, so it could not help.

Changes
-------

* The corner over the west column is open to cells again (622 um2 more
  free rows for the placer).
  Its nets leave through the west strip below it and the north channel.
* The tile's global placement has no cell padding. The allocator and the
  top keep one site on each side, now given with each level's placer
  arguments.
* The place, clock-tree and route stages scale their repair margins to ps,
  as the ECO scripts did since R41. With that, a hold margin of 25 ps at
  global route would have meant 5,205 endpoints to mend at the fast corner
  on the R38 tree (1,338 at 10 ps), so the tile takes 10 ps and the top
  15 ps.
* The router writes its violations every fourth pass.

Tile placement and global route (R46)
-------------------------------------

===================================== ============= =============
                                      R38           R46
===================================== ============= =============
free rows for the global placer (um2) 9,312         9,934
placer's utilization at the start     75.5%         58.5%
target density at least congestion    0.97          0.84
weighted congestion, last pass        1.389         1.345
placement utilization                 0.553         0.564
clock tree skew at SS                 26 ps         36 ps
global route usage M2 / M4 / M5       57 / 57 / 35% 59 / 58 / 36%
setup at global route after repair    +15 ps        -16 ps
violations after the first pass       38,574        34,007
violations after the second pass      17,809        12,079
===================================== ============= =============

The middle band came down from 55 to 80% cell area in 5.4 um squares to
40 to 55%, and the corner now holds 60 to 78%. The east third, beside the
tile's pins, stays at 75 to 86%. The real hold margin adds about 2,000
buffers (49,624 routed nets against 47,568), and the repaired setup is
31 ps worse than R38's, with the tree's skew 10 ps wider.

Tile detailed routing (R46)
---------------------------

Detailed routing on eight threads converged this time. It ended with one
violation (an M4 short against E2E macro 1's edge) after the full 64
passes, in 86 minutes, of which the first four passes took 51.

=========== ====== ====== ====== ===== ===== ===== ===== ===== ===== ==== ===
pass        0      1      2      3     4     5     6     7     8     12   63
=========== ====== ====== ====== ===== ===== ===== ===== ===== ===== ==== ===
R38         38,574 17,809 17,760 5,604 3,100 2,051 1,541 1,290 1,060 312  --
R46         34,007 12,079 12,002 2,768 1,334 649   441   298   200   16   1
=========== ====== ====== ====== ===== ===== ===== ===== ===== ===== ==== ===

The violations left after the fifth pass sat west of the middle band
(x 27 to 38 um, y 37 to 48 um) and under stage macros 1 to 3.

The routed database's extracted timing fell well short of the global
route's estimate:

.. code-block:: text

   setup_wns_ns slow -0.111    setup_tns_ns slow -25.115    (global route: -0.016, -0.107)
   hold_wns_ns fast 0.006
   739 endpoints below 0 at SS: u_lend.can_lend 119, u_lend.low 117, slot_valid 94,
   u_slots.in_flight 88, u_intake.second/head 88 (worst -110.5 ps), mnt_rdata 28 (-109.5 ps)
   261 slew and capacitance misses, worst 584 ps against 320 ps at input58/A

The slew misses sit on a few long nets of the placement's buffer trees:
``net11748`` (BUFx10, 74 loads over 32 x 35 um), ``net12524`` (BUFx10, 48
loads), ``net13542`` (BUFx6f, 36 loads over 52 x 56 um, 120 ps of wire
delay into the intake path above), and a BUFx2 driving five loads along
107 um. The route stage's repair had met the limit on the global route's
estimate with 20% to spare. The tile's ECO, which repaired setup by Vt
swaps alone so as to keep every wire, stopped on a signal 11 inside
``repair_timing -sequence vt_swap``. The tile now takes the allocator's
full ECO (repair, then every wire laid again along the guides) with
electrical repair ahead of the timing repair (R48).

Tile ECO (R48)
--------------

The full ECO on the R46 route read the extracted database at -103.8 ps
(1,185 endpoints). Electrical repair inserted 126 buffers on 158 nets and
resized 15 cells, hold repair at the fast corner added 92 buffers and 159
more at register-file pins, and setup repair took the slow corner to
-28.8 ps (TNS -0.81 ns), 987 of its 1,512 resizes being Vt swaps. The worst
endpoint left is the ``res_data[11]`` output against its budget. The
incremental global route that gives the 1,596 changed cells' 3,986 nets
their guides then ran single-threaded in the maze router for more than 30
minutes at the route stage's layer adjustments (20% held back). A second
copy of the stage with 5% held back was started in a scratch folder beside
it. The build's ECO stopped after 2 h 20 min with GRT-0232 (routing
congestion too high) in that incremental route, and the scratch copy,
still in it after an hour, was stopped.

A third copy (trial, scratch folder) left out the incremental route: after
the same repair it destroyed every wire and ran a plain full global route
(3 minutes, no overflow), and detailed routing converged to one violation
(an M4 short at stage macro 2) in 61 passes and about an hour. Its
extracted timing is far worse than the route stage's, above all in the
clock tree, whose wires the plain route laid without the route stage's
``-resistance_aware`` option:

.. code-block:: text

   latency_ns clk slow mean 0.361 min 0.336 max 0.449 skew 0.113   (R46 route: 0.325, skew 0.045)
   setup_wns_ns slow -0.272   setup_tns_ns slow -72.741
   hold_wns_ns fast -0.070    hold_tns_ns fast -3.197

So the tile's ECO must keep the clock's wires, or route again with the
route stage's options. Neither has been tried yet.

Top route stage on the new outline (trial)
------------------------------------------

The R38 trial's top database (R38 tile abstract, earlier partition timing
views) was taken through the current route stage in a scratch folder on
four threads, to see whether the top routes on the new outline. Global
routing used 20% of the tracks with no overflow, and detailed routing
ended with no violation after 31 minutes. Setup read +7 ps at SS and hold
-25 ps at FF on the stale partition views, which the real build replaces.

Allocator (R45, R47)
--------------------

The allocator was built again from placement with the margins in ps (R45)
and then from global placement once the padding moved into its placer
arguments. That global placement came out identical, so nothing after it
changed. Its ECO ended at setup +18 ps and hold +6 ps at FF, with 94 hand
buffers at register-file pins. R47, its whole sign-off run, passes:

.. code-block:: text

   SIGNOFF PASS fcc_alloc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_ns=0.017808 hold_slack_ns=0.005845 cell_area_um2=2271.1 wire_length_um=99066
