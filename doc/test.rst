Product test
============

Burgosa-FCC is tested in production with scan and with memory BIST. Every
flip-flop of the block is a scan flop on one of 46 chains, which the tester
loads and unloads at 100 MHz. The 26 register-file macros are tested by the
MBIST controller in the top, which runs March C- on all of them at once at the
core clock, and the tester reads one fail bit per macro over the configuration
ring. Three static pins select the mode. The tables below are written by
``scripts/test_tables.py`` from ``tb/product_test.toml``, and the scan shift
and MBIST simulations on the final netlists drive the steps of that same file,
so the document and the simulations follow one source. ``make test-doc``
writes the tables and ``make check-test-doc`` fails when they differ from the
source.

Pins by mode
------------

The modes are those of *Burgosa-FCC interface specification*, section Modes.
Capture is shift with ``scan_en`` at 0. A level (0 or 1) in the table is
held by the simulations on that input, and ``pattern`` means that the capture
pattern sets or compares the pin.

.. generated pins: written by scripts/test_tables.py from tb/product_test.toml, edit that file and not this block

============== === ==================== ============= ========== ====================
pin            dir func                 shift         capture    mbist
============== === ==================== ============= ========== ====================
test_mode      in  0                    1             1          0
scan_en        in  0                    1             0          0
mbist_mode     in  0                    0             0          1
clk            in  900 MHz              100 MHz       100 MHz    900 MHz
ring_clk       in  125 MHz              100 MHz       100 MHz    125 MHz
rst_n          in  reset, active low    1             pattern    1 after the reset
ring_rst_n     in  reset, active low    1             pattern    1 after the reset
scan_in[45:0]  in  don't care           chain inputs  don't care don't care
scan_out[45:0] out not used             chain outputs not used   not used
ring_in[15:0]  in  frames               0             pattern    frames
ring_out[15:0] out frames               masked        pattern    frames
req_valid[3:0] in  requests             0             pattern    0
ret_valid[3:0] in  returns              0             pattern    0
gnt_ready[3:0] in  grant lanes          0             pattern    don't care
req_ready[3:0] out request lanes        masked        pattern    0
gnt_valid[3:0] out grant lanes          masked        pattern    0
pt_in[575:0]   in  cell bus             0             pattern    cell bus
pt_out[575:0]  out pt_in, 2 edges later masked        pattern    pt_in, 2 edges later
============== === ==================== ============= ========== ====================

.. end of generated pins

