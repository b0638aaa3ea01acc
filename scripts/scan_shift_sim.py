#!/usr/bin/env python3
"""Drive the product-test scan sequence through every scan chain of a stitched netlist.

Usage: scripts/scan_shift_sim.py LEVEL DESIGN [--partition DESIGN]... [--out DIR] [--timeout S]
                                 [--constraints DIR] [--source TOML]

DESIGN is a stitched database (.odb, written to Verilog here) or its netlist
(.v), such as the flow's build/LEVEL/final.v or the sign-off run's
layout/final.v. Expected chain lengths come from reports/scan_chains.txt
beside it, or else from build/LEVEL/reports/scan_chains.txt, and must equal
the product-test source's (tb/product_test.toml). The steps and the pins'
levels come from that source, and the levels that the shift holds must be
those that the level's shift.sdc gives by case analysis.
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
MACRO_MODELS = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/fakeregfile_64x64.sv"]

# top-level number of each partition chain, as in the interface specification
PARTITION_CHAINS = {"fcc_tile": [("u_tile%d" % t, 8 * t) for t in range(4)], "fcc_alloc": [("u_alloc", 32)]}
TIMEOUT_S = 3 * 3600

# The length measured from the chain test needs this many bits compared.
MEASURE_BITS = 64

# Pins that the shift holds. Each one that the level has must be held by
# case analysis in its shift.sdc, so that the bench and the timing agree.
HELD_PINS = ("test_mode", "scan_en", "mbist_mode", "rst_n", "ring_rst_n")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def netlist(design, out):
    """The design's Verilog, with every Vt mapped to the kit's RVT models."""
    if not os.path.exists(design):
        fail(f"no {design}")
    name = os.path.splitext(os.path.basename(design))[0]
    level_dir = os.path.basename(os.path.dirname(os.path.abspath(design)))
    source = design
    if design.endswith(".odb"):
        source = os.path.join(out, f"{level_dir}_{name}.v")
        script = os.path.join(out, f"{level_dir}_{name}_write.tcl")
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
    verilog = re.sub(r"\b(\w+?)_ASAP7_75t_(?:L|R|SL)\b", r"\1_ASAP7_75t_R", verilog)

    # Each scan flop gets a small output delay, so that flops behind a deeper
    # clock tree branch still see the old value in a zero-delay simulation.
    verilog = re.sub(r"\bSDFH(x\d)_ASAP7_75t_R\b", r"scan_sim_SDFH\1", verilog)
    mapped = os.path.join(out, f"{level_dir}_{name}_rvt.v")
    with open(mapped, "w") as text:
        text.write(verilog)
    return mapped, verilog


def chain_report(design, level):
    """The stitcher's report beside the design, or else in the level's build folder."""
    if not os.path.exists(design):
        fail(f"no {design}")
    beside = os.path.join(os.path.dirname(os.path.abspath(design)), "reports", "scan_chains.txt")
    path = beside if os.path.exists(beside) else os.path.join("build", level, "reports", "scan_chains.txt")
    if not os.path.exists(path):
        fail(f"no chain report {beside} or {path}")
    if os.path.getmtime(path) > os.path.getmtime(design) + 1:
        print(f"note: {path} is newer than {design}")
    chains = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if fields and fields[0] == "chain":
                if len(fields) != 8:
                    fail(f"unparsed line in {path}: {line.strip()}")
                chains[int(fields[1])] = (fields[2], int(fields[3]))
    if not chains:
        fail(f"no chains in {path}")
    return path, chains


def shift_case_analysis(level):
    """{port: value} from the case analysis of the level's shift.sdc."""
    path = os.path.join(args.constraints, level, "shift.sdc")
    if not os.path.exists(path):
        fail(f"no {path}")
    held = {}
    with open(path) as text:
        sdc = text.read()
    for line in sdc.splitlines():
        command = line.split("#")[0].strip()
        if "set_case_analysis" not in command:
            continue
        found = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", command)
        if found is None:
            fail(f"unparsed case analysis in {path}: {line.strip()}")
        held[found.group(2)] = found.group(1)

    # A case analysis in a sourced file could hide behind a mode test, so none is read there.
    for name in re.findall(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]", sdc, re.M):
        sourced = os.path.join(os.path.dirname(path), name)
        if not os.path.exists(sourced):
            fail(f"{path} sources {sourced}, which is missing")
        with open(sourced) as text:
            if re.search(r"^[^#]*set_case_analysis", text.read(), re.M):
                fail(f"{sourced} sets case analysis, which the shift bench does not read")
    if not held:
        fail(f"no case analysis in {path}")
    return path, held


