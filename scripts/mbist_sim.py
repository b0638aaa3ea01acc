#!/usr/bin/env python3
"""The product-test MBIST sequence, March C- on all 26 macros, in a gate-level simulation of the final netlists.

Usage: scripts/mbist_sim.py [--top DESIGN] [--tile DESIGN] [--alloc DESIGN] [--models DIR] [--out DIR]
                            [--source TOML]

Each DESIGN is a netlist (.v) or a database (.odb, written to Verilog here);
by default build/LEVEL/final.v. The testbench is tests/mbist_final/mbist_final_tb.sv,
and its steps, clocks and the macros' fail bits come from the product-test
source (tb/product_test.toml).
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import test_tables

KIT = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "asap7", "verilog", "stdcell")
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
BENCH = "tests/mbist_final/mbist_final_tb.sv"
PACKAGE = "rtl/fcc_pkg.sv"
CYCLE_LIMIT = 20000
MACRO_COUNT = 26
TOP_INPUTS = ("test_mode", "scan_en", "mbist_mode", "rst_n", "ring_rst_n", "req_valid", "gnt_ready", "ret_valid",
              "pt_in", "ring_in", "scan_in")
TIMEOUT_S = 4 * 3600

# Register outputs change 10 ps after the edge. Clock buffers have no delay
# in this simulation, so without it a register behind a deeper branch of the
# tree would take its neighbour's new value. Clock gates keep no delay,
# because their output is a clock.
OUTPUT_DELAY_NS = 0.01


def fail(message):
    print(f"MBIST FINAL FAIL: {message}")
    sys.exit(1)


def macro_name(number):
    macro = next(macro for macro in product["mbist"]["macros"] if macro["number"] == number)
    return f"{macro['instance']}, {macro['memory']}"


def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def steps_code():
    """The sequence's steps as SystemVerilog statements of the testbench's initial block."""
    lines = []
    before = {}
    for step, state in test_tables.walk(product, product["mbist"]["steps"]):
        name = step["name"]
        lines += [f"    // {name}", f"    $display(\"STEP %s at %0d clk cycles\", {quoted(name)}, cycles);"]
        levels = {pin: value for pin, value in state.items() if pin in TOP_INPUTS}
        changed = {pin: value for pin, value in levels.items() if before.get(pin) != value}
        if changed:
            lines.append("    @(negedge clk);")
            lines += [f"    {pin} = '{value};" for pin, value in sorted(changed.items())]
        before = levels
        lines.append("    step_start = cycles;")
        if "wait_ns" in step:
            lines.append(f"    #({step['wait_ns']:g});")
        if "wait_ring_cycles" in step:
            lines.append(f"    repeat ({step['wait_ring_cycles']}) @(negedge ring_clk);")
        frame = test_tables.frame_of(step)
        if "poll" in step:
            poll = step["poll"]
            lines.append(f"    poll({quoted(name)}, 16'h{test_tables.header_of(step):04X}, 16'h{poll['address']:04X}, "
                         f"{poll['bit']}, {poll['limit_cycles']});")
        elif frame is not None:
            address, words = frame
            lines += [f"    sent[{index}] = 16'h{word:04X};" for index, word in enumerate(words)]
            lines += [f"    frame(16'h{test_tables.header_of(step):04X}, 16'h{address:04X}, {len(words)});",
                      f"    taken({quoted(name)});"]
            if "read" in step:
                shown = " ".join(["%h"] * len(words))
                values = ", ".join(f"answer[{index + 2}]" for index in range(len(words)))
                lines.append(f"    $display(\"READ %s: {shown}\", {quoted(name)}, {values});")
        if "outputs" in step:
            lines.append("    @(negedge clk);")
            lines += [f"    $display(\"OUTPUTS %s: {pin} %b\", {quoted(name)}, {pin});" for pin in step["outputs"]]
    return "\n".join(lines) + "\n"


def netlist(design, name):
    """The design as Verilog, every Vt mapped to the kit's RVT models."""
    if not os.path.exists(design):
        fail(f"no {design}")
    source = design
    if design.endswith(".odb"):
        source = os.path.join(out, f"{name}.v")
        script = os.path.join(out, f"{name}_write.tcl")
        with open(script, "w") as tcl:
            tcl.write(f"read_db {{{design}}}\nwrite_verilog {{{source}}}\n")
        try:
            run = subprocess.run(["openroad", "-exit", "-no_init", script], capture_output=True, text=True,
                                 timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"write_verilog of {design} ran past {args.timeout} s")
        if run.returncode != 0 or not os.path.exists(source):
            fail(f"write_verilog of {design}: {run.stdout[-2000:]}{run.stderr[-2000:]}")
    with open(source) as text:
        verilog = text.read()
    return re.sub(r"\b(\w+?)_ASAP7_75t_(?:L|R|SL)\b", r"\1_ASAP7_75t_R", verilog)


