"""Build the top-level testbench with Verilator and run one of its runs that
the sign-off bench list leaves out. It passes only when the run's last line
is BENCH PASS with no BENCH FAIL before it."""

import argparse
import json
import os
import subprocess
import sys


def fail(text):
    print(f"bench_extra: FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--test", required=True, help="value of +test=")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=300)
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design = json.load(open(os.path.join(root, "design.json")))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
os.makedirs(args.out, exist_ok=True)
obj = os.path.join(args.out, "obj")

# the sign-off bench's sources, with models of the macros and the clock-gate cell
bench_names = {os.path.basename(name) for name in bench["files"]}
models = [os.path.join(root, "rtl", "models", f"{macro}.sv") for macro in design["macros"]
          if os.path.exists(os.path.join(root, "rtl", "models", f"{macro}.sv")) and f"{macro}.sv" not in bench_names]
models.append(os.path.join(root, "tb", "models", "clock_gate_cell.sv"))
sources = [os.path.join(root, name) for name in design["files"] + bench["files"]] + models
build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4", "--top-module", bench["top"],
         "--Mdir", obj, "-o", "bench"] + sources
try:
    built = subprocess.run(build, cwd=root, capture_output=True, text=True, timeout=args.timeout)
except FileNotFoundError:
    fail("verilator not found")
except subprocess.TimeoutExpired:
    fail(f"the build ran past {args.timeout} s")
with open(os.path.join(args.out, "build.log"), "w") as log:
    log.write(built.stdout + built.stderr)
if built.returncode != 0:
    fail(f"the build failed (log: {args.out}/build.log)")

command = [os.path.join(obj, "bench"), f"+test={args.test}", f"+period_ns={period}"]
try:
    ran = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the run ran past {args.timeout} s")
text = ran.stdout + ran.stderr
with open(os.path.join(args.out, f"run.{args.test}.log"), "w") as log:
    log.write(text)

lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
for line in lines:
    print(line)
if ran.returncode != 0:
    fail(f"the run exited with {ran.returncode}")
if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
    fail(f"run {args.test} did not pass")
print(f"bench_extra: run {args.test} passed")
