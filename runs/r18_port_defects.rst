R80 onward: defects at the ports, mended and laid out again
============================================================

Directed tests at the top's ports of commit 5ea071e found six defects. The
RTL, the constraints and the floorplan changed together and every level was
laid out again on one flow. Bench figures come from sign-off's bench runs on
the named commits; layout figures come from the flow's stage reports and the
sign-off runs named in each line.

The defects and their mends
---------------------------

========================================= ===================================== ===============================================
defect on 5ea071e                         cause                                 mend
========================================= ===================================== ===============================================
a request with credit not granted within  a failed try was eligible again at     a try without credit takes nothing; its slot
1,000 cycles while 16 or 64 requests of   once, took a pick, a grant-slot        waits (pending-table code valid 0, in flight 1)
its tile waited for credit; returns       credit and a speculative decrement     until a pool write at its port can let it go
dropped inside the ten-cycle burst; a     of both pools, whose refunds masked    ahead
needless loan in 17 of 24 spacings;       the pick
RET_OVERFLOWS 54 for 40 clips
grants at MBIST entry, 4 of them with no  the collars took the macro pins while  each partition registers mbist_mode once and
E2E credit                                tries in flight still read the pools   holds its dynamic state cleared while it is 1
64 requests on one plane of one tile      four grant-slot credits against a      seven-entry grant FIFOs and seven credits
granted over 94 cycles                    credit loop of seven edges
an indirect write refused at rst_n had    rst_n cleared the ring side of the     the core answers every access it was sent, with
changed its word (9 of 12)                handshake while the write stood        ack_refused when the access left nothing behind
mbist_mode paths timed in no mode         case analysis on the synchronizer's    the pin is held in func and free in mbist; the
                                          output                                 output drives six flops, timed at the period
a burst of returns longer than ten        one E2E update a cycle a macro         none: listed (design review finding S1)
cycles into one E2E macro drops returns
========================================= ===================================== ===============================================

Each mend has a check in the existing bench runs, and each check fails on
5ea071e with the messages below (sign-off bench on 5ea071e's RTL with the
new bench):

.. code-block:: text

   tile 1 with 16 requests waiting for E2E credit: fresh requests with credit
     granted after 15 -1 cycles (-1: none within 1000), expected 9
   a request on a plane with one credit left, behind a request waiting for
     E2E credit: borrowed in 16 and late in 4 of 24 spacings
   64 requests into tile 0 on plane 1: granted over 94 cycles at 9 to 39
     cycles latency, expected one grant a cycle at 9
   tile 2 with 16 requests waiting for stage credit on plane 1: fresh
     requests ... granted after 12 14 13 12 12 10 9 13 13 12 13 15 12 10 10 15
   RET_DROPS1 went from 325 to 326 in a ten-cycle burst of 40 returns into
     one E2E macro while port 84 waits for stage credit, expected no drop
   RET_OVERFLOWS2 counted 54 for 40 returns clipped at the E2E limit while
     port 133 waits for stage credit, expected 40
   attempt 2: mbist_mode rose 2 cycles after the last of 32 requests of 16
     ports was accepted: 5 grants started after the change, 4 without E2E credit
   9 of 12 indirect writes answered refused at rst_n changed their word

On the mended RTL every run passes (16 of 16 items). The workload gives
3,344 grants per 1,000 cycles (3,362 before) and the latency run 10 cycles
with a loan. The run ``return_burst_long``, outside the sign-off list, still
drops 3, 6, 9, 12, 21 and 24 returns in bursts of 11, 12, 13, 14, 17 and 18
cycles (``make check-return-burst``).

R80: word-level wakes, stopped at placement
-------------------------------------------

The first version woke the two classes of an E2E word and the eight classes
of a stage port, and tested the coincidence of a wake with a try's mark
inside every slot. The tile came to 49,761 cells after synthesis against
44,580 on 5ea071e, and the placement's global route overflowed 7,434 times
with 648 mm of wire (R75: 466 with about 500 mm):

.. code-block:: text

   M2   335839  235050  69.99%   5 / 0 / 2185
   M4   343922  220074  63.99%   4 / 1 / 4778
   Total                         11 / 10 / 7434

A run like that had stopped on the route stage's overflow limit before
(R74, 11,306 at placement). We stopped it. The wakes became one 64-bit
vector by port for both kinds of write, and the mark's test for a wake at
its port moved in front of the slot decode, so each slot needs one gate for
its wake. Synthesis then gave 46,471 cells, and the placement (R81)
overflowed 837 times with 554 mm of wire.

