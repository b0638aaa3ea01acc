R1: trial synthesis and the return queue depth
==============================================

The first synthesis of every level (``make synth-<level>``, Yosys 0.69, SS
libraries, LVT, RVT and SLVT) came out well above the plan in the tile and
below it in the allocator and the top.

========== ============ ================= ======= ==========
level      plan (cells) synthesis (cells) flops   cell area
========== ============ ================= ======= ==========
fcc_tile   21,000       44,088            4,709   5,149 um2
fcc_alloc  19,000       16,436            2,334   1,985 um2
fcc_top    11,000        8,660            2,326   1,230 um2
========== ============ ================= ======= ==========

Counts include buffers and ties (without them 36,509, 13,527 and 6,266), and
come from ``reports/synth_cells.txt`` of the netlists built at 23:00 (tile)
and 22:30 (allocator, top). The whole block is therefore about 69,000 unique
cells and 201,000 placed, against 51,000 and 114,000 in the plan. Most of the
tile is the 512-slot pending table with its intake match, round-robin pick
and completion logic, and the 4,709 flops leave 91 spare in the tile's
budget of 8 chains of 600.

RET_QUEUE_DEPTH was to be set between 2 and 8 to bring the tile nearest its
planned size. We synthesized the tile at depth 4 (a copy of the RTL with only
the depth changed, ``build/depth4/``) against depth 8:

===== ======== ======
depth cells    flops
===== ======== ======
4     42,063   4,270
8     43,899   4,610
===== ======== ======

The flops differ by exactly the queues' 4 x 4 x 21 bits. The two netlists
were made from RTL a few minutes apart, so the cell difference is only
approximate. No depth brings the tile near 21,000 cells, and the reference
model (``python3 model/estimate.py``) shows that depth 2 drops returns under
uniform traffic, while depths 3 to 8 all sustain 3.24 grants a cycle. What
the depth does buy is the return burst that a tile absorbs without a drop:

====== === === === === === === ===
depth  2   3   4   5   6   7   8
====== === === === === === === ===
cycles 2   3   4   6   7   8   10
====== === === === === === === ===

We kept depth 8, the largest that the requirements accept, because a drop
loses credit until the next sweep, and the corrected size estimate stands in
the plan. Not run: a synthesis at every depth, and a placement at depth 4.
