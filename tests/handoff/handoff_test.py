#!/usr/bin/env python3
"""The hand-off manifest check must fail on a copy with one view removed, and on one with a view emptied.

Usage: tests/handoff/handoff_test.py [HANDOFF] [SCRATCH]

HANDOFF is a folder that make handoff wrote (build/handoff by default). It is
copied to SCRATCH (build/checks/test/handoff by default) by hard links where
the file system allows, and a linked file is replaced, never written, so the
original stays as it is.
"""

import os
import shutil
import subprocess
import sys

SOURCE = sys.argv[1] if len(sys.argv) > 1 else "build/handoff"
FOLDER = sys.argv[2] if len(sys.argv) > 2 else "build/checks/test/handoff"
REMOVED = "fcc_alloc/fcc_alloc_fast.lib"
EMPTIED = "fcc_top/fcc_top.lef"


def link_or_copy(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def check(name):
    run = subprocess.run(["python3", "scripts/handoff.py", "check", "--out", FOLDER], capture_output=True, text=True)
    verdict = [line for line in run.stdout.splitlines() if line.startswith("HANDOFF")]
    print(f"{name}: exit {run.returncode}, {verdict[-1] if verdict else 'no verdict'}")
    return run.returncode, run.stdout


if not os.path.isfile(os.path.join(SOURCE, "MANIFEST.tsv")):
    print(f"TEST FAIL: no manifest in {SOURCE}")
    sys.exit(1)
for name in (REMOVED, EMPTIED):
    if not os.path.isfile(os.path.join(SOURCE, name)) or os.path.getsize(os.path.join(SOURCE, name)) == 0:
        print(f"TEST FAIL: {SOURCE} has no {name} to plant a fault in")
        sys.exit(1)
if os.path.exists(FOLDER):
    shutil.rmtree(FOLDER)
shutil.copytree(SOURCE, FOLDER, copy_function=link_or_copy, ignore=shutil.ignore_patterns("logs"))

code, text = check("copy")
if code != 0:
    print(text)
    print("TEST FAIL: the unchanged copy does not pass")
    sys.exit(1)

# one view removed
os.remove(os.path.join(FOLDER, REMOVED))
code, text = check("removed")
if code == 0 or f"missing {REMOVED}" not in text:
    print(text)
    print(f"TEST FAIL: the check did not report {REMOVED} missing")
    sys.exit(1)

# that view back, and another emptied
link_or_copy(os.path.join(SOURCE, REMOVED), os.path.join(FOLDER, REMOVED))
os.remove(os.path.join(FOLDER, EMPTIED))
open(os.path.join(FOLDER, EMPTIED), "w").close()
code, text = check("emptied")
if code == 0 or f"empty {EMPTIED}" not in text:
    print(text)
    print(f"TEST FAIL: the check did not report {EMPTIED} empty")
    sys.exit(1)
print(f"TEST PASS: the check failed on {REMOVED} removed and on {EMPTIED} emptied, and passed the copy")
