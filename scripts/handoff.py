#!/usr/bin/env python3
"""Hand-off views for chip integration: gather, manifest, check and consistency.

Usage: scripts/handoff.py gather --build DIR --signoff DIR --out DIR
       scripts/handoff.py manifest --out DIR
       scripts/handoff.py check --out DIR
       scripts/handoff.py consistency --build DIR --out DIR
"""

import argparse
import hashlib
import os
import re
import shutil
import struct
import sys
import time

LEVELS = ("fcc_top", "fcc_tile", "fcc_alloc")
PARTITIONS = ("fcc_tile", "fcc_alloc")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "mbist")
MANIFEST = "MANIFEST.tsv"
COLUMNS = ("file", "level", "kind", "corner_or_mode", "bytes", "sha256")

# Sign-off names its parasitics after the kit's corners.
SIGNOFF_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}

# The register files have no layout, so they stay black boxes in every GDS.
BLACK_BOXES = ("fakeregfile_128x64", "fakeregfile_64x64")

# The constraints take the mean clock arrival from the sign-off command's
# own helper. It is not ours to ship, so the resolved SDCs stand in for it.
EXTERNAL_SOURCES = ("/opt/signoff/sdc.tcl",)


def fail(message):
    print(f"HANDOFF FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def sourced(path):
    """Files that a constraint file sources, local ones by name and the others by path."""
    local, external = [], []
    with open(path) as text:
        for line in text:
            command = line.split("#")[0].strip()
            if not command.startswith("source "):
                continue
            found = re.fullmatch(r"source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]", command)
            if found:
                local.append(found.group(1))
            elif re.fullmatch(r"source\s+(/\S+)", command):
                external.append(command.split()[1])
            else:
                fail(f"unparsed source command in {path}: {line.strip()}")
    return local, external


def constraint_files(folder):
    """{name: modes} of every constraint file that the mode SDCs in FOLDER read, sourced files included."""
    files = {}
    for mode in MODES:
        pending = [f"{mode}.sdc"]
        while pending:
            name = pending.pop()
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                fail(f"{mode}.sdc in {folder} needs {name}, which is missing")
            files.setdefault(name, set()).add(mode)
            local, _ = sourced(path)
            pending += [entry for entry in local if mode not in files.get(entry, set())]
    return files


def expected(out):
    """(file, level, kind, corner or mode) of every view of the hand-off."""
    views = []
    for level in LEVELS:
        views.append((f"{level}/{level}.gds", level, "gds", "-"))
        views.append((f"{level}/{level}.lef", level, "lef", "-"))
        views += [(f"{level}/{level}_{corner}.lib", level, "liberty", corner) for corner in CORNERS]
        views.append((f"{level}/{level}.v", level, "netlist", "-"))
        views += [(f"{level}/{level}_{corner}.spef", level, "spef", corner) for corner in CORNERS]
        views += [(f"{level}/{level}_{mode}.sdc", level, "sdc", mode) for mode in MODES]
        folder = os.path.join(out, level, "constraints")
        if not os.path.isdir(folder):
            views += [(f"{level}/constraints/{mode}.sdc", level, "sdc-source", mode) for mode in MODES]
            continue
        for name, modes in sorted(constraint_files(folder).items()):
            label = "all" if len(modes) == len(MODES) else " ".join(mode for mode in MODES if mode in modes)
            views.append((f"{level}/constraints/{name}", level, "sdc-source", label))
    return views


def copy(source, target):
    if not os.path.isfile(source):
        fail(f"no {source}")
    if os.path.getsize(source) == 0:
        fail(f"{source} is empty")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)