The outline
-----------

The tile grew from 140.8 x 95.04 um (R60) to 145.152 x 97.2 um at 0.54, and
the allocator with seven-entry FIFOs came out 67.392 x 105.84 um at the
plan's aspect. With the 12 um plain channel the die would have been
414.72 x 207.36 um (85,996 um2), past the outline goal. The allocator now
stands at an aspect of 0.48 (57.888 x 123.12 um) and the top's plain
channel, which carries only the ring, test and scan ports, is 6.48 um, so
the die stays 406.08 x 203.04 um (82,450 um2).

R81: the partitions on the mended RTL
-------------------------------------

The allocator's whole sign-off run passes every check but two:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.9677 % (at most 1), 20.8 mV at clkbuf_leaf_175_clk (56.16, 117.99)
           fail drop/VSS: 3.0123 % (at most 1), 21.1 mV at clkbuf_leaf_175_clk (56.16, 117.72)
   FAIL  record       12 of 20 items passed

Setup is +19 ps at SS and hold +8 ps at FF in every mode, with 23,309 cells
after synthesis (16,436 before the FIFOs grew). The IR check feeds the
allocator at the crossings of the top's M6 straps with its M5 straps, which
its configuration lists from the top's layout on the old 58.752 x 90.72 um
outline. No source lies above y = 88.75 um on the new 123.12 um outline, so
the drop at its north edge is that of 34 um of M5 strap. The sources are
written again from the new top's layout before this check counts. The
record check compared the new figures with those recorded from R76, which
are now rewritten from this run.

The tile's placement meets setup in the flow's view (+6 ps with the fitted
wire model) and overflowed 837 times in its global route. The route stage's
first global route ended without overflow, and so did the route after its
repair. Detailed routing converged slowly, with most of its time in the
first four passes:

.. code-block:: text

   pass        0       1       2      3      4     5    6    7   ...  13   14
   violations  42,275  17,896  17,488 4,327  1,134 754  561  472      58   52

The route stage took 2 h 47 min (R75: 1 h 33 min) and left 6 violations,
three of them M4 shorts. Its extraction reads -161 ps of setup in the
flow's view (R75: -237 ps), TNS -26.5 ns, and hold -4 ps at the fast
corner. The worst paths start at stage macro 3's hold register and end in
the pick: the busy mask of the macro farthest east in the north row reaches
the central pick across about 60 um.

.. code-block:: text

   stage                                setup WNS   TNS        hold (FF)
   placement, fitted wire model          +6 ps       0.00 ns   -7 ps
   route stage, first global route     -226 ps      -8.30 ns
   route stage, after repair (estimate)  -5 ps      -0.01 ns
   route stage, extracted              -161 ps     -26.51 ns   -4 ps

The tile's ECO was not run in this session: it routes every wire again and
would not have ended within it. The top (R82) is being built on the tile's
route stage in a second build folder (``make ECO_REPAIR_fcc_tile=0``).

The allocator's and the tile's power sources were written again with
``signoff/partition_sources.py`` from R82's top floorplan (406.08 x
203.04 um). On them the allocator's IR check reads 0.84% (``signoff run
--only ir``), within its 1%.

R82: the tile's sign-off without its ECO, and the top
-----------------------------------------------------

In a second build folder the tile's route stage passed on unchanged
(``ECO_REPAIR_fcc_tile=0``), through finish and views, and the top is being
built on it. The tile's whole sign-off run there is SIGNOFF FAIL (excerpt
``excerpts/r82_tile_signoff.txt``):

.. code-block:: text

   fail setup/func/SS: -0.11153 ns, gen_stage[3].u_pool.hold_valid_reg/QN to pick_plane[0]_reg/D; 291 of 10276 endpoints miss
   fail output_setup/func/SS: -0.14441 ns, res_data[25]_reg/QN to res_data[25]; 10 of 138 endpoints miss
   fail hold/func/FF: -0.007167 ns, scan_in[4] to u_slots.plane[88]_reg/SI; 22 of 10276 endpoints miss
   fail slew/func/SS: 217 pins over; worst place10923/A 0.8042 ns (at most 0.32)
   fail rule/V1.M2.EN.2: 10405 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rules/Corner_Spacing/M3: 9174 in routing/violations.txt
   fail shorts: 2 shorts: VDD to net9394, VSS to _44407_

