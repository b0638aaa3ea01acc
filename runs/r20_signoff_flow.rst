R88: a sign-off run that goes on past a failed level, and the tile's ECO route
============================================================================

``make signoff`` from a clean checkout of 3be14ad stopped with no sign-off
of any level: the tile's ECO stage (``build/fcc_tile/eco.odb``) failed,
the partitions' build ran under one ``make -j2`` whose failure ended the
recipe, and so neither the allocator's nor the tile's sign-off run, nor
the top's build, started. This round finds the tile's stop, mends the
flow so that one level's failure leaves the others' sign-off runs, and
builds the current RTL again from an empty build folder on a new machine
(R88, from 6f469bb and 8fc98b5).

Sign-off past a failed level
----------------------------

Each partition's build is now a target of its own
(``signoff-build-<level>``) that writes ``<level>-build`` into
``build/signoff/failed`` when it fails. The sign-off command then runs on
every level, so a level whose build failed still gets a verdict that lists
what it lacks. The top is not built while a partition's build has failed,
since its build would start that partition's again; the reason goes into
``build/signoff/failed``. The target still fails at the end while that
file names anything.

The stages
----------

The route stage is split into ``grt`` (``flow/grt.tcl``: global route,
repair on its parasitics and the rerouting, written with its guides as
``grt.odb``) and ``route`` (``flow/route.tcl``: detailed routing on those
guides). The allocator's build through both gave the same route as before:
its ECO probe below repeats R87a exactly.

The tile's route stage now stops after its seventh pass
(``DRT_END_ITERATION`` 6). Run on in one stage, its passes from the
twelfth on took 13 to 19 minutes each on one core (R87), while a new run
on the seventh pass's wires left 88 violations after 17 passes of up to 8
minutes (R85c). The ECO that keeps the wires (``flow/eco_keep.tcl``) now
ends at ``eco_open.odb``, with its changed nets open and routed globally,
and ``flow/eco_route.sh`` routes that in rounds of ``flow/eco_route.tcl``,
each a session of its own that starts the router's schedule again: the
tile in rounds of 17 passes while each leaves fewer violations, up to
four, the top in one. A round that stops with DRT-1231 (a pin that its
net's old wire leaves without an access point, as R85c's first start did)
starts again with that net's wire destroyed. ``tests/eco_route`` checks
the restart and the rounds on a stand-in for openroad, and fails on a
driver that does not restart or that does not stop when a round gains
nothing (both tried); it is the CI step ``eco-route-test``.

R88: the allocator
------------------

The allocator's build of 6f469bb gives SIGNOFF PASS, 28 checks, with the
figures of R87 (excerpt ``excerpts/r88_alloc_signoff.txt``): setup
+0.019 ns, hold +0.008 ns, power 23.5 mW, 3,344 grants per 1,000 cycles,
MBIST 885 cycles, record check 20 of 20.

R88a: the new ECO driver on a copy of the allocator's route stage (three
threads, ``ECO_DRT_ROUNDS`` 2) repeats R87a (excerpt
``excerpts/r88a_alloc_eco_route.txt``): 84 cells on 145 nets changed, one
round of detailed routing from 301 violations to 2, 2 and none in 1,023 s,
setup +20 ps and hold +8 ps extracted. It is a probe; the allocator's own
ECO stays ``flow/eco.tcl``.

R88: the tile
-------------

The tile repeats R85 and R87 through its route stage (excerpt
``excerpts/r88_tile_route.txt``): clock tree setup -24 ps and hold +6 ps
at the fast corner, global route with no overflow at 62.29% and 62.59%
after repair, setup -7 ps on the global route's estimate. The ``grt``
stage took 94 minutes, most of it single-threaded repair and rerouting.
Detailed routing left 55,912, 27,786, 25,648, 9,144, 4,665, 3,171 and
2,496 violations after its seven passes, in 66 minutes on 15 threads.
Extracted, the stage reads setup -0.228 ns (TNS -27.3 ns) at the slow
corner and hold -0.010 ns at the fast one, as R85.

Its ECO stopped in its global route (excerpt
``excerpts/r88_tile_eco_failed.txt``). The repair changed 1,412 cells: it
moved five maintenance read registers 41 to 80 um, put in 336 buffers
for slew and capacitance, 280 hold buffers and 149 at register-file pins,
and took setup from -223 ps to -165 ps with 32 endpoints left below the
margin, as in R85. It destroyed the wires of 2,637 of the 3,409 nets on
those cells, and the global route of those nets around the kept wires,
with the route stage's reserve of a fifth of M2 to M4 and a tenth of M5
held back on top of them, left 3,129 overflow against a limit of none:

.. code-block:: text

   Total           560232        206941           36.94%             8 /  5 / 3129
   Error: eco_keep.tcl, 150 global routing in the ECO left 3129 overflow, over the limit of 0

This is the stop that ``make signoff`` met. The kept wires already take
their tracks, so the reserve is counted twice. On the failed ECO's
database (``eco_failed.odb``) the same route with nothing held back left
27 overflowed edges, each with 0 to 2 free tracks, and with half the
reserve 2,550 (probes). The ECO now holds nothing back
(``ECO_LAYER_ADJUSTMENTS``) and allows up to 100 overflowed edges
(``ECO_GR_OVERFLOW_LIMIT``), which it counts in its report
(``eco_global_overflow``); detailed routing, which moves kept wires where
it works, decides.

The ECO was started again with this change (excerpt
``excerpts/r88_tile_eco.txt``). It made the same repair, and its global
route left 23 overflowed edges. Its first round of detailed routing
stopped with DRT-1231 at ``u_slots.credit\[2\]\[0\]_reg/SE``, the pin of
R85c; the driver started the round again with that net open, and the
round then went from 353 violations after its first pass to 88 after its
seventeenth. The second round had not ended when the session's time ran
out, and the stage was stopped there, with no ``eco.odb``.

A scratch build of the top on the R88 tile's route stage, passed on
without its ECO (``ECO_REPAIR_fcc_tile=0``, in a separate build folder),
went through its floorplan, placement, tree and global route, and its
detailed routing went from 5,615 violations to none in seven passes. Its
ECO had not run when it was stopped with the rest; it is not a layout of
the design, only a run of the top's stages.

What is open
------------

- The tile has no routed layout of the current RTL that has gone through
  its ECO, finish and sign-off, and the top has not been built on it.
- The tile's ECO rounds: one round leaves 88 violations; the further
  rounds, finish, views and sign-off have not run.
- A whole ``make signoff`` of this commit has not been run; the runs above
  are its stages, level by level.