def module_ports(text, module):
    """(direction, width, name) of each port of a module with an ANSI header."""
    found = re.search(rf"^\s*module\s+{module}\s*\((.*?)\);", re.sub(r"//[^\n]*", "", text), re.S | re.M)
    if found is None:
        fail(f"no module {module}")
    declared = []
    for piece in found.group(1).split(","):
        port = re.fullmatch(r"\s*(input|output)\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*", piece)
        if port is None:
            fail(f"port of {module} not understood: {piece.strip()}")
        declared.append((port.group(1), port.group(2) or "", port.group(3)))
    return declared


def wrapper(name, inner, ports):
    """A module NAME with the ports of INNER whose outputs follow it 10 ps late."""
    lines = [f"module {name} ({', '.join(port for _, _, port in ports)});"]
    for direction, width, port in ports:
        lines.append(f"  {direction} {width} {port};")
    for direction, width, port in ports:
        if direction == "output":
            lines.append(f"  wire {width} {port}_now;")
            lines.append(f"  assign #{OUTPUT_DELAY_NS} {port} = {port}_now;")
    connections = ", ".join(f".{port}({port}_now)" if direction == "output" else f".{port}({port})"
                            for direction, _, port in ports)
    lines += [f"  {inner} u_model ({connections});", "endmodule", ""]
    return "\n".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("--top", default="build/fcc_top/final.v")
parser.add_argument("--tile", default="build/fcc_tile/final.v")
parser.add_argument("--alloc", default="build/fcc_alloc/final.v")
parser.add_argument("--models", default="rtl/models")
parser.add_argument("--out", default="build/checks/mbist_final")
parser.add_argument("--timeout", type=int, default=TIMEOUT_S)
parser.add_argument("--source", default=test_tables.SOURCE)
args = parser.parse_args()
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)
started = time.time()
try:
    product = test_tables.load(args.source)
    clock_half = test_tables.period_ns(product, "mbist", "clk") / 2
    ring_half = test_tables.period_ns(product, "mbist", "ring_clk") / 2
    steps = steps_code()
except (OSError, test_tables.SourceError, StopIteration) as error:
    fail(f"product-test source: {error!r}")
if sorted(macro["number"] for macro in product["mbist"]["macros"]) != list(range(MACRO_COUNT)):
    fail(f"{args.source} does not list the {MACRO_COUNT} macros")

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"no {tool} on PATH")
missing = [path for path in [os.path.join(KIT, model) for model in CELL_MODELS] + [BENCH, PACKAGE]
           + [os.path.join(args.models, f"{macro}.sv") for macro in MACROS] if not os.path.exists(path)]
if missing:
    fail(f"missing {' '.join(missing)}")

# netlists, with the registers renamed to their delayed wrappers
with open(os.path.join(KIT, SEQUENTIAL)) as text:
    kit_sequential = text.read()
registers = [name for name in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", kit_sequential, re.M)
             if not name.startswith("ICG")]
files = []
used = set()
for name, design, module in (("fcc_top", args.top, "fcc_top"), ("fcc_tile", args.tile, "fcc_tile"),
                             ("fcc_alloc", args.alloc, "fcc_alloc")):
    verilog = netlist(design, name)
    if not re.search(rf"^\s*module\s+{module}\b", verilog, re.M):
        fail(f"{design} holds no module {module}")
    for register in registers:
        pattern = rf"\b{register}_ASAP7_75t_R\b"
        if re.search(pattern, verilog):
            used.add(register)
            verilog = re.sub(pattern, f"mbist_sim_{register}", verilog)
    path = os.path.join(out, f"{name}.v")
    with open(path, "w") as text:
        text.write(verilog)
    files.append(path)
if not re.search(r"\bfcc_tile\s+\\?u_tile3\b", open(files[0]).read()):
    fail(f"{args.top} holds no u_tile3")

# register wrappers over the kit's models
wrappers = []
for register in sorted(used):
    header = re.search(rf"^module\s+{register}_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", kit_sequential, re.S | re.M)
    order = [port.strip() for port in header.group(1).split(",")]
    directions = dict((port, direction) for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", header.group(2), re.M)
                      for port in (name.strip() for name in names.split(",")))
    if set(order) != set(directions):
        fail(f"ports of {register} not understood: {order}")
    wrappers.append(wrapper(f"mbist_sim_{register}", f"{register}_ASAP7_75t_R",
                            [(directions[port], "", port) for port in order]))

# macro models, each renamed and wrapped the same way
for macro in MACROS:
    with open(os.path.join(args.models, f"{macro}.sv")) as text:
        model = text.read()
    ports = module_ports(model, macro)
    renamed = re.sub(rf"\bmodule\s+{macro}\b", f"module {macro}_model", model)
    path = os.path.join(out, f"{macro}_model.sv")
    with open(path, "w") as text:
        text.write(renamed)
    files.append(path)
    wrappers.append(wrapper(macro, f"{macro}_model", ports))
wrapper_file = os.path.join(out, "delayed_outputs.v")
with open(wrapper_file, "w") as text:
    text.write("`timescale 1ns/1ps\n" + "\n".join(wrappers))

