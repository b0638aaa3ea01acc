"""Top floorplan: four tiles at the corners, the allocator in the centre column."""

import os
import re

import odb

import fplib

# rows cut a row pair clear of each partition
HALO = 1.08
MARGIN_X = 0.864
MARGIN_Y = 1.08
ORIENTS = ("R0", "MY", "MX", "R180")
TILES = {"u_tile0": ("north", "west", "R0"), "u_tile1": ("north", "east", "MY"),
         "u_tile2": ("south", "west", "MX"), "u_tile3": ("south", "east", "R180")}

# The partitions tie their scan outputs low until the chains are stitched,
# so their views have no arcs to them and the top's scan_out[0] to
# scan_out[37] have no path yet.
UNTIMED_ENDPOINTS = [r"scan_out\[([0-9]|[12][0-9]|3[0-7])\]"]

# The station channels keep this much row width on each side of the
# allocator for the centre column's own logic. A station's 576 flops take
# about 210 um2, a quarter of a 6 um band down the die.
CENTRE_MARGIN = 8.0
STATION_BAND = 8.0

# A strip of rows stands between each die edge and its tile column, for
# the buffers of the ports on that edge. Each pass-through bit then leaves
# its pin through a buffer beside it, which drives the wire over the tile.
# Driven from the pin alone, those wires reached 850 ps of slew at the
# station flops. A strip holds 576 buffers at about a tenth of its rows.
EDGE_STRIP = 5.184

# Height of the band that holds a tile's 157 copy flops beside its pins,
# at under half of its rows.
FEED_HEIGHT = 40.0


def partition_size(block, master_name):
    master = block.getDb().findMaster(master_name)
    return fplib.microns(block, master.getWidth()), fplib.microns(block, master.getHeight())


def outline(block, core_area):
    # The tiles set the height: two tiles and the plain channel between
    # them, which is the largest whole number of row-pair steps within the
    # channel limit. The die is twice as wide as it is high.
    tile_width, tile_height = partition_size(block, "fcc_tile")
    alloc_width, _ = partition_size(block, "fcc_alloc")
    channel_limit = float(os.environ["CHANNEL_UM"])
    height = fplib.round_down(2 * tile_height + channel_limit, fplib.HEIGHT_STEP)
    die_width = fplib.round_down(2 * (height + 2 * MARGIN_Y), fplib.WIDTH_STEP)
    width = die_width - 2 * MARGIN_X
    if width - 2 * (tile_width + EDGE_STRIP) < alloc_width + 2 * CENTRE_MARGIN + 20:
        raise RuntimeError("the centre column has no room for the allocator and the stations")
    return width, height


def place_macros(block, core):
    x0, y0, x1, y1 = core
    tile_width, tile_height = partition_size(block, "fcc_tile")
    alloc_width, alloc_height = partition_size(block, "fcc_alloc")

    # Tiles at the corners, each turned so that its east edge (the pins)
    # faces the centre column and its west and north edges face outward.
    # Each copy is then nudged so that its pins lie on the top's tracks.
    for name, (row, column, orient) in TILES.items():
        x = x0 + EDGE_STRIP if column == "west" else x1 - EDGE_STRIP - tile_width
        y = y1 - tile_height if row == "north" else y0
        place(block, name, x, y, orient)

    centre_x = fplib.round_down((x0 + x1 - alloc_width) / 2, fplib.SITE_WIDTH)
    centre_y = fplib.round_down((y0 + y1 - alloc_height) / 2, fplib.ROW_PAIR)
    place(block, "u_alloc", centre_x, centre_y, "R0")

    # The pass-through stations are fenced into bands down the middle of the
    # channels between the tile columns and the centre column, where the bus
    # leaves the tiles. The rest of each channel stays open to the buffers
    # between the tiles and the allocator. Flattening names each station
    # flop after the top's net on its output: pt_middle for the west station
    # and pt_out for the east one.
    west = (x0 + EDGE_STRIP + tile_width + HALO + centre_x - CENTRE_MARGIN) / 2
    east = (centre_x + alloc_width + CENTRE_MARGIN + x1 - EDGE_STRIP - tile_width - HALO) / 2
    fence(block, "pt_station_west", r"pt_middle\\?\[\d+\\?\]_reg", west - STATION_BAND / 2, y0,
          west + STATION_BAND / 2, y1)
    fence(block, "pt_station_east", r"pt_out\\?\[\d+\\?\]_reg", east - STATION_BAND / 2, y0,
          east + STATION_BAND / 2, y1)

    # Each tile's copies of the configuration and indirect-access registers
    # stand between the tile's keep-out and its station band, level with
    # the tile's pins of both groups, so that the wires from the copies to
    # the pins are short. Fed across the die from the one register set,
    # they missed setup by 139 ps into the tiles' macro write data.
    for name in TILES:
        index = int(name[-1])
        inst = block.findInst(name)
        box = [fplib.microns(block, value) for value in
               (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())]
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if re.match(r"(cfg|mnt_wdata|mnt_addr)\[", iterm.getMTerm().getName())]
        if not pins:
            raise RuntimeError(f"{name} has no cfg or mnt pins")
        middle = fplib.microns(block, sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins))
        low = max(box[1], min(middle - FEED_HEIGHT / 2, box[3] - FEED_HEIGHT))
        high = low + FEED_HEIGHT
        if TILES[name][1] == "west":
            x_low, x_high = box[2] + HALO, west - STATION_BAND / 2
        else:
            x_low, x_high = east + STATION_BAND / 2, box[0] - HALO
        fence(block, f"tile_feed_{index}", rf"g_tile_feed\\?\[{index}\\?\]\.(cfg_q|mnt_(wdata|addr|macro)_q)(\\?\[\d+\\?\])?_reg"
              rf"|g_tile_feed\\?\[{index}\\?\]\.(sweep_start|mnt_valid|mnt_write)_q_reg",
              x_low, low, x_high, high)


