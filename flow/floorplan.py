"""Floorplan stage: scan flops, outline, macros, taps, pins and power grid."""

import importlib
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fplib  # noqa: E402
import scan_swap  # noqa: E402

level = os.environ["LEVEL"]
out = os.environ["OUT_DIR"]
reports = f"{out}/reports"
os.makedirs(reports, exist_ok=True)
plan = importlib.import_module(f"plan_{level}")


def tcl(command):
    """Run an OpenROAD command and stop the stage on an error."""
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set message}} else {{}}")
    if result:
        raise RuntimeError(f"{command.split()[0]}: {result}")


def captured(command, path):
    """Run a command with its messages copied to a file, and return them."""
    tcl(f"utl::teeFileBegin {path}")
    try:
        tcl(command)
    finally:
        tcl("utl::teeFileEnd")
    with open(path) as text:
        return text.read().splitlines()


def bounded(endpoint):
    """An endpoint that check_setup lists may still be bounded by a set_max_delay from an asynchronous pin."""
    objects = f"[concat [get_pins -quiet {{{endpoint}}}] [get_ports -quiet {{{endpoint}}}]]"
    return design.evalTclString(f"llength [find_timing_paths -to {objects}]") not in ("", "0")


# design and views
tech = Tech()
views = os.environ.get("PARTITION_VIEWS", "").split()
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split() \
        + [f"{view}.lef" for view in views]:
    tech.readLef(lef)
design = Design(tech)
tcl("source flow/platform.tcl")
design.readVerilog(f"{out}/synth.v")
design.link(level)
tcl("source flow/settings.tcl")
block = design.getBlock()
tcl(f"source flow/report.tcl; report_cells {reports}/synth_cells.txt")

# scan flops
flops = scan_swap.swap(block)

# Constraints: a name that matches nothing or an endpoint left unconstrained
# stops the flow here, before any time is spent on placement.
unmatched = [line for line in captured(f"read_sdc {os.environ['SDC']}", f"{reports}/read_sdc.log")
             if "WARNING STA" in line and "not found" in line]
setup_problems = [line for line in captured(
    "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks",
    f"{reports}/check_setup.log") if line.strip()]

# A listed endpoint is accepted when a set_max_delay bounds it, or when the
# plan names it as having no path yet, with its reason. The count line goes
# too once every endpoint under it is accepted.
untimed = getattr(plan, "UNTIMED_ENDPOINTS", [])
accepted = [line for line in setup_problems if line.startswith(" ")
            and (any(re.fullmatch(pattern, line.strip()) for pattern in untimed) or bounded(line.strip()))]
setup_problems = [line for line in setup_problems if line not in accepted]
if accepted and all("unconstrained endpoints" in line for line in setup_problems):
    accepted += setup_problems
    setup_problems = []
with open(f"{reports}/constraints.txt", "w") as report:
    report.write("".join(f"{line}\n" for line in unmatched + setup_problems) or "clean\n")
    report.write("".join(f"accepted: {line}\n" for line in accepted))
if unmatched or setup_problems:
    raise RuntimeError(f"constraints: {len(unmatched)} unmatched names, check_setup: {setup_problems[:5]}")

# Outline from the cell area with scan flops, at the planned utilization
cells, blocks = fplib.cell_area(block)
utilization = float(os.environ["UTILIZATION"])
core_width, core_height = plan.outline(block, (cells + blocks) / utilization)
die_width = core_width + 2 * plan.MARGIN_X
die_height = core_height + 2 * plan.MARGIN_Y
core = (plan.MARGIN_X, plan.MARGIN_Y, plan.MARGIN_X + core_width, plan.MARGIN_Y + core_height)
tcl(f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}} -site asap7sc7p5t")
tcl(f"source {os.environ['PLATFORM']}/openRoad/make_tracks.tcl")

# macros, then rows cut around them with taps and end caps
plan.place_macros(block, core)
fplib.check_macros(block, getattr(plan, "ORIENTS", ("R0", "MY")))
halo = getattr(plan, "HALO", 2.0)
tcl(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L "
    f"-halo_width_x {halo} -halo_width_y {halo}")

# pins and power
plan.place_pins(block, core)
tcl(f"source {os.environ['PDN']}")
fplib.check_supplies(block)
for net in ("VDD", "VSS"):
    tcl(f"check_power_grid -net {net}")

# report
taps = sum(1 for inst in block.getInsts() if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"))
tap_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"))
tap_area /= block.getDbUnitsPerMicron() ** 2
with open(f"{reports}/floorplan.txt", "w") as report:
    report.write(f"die_um {die_width:.3f} x {die_height:.3f}\n")
    report.write(f"core_um {core_width:.3f} x {core_height:.3f}\n")
    report.write(f"cell_area_um2 {cells:.1f}\nmacro_area_um2 {blocks:.1f}\ntap_area_um2 {tap_area:.1f}\n")
    report.write(f"utilization {(cells + blocks) / (core_width * core_height):.3f}\n")
    report.write(f"utilization_with_taps {(cells + blocks + tap_area) / (core_width * core_height):.3f}\n")
    report.write(f"scan_flops {flops}\ntaps {taps}\n")
    for inst in fplib.macros(block):
        box = inst.getBBox()
        report.write(f"macro {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
                     f"{fplib.microns(block, box.xMin()):.3f} {fplib.microns(block, box.yMin()):.3f}\n")

design.writeDb(f"{out}/floorplan.odb")