def ports(verilog, module):
    found = re.search(rf"^module {module}\s*\((.*?)^endmodule", verilog, re.S | re.M)
    if found is None:
        fail(f"no module {module} in the netlist")
    declared = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                             found.group(1), re.M):
        for name in names.split(","):
            declared.append((direction, width, name.strip()))
    return declared


def source_lengths(level, report, chains):
    """Fail unless a level's report gives the chain lengths that the product-test source documents."""
    entry = product["scan"]["chains"].get(level)
    if entry is None:
        fail(f"{args.source} documents no chains of {level}")
    numbers = sorted(chains)
    lengths = [chains[number][1] for number in numbers]
    if lengths != entry["lengths"] or (level == "fcc_top" and numbers[0] != entry["first"]):
        fail(f"{report} gives {level} chains {numbers[0]} on of {lengths} flops, and {args.source} "
             f"{entry['first']} on of {entry['lengths']} (run {entry['run']}): refresh the source with "
             f"scripts/test_tables.py --report {level}=FILE --run {level}=RUN")


def analyse(length, ins, outs, shifting):
    """(measured length, bits compared, mismatches, first mismatching cycle) of one chain."""
    inverted = length % 2
    flip = str.maketrans("01", "10")
    wanted = [value.translate(flip) if inverted else value for value in ins]

    # Compare where the bit has passed the whole chain on shift edges alone,
    # that is since the last capture or mode change.
    compared, mismatches, first, run = 0, 0, -1, 0
    for cycle in range(len(outs)):
        if run >= length:
            compared += 1
            if outs[cycle] != wanted[cycle - length]:
                mismatches += 1
                first = cycle if first < 0 else first
        run = run + 1 if cycle < len(shifting) and shifting[cycle] else 0

    # The length is the one delay at which the first run of shift edges
    # (the chain test and the load) comes out whole.
    start = shifting.index(True) if True in shifting else len(shifting)
    end = start
    while end < len(shifting) and shifting[end]:
        end += 1
    went_in = "".join(ins[start:end])
    came_out = "".join(outs[start:end + 1])
    measured = -1
    for delay in range(1, end - start - MEASURE_BITS + 1):
        pattern = went_in[:end - start + 1 - delay]
        if delay % 2:
            pattern = pattern.translate(flip)
        if came_out[delay:] == pattern:
            measured = delay
            break
    return measured, compared, mismatches, first


parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("design")
parser.add_argument("--partition", action="append", default=[])
parser.add_argument("--out")
parser.add_argument("--timeout", type=int, default=TIMEOUT_S)
parser.add_argument("--constraints", default="constraints")
parser.add_argument("--source", default=test_tables.SOURCE)
args = parser.parse_args()
out = os.path.abspath(args.out or os.path.join("build", args.level, "scan_sim"))
os.makedirs(out, exist_ok=True)
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"no {tool} on PATH")
for model in CELL_MODELS:
    if not os.path.exists(os.path.join(KIT, model)):
        fail(f"no cell model {os.path.join(KIT, model)}")
try:
    product = test_tables.load(args.source)
    period = test_tables.period_ns(product, "shift")
except (OSError, test_tables.SourceError) as error:
    fail(f"product-test source: {error}")
sdc, cases = shift_case_analysis(args.level)
started = time.time()

# netlists and expected chains, by top-level number where the level is the top
top_file, top_verilog = netlist(args.design, out)
report, own = chain_report(args.design, args.level)
source_lengths(args.level, report, own)
expected = dict(own)
files = [top_file]
for design in args.partition:
    part_file, part_verilog = netlist(design, out)
    module = next((name for name in PARTITION_CHAINS if re.search(rf"^module {name}\b", part_verilog, re.M)), None)
    if module is None:
        fail(f"{design} holds no partition")
    part_report, chains = chain_report(design, module)
    source_lengths(module, part_report, chains)
    for instance, offset in PARTITION_CHAINS[module]:
        if not re.search(rf"\b{module}\s+\\?{instance}\b", top_verilog):
            fail(f"no instance {instance} of {module} in {args.design}")
        for bit, entry in chains.items():
            expected[offset + bit] = entry
    files.append(part_file)

