R72 onward: the tile's buffer trees, its route stage's repair route, a parallel sign-off
======================================================================================

This round went after the cause that R60 left open: the tile's routed
setup misses ran through buffer trees that the placement's electrical
repair had built with many loads on long, slow wires. The tile was built
again from its scan database with a fanout limit in that repair, and its
route stage now repairs on a plain first global route. ``make signoff``
now builds the two partitions side by side. Figures come from the flow's
stage reports unless a line names a sign-off run. Scratch runs were made
in folders outside the build and are named as such.

The buffer trees
----------------

In R60 the route stage's extraction read -188 ps. The worst paths left
``rst_n`` through three placement buffers in a chain, each driving the
next and a share of the reset's loads:

.. code-block:: text

   place10813  BUFx3  18 loads  36 fF   73 ps of wire  slew 257 ps at the next buffer
   place10811  BUFx5  19 loads  47 fF   90 ps of wire  slew 291 ps
   place10808  BUFx5  39 loads  61 fF  132 ps of wire  slew 411 ps at the far load

After the ECO and the finish stage, sign-off (R68) still read its worst
path through such a net: ``place10393`` (BUFx12f) drove 53 loads of the
pick's slot search over 90 fF, with 143 ps of wire delay and 426 ps of
slew at the far load. The placement's ``repair_design`` had no fanout
limit, so it buffered these nets for slew and capacitance alone, and the
estimate at each stage read their long wires light.

A wire limit was tried first. At 50 um ``repair_design`` put 2,796
buffers on 1,686 nets, warned that a limit under 151 um adds delay, and
took the placement's setup before repair from -170 ps to -278 ps (R72
trial, stopped at placement). The tile now sets a fanout limit of 16
instead (``MAX_FANOUT_fcc_tile``) and leaves wire length to the slew
limit:

.. code-block:: text

                                           R60          R72
   fanout violations found                 none set     894
   buffers from the electrical repair      9 on 5 nets  1,992 on 899 nets
   setup before / after repair             -170 / +10   -378 / +10 ps
   congestion estimate at placement        67           330 (overflow, 5 passes)
   first global route at the route stage   0            0 (overflow)

The stop in setup repair
------------------------

On the fanout-limited placement the route stage stopped in its first
setup repair with ``GRT-0183`` (heap underflow in the 3D maze) on
``net15045``, a net that the repair itself had made. The same message had
stopped the tile's incremental route with ``-resistance_aware`` before
(R46), and the repair's routes of changed nets take the first route's
options. A probe on the R72 clock-tree database (scratch) found:

.. code-block:: text

   first route with -resistance_aware:       setup -100 ps, repair stops (GRT-0183)
   same, without gate cloning:               stops at the same net
   second, plain route in the same session:  setup -162 ps, repair runs to +10 ps

The route stage of a level that routes every net again after its repair
now makes its first route plain and passes ``-resistance_aware`` to the
reroute alone, whose guides detailed routing follows. In R72 the plain
first route read -128 ps, the repair reached +10 ps, and the reroute ended
with no overflow.

The detailed router's tail
--------------------------

The first R72 route stage ran its detailed router to the flow's 64 passes.
It came down to 9 violations after 30 passes (70 minutes on four
threads: the flow asked for twelve, and the platform script set four) and to 2 by the 35th, both M3 spacing
between a signal wire and a VSS via stack of the grid, which it never
cleared. Most later passes took seconds, but every few passes the router
widened its search: passes 43 and 46 took 14 minutes each, and pass 51
had run 42 minutes when the stage was stopped. R60's ECO had the same
tail, with 2 to 4 violations from its 35th pass to its 64th.

The tile's ECO routes every wire again, so its route stage's wires serve
only the extraction that the ECO repairs on. The route stage now stops
after 30 passes (``DRT_END_ITERATION_fcc_tile``) and the ECO after 40. The
route stage was run again from the same clock-tree database with that
limit.

The route stage on the fanout-limited placement (R72)
-----------------------------------------------------

.. code-block:: text

                                             R60              R72
   first global route, before repair         -111 ps (RA)     -128 ps (plain)
   after repair, on that route                +10 ps           +10 ps
   reroute, overflow                          0                0
   detailed route                             0 violations     9 violations (30 passes)
   extracted, flow constraints, SS setup      -188.4 ps        -165.3 ps
   extracted, TNS                             -59.0 ns         -35.4 ns
   extracted, hold at FF                      -6 ps            -9 ps
   clock skew at SS                           38 ps            46 ps

The reset tree no longer heads the list. The ten worst paths of R72's
extraction start at ``mbist_mode``, which the flow's constraints time as
an input a third of a period late, since one set of constraints serves
every mode in the flow. The test control reaches the MBIST multiplexers of
every macro's write data through an INVx4 whose 54 fF net takes 172 ps of
wire, a BUFx2 from the fanout repair with 16 loads and 108 ps of wire, and
an AND2x2 with 32 loads:

.. code-block:: text

   mbist_mode (in)            input delay 367 ps after the reference register's clock
   _57963_   INVx4    5 loads  54 fF  wire 172 ps  slew 518 ps at the next buffer
   fanout13559 BUFx2 16 loads  42 fF  wire 108 ps  slew 359 ps
   _58835_   AND2x2  32 loads  19 fF               155 ps
   u_e2e1.u_macro/wdata_in[58]                      slack -165.3 ps

The sign-off modes hold ``mbist_mode`` constant (at 0 in func, 1 in mbist),
so this path is timed only by the flow.

A timing run with the functional constraints on the same database and
extraction (scratch) reads -127.3 ps at SS (TNS -13.8 ns) and +13.2 ps of
hold at FF, on the pick's plane register, whose loop now passes eight
buffers of the placement's repair, four of them from the fanout limit. In
R60 the reset paths, which the functional constraints time as well, read
-188 ps at the same stage.

The ECO (with 40 routing passes), the finish stage and the tile's sign-off
run on this build had not ended when this record was written, and the top
has not been built or signed off on it. The ECO repairs against the flow's
constraints, so it will spend part of its effort on the ``mbist_mode``
paths that no sign-off mode times.
