#!/usr/bin/env python3
"""Write the product-test tables of doc/test.rst from tb/product_test.toml, or check them.

Usage: scripts/test_tables.py [--check] [--source TOML] [--doc RST] [--report LEVEL=FILE --run LEVEL=RUN]...

With --report, the chain lengths of LEVEL come from the stitcher's report
FILE (build/LEVEL/reports/scan_chains.txt) of run RUN and are written into
the source first; with --check as well, the source must already hold them.
The scan shift and MBIST simulations load the source through this module.
"""

import argparse
import difflib
import os
import re
import sys
import textwrap
import tomllib

SOURCE = "tb/product_test.toml"
DOC = "doc/test.rst"
BLOCKS = ("pins", "chains", "scan", "mbist", "macros")
LEVEL_NAMES = {"fcc_tile": "tile", "fcc_alloc": "allocator", "fcc_top": "top"}
SCAN_KEYS = {"name", "mode", "clocks", "cycles", "wait_ns", "set", "text"}
MBIST_KEYS = {"name", "mode", "wait_ns", "wait_ring_cycles", "set", "read", "write", "poll", "outputs", "expect", "text"}
MBIST_ACTIONS = ("read", "write", "poll", "outputs")
READ_HEADER = 0x8000
WRITE_HEADER = 0xC000
DONE = 0x2000


class SourceError(Exception):
    pass


def level_of(value):
    """0 or 1 where a pin's value starts with a level, else None."""
    found = re.match(r"([01])(\s|$)", str(value))
    return int(found.group(1)) if found else None


def base(name):
    return name.split("[")[0]


def mode_levels(data, mode):
    """{input: level} that a mode holds."""
    return {base(pin["name"]): level_of(pin[mode]) for pin in data["pins"]
            if pin["dir"] == "in" and level_of(pin[mode]) is not None}


def period_ns(data, mode, clock="clk"):
    row = next((pin for pin in data["pins"] if pin["name"] == clock), None)
    found = re.fullmatch(r"(\d+) MHz", row[mode]) if row else None
    if found is None:
        raise SourceError(f"no frequency of {clock} in mode {mode}")
    return 1000.0 / int(found.group(1))


def walk(data, steps):
    """Each step with the inputs' levels once it has been applied."""
    state = {}
    for step in steps:
        if "mode" in step:
            state.update(mode_levels(data, step["mode"]))
        state.update(step.get("set", {}))
        yield step, dict(state)


def chains(data):
    """{top-level chain: (level, length, clock)}"""
    found = {}
    for level, entry in data["scan"]["chains"].items():
        lengths = entry["lengths"]
        for copy in range(entry.get("copies", 1)):
            for index, length in enumerate(lengths):
                number = entry["first"] + copy * len(lengths) + index
                clock = "ring_clk" if number in entry.get("ring_clk", []) else "clk"
                found[number] = (level, length, clock)
    return found


def longest(data):
    return max(length for _, length, _ in chains(data).values())


def cycles_of(step, longest_chain):
    """Clock cycles of a step, or None where the clocks are stopped."""
    cycles = step.get("cycles")
    if cycles is None or isinstance(cycles, int):
        return cycles
    found = re.fullmatch(r"longest chain(?: \+ (\d+))?", cycles)
    return longest_chain + int(found.group(1) or 0)


def header_of(step):
    if "write" in step:
        return WRITE_HEADER | (len(step["write"]["data"]) - 1) << 10
    words = step["read"]["words"] if "read" in step else 1
    return READ_HEADER | (words - 1) << 10


def frame_of(step):
    """(address, words sent after the address) of a step's ring frame, or None."""
    if "write" in step:
        return step["write"]["address"], list(step["write"]["data"])
    if "read" in step:
        return step["read"]["address"], [0] * step["read"]["words"]
    if "poll" in step:
        return step["poll"]["address"], [0]
    return None