The router's own check counted 6 violations at the end of the route stage;
the sign-off's routing rules and the kit's deck count thousands, mostly
corner spacing and V1 enclosure. On the earlier RTL the ECO's full reroute
left 4 (R75), so the ECO, not the route stage, is what brings the tile
clean, and it has to run on this RTL too. The structure check also listed
the completion's plane bits, which the tile no longer reads; they are now
allowed with that reason until both partitions are laid out again. IR
(0.73%), equivalence, crossings, gate-level and mutant runs pass.

A second whole sign-off run of the allocator on the same build, with the new
sources (R81b), gives SIGNOFF PASS: 28 checks passed (excerpt
``excerpts/r81b_alloc_signoff.txt``).

The top on that tile and the R81 allocator (R82) met the flow's view after
its ECO and finish: +29 ps of setup, +15 ps of hold (+5 ps at FF), and its
ECO's detailed routes ended without violations. Its whole sign-off run is
SIGNOFF FAIL (excerpt ``excerpts/r82_top_signoff.txt``):

.. code-block:: text

   fail hold/func/FF: -0.000457 ns, pt_in[341] to pt_middle[341]_reg/D; 1 of 7680 endpoints miss
   fail synchroniser/mbist_mode: mbist_mode: matches no crossing that an earlier entry has not taken
   fail rule/V1.M2.EN.2: 13968 of 'enclosure of V1 by M2 on one side : 5nm' at (149.05, 86.89) ...
   fail all: 80 % (at least 85), 24 of 30 caught
   fail fcc_tile: build/signoff/fcc_tile/report.json says FAIL

Setup is +38 ps, IR 1.68%, and routing, LVS, electrical, clocks, gate-level
and the bench pass. The DRC markers lie over the tiles and are of the
tile's kinds. The crossing entry that lists ``mbist_mode`` as a
synchronized input matches nothing, because func and mbist hold the pin by
case analysis (so that the synchronizer's output is timed), and shift is
not searched. The checkout of that run held the bench of e4af74a; on the
same RTL the bench of 3539b9a catches 28 of 30 mutants (CI). Flat timing
and the budgets check were not run on this RTL.
Run again on the R82 build with the bench of ff10d17 (``--only
bench,mutants``), the bench passes 16 of 16 and the mutants pass, 93.3% and
85.0% (excerpt ``excerpts/r82_top_mutants.txt``).

R83: the tile's ECO, the allocator again, and mbist_mode left free in mbist
----------------------------------------------------------------------------

The crossing entry that lists ``mbist_mode`` as a synchronized input
matched nothing in R82, because every mode held the pin. The top's mbist
mode now leaves the pin free and bounds it like the resets, to one core
period from the pin with hold cut, so mbist times the functional and the
March paths together with the change between them. A trial on the R82 top
(``signoff run --only crossings,slack,sdc,constrained,exceptions``, R83a)
found the synchronizer, read mbist setup at +38 ps as before, and asked for
the pin's driver, which the top's configuration now gives. The func mode
still holds the pin at 0.

Flat timing and the budgets check ran on the R82 build, whose tile had no
ECO (R83b, ``make check-flat-timing check-budgets``):

.. code-block:: text

   mode/corner     setup WNS   setup TNS  hold WNS   hold TNS  boundary setup  boundary hold
   func/slow          -111.5    -22292.8      -0.8       -0.8            50.7           60.8
   func/fast           271.1         0.0      -3.8      -67.6           285.1           18.5
   mbist/slow         -111.5    -22292.8      -0.8       -0.8            50.7           60.8
   fcc_tile  u_tile2   253.7    57.5  mbist_mode func/slow         rst_n,mbist_mode
   BUDGETS FAIL: 8 findings

The setup and hold misses lie inside the tiles (their route stage without
the ECO), while the paths across the partitions' edges keep +50.7 ps of
setup and +18.5 ps of hold. The partitions' ``mbist_mode`` and ``rst_n``
pins keep 165 ps of setup margin or more and 39.5 ps of hold or more in
every copy. The eight budget findings are on partition outputs that the
tile's ECO changes.

The allocator's build, whose inputs had not changed since R81, gives
SIGNOFF PASS again in a whole run at 6e0fb40 (R83, excerpt
``excerpts/r83_alloc_signoff.txt``): setup +19 ps, hold +8 ps, 27 checks
passed, figures recorded. Its ECO ran again in the top's build because
``flow/eco.tcl`` changed, and wrote the same database, netlist, DEF and
views, byte for byte.

The tile's ECO ran on the R81 route stage (excerpt
``excerpts/r83_tile_eco.txt``). Its first start showed that the repair
could not buffer the result registers' wires: they stood beside the E2E
macros' read ports, about 122 um from their output buffers, and
``res_data[25]`` read -139 ps with its wire on M2 and M3 (9.6 kohm, 54 fF),
while ``res_data[24]``, as far away, met on upper layers. The ECO now moves
such a register, with the cells between it and its output buffer, to the
midpoint of its D driver and that buffer, when its output misses the margin
by 100 ps more than its D input. It moved 13 registers, 8 of them
``res_data``, by 31 to 65 um. Its second start stopped at legalization
(DPL-0033), because the moved cells kept their master and were locked with
the unchanged ones; the lock now compares the location too. The third
start took 4 h 10 min on four threads (twelve asked for). It repaired, routed every wire again
in 40 passes with 5 violations left, and read -86 ps extracted, with the
worst paths in the intake and the maintenance read words. Finish's Vt swaps took that
to -45 ps, with -4 ps of hold at the fast corner.

