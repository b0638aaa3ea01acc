"""Allocator floorplan: ledger macros at the south edge, tile buses west and east."""

import math

import fplib

# The allocator stands upright in the middle of the top's centre column,
# between the tile columns. With seven-entry grant FIFOs its area grew by a
# quarter, and at the plan's 56 x 86 um shape it came out 67.4 um wide, which
# pushed the die past the outline goal. At 0.48 it is about 58 um wide and
# 123 um tall, and the centre column keeps its width.
ASPECT = 0.48
HALO = 2.0
MARGIN_X = 0.864
MARGIN_Y = 1.08


def outline(block, core_area):
    height = fplib.round_up(math.sqrt(core_area / ASPECT), fplib.HEIGHT_STEP)
    width = fplib.round_up(core_area / height, fplib.WIDTH_STEP)
    return width, height


def place_macros(block, core):
    x0, y0, x1, y1 = core

    # Both ledgers stand back to back at the centre of the south edge, so the
    # logic of either tile column reaches one of their pin edges. Ledger 0
    # faces west and ledger 1 faces east, each into a strip that opens north
    # to the reconcile logic and the grant lanes.
    ledger0 = fplib.find_macro(block, "u_ledger0")
    ledger1 = fplib.find_macro(block, "u_ledger1")
    width, _ = fplib.macro_size(ledger0)
    centre = fplib.round_down((x0 + x1) / 2, fplib.SITE_WIDTH)
    fplib.place_macro(block, ledger0, centre - width, y0, "R0", HALO)
    fplib.place_macro(block, ledger1, centre, y0, "MY", HALO)


def place_pins(block, core):
    x0, y0, x1, y1 = core
    params = fplib.package_params()
    widths = {"res_data": params["RES_W"], "cpl_data": params["CPL_W"], "slot_pop": params["PLANES"],
              "rpq_data": params["RPQ_W"], "rpy_data": params["RPY_W"], "owes_data": params["OWES_W"],
              "gnt_data": params["GNT_W"]}
    tile_order = ["res_valid", "res_data", "cpl_valid", "cpl_data", "slot_pop", "lend_ready",
                  "rpq_valid", "rpq_data", "rpq_ready", "rpy_valid", "rpy_data", "owes_valid", "owes_data"]
    lane_order = ["gnt_valid", "gnt_data", "gnt_ready"]

    # The ledgers fill the middle of the south edge, so the register file
    # and test signals enter at the south ends of the west and east edges.
    west_tail = ["sweep_start", "sweep_busy", "mnt_valid", "mnt_write", "mnt_macro", "mnt_addr",
                 "mnt_wdata", "mnt_ack", "mnt_rdata"]
    east_tail = ["bist_bus", "bist_fail", "mbist_mode", "test_mode", "scan_en", "scan_in", "scan_out"]

    sides = {"west": [], "east": [], "north": []}
    for name in fplib.port_names(block):
        base, bit = fplib.bit_index(name)
        if base in tile_order:
            tile = bit // widths.get(base, 1)
            side = "west" if tile in (0, 2) else "east"
            sides[side].append(((tile, tile_order.index(base), bit), name))
        elif base in lane_order:
            lane = bit // widths.get(base, 1)
            sides["north"].append(((lane, lane_order.index(base), bit), name))
        elif base in ("clk", "rst_n"):
            sides["north"].append(((1.5, base == "rst_n", 0), name))
        elif base in west_tail:
            sides["west"].append(((4, west_tail.index(base), bit), name))
        elif base in east_tail:
            sides["east"].append(((4, east_tail.index(base), bit), name))
        else:
            raise RuntimeError(f"port {name} has no edge in the allocator plan")

    for edge, layer, low, high in (("west", "M4", y0, y1), ("east", "M4", y0, y1), ("north", "M5", x0, x1)):
        ordered = sorted(sides[edge])
        gaps = {}
        for (key, name), (previous, _) in zip(ordered[1:], ordered):
            if key[0] != previous[0]:
                gaps[name] = 20
        fplib.place_pins(block, [name for _, name in ordered], edge, layer, low, high, gaps=gaps)