def validate(data):
    modes = data.get("modes", [])
    inputs = set()
    for pin in data["pins"]:
        missing = [mode for mode in modes if mode not in pin]
        if missing or pin.get("dir") not in ("in", "out"):
            raise SourceError(f"pin {pin.get('name')} lacks {' '.join(missing) or 'a direction'}")
        if pin["dir"] == "in":
            inputs.add(base(pin["name"]))
    for kind, keys in (("scan", SCAN_KEYS), ("mbist", MBIST_KEYS)):
        for step in data[kind]["steps"]:
            unknown = set(step) - keys
            if unknown or "name" not in step or "text" not in step:
                raise SourceError(f"{kind} step {step.get('name')}: unknown keys {sorted(unknown)} or no name and text")
            if "mode" in step and step["mode"] not in modes:
                raise SourceError(f"{kind} step {step['name']}: no mode {step['mode']}")
            for pin, value in step.get("set", {}).items():
                if pin not in inputs or value not in (0, 1):
                    raise SourceError(f"{kind} step {step['name']}: {pin} = {value} is no input level")
                held = mode_levels(data, step["mode"]).get(pin) if "mode" in step else None
                if held is not None and held != value:
                    raise SourceError(f"{kind} step {step['name']} sets {pin} to {value}, which mode {step['mode']} holds at {held}")
    for step in data["scan"]["steps"]:
        cycles = step.get("cycles")
        if step.get("clocks") not in ("running", "stopped"):
            raise SourceError(f"scan step {step['name']}: clocks must be running or stopped")
        if step["clocks"] == "running" and not (isinstance(cycles, int) or
                                                 re.fullmatch(r"longest chain(?: \+ \d+)?", str(cycles))):
            raise SourceError(f"scan step {step['name']}: cycles {cycles} not understood")
        if step["clocks"] == "stopped" and ("cycles" in step or "wait_ns" not in step):
            raise SourceError(f"scan step {step['name']}: stopped clocks take wait_ns and no cycles")
    for step in data["mbist"]["steps"]:
        actions = [key for key in MBIST_ACTIONS if key in step]
        if len(actions) > 1:
            raise SourceError(f"mbist step {step['name']}: more than one of {' '.join(actions)}")
        if "expect" in step and "read" not in step:
            raise SourceError(f"mbist step {step['name']}: expect needs a read")
        if "read" in step and len(step.get("expect", [])) not in (0, step["read"]["words"]):
            raise SourceError(f"mbist step {step['name']}: expect one word a read word")
        if "outputs" in step and any(value not in (0, 1) for value in step["outputs"].values()):
            raise SourceError(f"mbist step {step['name']}: outputs take levels")
    covered = []
    for register in data["mbist"]["fail_registers"]:
        if register["count"] > 16:
            raise SourceError(f"{register['name']} holds more than 16 bits")
        covered += range(register["first"], register["first"] + register["count"])
    numbers = [macro["number"] for macro in data["mbist"]["macros"]]
    if sorted(covered) != sorted(numbers) or numbers != list(range(len(numbers))):
        raise SourceError("the fail registers and the macro list do not cover the same macros once each")
    chain_numbers = []
    for level, entry in data["scan"]["chains"].items():
        if level not in LEVEL_NAMES or "run" not in entry:
            raise SourceError(f"scan chains of {level}: unknown level or no run")
        chain_numbers += [number for number, (owner, _, _) in chains(data).items() if owner == level]
    if len(chain_numbers) != len(set(chain_numbers)):
        raise SourceError("scan chains overlap")


def load(path=SOURCE):
    with open(path, "rb") as text:
        data = tomllib.load(text)
    try:
        validate(data)
    except (KeyError, TypeError) as error:
        raise SourceError(f"{path}: {error!r}")
    return data


def fail_bit(data, number):
    """(register, bit) that holds a macro's fail bit."""
    for register in data["mbist"]["fail_registers"]:
        if register["first"] <= number < register["first"] + register["count"]:
            return register, number - register["first"]
    raise SourceError(f"no fail bit of macro {number}")


def read_report(path):
    """{chain: (clock, length)} from the stitcher's report."""
    found = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if fields and fields[0] == "chain":
                if len(fields) != 8:
                    raise SourceError(f"unparsed line in {path}: {line.strip()}")
                found[int(fields[1])] = (fields[2], int(fields[3]))
    if not found:
        raise SourceError(f"no chains in {path}")
    return found


def update_source(path, level, report, run):
    """Write a level's chain lengths from its report into the source; True where they changed."""
    numbers = sorted(report)
    if numbers != list(range(numbers[0], numbers[0] + len(numbers))):
        raise SourceError(f"chains of {level} are not numbered in one run: {numbers}")
    lengths = ", ".join(str(report[number][1]) for number in numbers)
    ring = ", ".join(str(number) for number in numbers if report[number][0] == "ring_clk")
    with open(path) as text:
        source = text.read()
    section = re.search(rf"^\[scan\.chains\.{level}\]\n(.*?)(?=^\[|\Z)", source, re.S | re.M)
    if section is None:
        raise SourceError(f"no [scan.chains.{level}] in {path}")
    body = section.group(1)
    body = re.sub(r"^run = .*$", f'run = "{run}"', body, count=1, flags=re.M)
    body = re.sub(r"^lengths = \[.*\]$", f"lengths = [{lengths}]", body, count=1, flags=re.M)
    if level == "fcc_top":
        body = re.sub(r"^first = \d+$", f"first = {numbers[0]}", body, count=1, flags=re.M)
        body = re.sub(r"^ring_clk = \[.*\]$", f"ring_clk = [{ring}]", body, count=1, flags=re.M)
    elif ring:
        raise SourceError(f"{level} has chains on ring_clk, which the source keeps for the top only")
    updated = source[:section.start(1)] + body + source[section.end(1):]
    if updated != source:
        with open(path, "w") as text:
            text.write(updated)
    return updated != source