The tile's whole sign-off run on it is SIGNOFF FAIL (excerpt
``excerpts/r83_tile_signoff.txt``). Slack, electrical, routing and LVS
stay open, and drc failed only on its pending row, which the clean deck
made stale; the row is removed.

.. code-block:: text

   fail output_setup/func/SS: -0.050941 ns, res_data[23]_reg/QN to res_data[23]; 11 of 138 endpoints miss
   fail setup/func/SS: -0.03076 ns, u_returns.gen_queue[2].u_queue.entry[0][8]_reg/QN to pick_plane[0]_reg/D; 13 of 10276 endpoints miss
   fail hold/func/FF: -0.009716 ns, scan_in[7] to u_returns.gen_queue[2].u_queue.entry[6][16]_reg/SI; 4 of 10276 endpoints miss
   fail slew/func/SS: 129 pins over; worst res_data[17]_reg/D 0.6359 ns (at most 0.32)
   fail rules/Short/M2: 1 in routing/violations.txt: _15744_ and _25505_ at 85.059 23.445 um

The kit's DRC deck is now clean on the judged rules, against 13,478 markers
in R82, and the routing check counts 4 violations against 14,900. The
output misses moved to ``res_data[23]``, ``[20]`` and ``[11]``, which were
not moved, since before the reroute they met: the full reroute chose M2
and M3 for their wires this time. The worst slew is on the D wire of a
moved ``res_data`` register, which the repair could not see, because it
had only the extraction from before the move. Two moved maintenance read
registers came out worse than they went in (``mnt_rdata[2]`` -36 ps
after finish, +3 ps before). For the next layout, the registers of the
result and maintenance outputs should stand near their ports from
placement on, with the wire on the D side, whose slack allows it, instead
of being moved after routing.

The top, built again on this tile and the R81 allocator (R83, excerpt
``excerpts/r83_top_stages.txt``), met the flow's view after its ECO and
finish: +9 ps of setup and +22 ps of hold at the slow corner, +5 ps of
hold at the fast one, and its route stage's detailed routing ended without
violations. Its whole sign-off run (excerpt ``excerpts/r83_top_signoff.txt``)
is SIGNOFF FAIL. It reads setup -5 ps at SS from ``req_data[61]`` (5
endpoints), whose path carries four hold buffers (120 ps) ahead of the
parity tree, and one slew pin at 331 ps. levels stays open, since the tile
fails and the allocator's GDS had been written again after its own run,
and drc failed only on its stale pending row, which is removed; the kit's
deck is clean on the top. Hold is met, IR is 1.68%, and crossings (which
now find the ``mbist_mode`` synchronizer), routing, LVS, bench, gate-level
and mutants pass.

R84: a failed loan's refund, and the tile laid out again
--------------------------------------------------------

A directed test at the top's ports of 5a5af4d found one more defect. A
loan is claimed from the can-lend bit, which lags the lender's stage
writes by up to two edges, so a loan claimed while another grant of the
port takes the lender's spare credit fails after its pick has taken an E2E
credit. The failed loan's mark made the slot pending at once when a stage
write at its port came during the try, and any later wake at the port did
the same, so the request could be tried again before the allocator's
refund had reached the E2E pool. Its grant then reported a balance one too
low. No credit was lost.

