"""Where a level's detailed-routing violations lie, beside its cells.

Prints three maps of a layout in square bins (10 um unless --bin): the
violations of a detailed router's report (-output_drc), the standard cells'
area as a share of the bin, and their signal pins per 100 um2, then the
violations by type and layer. The R85 route-stage figures in the run records
come from it:

    openroad -python -exit scripts/route_hotspots.py -- \
        build/fcc_tile/route.odb build/fcc_tile/reports/route_drc.rpt

It stops with an error on a report line that it cannot read, and on a
report or database with nothing in it.
"""

import argparse
import collections
import re
import sys

import odb

VIOLATION = re.compile(r"violation type: (.+)$")
SOURCES = re.compile(r"\tsrcs: ")
BOX = re.compile(r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def read_report(path):
    """Violations as (type, layer, x, y) at each box's centre."""
    found = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = VIOLATION.match(line)
            if match:
                kind = match.group(1)
                continue
            if SOURCES.match(line) and kind is not None:
                continue
            match = BOX.match(line)
            if match and kind is not None:
                x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
                found.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            sys.exit(f"route_hotspots: {path}:{number}: cannot read: {line!r}")
    if not found:
        sys.exit(f"route_hotspots: {path} lists no violation")
    return found


def read_cells(path, size):
    """Cell area and signal pins of the standard cells in each bin."""
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        sys.exit(f"route_hotspots: cannot read {path}")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    area = collections.Counter()
    pins = collections.Counter()
    die = block.getDieArea()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP":
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / unit
        y = (box.yMin() + box.yMax()) / 2 / unit
        key = (int(x // size), int(y // size))
        area[key] += master.getWidth() * master.getHeight() / unit / unit
        pins[key] += sum(1 for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND"))
    if not area:
        sys.exit(f"route_hotspots: {path} has no standard cell")
    return area, pins, (die.xMax() / unit, die.yMax() / unit)


def show(title, counts, columns, rows, size, fmt):
    print(title)
    for row in range(rows - 1, -1, -1):
        print(f"{row * size:5.0f} " + " ".join(fmt(counts.get((col, row), 0)) for col in range(columns)))
    print("      " + " ".join(f"{col * size:>5.0f}" for col in range(columns)))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
    size = args.bin
    violations = read_report(args.report)
    area, pins, (width, height) = read_cells(args.odb, size)
    columns = int(width // size) + 1
    rows = int(height // size) + 1
    where = collections.Counter((int(x // size), int(y // size)) for _, _, x, y in violations)
    bin_area = size * size
    print(f"{len(violations)} violations in {args.report}; bins of {size:g} um, lower-left corners in um")
    print()
    show("violations", where, columns, rows, size, lambda v: f"{v:5d}")
    show("cell area / bin area", area, columns, rows, size, lambda v: f"{v / bin_area:5.2f}")
    show("signal pins per 100 um2", pins, columns, rows, size, lambda v: f"{v * 100 / bin_area:5.0f}")
    print("violations by type and layer")
    for (kind, layer), count in collections.Counter((k, l) for k, l, _, _ in violations).most_common():
        print(f"  {count:6d}  {kind} {layer}")


main()
