#!/usr/bin/env python3
"""Four-state simulation of the RTL: no control output may be unknown after reset.

Usage: scripts/xcheck.py [--rtl DIR] [--out DIR]

--rtl takes the RTL from a copy of rtl/ (the check's own test plants a fault
there); the file list is design.json's.
"""

import argparse
import glob
import json
import os
import subprocess
import sys
import time

KIT_SEQ = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "asap7", "verilog", "stdcell",
                       "asap7sc7p5t_SEQ_RVT_TT_220101.v")
BENCH = "tests/xcheck/xcheck_tb.sv"
TIMEOUT_S = 600


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--out", default="build/xcheck")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# sources: design.json's list, the macro models and the kit's clock gate model
with open("design.json") as text:
    listed = json.load(text)["files"]
sources = [os.path.join(args.rtl, os.path.relpath(path, "rtl")) for path in listed]
sources += sorted(glob.glob(os.path.join(args.rtl, "models", "*.sv")))
sources += [KIT_SEQ, BENCH]
missing = [path for path in sources if not os.path.exists(path)]
if missing:
    fail(f"missing {missing}")

# Icarus leaves out the kit's edge-sensitive specify paths, which a
# zero-delay run does not need, and makes some always_comb blocks sensitive
# to whole vectors. Both are notes, kept in compile.log.
started = time.time()
image = os.path.join(args.out, "xcheck.vvp")
build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "xcheck_tb", "-I", args.rtl] + sources,
                       capture_output=True, text=True)
with open(os.path.join(args.out, "compile.log"), "w") as log:
    log.write(build.stdout + build.stderr)
notes = ("sorry: ifnone with an edge-sensitive path", "sorry: constant selects in always_* processes")
problems = [line for line in (build.stdout + build.stderr).splitlines()
            if line.strip() and not any(note in line for note in notes)]
if build.returncode != 0 or not os.path.exists(image):
    fail(f"iverilog: {problems[:5]}")
if problems:
    print("\n".join(problems[:20]))

try:
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=TIMEOUT_S)
except subprocess.TimeoutExpired:
    fail(f"simulation ran past {TIMEOUT_S} s")
with open(os.path.join(args.out, "xcheck.log"), "w") as log:
    log.write(run.stdout + run.stderr)
print(run.stdout.strip())
print(f"run time {time.time() - started:.1f} s")
verdicts = [line for line in run.stdout.splitlines() if line.startswith("XCHECK ")]
if run.returncode != 0 or len(verdicts) != 1:
    fail("the simulation gave no verdict")
sys.exit(0 if verdicts[0].startswith("XCHECK PASS") else 1)