The mend (e461af9) keeps a failed loan's slot in flight. Its mark returns
only the plane's grant-slot credit, and the completion that refunds the
E2E credit makes the slot pending on the edge that issues the refund to
the E2E pipeline, whose busy flag and forwarding give the next try the
refunded balance. The borrow run now starts with the directed case and up
to 80 tries with random planes and the return 0 to 9 cycles after the
loan. On 5a5af4d the case fails and 6, 5 and 8 random tries miss for seeds
1 to 3 (sign-off bench on 5a5af4d's RTL with the new bench):

.. code-block:: text

   port 208, A of class 2 on plane 2 one edge after B of class 0 on plane 3,
     return to plane 1 on A's edge: A's grant of class 2 on lane 2 shows
     balance 8, expected 9

On the mended RTL all twelve runs pass, with no miss in 80 tries for those
seeds. The runs took 46 s of wall time in all at eight jobs, against about
41 s before the new check, which adds about 2 s. CI passed 17 of 17 steps
in a fresh clone of e461af9. ``make check-return-burst`` still drops 3 to
24 returns in bursts of 11 to 18 cycles (S1).

The allocator's RTL did not change. Its whole sign-off run on its current
GDS gives SIGNOFF PASS (R84, excerpt ``excerpts/r84_alloc_signoff.txt``):
setup +19 ps, hold +8 ps, 27 checks passed, and levels can now take its
GDS.

The tile is laid out again on this RTL (R84). A hook before its clock
tree (``flow/hooks/fcc_tile_pre_cts.tcl``) moves each result or event
register whose output misses 60 ps at the placement estimate and whose D
input has more slack, with the buffers between it and its port buffer and
with its hold multiplexer, along the line from its D driver to that port
buffer, as far as evens the two slacks at 1.2 ps per um. Its scan wires
stay where the chain put them, behind two new buffers, so that no long
scan wire loads a timed net. Only registers that drive nothing but their
path and scan inputs move: the maintenance read register also holds the
write data for all six macros and stays. On the R84 placement the hook
moved 24 registers and put in 48 scan buffers: ``res_data[16]`` to
``[26]`` by 58 to 128 um, ``res_data[1]``, ``[4]``, ``[9]`` and ``[11]``
by 10 to 14 um, and nine event and status registers.

.. code-block:: text

   res_data\[17\]_reg and 4 cells moved 120.7 um, output slack 10.9 ps, D slack 338.3 ps, 1 scan loads
   res_data\[23\]_reg and 3 cells moved 57.9 um, output slack 16.4 ps, D slack 153.5 ps, 1 scan loads
   res_data\[26\]_reg and 4 cells moved 80.4 um, output slack 11.0 ps, D slack 201.8 ps, 1 scan loads

The clock tree stage read -12 ps of setup at the slow corner on its
placement estimate (TNS -0.04 ns), with the maintenance read outputs the
worst five endpoints, and hold met at both corners (+9 ps at the fast
one). The route stage, asked to run on fifteen threads, stopped in its first global
route:

.. code-block:: text

   Total          1502477       1009161           67.17%            32 / 14 / 10790
   Error: route.tcl, 54 global routing left 10790 overflow, over the limit of 0

The placement stage's own congestion estimate had already read 9,636
overflow, against 837 on R81's placement, and R84 should have stopped
there. The tile's synthesized netlist grew from 46,471 cells (6,980 um2,
5a5af4d's RTL synthesized again) to 48,597 (7,149 um2). The floorplan
derives the outline from the cell area at 54%, so the tile widened by one
step, to 148.608 x 97.2 um, with its macros where they were. Global
placement then raised its target density in the timing-driven passes from
0.70 to 0.753 and 0.803, and the cells packed into the middle of the core
and left its corners empty (`placement picture <fcc_tile_place_r84.png>`__,
drawn by ``flow/picture.py``), where R81's spread over the whole core. The cell growth does not come from one part
of the mend: without the refund's release the netlist has 48,695 cells,
without the failed loan's gating 47,999, and with both folded into one
registered qualifier and one release vector 48,452. The mend touches the
pending table's mark and completion terms, which lie on the pick's
critical path, and the delay-driven mapping grows around them.

Placement trials on the R84 floorplan (probes, not committed): without
the timing-driven passes' kept repairs (``-keep_resize_below_overflow 0``)
the estimate read 8,381 overflow and setup -184 ps; with the routability
passes' density capped at 0.75, 7,811; with target densities of 0.62 and
0.66, 10,126 at 0.62. None comes near 837, so placement settings are not
the lever.

Synthesis trials on the mended RTL (probes, not committed). One round of
the delay script's restructuring instead of three left the pick path at
-979 ps after placement. An area-oriented script (structural choices and
mapping, then sizing, with no SOP balancing) gave 48,871 cells, +1 ps of
setup after the clock tree, 4,219 overflow in the placement's estimate and
1,283 in the route stage's first global route, which stopped there too.
With that script the cost of each part of the mend can be read, since it
varies little: 47,871 cells for 5a5af4d's RTL, 47,583 with the failed
loan's mark gating alone, and 48,985 with the refund's release alone. The
release of the refunded slot costs about 1,100 cells, two gates in each of
the 512 slots of the pending table, where the tile is most crowded.

The release now needs no new logic in each slot (355963e). The refund's
completion clears the failed loan's slot through the clear that a granted
completion uses, and in that cycle the intake enters no head and its
register takes the refunded slot and the plane that the completion
carries. The request is pending again two edges after the completion
register, and its next try reads the E2E macro no earlier than the
refund's write. All 16 bench items pass, the borrow run's refund check
with no miss in 80 tries, and the latency checks are unchanged (9 cycles,
10 with a loan). Through the flow to placement (probes):

======================================== ======== ========== =========== ===========
netlist                                  cells    area (um2) tile (um)   overflow est
======================================== ======== ========== =========== ===========
5a5af4d, delay script                    46,471   6,980      145.152     837
e461af9, delay script (R84)              48,597   7,149      148.608     9,636
355963e, delay script                    48,636   7,117      147.744     6,420
e461af9, area script                     48,871   7,091      147.312     4,219
355963e, area script                     47,768   6,980      145.152     4,575
======================================== ======== ========== =========== ===========

The area script's e461af9 netlist went on through its clock tree (+1 ps of
setup) to the route stage, whose first global route left 1,283 overflow.
355963e's area-script netlist met setup and hold after its clock tree
(+9 ps and +14 ps) and its first global route left 3,153. The same route
with a tenth of each of M2 to M4 held back and a twentieth of M5, instead
of a fifth and a tenth, ended with no overflow at 52.5% usage in 6
minutes (probe). Detailed routing on that route's guides (probe, 14
threads, stopped after two passes) read 74,311 violations after its first
pass and 50,192 after its second, against 42,275 and 17,896 in R81's route
stage, so the smaller reserve alone does not look enough. No netlist of
the mended RTL has yet placed with congestion near 5a5af4d's, and the
routability of the pending table's region, where the overflow lies, is
the open question.