def place(block, name, x, y, orient):
    inst = block.findInst(name)
    if inst is None:
        raise RuntimeError(f"no partition instance {name}")
    inst.setOrient(orient)
    inst.setLocation(fplib.dbu(block, x), fplib.dbu(block, y))
    snap_to_tracks(block, inst)
    inst.setPlacementStatus("FIRM")
    margin = fplib.dbu(block, HALO)
    odb.dbBox_create(inst, margin, margin, margin, margin)


def snap_to_tracks(block, inst):
    """Shift a partition by less than a pitch so that its M4 and M5 pins lie on the top's tracks."""
    tech = block.getTech()
    shift = {}
    pitch = {}
    for layer_name, axis in (("M4", "y"), ("M5", "x")):
        layer = tech.findLayer(layer_name)
        grid = block.findTrackGrid(layer)
        tracks = grid.getGridY() if axis == "y" else grid.getGridX()
        pitch[axis] = tracks[1] - tracks[0]
        pins = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"
                and all(box.getTechLayer() == layer for mpin in iterm.getMTerm().getMPins()
                        for box in mpin.getGeometry())]
        if pins:
            box = pins[0].getBBox()
            centre = (box.yMin() + box.yMax()) // 2 if axis == "y" else (box.xMin() + box.xMax()) // 2
            shift[axis] = (tracks[0] - centre) % pitch[axis]

    # Move toward the inside of the core, so that a copy in a corner stays in.
    core = block.getCoreArea()
    box = inst.getBBox()
    dx = shift.get("x", 0)
    dy = shift.get("y", 0)
    if box.xMax() + dx > core.xMax():
        dx -= pitch["x"]
    if box.yMax() + dy > core.yMax():
        dy -= pitch["y"]
    x, y = inst.getLocation()
    inst.setLocation(x + dx, y + dy)


def fence(block, name, pattern, x_low, y_low, x_high, y_high):
    members = [inst for inst in block.getInsts() if re.fullmatch(pattern, inst.getName())]
    if not members:
        raise RuntimeError(f"no cells match {pattern}")
    region = odb.dbRegion_create(block, name)
    odb.dbBox_create(region, fplib.dbu(block, x_low), fplib.dbu(block, y_low),
                     fplib.dbu(block, x_high), fplib.dbu(block, y_high))
    group = odb.dbGroup_create(region, name)
    for inst in members:
        group.addInst(inst)


