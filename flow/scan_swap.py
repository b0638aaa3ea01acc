"""Replace every flop by its scan twin, so that placement times the scan netlist."""

import re

import odb

# DFFHQNx1..x3 and SDFHx1..x3 share clock, data and the inverted output.
# scan_replace does not work on ASAP7, so the swap is done here.
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def swap(block, enable_port="scan_en"):
    db = block.getDb()
    enable = block.findBTerm(enable_port)
    if enable is None or enable.getNet() is None:
        raise RuntimeError(f"no net on port {enable_port}")
    enable_net = enable.getNet()

    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    for inst in flops:
        drive, vt = FLOP.match(inst.getMaster().getName()).groups()
        scan_master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
        if scan_master is None:
            raise RuntimeError(f"no scan flop for {inst.getMaster().getName()}")

        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        if nets["QN"] is None:
            raise RuntimeError(f"flop {name} drives nothing")
        odb.dbInst_destroy(inst)

        # Until the chains are stitched, each flop shifts in its own output.
        scan_flop = odb.dbInst_create(block, scan_master, name)
        scan_flop.findITerm("D").connect(nets["D"])
        scan_flop.findITerm("CLK").connect(nets["CLK"])
        scan_flop.findITerm("QN").connect(nets["QN"])
        scan_flop.findITerm("SE").connect(enable_net)
        scan_flop.findITerm("SI").connect(nets["QN"])

    remaining = [inst.getName() for inst in block.getInsts()
                 if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith(("SDFH", "ICG"))
                 and inst.getMaster().getType() != "BLOCK"]
    if remaining:
        raise RuntimeError(f"{len(remaining)} flops without a scan twin, first {remaining[:5]}")
    return len(flops)
