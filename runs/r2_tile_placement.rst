R2: tile placement, from -0.438 ns to met
=========================================

Three placements of ``fcc_tile`` (``make place-fcc_tile``, 4 threads) decided
the tile's RTL and synthesis settings. Timing is func at SS with 5% derates,
30 ps uncertainty, scan flops swapped in and ideal clocks.

================================== ============== ============= ===========
run                                WNS (ns)       TNS (ns)      SLVT share
================================== ============== ============= ===========
first RTL, global placement        -0.438         n/a           n/a
first RTL, after repair            -0.075         -19.006       15.5%
current RTL, after repair          0.000          0.000         17.5%
================================== ============== ============= ===========

The first placement's worst path ran from the completion register through
the pending table's re-arm into the round-robin pick's state, so a
completion and the pick that it makes possible shared one cycle::

  Startpoint: u_msgs.cpl_q[13]_reg
  Endpoint: u_slots.u_pick.last_slot[5]_reg
  ... 31 cells, about 950 ps of logic before the endpoint's setup

The RTL now updates a slot's in-flight bit and its plane's grant-slot credit
from the pick register one cycle after the pick, and the pick register masks
them until then, so the 512-bit updates are off the end of the pick path
(``fcc_tile_slots``). The pick searches eight groups of 64 with log-depth
prefix logic and selects the winner's plane beside its index
(``fcc_tile_pick``). The uncontended latency is unchanged (8 and 9 cycles in
the bench). Synthesis maps for a 900 ps ABC
target with the restructuring script in ``flow/abc_speed.script``, which
took the pool read-modify-write from 126 ps short to 47 ps of slack in the
tile (the flow document gives the comparison).

The placed tile is 141.3 x 95.0 um, with 0.539 utilization at the floorplan
and 0.566 after repair, against the plan's 104 x 66.7 um for 21,000 cells
(R1). Hold is -2 ps before the clock tree and is not judged yet.

Not run: clock tree, routing and a sign-off timing run.