def place_pins(block, core):
    x0, y0, x1, y1 = core
    params = fplib.package_params()
    tile_width, _ = partition_size(block, "fcc_tile")
    lane_widths = {"req_data": params["REQ_W"], "gnt_data": params["GNT_W"], "ret_data": params["RET_W"]}

    north = ["req_valid", "req_data", "req_ready", "clk", "rst_n", "gnt_valid", "gnt_data", "gnt_ready"]
    south = ["ret_valid", "ret_data"]
    west = ["ring_clk", "ring_rst_n", "ring_in", "test_mode", "scan_en", "mbist_mode", "scan_in", "pt_in"]
    east = ["ring_out", "scan_out", "pt_out"]
    edges = {"north": north, "south": south, "west": west, "east": east}

    sides = {edge: [] for edge in edges}
    for name in fplib.port_names(block):
        base, bit = fplib.bit_index(name)
        for edge, names in edges.items():
            if base in names:
                group = names.index(base)
                if base in ("req_valid", "req_data", "req_ready"):
                    key = (0, bit // lane_widths.get(base, 1), group, bit)
                elif base in ("clk", "rst_n"):
                    key = (1, 0, group, bit)
                elif base in ("gnt_valid", "gnt_data", "gnt_ready"):
                    key = (2, bit // lane_widths.get(base, 1), group, bit)
                elif base in south:
                    key = (0, bit // lane_widths.get(base, 1), group, bit)
                else:
                    key = (group, 0, 0, bit)
                sides[edge].append((key, name))
                break
        else:
            raise RuntimeError(f"port {name} has no edge in the top plan")

    # Requests, grants and returns use the centre column's span of the
    # north and south edges on M5.
    centre = (x0 + EDGE_STRIP + tile_width, x1 - EDGE_STRIP - tile_width)
    for edge in ("north", "south"):
        place_edge(block, sorted(sides[edge]), edge, "M5", *centre, 2, 10)

    # The west and east ports use M6, the lowest horizontal layer that the
    # top has over the tiles. The pass-through bus is split over the two
    # tiles of its edge. On every other track over the whole edge, each
    # global-route cell within 10 um of the edge met four or five pins
    # against a capacity of three, which held most of the top's overflow.
    # The ring, test and scan ports take the plain channel between the
    # tiles, where the top has every layer, so they need no turn at the
    # edge to leave the tiles' span. The channel is 6.48 um, about 100 M6
    # tracks, so these pins take every track.
    _, tile_height = partition_size(block, "fcc_tile")
    plain = (y0 + tile_height, y1 - tile_height)
    middles = (partition_strap_rows(y0, tile_height)
               + partition_strap_rows(y1 - tile_height, tile_height))
    for edge in ("west", "east"):
        ordered = sorted(sides[edge])
        bus = [name for _, name in ordered if name.startswith("pt_")]
        rest = [entry for entry in ordered if not entry[1].startswith("pt_")]
        half = len(bus) // 2
        place_edge(block, rest, edge, "M6", *plain, 1, 2)
        place_bus(block, bus[:half], edge, plain[1] + HALO, y1, middles)
        place_bus(block, bus[half:], edge, y0, plain[0] - HALO, middles)


# Each bit of the bus runs straight over a tile on the M6 track of its pin,
# and the pre-CTS hook puts its station flop on that track's row. With the
# pins on every fourth track, routes that took the rows of the flops as the
# placer had left them stacked four to six in global-route cells of three
# tracks, and the rip-up sent many round the die's edge on M2 and M3
# (265 um against 175, 680 ps of slew). Spread evenly over the tile's span,
# a cell meets at most two. No pin lies within BUS_KEEP_OFF of an M6 strap
# pair over a tile: the pair's half width (0.336 um) and a whole global-route
# cell (0.57 um) beyond it. At 0.64 um, pins still fell in cells that a pair
# had taken all the M6 tracks of, and 474 cells along one row overflowed.
BUS_KEEP_OFF = 1.2
STRAP_PITCH = 8.64


def partition_strap_rows(low, height):
    """Centres of the M6 strap pairs that flow/pdn_top.tcl lays over a partition.

    One pair stands on the partition's middle and the others a whole pitch
    apart from it, as far as a pair fits inside the outline.
    """
    middle = low + height / 2
    rows = []
    step = 0
    while height / 2 - step * STRAP_PITCH > 0.6:
        rows.append(middle + step * STRAP_PITCH)
        if step:
            rows.append(middle - step * STRAP_PITCH)
        step += 1
    return sorted(rows)


def place_bus(block, names, edge, low, high, middles):
    tracks = [y for y in fplib.track_positions(block, "M6", low, high, False)
              if all(abs(y - middle) > BUS_KEEP_OFF for middle in middles)][::-1]
    if len(tracks) < 2 * len(names):
        raise RuntimeError(f"{len(names)} bus pins on the {edge} edge have {len(tracks)} M6 tracks")
    step = len(tracks) / len(names)
    layer = block.getTech().findLayer("M6")
    width = layer.getWidth()
    length = fplib.dbu(block, 0.24)
    die = block.getDieArea()
    for index, name in enumerate(names):
        centre = fplib.dbu(block, tracks[int((index + 0.5) * step)])
        term = block.findBTerm(name)
        if term is None:
            raise RuntimeError(f"no port named {name}")
        for pin in term.getBPins():
            odb.dbBPin.destroy(pin)
        pin = odb.dbBPin.create(term)
        if edge == "east":
            odb.dbBox.create(pin, layer, die.xMax() - length, centre - width // 2, die.xMax(), centre + width // 2)
        else:
            odb.dbBox.create(pin, layer, die.xMin(), centre - width // 2, die.xMin() + length, centre + width // 2)
        pin.setPlacementStatus("FIRM")


def place_edge(block, ordered, edge, layer, low, high, spacing, gap):
    """Place sorted (key, name) pairs along one edge, with gap tracks between groups."""
    gaps = {}
    for (key, name), (previous, _) in zip(ordered[1:], ordered):
        if key[0] != previous[0]:
            gaps[name] = gap
    fplib.place_pins(block, [name for _, name in ordered], edge, layer, low, high, spacing=spacing, gaps=gaps)