# the sequence, written from the product-test source
with open(os.path.join(out, "mbist_clocks.svh"), "w") as text:
    text.write(f"localparam real CLK_HALF_NS = {clock_half:.6g};\n"
               f"localparam real RING_HALF_NS = {ring_half:.6g};\n"
               f"localparam int FRAME_GAP = {product['mbist']['frame_gap_ring_cycles']};\n")
with open(os.path.join(out, "mbist_steps.svh"), "w") as text:
    text.write(steps)

# compile and run
image = os.path.join(out, "mbist.vvp")
command = ["iverilog", "-g2012", "-I", out, "-o", image, "-s", "mbist_final_tb", PACKAGE, BENCH, wrapper_file] + files \
    + [os.path.join(KIT, model) for model in CELL_MODELS]
try:
    build = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"iverilog ran past {args.timeout} s")
with open(os.path.join(out, "compile.log"), "w") as log:
    log.write(" ".join(command) + "\n" + build.stdout + build.stderr)
problems = [line for line in (build.stdout + build.stderr).splitlines()
            if line.strip() and "sorry: ifnone with an edge-sensitive path" not in line]
if build.returncode != 0 or not os.path.exists(image):
    fail(f"iverilog: {problems[:5]}")
compiled = time.time()
try:
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation ran past {args.timeout} s")
with open(os.path.join(out, "mbist.log"), "w") as log:
    log.write(run.stdout + run.stderr)
finished = time.time()
print(run.stdout.strip())
print(f"compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s")

# verdict, step by step
text = run.stdout
end = re.search(r"^BENCH END (\d+) failures$", text, re.M)
if run.returncode != 0 or end is None:
    fail(f"the simulation did not finish: {text[-500:]}{run.stderr[-500:]}")
failures = [line[len("BENCH FAIL "):] for line in text.splitlines() if line.startswith("BENCH FAIL ")]
if int(end.group(1)) != len(failures):
    failures.append(f"the testbench counted {end.group(1)} failures")
registers = {register["address"]: register for register in product["mbist"]["fail_registers"]}
summary = {}
for step in product["mbist"]["steps"]:
    name = step["name"]
    if not re.search(rf"^STEP {re.escape(name)} at \d+ clk cycles$", text, re.M):
        failures.append(f"step {name} did not run")
        continue
    if "poll" in step:
        found = re.search(rf"^POLL {re.escape(name)}: (\S+) after (\d+) clk cycles$", text, re.M)
        if found is None:
            failures.append(f"step {name} gave no STATUS")
        elif step.get("mode") == "mbist" and "mbist_cycles" not in summary:
            summary["status"], summary["mbist_cycles"] = found.group(1), found.group(2)
            if int(found.group(2)) > CYCLE_LIMIT:
                failures.append(f"MBIST took {found.group(2)} cycles, over {CYCLE_LIMIT}")
    if "read" in step:
        found = re.search(rf"^READ {re.escape(name)}: (.*)$", text, re.M)
        words = found.group(1).split() if found else []
        if len(words) != step["read"]["words"]:
            failures.append(f"step {name} read {words or 'nothing'}")
            continue
        for index, word in enumerate(words):
            address = step["read"]["address"] + index
            register = registers.get(address)
            if register is None:
                wanted = step.get("expect", [])
                if wanted and word.lower() != f"{wanted[index]:04x}":
                    failures.append(f"step {name} read {word} at 0x{address:02X}, expected {wanted[index]:04X}")
                continue
            summary[register["name"].lower().replace("mbist_", "")] = word.lower()
            if not re.fullmatch(r"[0-9a-fA-F]{4}", word):
                failures.append(f"unknown fail bits: {register['name']} {word}")
                continue
            bits = int(word, 16)
            for bit in range(16):
                if bits >> bit & 1:
                    number = register["first"] + bit
                    failures.append(f"macro {number} ({macro_name(number)}) failed" if bit < register["count"]
                                    else f"fail bit {bit} of {register['name']} set, beyond its macros")
    for pin, level in step.get("outputs", {}).items():
        found = re.search(rf"^OUTPUTS {re.escape(name)}: {pin} (\S+)$", text, re.M)
        if found is None or set(found.group(1)) != {str(level)}:
            failures.append(f"step {name}: {pin} is {found.group(1) if found else 'not shown'}, not all {level}")
if "mbist_cycles" not in summary:
    failures.append("no poll in mbist mode gave the MBIST cycle count")
with open(os.path.join(out, "mbist.txt"), "w") as record:
    record.write("".join(f"{key} {value}\n" for key, value in summary.items()))
    record.write(f"simulation_s {finished - compiled:.0f}\n")
for line in failures:
    print(f"FAIL {line}")
print(f"MBIST FINAL PASS: {MACRO_COUNT} macros, done within {summary['mbist_cycles']} cycles" if not failures
      else f"MBIST FINAL FAIL: {len(failures)} findings")
sys.exit(0 if not failures else 1)