declared = ports(top_verilog, args.level)
widths = {name: int(width[1:].split(":")[0]) + 1 if width else 1 for direction, width, name in declared}
scan_width = widths.get("scan_out")
if scan_width is None:
    fail("no scan_out port")
unreached = [bit for bit in range(scan_width) if bit not in expected]

# The shift holds the source's levels, which must be the shift constraints' own.
inputs = {name for direction, width, name in declared if direction == "input"}
shift_levels = test_tables.mode_levels(product, "shift")
unheld = [name for name in HELD_PINS if name in inputs and name not in cases]
if unheld:
    fail(f"{' '.join(unheld)} not held by case analysis in {sdc}")
strange = sorted(name for name in cases if name not in inputs)
if strange:
    fail(f"{sdc} holds {' '.join(strange)}, which is no input of {args.level}")
differ = sorted(name for name, value in cases.items() if shift_levels.get(name) != int(value))
if differ:
    fail(f"{sdc} and {args.source} hold {' '.join(differ)} at different levels in shift")
print(f"held through the shift ({sdc}): {' '.join(f'{name}={value}' for name, value in sorted(cases.items()))}")

# Steps as cycles: the inputs of each cycle, and whether its edge shifts.
longest = max(length for _, length in expected.values())
program = []
shifting = []
for step, state in test_tables.walk(product, product["scan"]["steps"]):
    levels = {name: value for name, value in state.items() if name in inputs and name not in ("clk", "ring_clk")}
    cycles = test_tables.cycles_of(step, longest)
    program.append((step["name"], levels, cycles, step.get("wait_ns")))
    if cycles:
        shifting += [levels.get("test_mode") == 1 and levels.get("scan_en") == 1] * cycles
if not any(shifting):
    fail(f"the scan steps of {args.source} never shift")

# scan_in: an LFSR bit for each chain in every shift cycle, else 0
chains = sorted(expected)
registers = {bit: (0x12345678 ^ (index * 0x9E3779B9)) & 0xFFFFFFFF for index, bit in enumerate(chains)}
stimulus = []
sent = {bit: [] for bit in chains}
for shift in shifting:
    word = ["0"] * scan_width
    for bit in chains:
        lfsr = registers[bit]
        lfsr = ((lfsr << 1) & 0xFFFFFFFF) | ((lfsr >> 31 ^ lfsr >> 21 ^ lfsr >> 1 ^ lfsr) & 1)
        registers[bit] = lfsr
        value = str(lfsr & 1) if shift else "0"
        sent[bit].append(value)
        word[scan_width - 1 - bit] = value
    stimulus.append("".join(word))
stimulus_file = os.path.join(out, "scan_in.mem")
with open(stimulus_file, "w") as text:
    text.write("\n".join(stimulus) + "\n")
samples_file = os.path.join(out, "scan_out.txt")

# testbench
bench = ["`timescale 1ns/1ps"]
for drive in range(1, 5):
    bench += [f"module scan_sim_SDFHx{drive} (output QN, input D, input SE, input SI, input CLK);",
              "  wire state;",
              f"  SDFHx{drive}_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));",
              "  assign #0.01 QN = state;",
              "endmodule"]
bench += ["module scan_shift_tb;", "  reg clk = 1'b0;"]
connections = []
for direction, width, name in declared:
    if name in ("clk", "ring_clk"):
        connections.append(f".{name}(clk)")
        continue
    if direction == "input":
        bench.append(f"  reg {width} {name} = '0;")
    else:
        bench.append(f"  wire {width} {name};")
    connections.append(f".{name}({name})")
bench += [f"  {args.level} dut ({', '.join(connections)});",
          f"  reg [{scan_width - 1}:0] stimulus [0:{len(stimulus) - 1}];",
          "  integer cycle = 0;",
          "  integer k;",
          "  integer samples;",
          "",
          "  // one clock cycle: sample scan_out, apply this cycle's scan_in, then the edges",
          "  task automatic tick;",
          "    $fwrite(samples, \"%b\\n\", scan_out);",
          "    scan_in = stimulus[cycle];",
          f"    #{period / 2:g} clk = 1'b1;",
          f"    #{period / 2:g} clk = 1'b0;",
          "    cycle = cycle + 1;",
          "  endtask",
          "",
          "  initial begin",
          f"    $readmemb(\"{stimulus_file}\", stimulus);",
          f"    samples = $fopen(\"{samples_file}\", \"w\");"]