def gather(args):
    """Copy the views that the build and sign-off wrote, after a few checks that they belong together."""
    os.makedirs(args.out, exist_ok=True)

    # An unfinished manifest marks the run, so that nothing older passes.
    with open(os.path.join(args.out, MANIFEST), "w") as text:
        text.write(f"# started {time.time():.0f}\n# incomplete\n")

    for level in LEVELS:
        built = os.path.join(args.build, level)
        signed = os.path.join(args.signoff, level)
        target = os.path.join(args.out, level)

        # Sign-off extracts the parasitics of the database it was given, so
        # that database and its netlist must be the ones handed over.
        for name in ("final.odb", "final.v"):
            ours, theirs = os.path.join(built, name), os.path.join(signed, "layout", name)
            if not os.path.isfile(theirs):
                fail(f"no sign-off output {theirs}")
            if not os.path.isfile(ours):
                fail(f"no {ours}")
            if sha256(ours) != sha256(theirs):
                fail(f"{ours} differs from the sign-off run's {theirs}")

        parasitics = os.path.join(signed, "parasitics")
        found = sorted(name for name in os.listdir(parasitics) if name.endswith(".spef")) \
            if os.path.isdir(parasitics) else []
        corners = {os.path.splitext(name)[0] for name in found}
        unknown = corners - set(SIGNOFF_CORNERS)
        if unknown:
            fail(f"{parasitics} holds SPEF of unknown corners: {' '.join(sorted(unknown))}")
        if corners != set(SIGNOFF_CORNERS):
            fail(f"{parasitics} lacks SPEF of {' '.join(sorted(set(SIGNOFF_CORNERS) - corners))}")
        for corner in sorted(corners):
            copy(os.path.join(parasitics, f"{corner}.spef"),
                 os.path.join(target, f"{level}_{SIGNOFF_CORNERS[corner]}.spef"))

        copy(os.path.join(built, "final.gds"), os.path.join(target, f"{level}.gds"))
        copy(os.path.join(built, "final.v"), os.path.join(target, f"{level}.v"))
        if level in PARTITIONS:
            copy(os.path.join(built, f"{level}.lef"), os.path.join(target, f"{level}.lef"))
            for corner in CORNERS:
                copy(os.path.join(built, f"{level}_{corner}.lib"), os.path.join(target, f"{level}_{corner}.lib"))

        # constraint sources, each mode with what it sources
        folder = os.path.join(args.constraints, level)
        for name in constraint_files(folder):
            copy(os.path.join(folder, name), os.path.join(target, "constraints", name))
            for external in sourced(os.path.join(folder, name))[1]:
                if external not in EXTERNAL_SOURCES:
                    fail(f"{folder}/{name} sources {external}, which is not shipped")
    print(f"gathered the built views of {' '.join(LEVELS)} into {args.out}")


def sniff(path, level, kind):
    """A reason why the file is not the view it is named for, or None."""
    with open(path, "rb") as data:
        head = data.read(4096)
    if kind == "gds":
        return None if head[:4] == b"\x00\x06\x00\x02" else "no GDS header record"
    text = head.decode("latin-1")
    if kind == "spef":
        return None if text.startswith("*SPEF") else "no *SPEF header"
    if kind == "liberty":
        return None if re.search(rf"library\s*\(\s*\"?{level}_\w+", text) else f"no library {level}_CORNER at the top"
    with open(path, encoding="latin-1") as whole:
        content = whole.read()
    if kind == "lef":
        return None if re.search(rf"^MACRO {level}\s*$", content, re.M) else f"no MACRO {level}"
    if kind == "netlist":
        return None if re.search(rf"^module {level}\b", content, re.M) else f"no module {level}"
    if kind == "sdc":
        if not re.search(r"^create_clock ", content, re.M):
            return "no create_clock"
        if re.search(r"^\s*source\s", content, re.M):
            return "sources another file"
    return None


def manifest(args):
    """Write the manifest once every view is in place and written by this run."""
    path = os.path.join(args.out, MANIFEST)
    if not os.path.isfile(path):
        fail(f"no {path}: run gather first")
    with open(path) as text:
        started = re.match(r"# started (\d+)", text.readline())
    if started is None:
        fail(f"{path} does not mark a run in progress")
    rows, problems = [], []
    for name, level, kind, label in expected(args.out):
        full = os.path.join(args.out, name)
        if not os.path.isfile(full):
            problems.append(f"missing {name}")
            continue
        if os.path.getsize(full) == 0:
            problems.append(f"empty {name}")
            continue
        if os.path.getmtime(full) + 1 < int(started.group(1)):
            problems.append(f"{name} is older than this run")
            continue
        reason = sniff(full, level, kind)
        if reason:
            problems.append(f"{name}: {reason}")
        rows.append((name, level, kind, label, str(os.path.getsize(full)), sha256(full)))
    if problems:
        fail("; ".join(problems))
    with open(path, "w") as text:
        text.write("\t".join(COLUMNS) + "\n")
        text.write("".join("\t".join(row) + "\n" for row in rows))
    print(f"manifest of {len(rows)} files in {path}")