In ``test_mode`` the four reset synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` act straight on the logic as synchronous resets. They are held
at 1 through the shift, and a capture pattern may drive them. The MBIST clock
gate is forced open by ``test_mode``, so the controller's flops shift with the
rest. The ``mbist_mode`` synchronizer is not bypassed. Its two flops are on
the top's clk chains, so in capture the logic sees the value that the chain
loaded into them, while the pin itself stays at 0. Outputs other than
``scan_out`` carry scan data during shift and are not compared.

Scan chains
-----------

The flow swaps every flip-flop for an ASAP7 ``SDFH`` scan flop after
floorplanning, and stitches the chains of each level after global placement
(``flow/scan_stitch.py``). Each level's flops of one clock are cut into as
many regions of equal count as the level has chains on that clock, and each
chain walks its region in bands, so neighbors on a chain are neighbors on
the die. A synchronizer's first stage is put straight ahead of the flop that
it feeds, never at the end of a chain. The pass-through stations and the
MBIST controller's flops are on the top's clk chains. The stitcher writes
``build/LEVEL/reports/scan_chains.txt`` (length, first and last flop of each
chain) and ``scan_order.txt`` (every flop in shift order).

``SDFHx1`` has only an inverted output, and each flop takes the previous
one's ``QN``, so a bit that enters a chain of L flops leaves it L edges later,
inverted when L is odd.

.. generated chains: written by scripts/test_tables.py from tb/product_test.toml, edit that file and not this block

================ ======== ======== ===== =======
chains           level    clock    flops inverts
================ ======== ======== ===== =======
8t to 8t+5, 8t+7 u_tile t clk      593   yes
8t+6             u_tile t clk      594   no
32, 33, 35, 36   u_alloc  clk      588   no
34, 37           u_alloc  clk      589   yes
38 to 44         top      clk      378   no
45               top      ring_clk 312   no
================ ======== ======== ===== =======

The lengths are those of the stitcher's reports of runs R89 (tile), R88
(allocator) and R89 (top). The 46 chains hold 25,468 flops, with 4,745 in each
tile, 3,530 in the allocator and 2,958 in the top, of which 312 are on
``ring_clk``. The longest chain has 594 flops.

.. end of generated chains

The lengths change with the netlist. ``scripts/test_tables.py --report
LEVEL=FILE --run LEVEL=RUN`` copies them from the stitcher's report of a
release build into the source, and the scan shift simulation fails when the
netlist's reports differ from the source, so the figures above are those of
the netlists that the simulation passed.

Scan sequence
-------------

The tester resets the block in functional mode, enters test mode with the
clocks stopped, runs a chain test and then, for each pattern, a load, a
capture and an unload. The flow times ``test_mode``, ``mbist_mode`` and
``scan_en`` from their pins to three core periods (3,333 ps), and sign-off
holds them constant in each mode, which is why the clocks stop for at least
3.4 ns while ``test_mode`` changes. One load of the longest chain takes its
length in cycles at 100 MHz. The unload of one pattern is the load of the
next, and the last unload shifts in padding.

.. generated scan: written by scripts/test_tables.py from tb/product_test.toml, edit that file and not this block

========== ======= ========= ======= ========== ================= ============== ===================================================================================
step       clocks  test_mode scan_en mbist_mode rst_n, ring_rst_n cycles         action
========== ======= ========= ======= ========== ================= ============== ===================================================================================
reset      100 MHz 0         0       0          0                 4              Hold both resets low, with the test controls at 0.
release    100 MHz 0         0       0          1                 4              Release both resets.
entry      stopped 1         0       0          1                 3.4 ns         With the clocks stopped, set test_mode, and start them again at least 3.4 ns later.
chain test 100 MHz 1         1       0          1                 658 (594 + 64) Shift a known sequence, and compare each scan_out from its chain's length on.
load       100 MHz 1         1       0          1                 594            Shift the pattern in. Shorter chains get leading padding bits.
capture    100 MHz 1         0       0          1                 1              Capture.
unload     100 MHz 1         1       0          1                 594            Shift the response out while the next pattern goes in.
========== ======= ========= ======= ========== ================= ============== ===================================================================================

Both clocks run at 100 MHz from the tester, in phase, in every step. Every
other input is at 0 in shift, and the capture pattern may set it in capture.

.. end of generated scan

The chain test compares every ``scan_out`` bit that has passed through its
whole chain since the last capture with the bit that went in a chain length
earlier, inverted where the chain table says so. ``scripts/scan_shift_sim.py``
drives the steps above on a stitched netlist with the kit's cell models in
Icarus, with an LFSR sequence on every ``scan_in``, and compares in every
shift cycle where that holds, the load and the unload included. It measures
each chain's length from the chain test and fails on any chain whose length
or pattern is wrong. The captured response itself is not compared, because
the capture patterns are not produced in this repository.

``make check-scan-final`` ran these steps on the final netlists of runs R33
(top), R32 (tile) and R43 (allocator): 1,849 clock cycles, in which all 46
chains passed. Each chain's measured length equalled the table's, and each
591-flop chain had 660 bits compared with no mismatch. The chains shorter than
the longest also passed the bits that entered after the capture (204 of the
1,064 bits compared on each allocator chain), which shows that they shift
again after a capture. The run took 25 s to compile and 1,224 s to simulate on
a loaded machine. A copy of the allocator's final netlist with one flop's SI
taken from two flops back failed on that chain alone, measured at 388 flops
(``make check-test-scan-final``). A stitched copy of the allocator's global
placement with the same fault, and another with that SI left open, failed on
that chain too (``tests/scan/scan_shift_test.py``).

MBIST
-----

The MBIST run uses the core clock at 900 MHz. The ring must run too, since
the result is read over it. ``mbist_mode`` may change while ``clk`` runs,
because it passes a two-flop synchronizer. Requests are held off, returns are
dropped and counted, and no grant is started while it is 1.

.. generated mbist: written by scripts/test_tables.py from tb/product_test.toml, edit that file and not this block

================== ========== ================= =========================== ============= ========================= ===============================================================================================
step               mbist_mode rst_n, ring_rst_n frame sent                  words back    wait                      action
================== ========== ================= =========================== ============= ========================= ===============================================================================================
reset              0          0                 none                        none          32 ns                     Hold both resets low for at least 32 ns, with both clocks running.
release            0          1                 none                        none          10 ring_clk cycles        Release both resets and wait 10 ring_clk cycles.
read ID            0          1                 0x8000 0x0000 0x0000        0xFCC0        none                      The ring answers.
start              1          1                 none                        none          none                      Set mbist_mode with clk running. March C- reaches the macros on the 6th or 7th clk edge.
wait for done      1          1                 0x8000 0x0002 0x0000        bit 1 is 1    at most 20,000 clk cycles Read STATUS until bit 1 (MBIST done) is 1, or wait 1,400 clk cycles, the specification's bound.
read fail bits     1          1                 0x8400 0x0020 0x0000 0x0000 0x0000 0x0000 none                      Read MBIST_FAIL_LO and MBIST_FAIL_HI. A 1 marks a failing macro.
exit               0          1                 none                        none          none                      Clear mbist_mode with clk running. The block leaves MBIST on the 3rd or 4th edge.
start a sweep      0          1                 0xC000 0x0001 0x0001        done          none                      Write CONTROL bit 0, because March C- leaves every word at 0.
wait for the sweep 0          1                 0x8000 0x0002 0x0000        bit 0 is 1    at most 2,000 clk cycles  Read STATUS until bit 0 (sweep ended) is 1.
ready              0          1                 none                        req_ready = 1 none                      req_ready is 1 on every lane.
================== ========== ================= =========================== ============= ========================= ===============================================================================================

``clk`` runs at 900 MHz and ``ring_clk`` at 125 MHz throughout, and
``test_mode`` and ``scan_en`` stay at 0. Frame headers are at least 16
``ring_clk`` cycles apart, a poll reads again every 16 cycles, and a frame
that comes back refused (header bits 13 and 12 set) is sent again. Each frame
comes back with ``done`` (bit 13) set in its header.

.. end of generated mbist

The frames are those of *Burgosa-FCC interface specification*, section
Configuration ring, sent on consecutive ``ring_clk`` edges with ``hop`` 0. A
frame comes back on ``ring_out`` 12 edges after it went in. Each macro's
fail bit is held in one of the two fail registers.

.. generated macros: written by scripts/test_tables.py from tb/product_test.toml, edit that file and not this block

===== ========================= ======================== ==================== ===
macro instance                  memory                   fail register        bit
===== ========================= ======================== ==================== ===
0     u_tile0/u_e2e0.u_macro    E2E pool, class[2] = 0   MBIST_FAIL_LO (0x20) 0
1     u_tile0/u_e2e1.u_macro    E2E pool, class[2] = 1   MBIST_FAIL_LO (0x20) 1
2     u_tile0/u_stage0.u_macro  stage pool, plane 0      MBIST_FAIL_LO (0x20) 2
3     u_tile0/u_stage1.u_macro  stage pool, plane 1      MBIST_FAIL_LO (0x20) 3
4     u_tile0/u_stage2.u_macro  stage pool, plane 2      MBIST_FAIL_LO (0x20) 4
5     u_tile0/u_stage3.u_macro  stage pool, plane 3      MBIST_FAIL_LO (0x20) 5
6     u_tile1/u_e2e0.u_macro    E2E pool, class[2] = 0   MBIST_FAIL_LO (0x20) 6
7     u_tile1/u_e2e1.u_macro    E2E pool, class[2] = 1   MBIST_FAIL_LO (0x20) 7
8     u_tile1/u_stage0.u_macro  stage pool, plane 0      MBIST_FAIL_LO (0x20) 8
9     u_tile1/u_stage1.u_macro  stage pool, plane 1      MBIST_FAIL_LO (0x20) 9
10    u_tile1/u_stage2.u_macro  stage pool, plane 2      MBIST_FAIL_LO (0x20) 10
11    u_tile1/u_stage3.u_macro  stage pool, plane 3      MBIST_FAIL_LO (0x20) 11
12    u_tile2/u_e2e0.u_macro    E2E pool, class[2] = 0   MBIST_FAIL_LO (0x20) 12
13    u_tile2/u_e2e1.u_macro    E2E pool, class[2] = 1   MBIST_FAIL_LO (0x20) 13
14    u_tile2/u_stage0.u_macro  stage pool, plane 0      MBIST_FAIL_LO (0x20) 14
15    u_tile2/u_stage1.u_macro  stage pool, plane 1      MBIST_FAIL_LO (0x20) 15
16    u_tile2/u_stage2.u_macro  stage pool, plane 2      MBIST_FAIL_HI (0x21) 0
17    u_tile2/u_stage3.u_macro  stage pool, plane 3      MBIST_FAIL_HI (0x21) 1
18    u_tile3/u_e2e0.u_macro    E2E pool, class[2] = 0   MBIST_FAIL_HI (0x21) 2
19    u_tile3/u_e2e1.u_macro    E2E pool, class[2] = 1   MBIST_FAIL_HI (0x21) 3
20    u_tile3/u_stage0.u_macro  stage pool, plane 0      MBIST_FAIL_HI (0x21) 4
21    u_tile3/u_stage1.u_macro  stage pool, plane 1      MBIST_FAIL_HI (0x21) 5
22    u_tile3/u_stage2.u_macro  stage pool, plane 2      MBIST_FAIL_HI (0x21) 6
23    u_tile3/u_stage3.u_macro  stage pool, plane 3      MBIST_FAIL_HI (0x21) 7
24    u_alloc/u_ledger0.u_macro ledger, ports 0 to 127   MBIST_FAIL_HI (0x21) 8
25    u_alloc/u_ledger1.u_macro ledger, ports 128 to 255 MBIST_FAIL_HI (0x21) 9
===== ========================= ======================== ==================== ===

.. end of generated macros

``make check-mbist-final`` (``scripts/mbist_sim.py``) ran these steps on the
same final netlists with the kit's cell models and the macros' simulation
models. The poll saw STATUS bit 1 set 892 clk cycles after ``mbist_mode``
rose, both fail registers read 0x0000, the poll saw the sweep ended 223 clk
cycles after the CONTROL write had come back, and ``req_ready`` was then 1 on
all four lanes. The poll adds up to 16 ``ring_clk`` cycles and a frame's round
trip to the MBIST count. These figures rest on the macros' simulation models.
A copy of the 64x64 model that reads bit 17 of u_tile2's plane 1 stage macro
as 1 failed macro 15 alone (``make check-test-mbist-final``).

The four-state reset check (``scripts/xcheck.py``) runs its own copy of the
MBIST steps on the RTL with the macros' simulation models. On the RTL of R38
MBIST ended 776 core cycles after the edge that saw ``mbist_mode`` (0.86 us),
both fail words read 0x0000, and the sweep after it brought ``req_ready``
back.
