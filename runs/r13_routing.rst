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