R85: a wider north channel and a corridor under the north row
-------------------------------------------------------------

The overflow of the mended netlists' placements lies where the strips
between the north-row macros meet the walls. On the area-script netlist of
355963e (R84 probe) the estimate read 4,575, and 2,300 of it sat on
global-route cells of capacity 0 over the four north-row macros, in rows
across their whole width: about 200 nets that cross a wall on M2 or M4,
where there is no track. Another 773 lay in the north channel, which was
full, and most of the rest in the strips. The crossing nets are the pending
table's decodes and pick terms, the maintenance read words and a few macro
data bits. The pending table spreads into the strips as it did before the
mend (355 of its registers there against 317), so the mend did not move it.
The crossings simply had no spare way round.

Holding the table's 2,048 slot registers in an array south of the north
row, as a trial, made global placement's wire length 35% longer and its
slack -419 ps, so the table stays free. The fix gives the crossings more
room at both ends of the walls instead: the north channel grows from 6.48
to 8.64 um, and a 2.16 um corridor is cut under the north row, on row
pairs just below its lowest keep-out, from the middle of the west strip to
the row's east end (``flow/plan_fcc_tile.py``). Both take rows from the
placer. The tile is also mapped with the area script from now on
(``flow/abc_area.script``, chosen per level), and the allocator's and the
top's netlists came out byte for byte as before.

Placement trials on the same netlist (probes, 7 threads):

======================= ========== ========= ================= ==========
channel, corridor (um)  estimate   setup     global route      HPWL (um)
======================= ========== ========= ================= ==========
6.48, none              4,575      +0.007    3,153 after tree  357,003
8.64, 2.16              2,070      -0.025    0 at placement    374,266
10.8, 2.16              2,047      -0.022                      381,369
8.64, 3.24              2,135      -0.014                      377,729
6.48, 3.24              stopped                                364,823
======================= ========== ========= ================= ==========

The global route at placement used the route stage's layer adjustments (a
fifth of M2 to M4, a tenth of M5) with fifty rounds, and ended with no
overflow at 59.7% usage in 6 minutes. The last trial stopped in the
placement's estimate with GRT-0228 (an edge usage of 65,535 at one cell),
and was not followed up. The remaining estimate still lies over the walls:
with five rounds the estimate reroutes too little to take every crossing
round, which the routing stage's own route does.

