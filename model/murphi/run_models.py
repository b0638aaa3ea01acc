#!/usr/bin/env python3
"""Run the Murphi models with rumur, each as designed and with each deliberate fault."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TIME_LIMIT = 300

RUMUR_FLAGS = [
    "--threads", "2",
    "--deadlock-detection", "stuttering",
    "--pack-state", "off",
    "--set-capacity", str(256 << 20),
]

# name, model, constant overrides, expected outcome (None for no error, else
# a piece of the checker's error message)
RUNS = [
    ("msgs", "ledger_msgs.m", {}, None),
    ("msgs_directed", "ledger_msgs.m", {"DIRECTED": "true"}, None),
    ("msgs_grant_before_record", "ledger_msgs.m", {"GRANT_BEFORE_RECORD": "true"},
     "a balance passes its swept value"),
    ("msgs_repay_owes_late", "ledger_msgs.m", {"REPAY_OWES_LATE": "true"},
     'invariant "owes follows the ledger" failed'),
    ("msgs_directed_repay_owes_late", "ledger_msgs.m", {"DIRECTED": "true", "REPAY_OWES_LATE": "true"},
     'invariant "owes follows the ledger" failed'),
    ("msgs_ready_room_2", "ledger_msgs.m", {"OPS_DEPTH": "3", "READY_ROOM": "2", "LOAN_MAX": "2"},
     "ledger operation queue overflows"),
    ("pipe", "stage_pipe.m", {}, None),
    ("pipe_directed", "stage_pipe.m", {"DIRECTED": "true"}, None),
    ("pipe_no_forward", "stage_pipe.m", {"NO_FORWARD": "true"}, 'invariant "conservation" failed'),
    ("pipe_trust_can_lend", "stage_pipe.m", {"TRUST_CAN_LEND": "true"}, "a lender passes its"),
    ("pipe_hold_depth_1", "stage_pipe.m", {"HOLD_DEPTH": "1"}, "holding register overflows"),
    ("pipe_no_pick_stall", "stage_pipe.m", {"NO_PICK_STALL": "true"}, "a loan meets a picked read on one macro"),
]


def with_constants(text, overrides):
    for name, value in overrides.items():
        text, count = re.subn(r"^(\s*%s:\s*)[^;]+;" % name, r"\g<1>%s;" % value, text, flags=re.MULTILINE)
        if count != 1:
            raise RuntimeError("constant %s not found exactly once" % name)
    return text


def outcome(log):
    """None when the checker found no error, else its first error line."""
    if re.search(r"^\s*No error found\.", log, re.MULTILINE):
        return None
    match = re.search(r"error trace for the error:\s*\n\s*(.+)", log)
    if match:
        return match.group(1).strip()
    if re.search(r"\d+ error\(s\) found", log):
        return "error without a trace"
    raise RuntimeError("no result in the checker output")


def run(name, model, overrides, expected, work):
    source = work / (name + ".m")
    source.write_text(with_constants((HERE / model).read_text(), overrides))
    program = work / name
    subprocess.run(["rumur", *RUMUR_FLAGS, str(source), "--output", str(program) + ".c"],
                   check=True, capture_output=True, text=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(program), str(program) + ".c", "-lpthread"],
                   check=True, capture_output=True, text=True)
    start = time.monotonic()
    result = subprocess.run([str(program)], capture_output=True, text=True, timeout=TIME_LIMIT)
    seconds = time.monotonic() - start
    log = result.stdout + result.stderr
    (work / (name + ".log")).write_text(log)
    found = outcome(log)
    states = re.search(r"(\d+) states, (\d+) rules fired", log)
    states = states.group(1) if states else "?"
    if expected is None:
        passed = found is None
    else:
        passed = found is not None and expected in found
    return passed, found, states, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=HERE.parent.parent / "build" / "model" / "murphi")
    parser.add_argument("--only", help="run the named runs only, comma-separated")
    options = parser.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)
    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            print("FAIL %s is not installed" % tool)
            return 1

    selected = RUNS
    if options.only:
        names = options.only.split(",")
        selected = [entry for entry in RUNS if entry[0] in names]
        if len(selected) != len(names):
            print("FAIL unknown run in %s" % options.only)
            return 1

    failures = 0
    print("%-32s %-6s %10s %8s  %s" % ("run", "result", "states", "seconds", "checker"))
    for name, model, overrides, expected in selected:
        try:
            passed, found, states, seconds = run(name, model, overrides, expected, options.work)
        except subprocess.TimeoutExpired:
            passed, found, states, seconds = False, "ran past %d s" % TIME_LIMIT, "?", TIME_LIMIT
        except (subprocess.CalledProcessError, RuntimeError) as error:
            detail = getattr(error, "stderr", "") or str(error)
            passed, found, states, seconds = False, detail.strip().splitlines()[-1], "?", 0
        failures += not passed
        print("%-32s %-6s %10s %8.0f  %s" % (name, "PASS" if passed else "FAIL", states, seconds,
                                             found or "no error found"))
        sys.stdout.flush()
    print("%s: %d of %d runs as expected" % ("PASS" if not failures else "FAIL", len(selected) - failures,
                                             len(selected)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
