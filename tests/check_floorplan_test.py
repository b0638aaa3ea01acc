"""The floorplan check must fail on a tile with deliberately wrong settings and placement.

Usage: openroad -python -exit tests/check_floorplan_test.py
"""

import os
import subprocess
import sys
import tempfile

import odb

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/fakeregfile_64x64.lef"]

# Every line that the check must print as failed
EXPECTED = ["utilization/setting", "keepout/halo", "keepout/cells", "macros/orientation", "pins/sides",
            "layers/setting", "layers/pins", "scan/swapped"]


def um(value):
    return int(round(value * 1000))


db = odb.dbDatabase.create()
for lef in LEFS:
    odb.read_lef(db, os.path.join(PLATFORM, lef))
tech = db.getTech()
chip = odb.dbChip_create(db, tech)
block = odb.dbBlock_create(chip, "fcc_tile")
block.setDieArea(odb.Rect(0, 0, um(40), um(40)))
block.setCoreArea(odb.Rect(um(1), um(1), um(39), um(39)))

# a memory turned on its side, with no halo, and a flop inside its outline
memory = odb.dbInst_create(block, db.findMaster("fakeregfile_64x64"), "u_stage0.u_macro")
memory.setOrient("R90")
memory.setLocation(um(2), um(2))
memory.setPlacementStatus("FIRM")
flop = odb.dbInst_create(block, db.findMaster("DFFHQNx1_ASAP7_75t_L"), "u_intake.valid_reg")
flop.setLocation(um(3), um(3))
flop.setPlacementStatus("PLACED")

# a request pin on the north edge, on M6
for name, kind in (("in_valid", "INPUT"), ("scan_in", "INPUT")):
    net = odb.dbNet_create(block, name)
    term = odb.dbBTerm_create(net, name)
    term.setIoType(kind)
pin = odb.dbBPin_create(block.findBTerm("in_valid"))
odb.dbBox_create(pin, tech.findLayer("M6"), um(20), um(39.8), um(20.1), um(40))
pin = odb.dbBPin_create(block.findBTerm("scan_in"))
odb.dbBox_create(pin, tech.findLayer("M4"), um(39.8), um(20), um(40), um(20.1))

folder = tempfile.mkdtemp(prefix="check_floorplan_")
database = os.path.join(folder, "bad_tile.odb")
odb.write_db(db, database)

command = ["openroad", "-python", "-exit", "scripts/check_floorplan.py", "fcc_tile", database, "UTILIZATION=0.60", "TOP_LAYER=M6"]
run = subprocess.run(command, capture_output=True, text=True)
print(run.stdout)
failed = {line.split()[1].rstrip(":") for line in run.stdout.splitlines() if line.startswith("FAIL ")}
missing = [name for name in EXPECTED if name not in failed]
if run.returncode != 1 or "FLOORPLAN FAIL" not in run.stdout or missing:
    print(f"TEST FAIL: exit {run.returncode}, not caught: {', '.join(missing) or 'none'}")
    sys.exit(1)
print(f"TEST PASS: the check failed on {len(EXPECTED)} planted faults")
