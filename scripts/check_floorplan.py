"""Floorplan and scan targets, held against a database and the flow's settings.

Usage: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE [UTILIZATION=.. TOP_LAYER=.. CHANNEL_UM=..]
       [STAGE=final] [PENDING=signoff/pending]

STAGE=final holds a routed database to the same targets, and also fails on
an unplaced cell, an unrouted net or an unstitched chain.

With PENDING, an item that the list names as floorplan/LEVEL/ITEM (either
may hold *) is still printed with its figure, as open, and does not fail.
"""

import fnmatch
import os
import re
import sys

import odb

LEVELS = ("fcc_tile", "fcc_alloc", "fcc_top")
PARTITIONS = ("fcc_tile", "fcc_alloc")

# targets from the requirements and the plan
UTILIZATION = 0.54
UTILIZATION_GROWTH = 0.16
TOP_LAYER = {"fcc_tile": "M5", "fcc_alloc": "M5", "fcc_top": "M7"}
CHANNEL_UM = 12.0
ASPECT = 2.0
KEEPOUT_UM = 2.0
MACRO_ORIENTS = ("R0", "MY")
CHAINS_MAX = 48
CHAIN_FLOPS_MAX = 600
TILE_PLACES = {"u_tile0": ("north", "west", "R0"), "u_tile1": ("north", "east", "MY"),
               "u_tile2": ("south", "west", "MX"), "u_tile3": ("south", "east", "R180")}
SETTINGS = ("UTILIZATION", "TOP_LAYER", "CHANNEL_UM", "STAGE", "PENDING")
STAGES = ("placed", "final")

# Pin edges by port name. A port may sit on any edge of its list.
TILE_FACING = ("res_", "cpl_", "slot_pop", "lend_ready", "rpq_", "rpy_", "owes_")
PIN_EDGES = {
    "fcc_tile": [("", ("east",))],
    "fcc_alloc": [("gnt_", ("north",))] + [(prefix, ("west", "east")) for prefix in TILE_FACING],
    "fcc_top": [("req_", ("north",)), ("gnt_", ("north",)), ("clk", ("north",)), ("rst_n", ("north",)),
                ("ret_", ("south",)),
                ("pt_in", ("west",)), ("ring_in", ("west",)), ("ring_clk", ("west",)), ("ring_rst_n", ("west",)),
                ("scan_in", ("west",)), ("test_mode", ("west",)), ("scan_en", ("west",)), ("mbist_mode", ("west",)),
                ("pt_out", ("east",)), ("ring_out", ("east",)), ("scan_out", ("east",))],
}

results = []
opened = []


def pending_rows(path):
    """Rows of the pending list that name this script, as (pattern, reason)."""
    rows = []
    if path is None:
        return rows
    if not os.path.exists(path):
        print(f"FAIL arguments: no pending list {path}")
        print("FLOORPLAN FAIL")
        sys.exit(1)
    with open(path) as text:
        for line in text:
            fields = line.split(None, 1)
            if fields and fields[0].startswith("floorplan/"):
                rows.append((fields[0], fields[1].strip() if len(fields) > 1 else ""))
    return rows


def item(name, passed, text):
    listed = [reason for pattern, reason in pending if fnmatch.fnmatchcase(f"floorplan/{level}/{name}", pattern)]
    if not passed and listed:
        opened.append(name)
        print(f"open {name}: {text} (pending: {listed[0]})")
        return
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'} {name}: {text}")


