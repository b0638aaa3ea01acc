Runs
====

One line per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates, 30 ps setup uncertainty, scan flops swapped
in and ideal clocks, from the flow's own report after placement
(``build/<level>/reports/place.txt``) up to R11. From R12 on, slack is
sign-off's on the extracted layout where a whole run was made, with hold at
the fast corner, and overflow is that of global routing. The slack before
R12 is that of the flow's own constraints, which leave the test controls
free; the func-mode figures are in each record.

===== ========== ============================ =========== ========= ======== ========= ========= ============= =======================
run   level      stage reached                WNS (ns)    TNS (ns)  hold     overflow  DRC       area (um2)    record
===== ========== ============================ =========== ========= ======== ========= ========= ============= =======================
R1    all        synthesis, depth 8 and 4     n/a         n/a       n/a      n/a       n/a       see record    `R1 <r1_trial_synthesis.rst>`_
R2    fcc_tile   global placement, first RTL  -0.438      n/a       n/a      n/a       n/a       n/a           `R2 <r2_tile_placement.rst>`_
R3    fcc_tile   placement, first RTL         -0.075      -19.006   +0.003   n/a       n/a       5,991 cells   `R2 <r2_tile_placement.rst>`_
R4    fcc_tile   placement                    0.000       0.000     -0.002   n/a       n/a       13,426 die    `R2 <r2_tile_placement.rst>`_
R5    fcc_alloc  placement                    -0.000      -0.000    -0.000   n/a       n/a       5,330 die     `R3 <r3_alloc_top_placement.rst>`_
R6    fcc_alloc  placement                    +0.020      0.000     -0.000   n/a       n/a       5,330 die     `R3 <r3_alloc_top_placement.rst>`_
R7    fcc_top    placement                    -0.128      -0.880    -0.010   n/a       n/a       78,978 die    `R3 <r3_alloc_top_placement.rst>`_
R8    fcc_top    placement                    -0.102      -0.657    -0.009   n/a       n/a       78,978 die    `R3 <r3_alloc_top_placement.rst>`_
R9    fcc_top    bench and mutants (RTL)      n/a         n/a       n/a      n/a       n/a       n/a           `R4 <r4_bench_mutants.rst>`_
R10   fcc_tile   placement at 0.54            +0.001      0.000     -0.006   7,118     n/a       13,623 die    `R10 <r5_tile_congestion.rst>`_
R11   fcc_tile   global route at 0.46         n/a         n/a       n/a      346       n/a       16,415 die    `R10 <r5_tile_congestion.rst>`_
R12   fcc_alloc  GDS, whole sign-off run      +0.005      0.000     -0.001   0         0         5,330 die     `R12 <r6_alloc_final.rst>`_
R13   fcc_top    detailed route, stopped      -0.339      n/a       n/a      197       3,317     82,438 die    `R13 <r7_top_backend.rst>`_
R14   fcc_top    coverage and mutants (RTL)   n/a         n/a       n/a      n/a       n/a       n/a           `R14 <r8_bench_coverage.rst>`_
R15   fcc_tile   global route, single macros  -0.099      -18.012   -0.005   0         n/a       16,323 die    `R10 <r5_tile_congestion.rst>`_
R16   fcc_alloc  ECO, whole sign-off run      +0.005      0.000     +0.001   0         0         5,330 die     `R16 <r9_closure.rst>`_
R17   fcc_tile   GDS, whole sign-off run      -0.125      -119.8    -0.008   0         1         16,323 die    `R16 <r9_closure.rst>`_
R18   fcc_top    global route, stand-in views n/a         n/a       n/a      0         n/a       100,926 die   `R16 <r9_closure.rst>`_
R19   fcc_top    route stage, stopped         -0.496      n/a       -0.013   0         n/a       100,926 die   `R16 <r9_closure.rst>`_
R20   fcc_tile   whole sign-off, patches      -0.125      -119.8    -0.008   0         0         16,323 die    `R16 <r9_closure.rst>`_
R21   fcc_tile   route stage, intake register -0.066      -5.6      -0.013   0         n/a       16,552 die    `R21 <r10_rebuild.rst>`_
R22   fcc_alloc  whole sign-off run           +0.003      0.000     +0.000   0         0         5,330 die     `R21 <r10_rebuild.rst>`_
R23   fcc_top    route stage, scratch views   -0.096      -4.9      -0.015   0         n/a       100,926 die   `R21 <r10_rebuild.rst>`_
R24   fcc_tile   mutants (RTL)                n/a         n/a       n/a      n/a       n/a       n/a           `R21 <r10_rebuild.rst>`_
R25   fcc_alloc  whole sign-off run, PASS     +0.003      0.000     +0.000   0         0         5,330 die     `R21 <r10_rebuild.rst>`_
R26   fcc_tile   GDS, flow's extracted timing -0.104      -12.7     -0.014   0         0         16,552 die    `R21 <r10_rebuild.rst>`_
R27   fcc_tile   whole sign-off run           -0.104      -13.48    -0.004   0         0         16,552 die    `R21 <r10_rebuild.rst>`_
R28   fcc_top    GDS, flow's extracted timing +0.020      0.000     -0.026   0         0         100,926 die   `R21 <r10_rebuild.rst>`_
R29   fcc_tile   RTL check, floorplan netlist n/a         n/a       n/a      n/a       n/a       45,670 cells  `R29 <r11_final_pass.rst>`_
R30   fcc_tile   global route after repair    -0.024      -0.37     -0.004   0         n/a       16,656 die    `R29 <r11_final_pass.rst>`_
R31   fcc_alloc  whole sign-off run, PASS     +0.003      0.000     +0.000   0         0         5,330 die     `R29 <r11_final_pass.rst>`_
R32   fcc_tile   GDS, flow's extracted timing -0.042      -2.72     -0.007   0         0         16,656 die    `R29 <r11_final_pass.rst>`_
R33   fcc_top    GDS, flow's extracted timing +0.026      0.000     -0.011   0         0         104,845 die   `R29 <r11_final_pass.rst>`_
R34   fcc_tile   whole sign-off run           -0.042      -1.86     -0.007   0         0         16,656 die    `R29 <r11_final_pass.rst>`_
R36   fcc_top    whole sign-off, own checks   -0.242      -54.08    -0.007   0         0         104,845 die   `R29 <r11_final_pass.rst>`_
R37   fcc_top    whole sign-off run, OPEN     -0.242      -54.08    -0.007   0         0         104,845 die   `R29 <r11_final_pass.rst>`_
R38   fcc_tile   placement est., new outline  0.000       0.000     +0.002   883 est.  n/a       13,672 die    `R38 <r12_outline.rst>`_
R38   fcc_tile   route, DRT not converged     +0.015      0.000     +0.028   0         518       13,672 die    `R38 <r12_outline.rst>`_
R39   fcc_alloc  whole sign-off run, FAIL     +0.005      0.000     -0.000   0         0         5,330 die     `R38 <r12_outline.rst>`_
R41   fcc_alloc  whole sign-off run, FAIL     -0.005      -0.005    +0.000   0         0         5,330 die     `R38 <r12_outline.rst>`_
R43   fcc_alloc  whole sign-off run, FAIL     +0.016      0.000     +0.005   0         0         5,330 die     `R38 <r12_outline.rst>`_
R44   fcc_alloc  whole sign-off run, PASS     +0.016      0.000     +0.005   0         0         5,330 die     `R38 <r12_outline.rst>`_
R45   fcc_alloc  ECO, repair margins in ps    +0.018      0.000     +0.006   0         0         5,330 die     `R45 <r13_routing.rst>`_
R46   fcc_tile   placement, corner open       +0.010      0.000     +0.002   0         n/a       13,672 die    `R45 <r13_routing.rst>`_
R46   fcc_tile   route, extracted             -0.111      -25.115   +0.006   0         1         13,672 die    `R45 <r13_routing.rst>`_
R47   fcc_alloc  whole sign-off run, PASS     +0.018      0.000     +0.006   0         0         5,330 die     `R45 <r13_routing.rst>`_
R48   fcc_tile   ECO, stopped in global route -0.029 est  n/a       n/a      n/a       n/a       13,672 die    `R45 <r13_routing.rst>`_
R49   fcc_tile   ECO, full reroute, extracted -0.128      -12.496   -0.000   0         0         13,672 die    `R49 <r14_eco.rst>`_
R49   fcc_tile   finish, Vt repair            -0.046      -0.578    -0.000   0         0         13,672 die    `R49 <r14_eco.rst>`_
R50   fcc_top    whole run on R46 tile, FAIL  -0.005      -0.005    -0.002   0         1,864     82,450 die    `R49 <r14_eco.rst>`_
R51   fcc_alloc  ECO and finish again         +0.018      0.000     +0.006   0         0         5,330 die     `R49 <r14_eco.rst>`_
R53   fcc_tile   whole sign-off run, FAIL     -0.046      -0.455    -0.000   0         0         13,672 die    `R49 <r14_eco.rst>`_
R55   fcc_alloc  whole sign-off run, PASS     +0.018      0.000     +0.006   0         0         5,330 die     `R49 <r14_eco.rst>`_
R56   fcc_tile   DRC on other windows, PASS   n/a         n/a       n/a      n/a       0         13,672 die    `R49 <r14_eco.rst>`_
R52   fcc_top    ECO, extracted               +0.043      0.000     -0.001   0         0         82,450 die    `R49 <r14_eco.rst>`_
R54   fcc_top    whole sign-off run, FAIL     +0.047      0.000     -0.003   0         2,064     82,450 die    `R49 <r14_eco.rst>`_
R57   all        own checks, final netlists   -0.046 flat n/a       -0.006   n/a       n/a       see record    `R49 <r14_eco.rst>`_
R58   all        hand-off views               n/a         n/a       n/a      n/a       n/a       52 files      `R49 <r14_eco.rst>`_
R59   fcc_tile   estimate against extraction  -0.023 est  -0.188    n/a      0         n/a       13,672 die    `R59 <r15_bus.rst>`_
R61   fcc_top    route and ECO, bus hook      +0.036      0.000     +0.014   0         0         82,450 die    `R59 <r15_bus.rst>`_
R60   fcc_tile   route, extracted             -0.188      -58.975   -0.006   0         0         13,385 die    `R59 <r15_bus.rst>`_
R60   fcc_tile   finish, Vt repair            -0.123      -2.250    -0.010   0         2         13,385 die    `R59 <r15_bus.rst>`_
R63   fcc_alloc  finish again, identical      +0.018      0.000     +0.006   0         0         5,330 die     `R59 <r15_bus.rst>`_
R64   fcc_top    ECO, 10% slew margin         +0.034      0.000     +0.014   0         0         82,450 die    `R59 <r15_bus.rst>`_
R65   fcc_top    ECO, 25% slew margin         +0.035      0.000     +0.007   0         0         82,450 die    `R59 <r15_bus.rst>`_
R66   fcc_alloc  whole sign-off run, PASS     +0.018      0.000     +0.006   0         0         5,330 die     `R59 <r15_bus.rst>`_
R68   fcc_tile   whole sign-off run, FAIL     -0.123      -1.964    -0.010   0         0         13,385 die    `R59 <r15_bus.rst>`_
R67   fcc_top    finish, on the R60 tile      +0.044      0.000     +0.012   0         0         82,450 die    `R59 <r15_bus.rst>`_
R70   fcc_top    whole sign-off run, FAIL     +0.044      0.000     +0.014   0         0         82,450 die    `R59 <r15_bus.rst>`_
R71   all        own checks, final netlists   -0.123 flat n/a       -0.010   n/a       n/a       see record    `R59 <r15_bus.rst>`_
R72   fcc_tile   placement, fanout limit 16   +0.010      0.000     n/a      0         n/a       13,385 die    `R72 <r16_fanout.rst>`_
R72   fcc_tile   route, extracted (flow)      -0.165      -35.366   -0.009   0         9         13,385 die    `R72 <r16_fanout.rst>`_
R72   fcc_tile   route, extracted (func)      -0.127      -13.781   +0.013   n/a       9         13,385 die    `R72 <r16_fanout.rst>`_
R72   fcc_tile   same, clocks propagated      -0.145      -23.060   n/a      n/a       9         13,385 die    `R73 <r17_wire_model.rst>`_
R73   fcc_tile   ECO and finish of R72        -0.093      -1.210    -0.003   0         9         13,385 die    `R73 <r17_wire_model.rst>`_
R73   fcc_tile   whole sign-off run, FAIL     -0.100      -1.275    -0.003   0         9         13,385 die    `R73 <r17_wire_model.rst>`_
R74   fcc_tile   route, pick register copies  n/a         n/a       n/a      15,476    n/a       13,385 die    `R73 <r17_wire_model.rst>`_
R75   fcc_tile   placement, fitted wire model +0.004      0.000     -0.001   466 est.  n/a       13,385 die    `R73 <r17_wire_model.rst>`_
R75   fcc_tile   route, extracted (flow)      -0.237      -42.576   -0.012   0         1         13,385 die    `R73 <r17_wire_model.rst>`_
R75   fcc_tile   route, extracted (func)      -0.123      -18.04    -0.012   n/a       1         13,385 die    `R73 <r17_wire_model.rst>`_
R76   fcc_alloc  rebuilt, sign-off run, PASS  +0.018      0.000     +0.006   0         0         5,330 die     `R73 <r17_wire_model.rst>`_
R75   fcc_tile   ECO and finish               -0.034      -0.583    +0.005   0         4         13,385 die    `R73 <r17_wire_model.rst>`_
R75   fcc_tile   whole sign-off run, FAIL     -0.051      -0.779    -0.005   0         4         13,385 die    `R73 <r17_wire_model.rst>`_
R77   fcc_tile   ECO trial, signal 11         -0.090 est. n/a       n/a      0         n/a       13,385 die    `R73 <r17_wire_model.rst>`_
R80   fcc_tile   placement, word-level wakes  -0.013      -0.030    -0.006   7,434     n/a       14,529 die    `R80 <r18_port_defects.rst>`_
R81   fcc_tile   placement, wakes by port     +0.006      0.000     -0.007   837       n/a       14,109 die    `R80 <r18_port_defects.rst>`_
R81   fcc_alloc  whole sign-off run, FAIL     +0.019      0.000     +0.008   0         0         7,127 die     `R80 <r18_port_defects.rst>`_
R81   fcc_tile   route, extracted (flow)      -0.161      -26.508   -0.004   0         6         14,109 die    `R80 <r18_port_defects.rst>`_
R81b  fcc_alloc  whole sign-off run, PASS     +0.019      0.000     +0.008   0         0         7,127 die     `R80 <r18_port_defects.rst>`_
R82   fcc_tile   sign-off, route stage, FAIL  -0.144      n/a       -0.007   0         13,478    14,109 die    `R80 <r18_port_defects.rst>`_
R82   fcc_top    whole sign-off run, FAIL     +0.038      0.000     -0.0005  0         17,486    82,450 die    `R80 <r18_port_defects.rst>`_
R83a  fcc_top    R82, mbist_mode free, part   +0.038      0.000     -0.0005  n/a       n/a       82,450 die    `R80 <r18_port_defects.rst>`_
R83b  all        own checks on R82 build      -0.112 flat n/a       -0.004   n/a       n/a       see record    `R80 <r18_port_defects.rst>`_
R83   fcc_alloc  whole sign-off run, PASS     +0.019      0.000     +0.008   0         0         7,127 die     `R80 <r18_port_defects.rst>`_
R83   fcc_tile   ECO, extracted (flow)        -0.086      -6.601    -0.004   0         5         14,109 die    `R80 <r18_port_defects.rst>`_
R83   fcc_tile   finish, Vt swaps (flow)      -0.045      -0.355    -0.004   0         5         14,109 die    `R80 <r18_port_defects.rst>`_
R83   fcc_tile   whole sign-off run, FAIL     -0.051      n/a       -0.010   0         4         14,109 die    `R80 <r18_port_defects.rst>`_
R83   fcc_top    finish, on the R83 tile      +0.009      0.000     +0.005   0         0         82,450 die    `R80 <r18_port_defects.rst>`_
R83   fcc_top    whole sign-off run, FAIL     -0.005      n/a       +0.005   0         0         82,450 die    `R80 <r18_port_defects.rst>`_
R84   fcc_alloc  whole sign-off run, PASS     +0.019      0.000     +0.008   0         0         7,127 die     `R80 <r18_port_defects.rst>`_
R84   fcc_tile   placement, e461af9 RTL       -0.008      -0.019    -0.007   9,636 est n/a       14,445 die    `R80 <r18_port_defects.rst>`_
R84   fcc_tile   route, first global route    n/a         n/a       n/a      10,790    n/a       14,445 die    `R80 <r18_port_defects.rst>`_
R85   fcc_tile   placement, channel, corridor -0.025      -0.057    -0.002   2,070 est n/a       14,109 die    `R80 <r18_port_defects.rst>`_
R85   fcc_tile   route, extracted (flow)      -0.228      -27.253   -0.010   0         2,496     14,109 die    `R80 <r18_port_defects.rst>`_
R85   fcc_tile   ECO, stopped in routing      -0.165      n/a       n/a      0         3,955     14,109 die    `R80 <r18_port_defects.rst>`_
R85b  fcc_tile   route probe, 0.30 reserve    n/a         n/a       n/a      3,702     n/a       14,109 die    `R80 <r18_port_defects.rst>`_
R85c  fcc_tile   route stage, 18 more passes  n/a         n/a       n/a      0         88        14,109 die    `R80 <r18_port_defects.rst>`_
R86   fcc_alloc  whole sign-off run, PASS     +0.019      0.000     +0.008   0         0         7,127 die     `R86 <r19_keep_eco.rst>`_
R86a  fcc_alloc  ECO keeping wires, probe     +0.022      n/a       +0.010   0         0         7,127 die     `R86 <r19_keep_eco.rst>`_
R86   fcc_tile   route stage, lost in pass 14 n/a         n/a       n/a      0         343       14,109 die    `R86 <r19_keep_eco.rst>`_
R87   fcc_alloc  whole sign-off run, PASS     +0.019      0.000     +0.008   0         0         7,127 die     `R86 <r19_keep_eco.rst>`_
R87a  fcc_alloc  ECO keeping wires, probe     +0.020      0.000     +0.008   0         0         7,127 die     `R86 <r19_keep_eco.rst>`_
R87   fcc_tile   route stage, cut in pass 17  -0.007 est  -0.011    +0.002   0         187       14,109 die    `R86 <r19_keep_eco.rst>`_
R88   fcc_alloc  whole sign-off run, PASS     +0.019      0.000     +0.008   0         0         7,127 die     `R88 <r20_signoff_flow.rst>`_
R88a  fcc_alloc  ECO route driver, probe      +0.020      0.000     +0.008   0         0         7,127 die     `R88 <r20_signoff_flow.rst>`_
R88   fcc_tile   route stage, seven passes    -0.228      -27.253   -0.010   0         2,496     14,109 die    `R88 <r20_signoff_flow.rst>`_
R88   fcc_tile   ECO, stopped in global route -0.165 est  n/a       n/a      3,129     n/a       14,109 die    `R88 <r20_signoff_flow.rst>`_
R88   fcc_tile   ECO, round 1 of routing      -0.165 est  n/a       n/a      23        88        14,109 die    `R88 <r20_signoff_flow.rst>`_
R89   fcc_tile   ECO extracted, one round     -0.513      -42.970   +0.001   23        88        14,109 die    `R89 <r21_signoff_levels.rst>`_
R89   fcc_tile   whole sign-off run           -0.408      -17.97    +0.006   23        88        14,109 die    `R89 <r21_signoff_levels.rst>`_
R89   fcc_top    whole sign-off run           +0.025      0.000     +0.008   0         0         82,450 die    `R89 <r21_signoff_levels.rst>`_
R89   all        own checks, flat timing      -0.408      -65.962   +0.007   n/a       n/a       n/a           `R89 <r21_signoff_levels.rst>`_
R90   fcc_alloc  whole sign-off run, PASS     +0.019      0.000     +0.008   0         0         7,127 die     `R90 <r22_route_estimate.rst>`_
R90   fcc_tile   route stage, seven passes    -0.228      -27.253   -0.010   0         2,496     14,109 die    `R90 <r22_route_estimate.rst>`_
R90   fcc_tile   ECO pass 1, extracted        -0.163      -17.297   +0.000   16, 0     290       14,109 die    `R90 <r22_route_estimate.rst>`_
R90a  fcc_tile   grt stage probe, two mends   -0.037 est  -0.264    +0.005   0         n/a       14,109 die    `R90 <r22_route_estimate.rst>`_
R90b  fcc_alloc  ECO flavour swaps, probe     +0.051      0.000     +0.010   0         0         7,127 die     `R90 <r22_route_estimate.rst>`_
===== ========== ============================ =========== ========= ======== ========= ========= ============= =======================

Layout pictures: after placement, the tile of R85 and the allocator of R81
(`fcc_tile <fcc_tile_place.png>`__, `fcc_alloc <fcc_alloc_place.png>`__) and
the top of R83 (`fcc_top <fcc_top_place.png>`__), and the tile of R84 on
e461af9's RTL (`fcc_tile R84 <fcc_tile_place_r84.png>`__); after routing and fill, the
allocator of R81 (`fcc_alloc <fcc_alloc_final.png>`__), the tile of R83
after its ECO (`fcc_tile <fcc_tile_final.png>`__) and the top of R83 on
that tile (`fcc_top <fcc_top_final.png>`__).
