"""Pool tile floorplan: two macros on the west edge, four along the north edge."""

import math

import odb

import fplib

# The tile's shape follows from the top's 2:1 die. With the tiles at the
# corners, two tile widths and the centre column (the allocator, two
# station channels and the buffer strips at the west and east edges) span
# twice the height of two tiles and the plain channel between them:
#   2 * width + CENTRE = 2 * (2 * height + CHANNEL)
# Solved together with the core area, this gives the height, rounded up to
# a row step, and the width then follows from the area. Rounding up leaves
# the station channels their share of the centre column.
CENTRE = 108.0
CHANNEL = 12.0
HALO = 2.0
MARGIN_X = 0.864
MARGIN_Y = 1.08
STRIP = 16.0

# M2 to M4 are blocked over the macros and M5 runs north to south, so every
# north-row macro is a wall for horizontal wires. A channel along the north
# edge and a corridor under the north row, both kept free of cells, give
# the nets that cross a wall a way round it at either end. The channel
# holds about 400 tracks on M2 and M4 and the corridor about 100. Both are
# part of the core area, so the starting utilization counts them.
NORTH_CHANNEL = 8.64
CORRIDOR = 2.16


def outline(block, core_area):
    # width = 2 * height + CHANNEL - CENTRE / 2 for the outline, less the
    # margins for the core
    offset = 2 * (2 * MARGIN_Y) + CHANNEL - CENTRE / 2 - 2 * MARGIN_X
    exact = (-offset + math.sqrt(offset * offset + 8 * core_area)) / 4
    height = fplib.round_up(exact, fplib.HEIGHT_STEP)
    width = fplib.round_up(core_area / height, fplib.WIDTH_STEP)
    return width, height


def place_macros(block, core):
    x0, y0, x1, y1 = core
    e2e0 = fplib.find_macro(block, "u_e2e0")
    e2e1 = fplib.find_macro(block, "u_e2e1")
    stages = [fplib.find_macro(block, f"u_stage{plane}") for plane in range(4)]
    width, stage_height = fplib.macro_size(stages[0])
    _, e2e_height = fplib.macro_size(e2e0)

    # West column: E2E macro 0 over stage macro 0, abutted and flush with
    # the west and south core edges so that no short row is left beside
    # them. Both face east into the main logic area.
    fplib.place_macro(block, stages[0], x0, y0, "MY", HALO)
    fplib.place_macro(block, e2e0, x0, fplib.microns(block, stages[0].getBBox().yMax()), "MY", HALO)

    # North row, under the channel and east of the west column's strip:
    # four single macros, each facing east toward the pins with a strip of
    # its own beside it, so that no pipeline has to reach round a wall
    # wider than one macro. Every strip opens south to the tile's centre.
    top = y1 - NORTH_CHANNEL
    north_row = [(e2e1, e2e_height)] + [(stage, stage_height) for stage in stages[1:]]
    x = fplib.round_down(x0 + width + STRIP, fplib.SITE_WIDTH)
    for inst, height in north_row:
        fplib.place_macro(block, inst, x, top - height, "MY", HALO)
        x = fplib.round_down(x + width + STRIP, fplib.SITE_WIDTH)

    # The corner over the west column stays open to cells. Held back by a
    # soft blockage in R38, it left the global placer 9,312 um2 of rows for
    # 7,026 um2 of padded cells, and the routability passes then packed the
    # rest to a target density of 0.97. Its nets reach the tile through the
    # west strip below it and through the north channel.

    # Routing channel over the north row and corridor under it: the rows
    # there are cut from the middle of the first strip to the east end of
    # the row of macros, so no cell, tap or rail stands where wires go round
    # a wall. West of the cut the channel keeps its rows, because their
    # rails are the only link between the M5 straps over the west column and
    # the rest of the grid. The corridor lies on row pairs just below the
    # lowest keep-out of the row.
    west = fplib.dbu(block, fplib.round_down(x0 + width + HALO + STRIP / 2, fplib.SITE_WIDTH))
    last = fplib.microns(block, north_row[-1][0].getBBox().xMax())
    east = fplib.dbu(block, fplib.round_up(last + HALO, fplib.SITE_WIDTH))
    floor = min(fplib.microns(block, inst.getBBox().yMin()) for inst, _ in north_row) - HALO
    corridor_top = fplib.dbu(block, fplib.round_down(floor - y0, fplib.ROW_PAIR) + y0)
    corridor_bottom = corridor_top - fplib.dbu(block, CORRIDOR)
    for row in list(block.getRows()):
        box = row.getBBox()
        in_channel = box.yMax() > fplib.dbu(block, top)
        in_corridor = box.yMin() >= corridor_bottom and box.yMax() <= corridor_top
        if not (in_channel or in_corridor) or box.xMax() <= west or box.xMin() >= east:
            continue
        site = row.getSite()
        name, orient, direction, spacing = row.getName(), row.getOrient(), row.getDirection(), row.getSpacing()
        odb.dbRow.destroy(row)
        if box.xMin() < west:
            sites = (west - box.xMin()) // site.getWidth()
            odb.dbRow_create(block, name + "_west", site, box.xMin(), box.yMin(), orient, direction, sites, spacing)
        if box.xMax() > east:
            sites = (box.xMax() - east) // site.getWidth()
            odb.dbRow_create(block, name, site, box.xMax() - sites * site.getWidth(), box.yMin(), orient, direction,
                             sites, spacing)


def place_pins(block, core):
    x0, y0, x1, y1 = core
    params = fplib.package_params()
    lanes = {"in_data": params["IN_W"], "ret_data": params["TRET_W"]}

    # North to south along the east edge, in the order of the data flow.
    # Lane and plane buses are interleaved so that each lane's bits sit
    # together. The clock enters at the middle of the edge.
    groups = [
        ("requests", ["in_valid", "in_data", "in_ready"]),
        ("returns", ["ret_valid", "ret_data"]),
        ("results", ["res_valid", "res_data", "cpl_valid", "cpl_data", "slot_pop"]),
        ("clock", ["clk", "rst_n"]),
        ("ledger", ["lend_ready", "rpq_valid", "rpq_data", "rpq_ready", "rpy_valid", "rpy_data",
                    "owes_valid", "owes_data"]),
        ("config", ["cfg", "sweep_start", "sweep_busy", "ready", "mnt_valid", "mnt_write", "mnt_macro",
                    "mnt_addr", "mnt_wdata", "mnt_ack", "mnt_rdata", "evt_ret_drop", "evt_overflow"]),
        ("test", ["bist_bus", "bist_fail", "mbist_mode", "test_mode", "scan_en", "scan_in", "scan_out"]),
    ]
    order = {}
    for group_index, (_, names) in enumerate(groups):
        for name_index, name in enumerate(names):
            order[name] = (group_index, name_index)

    keyed = []
    for name in fplib.port_names(block):
        base, bit = fplib.bit_index(name)
        if base not in order:
            raise RuntimeError(f"port {name} has no place in the tile plan")
        group, position = order[base]
        lane = bit // lanes[base] if base in lanes else (bit if base in ("in_valid", "in_ready", "ret_valid") else 0)
        keyed.append(((group, lane, position, bit), name))
    keyed.sort()

    gaps = {}
    for (key, name), (previous, _) in zip(keyed[1:], keyed):
        if key[0] != previous[0]:
            gaps[name] = 20
    fplib.place_pins(block, [name for _, name in keyed], "east", "M4", y0, y1, gaps=gaps)