def some(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def microns(value):
    return value / units


def box_um(box):
    return tuple(microns(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    # Boxes are in microns from database units, so edges that touch can
    # differ in the last bit. They count as clear.
    eps = 1e-6
    return a[0] < b[2] - eps and b[0] < a[2] - eps and a[1] < b[3] - eps and b[1] < a[3] - eps


def is_flop(master):
    return master.isSequential() and not master.getName().startswith("ICG")


def is_scan_flop(master):
    return master.getName().startswith("SDF")


def is_repeater(master):
    return re.match(r"(BUF|INV|HB\d)", master.getName()) is not None


def signal_terms(block):
    return [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]


# arguments
if len(sys.argv) < 3 or sys.argv[1] not in LEVELS:
    print(__doc__)
    print("FLOORPLAN FAIL")
    sys.exit(1)
level, database = sys.argv[1:3]
pending = []
settings = {}
for word in sys.argv[3:]:
    key, equals, value = word.partition("=")
    if not equals or key not in SETTINGS:
        print(f"FAIL arguments: {word} is not KEY=VALUE with KEY in {', '.join(SETTINGS)}")
        print("FLOORPLAN FAIL")
        sys.exit(1)
    settings[key] = value
pending = pending_rows(settings.get("PENDING"))
stage = settings.get("STAGE", "placed")
if stage not in STAGES:
    print(f"FAIL arguments: STAGE={stage} is not one of {', '.join(STAGES)}")
    print("FLOORPLAN FAIL")
    sys.exit(1)

db = odb.dbDatabase.create()
if odb.read_db(db, database) is None or db.getChip() is None:
    print(f"FAIL database: {database} could not be read")
    print("FLOORPLAN FAIL")
    sys.exit(1)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
tech = db.getTech()
die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
memories = [inst for inst in macros if inst.getMaster().getName().startswith("fakeregfile")]
cells = [inst for inst in instances if inst.getMaster().getType() == "CORE"]
placed = [inst for inst in cells if inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED")]
print(f"{level}: {database}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
      f"{len(cells)} cells ({len(placed)} placed), {len(macros)} macros, stage {stage}")
if stage == "final":
    loose = [inst.getName() for inst in cells + macros
             if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")]
    item("placement/complete", not loose, f"unplaced: {some(loose)}" if loose else "every cell and macro placed")

# utilization of the partitions
if level in PARTITIONS:
    given = settings.get("UTILIZATION")
    if given is None or not re.fullmatch(r"0?\.\d+", given):
        item("utilization/setting", False, f"no starting utilization given (target {UTILIZATION})")
        given = UTILIZATION
    else:
        item("utilization/setting", abs(float(given) - UTILIZATION) < 1e-6,
             f"the flow starts at {given} (target {UTILIZATION})")
        given = float(given)

    # The database is held to the flow's own setting, whatever the target.
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros) / units ** 2
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    measured = area / core_area
    if placed:
        high = given + UTILIZATION_GROWTH
        item("utilization/placed", given - 0.02 <= measured <= high,
             f"{measured:.3f} of the core (from {given} at the floorplan; repair and scan may add up to {high:.2f})")
    else:
        item("utilization/floorplan", abs(measured - given) <= 0.02, f"{measured:.3f} of the core (set to {given})")

# keep-outs around macros
if memories:
    thin = [inst.getName() for inst in memories if inst.getHalo() is None
            or min(microns(value) for value in (inst.getHalo().xMin(), inst.getHalo().yMin(),
                                                inst.getHalo().xMax(), inst.getHalo().yMax())) < KEEPOUT_UM - 1e-3]
    item("keepout/halo", not thin, f"{some(thin)} keep less than {KEEPOUT_UM} um clear" if thin
         else f"every macro keeps {KEEPOUT_UM} um clear")
zones = []
for inst in macros:
    body = box_um(inst.getBBox())
    halo = inst.getHalo()
    margin = [microns(v) for v in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())] if halo else [0, 0, 0, 0]
    zones.append((inst.getName(), body, (body[0] - margin[0], body[1] - margin[1], body[2] + margin[2], body[3] + margin[3])))
if zones:
    intruders = {name for name, _, zone in zones for inst in placed if overlaps(box_um(inst.getBBox()), zone)}
    item("keepout/cells", not intruders, f"cells stand in the keep-out of {some(intruders)}" if intruders
         else "no cell stands in a macro's keep-out")
    outside = {name for name, body, _ in zones if body[0] < core[0] - 1e-3 or body[1] < core[1] - 1e-3
               or body[2] > core[2] + 1e-3 or body[3] > core[3] + 1e-3}
    item("keepout/core", not outside, f"outside the core: {some(outside)}" if outside else "every macro inside the core")

# Macros may abut back to back, but the edge that holds a memory's pins must
# face open rows.
blocked = []
for inst in memories:
    body = box_um(inst.getBBox())
    pins = [box_um(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    if not pins:
        continue
    west = sum((pin[0] + pin[2]) / 2 for pin in pins) / len(pins) < (body[0] + body[2]) / 2
    strip = (body[0] - KEEPOUT_UM, body[1], body[0], body[3]) if west else (body[2], body[1], body[2] + KEEPOUT_UM, body[3])
    if any(other is not inst and overlaps(strip, box_um(other.getBBox())) for other in macros) \
            or strip[0] < core[0] - 1e-3 or strip[2] > core[2] + 1e-3:
        blocked.append(inst.getName())
if memories:
    item("keepout/pin_edges", not blocked, f"pin edges against a macro or the core edge: {some(blocked)}" if blocked
         else "every memory's pin edge faces open rows")

# macro orientation
if memories:
    turned = [f"{inst.getName()} ({inst.getOrient()})" for inst in memories if inst.getOrient() not in MACRO_ORIENTS]
    item("macros/orientation", not turned, f"{some(turned)} not in {' or '.join(MACRO_ORIENTS)}" if turned
         else f"{len(memories)} macros in {' or '.join(MACRO_ORIENTS)}")

# pin sides
def edge_of(box):
    found = [name for name, hit in (("west", box[0] <= die[0] + 1e-3), ("east", box[2] >= die[2] - 1e-3),
                                    ("south", box[1] <= die[1] + 1e-3), ("north", box[3] >= die[3] - 1e-3)) if hit]
    return found[0] if len(found) == 1 else None


misplaced = []
unpinned = []
for term in signal_terms(block):
    name = term.getName()
    edges = next((edges for prefix, edges in PIN_EDGES[level] if name.startswith(prefix)), None)
    boxes = [box_um(box) for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        unpinned.append(name)
    elif edges and any(edge_of(box) not in edges for box in boxes):
        misplaced.append(f"{name} ({edge_of(boxes[0])}, not {'/'.join(edges)})")
item("pins/placed", not unpinned, f"ports without a pin: {some(unpinned)}" if unpinned else "every port has a pin")
item("pins/sides", not misplaced, some(misplaced) if misplaced else "every pin on its edge")

# routing layers
target = tech.findLayer(TOP_LAYER[level])
given = settings.get("TOP_LAYER")
item("layers/setting", given == TOP_LAYER[level], f"the flow routes up to {given} (target {TOP_LAYER[level]})")
high = [term.getName() for term in signal_terms(block) for pin in term.getBPins() for box in pin.getBoxes()
        if box.getTechLayer() and box.getTechLayer().getRoutingLevel() > target.getRoutingLevel()]
item("layers/pins", not high, f"pins above {target.getName()}: {some(high)}" if high else f"pins on {target.getName()} or below")
stored = block.getMaxRoutingLayer()
if stored > 0:
    item("layers/database", stored <= target.getRoutingLevel(), f"the database routes up to level {stored}")
wired = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = None
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > target.getRoutingLevel():
            wired.add(net.getName())
            break
if wired:
    item("layers/wires", False, f"signal wires above {target.getName()}: {some(wired)}")
elif stage == "final":
    item("layers/wires", True, f"signal wires on {target.getName()} or below")

# Once routed, every signal net with a driver and a load has wires.
if stage == "final":
    unrouted = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
                and len(net.getITerms()) + len(net.getBTerms()) > 1 and net.getWire() is None]
    item("routing/complete", not unrouted, f"{len(unrouted)} nets without wires: {some(unrouted)}" if unrouted
         else "every signal net routed")

# top: outline, partitions and channels
if level == "fcc_top":
    width, height = die[2] - die[0], die[3] - die[1]
    item("outline/aspect", abs(width / height - ASPECT) <= 0.02 * ASPECT, f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1")
    tiles = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "fcc_tile"}
    for name, (vertical, horizontal, orient) in TILE_PLACES.items():
        inst = tiles.get(name)
        if inst is None:
            item(f"tiles/{name}", False, "not in the database")
            continue
        body = box_um(inst.getBBox())
        centre = ((body[0] + body[2]) / 2, (body[1] + body[3]) / 2)
        corner = ("north" if centre[1] > (die[1] + die[3]) / 2 else "south", "east" if centre[0] > (die[0] + die[2]) / 2 else "west")
        item(f"tiles/{name}", corner == (vertical, horizontal) and inst.getOrient() == orient,
             f"{' '.join(corner)} in {inst.getOrient()} (plan: {vertical} {horizontal} in {orient})")
    allocators = [inst for inst in macros if inst.getMaster().getName() == "fcc_alloc"]
    middle = bool(allocators) and all(box_um(tile.getBBox())[2] <= box_um(allocators[0].getBBox())[0]
                                      or box_um(tile.getBBox())[0] >= box_um(allocators[0].getBBox())[2] for tile in tiles.values())
    item("tiles/u_alloc", middle, "in the centre column, between the tile columns" if middle else "not between the tile columns")
    given = settings.get("CHANNEL_UM")
    item("channels/setting", given is not None and float(given) <= CHANNEL_UM, f"the flow plans {given} um (at most {CHANNEL_UM})")
    for north, south in (("u_tile0", "u_tile2"), ("u_tile1", "u_tile3")):
        if north in tiles and south in tiles:
            gap = box_um(tiles[north].getBBox())[1] - box_um(tiles[south].getBBox())[3]
            item(f"channels/{north}-{south}", 0 <= gap <= CHANNEL_UM, f"{gap:.2f} um between the north and south tiles (at most {CHANNEL_UM})")

# scan: chain count, capacity, swap and, once stitched, every chain
flops = [inst for inst in cells if is_flop(inst.getMaster())]
plain = [inst.getName() for inst in flops if not is_scan_flop(inst.getMaster())]
scan_ins = sorted((term for term in block.getBTerms() if re.fullmatch(r"scan_in(\[\d+\])?", term.getName())), key=lambda term: term.getName())


def into_block(term):
    """Whether the port feeds a partition, through the buffers that repair may put on it."""
    nets = [term.getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if master.isBlock():
                return True
            if is_repeater(master):
                nets += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]
    return False


own_chains = [term for term in scan_ins if not into_block(term)]
item("scan/chains", 0 < len(scan_ins) <= CHAINS_MAX, f"{len(scan_ins)} chains at this level (at most {CHAINS_MAX} in all)")
item("scan/capacity", len(flops) <= len(own_chains) * CHAIN_FLOPS_MAX,
     f"{len(flops)} flops on {len(own_chains)} chains of at most {CHAIN_FLOPS_MAX}")
item("scan/swapped", not plain, f"flops without scan: {some(plain)}" if plain else f"{len(flops)} scan flops")


def next_links(net, seen):
    """The scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found = []
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for iterm in net.getITerms():
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        if not iterm.isInputSignal():
            continue
        if is_scan_flop(inst.getMaster()) and pin == "SI":
            found.append(inst)
        elif is_repeater(inst.getMaster()):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    found += next_links(out.getNet(), seen)
    found += [term for term in net.getBTerms() if term.getName().startswith("scan_out")]
    return found


# Until the chains are stitched, each scan flop shifts in its own output.
starts = {term.getName(): next_links(term.getNet(), set()) for term in own_chains}
if not any(isinstance(link, odb.dbInst) for links in starts.values() for link in links):
    if stage == "final":
        item("scan/stitched", False, "the chains are not stitched")
    else:
        print("note scan/stitching: the chains are not stitched yet, so their lengths and members are not judged")
else:
    on_chain = set()
    broken = []
    longest = 0
    for name, links in starts.items():
        length = 0
        while True:
            flops_next = [link for link in links if isinstance(link, odb.dbInst)]
            if not flops_next:
                break
            flop = flops_next[0]
            if flop.getName() in on_chain:
                broken.append(f"{name} meets {flop.getName()} twice")
                break
            on_chain.add(flop.getName())
            length += 1
            output = next((iterm for iterm in flop.getITerms() if iterm.isOutputSignal()), None)
            links = next_links(output.getNet() if output else None, set())
        if not any(isinstance(link, odb.dbBTerm) for link in links):
            broken.append(f"{name} stops after {length} flops without reaching a scan output")
        elif length > CHAIN_FLOPS_MAX:
            broken.append(f"{name} holds {length} flops")
        longest = max(longest, length)
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    item("scan/stitched", not broken, some(broken) if broken else f"{len(own_chains)} chains, the longest {longest} flops")
    item("scan/every_flop", not missing, f"flops on no chain: {some(missing)}" if missing else "every flop on a chain")

# A row of this level under which nothing failed is out of date.
ours = [pattern for pattern, _ in pending if len(pattern.split("/")) > 2 and fnmatch.fnmatchcase(level, pattern.split("/")[1])]
for pattern in ours:
    if any(fnmatch.fnmatchcase(f"floorplan/{level}/{name}", pattern) for name in opened):
        continue
    print(f"note pending: nothing failed under {pattern}")
if not all(results):
    print("FLOORPLAN FAIL")
    sys.exit(1)
print(f"FLOORPLAN OPEN: {len(opened)} pending items" if opened else "FLOORPLAN PASS")
sys.exit(0)
