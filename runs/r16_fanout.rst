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