R85 is the tile's build of 02cdfa7 on the main machine, which repeats the
second trial: 47,768 cells, 145.152 x 97.2 um at 0.540, placement setup
-25 ps (TNS -0.057 ns), hold -2 ps, utilization 0.584 after repair, and
2,070 in the estimate (`placement picture <fcc_tile_place.png>`__).

Its route stage ran in 2 h 11 min on four threads, where it asked for
fifteen (see the thread count below). The clock tree stage read
-24 ps of setup on its estimate (TNS -0.185 ns) and +6 ps of hold at the
fast corner. The first global route ended with no overflow at 62.3% usage
in 11 minutes, where R84's had left 10,790. Repair on its parasitics took
setup from -319 ps to -7 ps, and the resistance-aware route after it also
ended with no overflow (62.6%). Detailed routing stopped after its seventh
pass, as now set, with 2,496 violations, most of them M2 end-of-line
keep-outs and shorts in the middle of the core (x 48 to 68 um, y 19 to
58 um), where the pick logic sits (excerpt ``excerpts/r85_tile_route.txt``):

.. code-block:: text

   Total          1465852        917550           62.59%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 55912.
   [INFO DRT-0199]   Number of violations = 27786.
   [INFO DRT-0199]   Number of violations = 25648.
   [INFO DRT-0199]   Number of violations = 9144.
   [INFO DRT-0199]   Number of violations = 4665.
   [INFO DRT-0199]   Number of violations = 3171.

The passes ran slower than R81's (42,275 and 17,896 after the first two)
but at the same pace from the fourth on. Extracted, the route stage reads
-228 ps of setup at the slow corner (TNS -27.3 ns) and -10 ps of hold at
the fast one, against -161 ps in R81. The worst paths start at the pending
table's ``taken`` register and end at the pick registers and E2E macro 0's
pick address, and one net on them, a 41 fF buffer load, takes 115 ps of
wire and leaves 344 ps of slew, where the global route's estimate had
read -7 ps. The ECO repairs on this extraction.

The ECO was started on this route stage and stopped in its
global route, unfinished, when this record was written, so it left no
database. Its log shows what its repair made of the extraction. The hook
before the tree had already put the result registers near their ports, and
the ECO moved none of them. It moved five maintenance read registers by 41
to 80 um, put in 280 hold buffers and 149 more at register-file pins, and
setup repair took the worst path from -223 ps to -165 ps, with 32
endpoints still below the margin, the worst at the ``mnt_rdata[50]``
output:

.. code-block:: text

   eco: register mnt_rdata\[50\]_reg and 3 cells moved 78.0 um, output slack -156.3 ps, D slack -54.6 ps, clock from clkbuf_leaf_361_clk
       final |       0 |     741 |        0 |      7 |   158 |    +0.1% | -164.852 |    -1549.8 |     -616.8 |     32 | mnt_rdata[50]
   eco: 1412 new, resized or moved cells, 0 removed, 3150 nets on them

The maintenance read register holds the write data for all six macros and
then the read word for the port, so it cannot stand near both, and its
outputs are the likely setup misses of this layout.

A probe tried to shorten the ECO by routing only what the repair changed:
it read the route stage's extraction from a file, so the database kept the
router's patches, and destroyed the wires of the 3,150 changed nets alone.
Its incremental global route finished in a few minutes, but detailed
routing laid the other nets again over their old wires and stood at 43,939
violations at 30% of its first pass, against 13,054 at that point in the
route stage. It was stopped there, and the ECO keeps its full reroute. The
tile's ECO, finish and sign-off, and the top, are still to run.

R85: the ECO, stopped in detailed routing
-----------------------------------------

Thread count. Every OpenROAD stage had run on four threads, whatever the
Makefile asked for: ``flow/platform.tcl`` sets the count from the
environment's ``NUM_THREADS`` (4), after ``-threads`` has set it, and the
logs' ORD-0030 lines read "Using 4 thread(s)" in every stage of every
level. The flow now passes each level's count to both (4f572da), which
changes no stage's recorded inputs. The first start of this ECO ran on
four threads and was stopped in its fourth detailed-routing pass, once
this was found; it had made the same repair and the same first three
passes (56,965, 30,525 and 29,254 violations) as the start on fifteen
threads below, so the router's counts do not depend on the thread count.

