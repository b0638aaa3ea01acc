R29 to R31: register names, the tile's route repair, the allocator again
========================================================================

Every level was built again from an empty build folder on a new machine.
Figures are from the flow's stage reports (``build/<level>/reports``)
unless the line names a sign-off run.

R29: RTL check on the tile
--------------------------

The tile's RTL check (run R27) found 263 registers whose next states
differed from the RTL and 113 flops with no partner, all in shift arrays
(``u_msgs.entry`` and the four return queues). Yosys had merged the word
writes of each array into wide ports and widened the memory, so the flops
named ``u_msgs.entry[1][*]`` held RTL entries 2 and 3 (58 bits a word). The
check compared them with RTL entry 1 and found them different. The top's
ring master delay line was widened the same way.

Synthesis now runs the coarse steps of ``synth`` one by one with ``memory
-nomap -nowiden`` (commit 7592a92). On the new tile netlist (45,670 cells,
was 44,743) the check passes on the floorplan database
(``signoff run --only rtl`` on a copy of the configuration that names
``floorplan.odb``):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 128 s
           note: not a full proof: 4 of 15219 compare points rest on 20000
           random cycles (gen_stage[0].u_pool.hold_kind[1], ...)

The allocator's netlist is byte for byte the one before, since it has no
such array.

R30: the tile's repair at global route
--------------------------------------

The tile's route stage had no repair (R21: the incremental route inside
``repair_design`` stopped on GRT-0183 after a resistance-aware first
route), and 173 pins missed the slew limit in sign-off (R27). A scratch
copy of the stage on the new tile's clock-tree database (four threads)
repaired on the first route's parasitics with no incremental route, legalized,
and then routed every net again with ``-resistance_aware``:

=============================== ============== ==============
tile, global route, slow corner first route    after repair
=============================== ============== ==============
setup WNS (ns)                  -0.047         -0.024
setup TNS (ns)                  -5.48          -0.37
hold WNS, fast (ns)             -0.016         -0.004
pins over the slew limit        155            0
overflow                        0              0
=============================== ============== ==============

The worst paths left end at the pick's ``last_slot`` and ``pick_slot``
registers. The route stage now does the same for the tile
(``ROUTE_REROUTE full``), and the other levels keep the incremental route.

R31: allocator, whole sign-off run
----------------------------------

``signoff run signoff/fcc_alloc.toml -j 4 --record`` on the rebuilt
allocator: SIGNOFF PASS, 27 checks, with every figure of R25 again (setup
+0.0029 ns, hold +0.00003 ns, 15,025 cells, 21.07 mW), so the rebuild
repeats on a new machine.