for name, levels, cycles, wait in program:
    bench.append(f"    $display(\"step {name} at cycle %0d\", cycle);")
    bench += [f"    {pin} = '{value};" for pin, value in sorted(levels.items())]
    if cycles:
        bench.append(f"    for (k = 0; k < {cycles}; k = k + 1) tick;")
    else:
        bench.append(f"    #{wait:g};")
bench += ["    $fwrite(samples, \"%b\\n\", scan_out);",
          "    $fclose(samples);",
          "    $display(\"cycles %0d\", cycle);",
          "    $finish;",
          "  end",
          "endmodule"]
bench_file = os.path.join(out, "scan_shift_tb.v")
with open(bench_file, "w") as text:
    text.write("\n".join(bench) + "\n")

# compile and run
image = os.path.join(out, "scan_shift.vvp")
compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench_file] + files \
    + [os.path.join(KIT, model) for model in CELL_MODELS] + MACRO_MODELS
try:
    build = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"iverilog ran past {args.timeout} s")
problems = [line for line in (build.stdout + build.stderr).splitlines()
            if line.strip() and "sorry: ifnone with an edge-sensitive path" not in line]
with open(os.path.join(out, "compile.log"), "w") as log:
    log.write(build.stdout + build.stderr)
if build.returncode != 0 or not os.path.exists(image):
    fail(f"iverilog: {problems[:5]}")
compiled = time.time()
if os.path.exists(samples_file):
    os.remove(samples_file)
try:
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the shift ran past {args.timeout} s")
with open(os.path.join(out, "shift.log"), "w") as log:
    log.write(run.stdout + run.stderr)
finished = time.time()
summary = re.search(r"^cycles (\d+)$", run.stdout, re.M)
if run.returncode != 0 or summary is None or int(summary.group(1)) != len(shifting) \
        or not os.path.exists(samples_file):
    fail(f"simulation did not finish: {run.stdout[-1000:]}{run.stderr[-1000:]}")
with open(samples_file) as text:
    samples = [line.strip() for line in text if line.strip()]
if len(samples) != len(shifting) + 1 or any(len(line) != scan_width for line in samples):
    fail(f"{samples_file} holds {len(samples)} samples, not {len(shifting) + 1} of {scan_width} bits")

# verdict per chain
lines = []
for bit in chains:
    length = expected[bit][1]
    outs = [line[scan_width - 1 - bit].lower() for line in samples]
    measured, compared, mismatches, first = analyse(length, sent[bit], outs, shifting)
    verdict = "pass" if measured == length and compared and not mismatches else "FAIL"
    lines.append(f"chain {bit} expected {length} measured {measured} inverted {length % 2} compared {compared} "
                 f"mismatches {mismatches} first {first} {verdict}")

failed = [line for line in lines if not line.endswith(" pass")]
with open(os.path.join(out, "scan_shift.txt"), "w") as text:
    text.write(f"level {args.level}\nreport {report}\nsource {args.source}\n")
    text.write(f"held {' '.join(f'{name}={value}' for name, value in sorted(cases.items()))} ({sdc})\n")
    text.write("".join(f"steps {name} {cycles if cycles else f'{wait:g} ns'}\n" for name, _, cycles, wait in program))
    text.write("".join(f"{line}\n" for line in lines))
    text.write(f"not_simulated {' '.join(str(bit) for bit in unreached) or 'none'}\n")
    text.write(f"cycles {len(shifting)}\ncompile_s {compiled - started:.1f}\nshift_s {finished - compiled:.1f}\n")
print("\n".join(lines))
print(f"compile {compiled - started:.1f} s, sequence {finished - compiled:.1f} s ({len(shifting)} cycles), "
      f"{len(lines)} chains, not simulated: {' '.join(str(bit) for bit in unreached) or 'none'}")
if failed:
    fail(f"{len(failed)} of {len(lines)} chains, first: {failed[0]}")
if unreached:
    fail(f"scan_out bits {' '.join(str(bit) for bit in unreached)} belong to partitions not given")
print(f"SCAN SHIFT PASS: {len(lines)} chains")
