Burgosa-FCC documents
=====================

Burgosa-FCC is the fabric credit-loop controller of the chassis
fabric-interface device, built in ASAP7 at 900 MHz as a top level with four
pool tiles and an allocator. New readers start with the design plan and the
interface specification.

Specification
-------------

- `Burgosa-FCC design plan <plan.rst>`_: what the block does, its partitions,
  clocks, memories, floorplan, and the sizes and margins they rest on.
- `Burgosa-FCC interface specification <interface.rst>`_: ports, lane words,
  credit rules, ring frames and registers, as seen at the block's ports.
- `Partition interfaces <partitions.rst>`_: the signals between the top, the
  tiles and the allocator, and the job of each side.
- `Pool tile <tile.rst>`_, `Allocator <alloc.rst>`_ and `Top level
  <top.rst>`_: the micro-architecture of each level.
- `Design review <design_review.rst>`_: the faults found in the plan and in
  later changes, and what covers each.

Implementation and verification
-------------------------------

- `Timing budgets <budgets.rst>`_: port budgets and the partitions' budgets
  derived from them.
- `Implementation flow <flow.rst>`_: the flow's stages, their settings and how
  to run them.
- `Verification plan <verification.rst>`_: the testbench runs and what each
  one checks.
- `Product test <test.rst>`_: pins by mode, the scan
  chains, and the scan shift and MBIST sequences.

Chip integration
----------------

- `Burgosa-FCC integration notes <integration.rst>`_: what the chip must
  provide at the ports, the configuration and product-test sequences, and the
  hand-off views.