def paragraph(text):
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False)


def table(header, rows):
    """An RST simple table."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def spans(numbers):
    """'0 to 5, 7' for [0, 1, 2, 3, 4, 5, 7]"""
    parts, start = [], None
    for index, number in enumerate(numbers):
        if start is None:
            start = number
        if index + 1 == len(numbers) or numbers[index + 1] != number + 1:
            parts.append(str(start) if start == number else f"{start}, {number}" if number == start + 1
                         else f"{start} to {number}")
            start = None
    return ", ".join(parts)


def tile_spans(indices, stride):
    parts = spans(indices).split(", ")
    named = lambda index: f"{stride}t" if index == "0" else f"{stride}t+{index}"
    return ", ".join(" to ".join(named(index) for index in part.split(" to ")) for part in parts)


def render_pins(data):
    rows = [[pin["name"], pin["dir"]] + [pin[mode] for mode in data["modes"]] for pin in data["pins"]]
    return table(["pin", "dir"] + data["modes"], rows)


def render_chains(data):
    rows, totals = [], {}
    for level, entry in data["scan"]["chains"].items():
        lengths = entry["lengths"]
        groups = {}
        for index, length in enumerate(lengths):
            number = entry["first"] + index
            clock = "ring_clk" if number in entry.get("ring_clk", []) else "clk"
            groups.setdefault((clock, length), []).append(index)
        for (clock, length), indices in sorted(groups.items(), key=lambda item: item[1][0]):
            if entry.get("copies", 1) > 1:
                numbers = tile_spans(indices, len(lengths))
                owner = "u_tile t"
            else:
                numbers = spans([entry["first"] + index for index in indices])
                owner = {"fcc_alloc": "u_alloc", "fcc_top": "top"}[level]
            rows.append([numbers, owner, clock, length, "yes" if length % 2 else "no"])
        totals[level] = (sum(lengths), entry.get("copies", 1), entry["run"])
    found = chains(data)
    ring = sum(length for _, length, clock in found.values() if clock == "ring_clk")
    runs = [f"{run} ({LEVEL_NAMES[level]})" for level, (_, _, run) in totals.items()]
    runs = ", ".join(runs[:-1]) + " and " + runs[-1]
    flops = sum(count * copies for count, copies, _ in totals.values())
    text = [table(["chains", "level", "clock", "flops", "inverts"], rows), "", paragraph(
            f"The lengths are those of the stitcher's reports of runs {runs}. The {len(found)} chains hold "
            f"{flops:,} flops, with {totals['fcc_tile'][0]:,} in each tile, {totals['fcc_alloc'][0]:,} in the "
            f"allocator and {totals['fcc_top'][0]:,} in the top, of which {ring} are on ``ring_clk``. "
            f"The longest chain has {longest(data)} flops.")]
    return "\n".join(text)


def render_scan(data):
    longest_chain = longest(data)
    clock = data["pins"][[pin["name"] for pin in data["pins"]].index("clk")]["shift"]
    rows = []
    for step, state in walk(data, data["scan"]["steps"]):
        cycles = cycles_of(step, longest_chain)
        if cycles is None:
            length = f"{step['wait_ns']:g} ns"
        elif isinstance(step["cycles"], str) and "+" in step["cycles"]:
            length = f"{cycles} ({longest_chain} + {cycles - longest_chain})"
        else:
            length = str(cycles)
        resets = f"{state['rst_n']}" if state.get("rst_n") == state.get("ring_rst_n") else \
            f"{state.get('rst_n')}, {state.get('ring_rst_n')}"
        rows.append([step["name"], clock if step["clocks"] == "running" else "stopped", state["test_mode"],
                     state["scan_en"], state["mbist_mode"], resets, length, step["text"]])
    return "\n".join([table(["step", "clocks", "test_mode", "scan_en", "mbist_mode", "rst_n, ring_rst_n",
                             "cycles", "action"], rows), "", paragraph(
                      f"Both clocks run at {clock} from the tester, in phase, in every step. Every other input "
                      "is at 0 in shift, and the capture pattern may set it in capture.")])


def render_mbist(data):
    clock = data["pins"][[pin["name"] for pin in data["pins"]].index("clk")]["mbist"]
    ring = data["pins"][[pin["name"] for pin in data["pins"]].index("ring_clk")]["mbist"]
    gap = data["mbist"]["frame_gap_ring_cycles"]
    rows = []
    for step, state in walk(data, data["mbist"]["steps"]):
        frame = frame_of(step)
        sent = "none" if frame is None else " ".join(f"0x{word:04X}" for word in [header_of(step), frame[0]] + frame[1])
        if "poll" in step:
            answer = f"bit {step['poll']['bit']} is 1"
        elif "expect" in step:
            answer = " ".join(f"0x{word:04X}" for word in step["expect"])
        elif frame is not None:
            answer = "done"
        elif "outputs" in step:
            answer = ", ".join(f"{pin} = {value}" for pin, value in step["outputs"].items())
        else:
            answer = "none"
        if "wait_ns" in step:
            wait = f"{step['wait_ns']:g} ns"
        elif "wait_ring_cycles" in step:
            wait = f"{step['wait_ring_cycles']} ring_clk cycles"
        elif "poll" in step:
            wait = f"at most {step['poll']['limit_cycles']:,} clk cycles"
        else:
            wait = "none"
        resets = f"{state['rst_n']}" if state.get("rst_n") == state.get("ring_rst_n") else \
            f"{state.get('rst_n')}, {state.get('ring_rst_n')}"
        rows.append([step["name"], state["mbist_mode"], resets, sent, answer, wait, step["text"]])
    return "\n".join([table(["step", "mbist_mode", "rst_n, ring_rst_n", "frame sent", "words back", "wait",
                             "action"], rows), "", paragraph(
                      f"``clk`` runs at {clock} and ``ring_clk`` at {ring} throughout, and ``test_mode`` and "
                      f"``scan_en`` stay at 0. Frame headers are at least {gap} ``ring_clk`` cycles apart, a poll "
                      f"reads again every {gap} cycles, and a frame that comes back refused (header bits 13 and 12 "
                      "set) is sent again. Each frame comes back with ``done`` (bit 13) set in its header.")])


def render_macros(data):
    rows = []
    for macro in data["mbist"]["macros"]:
        register, bit = fail_bit(data, macro["number"])
        rows.append([macro["number"], macro["instance"], macro["memory"],
                     f"{register['name']} (0x{register['address']:02X})", bit])
    return table(["macro", "instance", "memory", "fail register", "bit"], rows)


RENDER = {"pins": render_pins, "chains": render_chains, "scan": render_scan, "mbist": render_mbist,
          "macros": render_macros}


def render(data, document):
    """The document with every generated block written from the source."""
    for name in BLOCKS:
        pattern = rf"(^\.\. generated {name}: [^\n]*\n)(.*?)(^\.\. end of generated {name}\n)"
        found = re.search(pattern, document, re.S | re.M)
        if found is None:
            raise SourceError(f"no generated block {name} in the document")
        document = document[:found.end(1)] + "\n" + RENDER[name](data) + "\n\n" + document[found.start(3):]
    return document


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--source", default=SOURCE)
    parser.add_argument("--doc", default=DOC)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN")
    args = parser.parse_args()
    try:
        reports = dict(entry.split("=", 1) for entry in args.report)
        runs = dict(entry.split("=", 1) for entry in args.run)
    except ValueError:
        print("TEST TABLES FAIL: --report and --run take LEVEL=VALUE")
        return 1
    try:
        if set(reports) != set(runs):
            raise SourceError("every --report needs a --run for its level, and only those")
        for level, path in sorted(reports.items()):
            if level not in LEVEL_NAMES:
                raise SourceError(f"unknown level {level}")
            if not os.path.isfile(path):
                raise SourceError(f"no report {path}")
            if args.check:
                data = load(args.source)
                entry = data["scan"]["chains"][level]
                report = read_report(path)
                lengths = [report[number][1] for number in sorted(report)]
                if lengths != entry["lengths"] or entry["run"] != runs[level]:
                    raise SourceError(f"{args.source} holds {entry['lengths']} of {entry['run']} for {level}, "
                                      f"the report {path} of {runs[level]} {lengths}")
            elif update_source(args.source, level, read_report(path), runs[level]):
                print(f"chain lengths of {level} written into {args.source} from {path} ({runs[level]})")
        data = load(args.source)
        with open(args.doc) as text:
            document = text.read()
        written = render(data, document)
    except (SourceError, OSError) as error:
        print(f"TEST TABLES FAIL: {error}")
        return 1
    if args.check:
        if written != document:
            print("".join(difflib.unified_diff(document.splitlines(True), written.splitlines(True),
                                               args.doc, f"{args.doc} from {args.source}")))
            print(f"TEST TABLES FAIL: {args.doc} differs from what {args.source} gives")
            return 1
        print(f"TEST TABLES PASS: {args.doc} holds the tables of {args.source}")
        return 0
    if written != document:
        with open(args.doc, "w") as text:
            text.write(written)
        print(f"{args.doc} written from {args.source}")
    else:
        print(f"{args.doc} already holds the tables of {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