The ECO on fifteen threads made the same repair as the start recorded
above (setup -223 to -165 ps, 32 endpoints left, the worst at
``mnt_rdata[50]``; 336 buffers from design repair, 280 hold buffers and
149 at register-file pins; 1,412 new, resized or moved cells on 3,150
nets). Its global route ended with no overflow at 63.30% usage (M2
72.1%, M3 66.0%, M4 67.7%). Detailed routing then slowed down as it went
(violations after each pass, and the pass's minutes):

====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
pass   0      1      2      3      4      5      6      7      8      9      10
count  56,965 30,525 29,254 10,989 6,862  4,954  3,583  2,816  2,356  2,017  1,499
min    6      6      7      7      5      4      4      4      4      6      9
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

====== ====== ====== ====== ====== ====== ====== ======
pass   11     12     13     14     15     16     17
count  1,169  996    923    830    741    698    3,955
min    10     12     14     18     22     27     7
====== ====== ====== ====== ====== ====== ====== ======

From the ninth pass on, each pass took longer than the one before, on
two to four of the fifteen threads (its CPU time over its elapsed time),
since only the few regions that still had violations were worked, and
the eighteenth pass, which reroutes with new costs, went back to 3,955.
R83's ECO, on 5a5af4d's RTL, had 1,183 violations after its seventh pass
and 5 after its thirty-third, in 3 h 38 min on four threads. At this pace
the forty passes would not have ended in the time left, so the run was
stopped 3 h 23 min after its start; it left no database.

The route stage's 2,496 violations lay mostly in the middle of the core,
in 10 um bins (``scripts/route_hotspots.py`` on the route stage's database
and report): 367 in the bin at x 50 to 60 um, y 30 to 40 um, and 109 to
209 in eight more bins between x 40 and 120 um and y 10 and 40 um, against
none in the north strips; 600 of them are M2 end-of-line keep-outs and 475
M2 shorts. The cells there are no denser than elsewhere in the south body:
cell area is 0.60 to 0.78 of each bin from x 20 to 140 um and y 0 to
40 um, 0.68 in the worst bin, and those bins hold 1,589 to 2,342 signal
pins per 100 um2. So the crowding comes from the wires that
cross the middle rather than from pin access alone.

A probe on R85's tree database held more of each layer back in global
routing, M2 0.30 and M3 and M4 0.25 in place of 0.20 (route stage on 8
threads, ``LAYER_ADJUSTMENTS`` alone changed). Its first global route
ended after its fifty rounds with 3,702 overflow at 69.7% usage (M2 1,119,
M4 2,473), so the stage stopped there. The mended RTL's tile therefore
routes globally only at the reserve it has now, 0.20, and the detailed
router has no more room than that reserve.

What this leaves open: no layout of the mended RTL has reached a routed,
clean tile, and none can in one session with this outline and netlist,
since the route stage (2 h 11 min on four threads) and an ECO whose
detailed routing does not settle take longer than a session. The
candidates for the next layout are a tile that needs fewer wires in its
middle (the pending table's decodes and pick terms, which cross it) and an
ECO that changes less of the routed tile; neither has been tried. The
outline itself is not free: the requirements start each partition at 54%
utilization, so the tile's size follows from its netlist's cell area.

A second probe (R85c) went on routing R85's route-stage database as it
stood, with no ECO change: ``detailed_route`` on 14 threads, up to 30
passes (``scripts/drt_more.tcl`` holds its commands, with the paths made
settings; that file itself was run only as far as its pin lookup). Its first start stopped at once with DRT-1231, a scan-enable pin
of a pending-table register without an access point; the second start
first destroyed the wires of that pin's net, so that the router laid it
again. From the route stage's 2,496 violations its passes left:

====== ====== ====== ====== ====== ====== ====== ====== ====== ======
pass   0      1      2      3      4      5      6      7      8
count  2,501  2,500  2,500  1,942  1,561  1,343  1,159  1,054  958
====== ====== ====== ====== ====== ====== ====== ====== ====== ======

====== ====== ====== ====== ====== ====== ====== ====== ====== ======
pass   9      10     11     12     13     14     15     16     17
count  771    651    416    316    193    158    112    88     184
====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The passes took up to 8 minutes each, about 75 minutes for the eighteen, and
the eighteenth, which reroutes with new costs as in the ECO, went up to
184; the probe was stopped there, with no database written. Of the 88
violations after the seventeenth pass, 45 were on M2 and 28 on M3. So the
route stage's own wires settle at about the pace of R83's ECO, where the
ECO's full reroute of the same tile, with 1,412 cells changed, stalled
near 700. An ECO that keeps the route stage's wires and lays again only
those of the nets that it changes is therefore the nearer candidate; the
earlier probe of that kind (above) read its parasitics from a file and
kept the router's patches, and detailed routing then laid the other nets
over their old wires, so a new one has to start from the routed database
itself.
