"""The scan shift simulation must fail on a chain with one broken SI connection.

Usage: openroad -python -exit tests/scan/scan_shift_test.py [PLACED.odb]

The allocator's global placement is stitched into build/test/scan_fault/, then
two copies get a fault each: one flop's SI taken from two flops back, so the
chain skips a flop, and one SI left open.
"""

import os
import subprocess
import sys

from openroad import Design, Tech

SOURCE = sys.argv[1] if len(sys.argv) > 1 else "build/fcc_alloc/global.odb"
FOLDER = "build/test/scan_fault"
CHAIN = 2
POSITION = 100


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def simulate(database, name):
    code, text = run(["python3", "scripts/scan_shift_sim.py", "fcc_alloc", database,
                      "--out", os.path.join(FOLDER, name)])
    verdict = [line for line in text.splitlines() if line.startswith("SCAN SHIFT")]
    print(f"{name}: exit {code}, {verdict[-1] if verdict else 'no verdict'}")
    return code, verdict


if not os.path.exists(SOURCE):
    print(f"TEST FAIL: no database {SOURCE}")
    sys.exit(1)
os.makedirs(FOLDER, exist_ok=True)
stitched = os.path.join(FOLDER, "scan.odb")
code, text = run(["openroad", "-python", "-exit", "flow/scan_stitch.py", "fcc_alloc", SOURCE, stitched])
if code != 0 or not os.path.exists(stitched):
    print(text[-2000:])
    print("TEST FAIL: stitching did not run")
    sys.exit(1)

with open(os.path.join(FOLDER, "reports", "scan_order.txt")) as text:
    order = [line.split()[2] for line in text if line.split()[0] == str(CHAIN)]

# faults, each in its own copy of the stitched database
faults = {}
for fault in ("skip", "open"):
    tech = Tech()
    design = Design(tech)
    design.readDb(stitched)
    block = design.getBlock()
    victim = block.findInst(order[POSITION])
    pin = victim.findITerm("SI")
    pin.disconnect()
    if fault == "skip":
        pin.connect(block.findInst(order[POSITION - 2]).findITerm("QN").getNet())
    faults[fault] = os.path.join(FOLDER, f"{fault}.odb")
    design.writeDb(faults[fault])

good_code, good = simulate(stitched, "good")
results = {fault: simulate(database, fault) for fault, database in faults.items()}
if good_code != 0 or not good or not good[-1].startswith("SCAN SHIFT PASS"):
    print("TEST FAIL: the good chains do not pass")
    sys.exit(1)
caught = [fault for fault, (code, verdict) in results.items()
          if code != 0 and verdict and verdict[-1].startswith("SCAN SHIFT FAIL")]
if len(caught) != len(faults):
    print(f"TEST FAIL: not caught: {sorted(set(faults) - set(caught))}")
    sys.exit(1)
print(f"TEST PASS: the shift simulation failed on both faults of chain {CHAIN} at flop {POSITION}")