def check(args):
    """Every expected view is listed, present, not empty, and as the manifest records it."""
    path = os.path.join(args.out, MANIFEST)
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split("\t") != list(COLUMNS):
        fail(f"{path} is not a finished manifest (first line: {lines[0] if lines else 'none'})")
    listed = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"unparsed line in {path}: {line}")
        listed[fields[0]] = fields
    problems = []
    views = expected(args.out)
    for name, level, kind, label in views:
        full = os.path.join(args.out, name)
        row = listed.pop(name, None)
        if row is None:
            problems.append(f"{name} not in the manifest")
        if not os.path.isfile(full):
            problems.append(f"missing {name}")
            continue
        size = os.path.getsize(full)
        if size == 0:
            problems.append(f"empty {name}")
            continue
        if row is None:
            continue
        if row[1:4] != [level, kind, label]:
            problems.append(f"{name} listed as {' '.join(row[1:4])}, expected {level} {kind} {label}")
        if int(row[4]) != size or row[5] != sha256(full):
            problems.append(f"{name} differs from the manifest")
        reason = sniff(full, level, kind)
        if reason:
            problems.append(f"{name}: {reason}")
    problems += [f"{name} listed but not expected" for name in sorted(listed)]
    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} findings against the {len(views)} views expected in {args.out}")
    print(f"HANDOFF PASS: {len(views)} files in {args.out} as listed in {MANIFEST}")


def structures(path):
    """Names of the structures that a GDS defines and of those that it references."""
    with open(path, "rb") as data:
        content = data.read()
    defined, referenced = set(), set()
    position = 0
    while position < len(content):
        length, record = struct.unpack_from(">HB", content, position)
        if length < 4:
            break
        if record in (0x06, 0x12):
            name = content[position + 4:position + length].rstrip(b"\0").decode("latin-1")
            (defined if record == 0x06 else referenced).add(name)
        position += length
    return defined, referenced


def consistency(args):
    """The views were written from the databases handed over, and the top holds the partitions handed over."""
    problems, notes = [], []

    # Each stage's .sum records the hashes of the inputs it was built from.
    records = [(os.path.join(args.build, level, "views.sum"), level) for level in PARTITIONS]
    records.append((os.path.join(args.build, "fcc_top", "finish.sum"), "fcc_top"))
    for record, level in records:
        if not os.path.isfile(record):
            problems.append(f"no {record}")
            continue
        with open(record) as text:
            for line in text:
                found = re.fullmatch(r"([0-9a-f]{64})\s+(\S+)\n?", line)
                if found is None:
                    continue
                digest, name = found.groups()
                if not os.path.isfile(name):
                    problems.append(f"{record} names {name}, which is missing")
                elif sha256(name) != digest:
                    message = f"{level} was built from another {name} than the one now in place ({record})"
                    (problems if name.startswith(args.build) else notes).append(message)

    # The top's views and every resolved SDC were read against the netlists
    # handed over, so a name that matches nothing there is a lost constraint.
    logs = os.path.join(args.out, "logs")
    sessions = [f"{level}_{mode}_sdc.log" for level in LEVELS for mode in MODES]
    sessions += [f"fcc_top_{corner}_lib.log" for corner in CORNERS]
    for name in sessions:
        log = os.path.join(logs, name)
        if not os.path.isfile(log):
            problems.append(f"no {log}")
            continue
        with open(log) as text:
            for line in text:
                if line.startswith("[ERROR") or re.match(r"\[WARNING STA-\d+\] [\w ]+ '[^']*' not found", line):
                    problems.append(f"{name}: {line.strip()}")

    # The top's GDS defines both partitions and leaves only the register files open.
    defined, referenced = structures(os.path.join(args.out, "fcc_top", "fcc_top.gds"))
    for partition in PARTITIONS:
        if partition not in defined:
            problems.append(f"fcc_top.gds does not define {partition}")
    undefined = sorted(referenced - defined - set(BLACK_BOXES))
    if undefined:
        problems.append(f"fcc_top.gds references undefined {' '.join(undefined)}")

    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} findings: the views do not belong together")
    print("HANDOFF CONSISTENT: the views belong to the databases handed over")


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=("gather", "manifest", "check", "consistency"))
parser.add_argument("--out", required=True)
parser.add_argument("--build", default="build")
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--constraints", default="constraints")
args = parser.parse_args()
{"gather": gather, "manifest": manifest, "check": check, "consistency": consistency}[args.step](args)
