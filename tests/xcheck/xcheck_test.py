#!/usr/bin/env python3
"""The four-state check must fail on a copy of the RTL whose grant valid register is left unreset.

Usage: tests/xcheck/xcheck_test.py
"""

import os
import shutil
import subprocess
import sys

COPY = "build/test/xcheck_fault"
FILE = "fcc_alloc_lane.sv"
RESET_LINE = "      gnt_valid <= 1'b0;\n"
FAULT_LINE = "      gnt_valid <= gnt_valid;\n"

# planted fault, in a copy of rtl/
shutil.rmtree(COPY, ignore_errors=True)
shutil.copytree("rtl", os.path.join(COPY, "rtl"))
path = os.path.join(COPY, "rtl", FILE)
with open(path) as text:
    source = text.read()
if source.count(RESET_LINE) != 1:
    print(f"TEST FAIL: the reset of gnt_valid is not found once in {FILE}")
    sys.exit(1)
with open(path, "w") as text:
    text.write(source.replace(RESET_LINE, FAULT_LINE))

good = subprocess.run(["python3", "scripts/xcheck.py", "--out", os.path.join(COPY, "good")],
                      capture_output=True, text=True)
bad = subprocess.run(["python3", "scripts/xcheck.py", "--rtl", os.path.join(COPY, "rtl"), "--out",
                      os.path.join(COPY, "bad")], capture_output=True, text=True)
print(good.stdout.strip())
print(bad.stdout.strip())
if good.returncode != 0 or "XCHECK PASS" not in good.stdout:
    print("TEST FAIL: the check does not pass on rtl/")
    sys.exit(1)
if bad.returncode == 0 or "XCHECK FAIL" not in bad.stdout or "X at" not in bad.stdout:
    print("TEST FAIL: the check passed with gnt_valid left unreset")
    sys.exit(1)
print("TEST PASS: the check failed on the unreset gnt_valid")
