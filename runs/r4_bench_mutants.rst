R4: testbench and mutants on the RTL
====================================

``signoff run signoff/fcc_top.toml --only lock,design,bench -j 4`` passed
all twelve runs in 90 s::

  PASS  bench        16 of 16 items passed, 90 s
  note: the runs took 83 s in all; over 40 s makes gatesim and mutants slow
  figures: bench_grants_per_kcycle=3430 bench_grant_latency_cycles=9
           bench_pt_latency_cycles=2 bench_mbist_cycles=884

The runs take twice the 40 s that the command recommends. Verilator reaches
about 9,000 core cycles a second on this design, most of it in the tiles'
512-slot loops, and the workload run alone takes 30 s. Only the workload
run reads every pool word at its end; the others read every word of the
ports that they used.

The first mutant run could not start: Yosys read the register bridge's
``ack_rdata[16*step[1:0] +: 16] <= ...`` as a write to word 0 only, so every
run failed on the design as synthesis sees it, and ring reads of two to four
words would have returned zeros in the netlist. Each word is now written
under its own compare. The next run (``--only mutants -j 8``, 700 s) met both
bars, 28 of 30 and 17 of 20 in control logic. Survivors, each still to be
answered with a better test:

- ``fcc_pool_stage.sv:163``, a constant bit in the holding register's refund
  selection, and ``hold_valid`` stuck at 0 in ``u_tile0.gen_stage[2]``: the
  runs never hold a refund behind a loan on the same stage macro.
- ``fcc_alloc_rr4.sv:22``, one grant bit of the ledger issue arbiter stuck at
  1: the order between sources changes nothing that the ports show.
- ``fcc_tile_msgs.sv:103``, tile 3's E2E refund for class[2]=1 stuck at 0.
- ``fcc_reset_sync.sv:19``, the test-mode reset bypass: no run sets
  ``test_mode``.
