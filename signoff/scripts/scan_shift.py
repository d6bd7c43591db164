import argparse
import glob
import json
import os
import pathlib
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("database", help="placed or final database")
parser.add_argument("--chains", default="build/flow/reports/chains.txt")
parser.add_argument("--netlist", help="use this netlist instead of one written from the database")
parser.add_argument("--design", default="design.json")
parser.add_argument("--liberty", default="build/flow/lib")
parser.add_argument("--build", default="build/scripts/scan_shift")
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()


def fail(reason):
    print(f"scan_shift_errors none 0 FAIL ({reason})")
    sys.exit(1)


build = pathlib.Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)

# netlist written from the database
netlist = pathlib.Path(arguments.netlist) if arguments.netlist else build / "scan_shift.v"
if not arguments.netlist:
    if not pathlib.Path(arguments.database).is_file():
        fail(f"cannot read {arguments.database}")
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {arguments.database}\nwrite_verilog {netlist}\n")
    written = subprocess.run(["openroad", "-exit", "-no_init", str(script)], capture_output=True, text=True)
    if written.returncode != 0 or not netlist.is_file():
        fail("openroad did not write the netlist")
try:
    text = netlist.read_text()
except OSError as error:
    fail(f"cannot read the netlist: {error}")

# chain list: chain, position, instance, root, inversion flag (lockup latches are listed but not counted)
chains = {}
try:
    for number, line in enumerate(pathlib.Path(arguments.chains).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"chain list line {number} not understood")
        if fields[4] == "lockup":
            continue
        if fields[4] not in ("0", "1"):
            fail(f"chain list line {number} not understood")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", ""), int(fields[4])))
except (OSError, ValueError) as error:
    fail(f"cannot read the chain list: {error}")
if sorted(chains) != list(range(16)):
    fail(f"chain list holds chains {sorted(chains)}, 16 expected")
for chain, flops in chains.items():
    if [position for position, _, _ in flops] != list(range(len(flops))):
        fail(f"chain {chain} positions are not 0 to {len(flops) - 1} in order")

# cell models from the Liberty functions, for every cell that the netlist uses
used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module"}
design = json.loads(pathlib.Path(arguments.design).read_text())
macro_models = {macro["name"]: macro["model"] for macro in design["macros"]}


def liberty_expression(expression):
    expression = expression.strip().strip('"')
    expression = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", expression))
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def group_body(source, start):
    depth = 0
    for index in range(start, len(source)):
        if source[index] == "{":
            depth += 1
        elif source[index] == "}":
            depth -= 1
            if depth == 0:
                return source[start:index + 1]
    return None


cells = {}
for path in sorted(glob.glob(os.path.join(arguments.liberty, "*_TT_*.lib"))):
    source = pathlib.Path(path).read_text()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*", source):
        if match.group(1) in used and match.group(1) not in cells:
            cells[match.group(1)] = group_body(source, match.end())


def model(name, body):
    pins = []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*", body):
        pin_body = group_body(body, pin.end())
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
        function = re.search(r"\bfunction\s*:\s*(\"[^\"]*\")", pin_body)
        pins.append((pin.group(1), direction, function.group(1) if function else None))
    ports = [(pin, direction, function) for pin, direction, function in pins if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in ports)});"]
    for pin, direction, _ in ports:
        lines.append(f"  {direction} {pin};")

    # The clock gate is a statetable in the kit. Its latch is open while CLK is low.
    if "clock_gating_integrated_cell" in body:
        lines += ["  reg IQ;", "  always_latch if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;"]
    for kind in ("ff", "latch"):
        for group in re.finditer(rf"\b{kind}\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*", body):
            state, complement = group.group(1), group.group(2)
            group_text = group_body(body, group.end())
            attribute = dict((key, liberty_expression(value)) for key, value in
                             re.findall(r"(\w+)\s*:\s*(\"[^\"]*\")\s*;", group_text))
            lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
            if kind == "ff":
                clear = attribute.get("clear", "1'b0")
                preset = attribute.get("preset", "1'b0")
                lines.append(f"  wire {state}_clear = {clear};")
                lines.append(f"  wire {state}_preset = {preset};")
                edge_pin = attribute["clocked_on"]
                if not re.fullmatch(r"\w+", edge_pin):
                    raise ValueError(f"{name}: clock {edge_pin}")
                lines.append(f"  always @(posedge {edge_pin} or posedge {state}_clear or posedge {state}_preset)")
                lines.append(f"    if ({state}_clear) {state} <= 1'b0;")
                lines.append(f"    else if ({state}_preset) {state} <= 1'b1;")
                lines.append(f"    else {state} <= {attribute['next_state']};")
            else:
                lines.append(f"  always_latch if ({attribute['enable']}) {state} = {attribute['data_in']};")
    for pin, direction, function in ports:
        if direction == "output" and function:
            lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


models = []
for name in sorted(used):
    if name in macro_models:
        continue
    if name in cells:
        try:
            models.append(model(name, cells[name]))
        except (AttributeError, KeyError, ValueError) as error:
            fail(f"cannot model {name} from its Liberty: {error}")
    elif re.search(rf"^\s*{name}\s+\\?\S+\s*\(\s*\)\s*;", text, re.M) and not re.search(
            rf"^\s*{name}\s+\\?\S+\s*\(\s*\.", text, re.M):
        models.append(f"module {name} ();\nendmodule")
    else:
        fail(f"no Liberty function for {name}")
(build / "cells.sv").write_text("\n\n".join(models) + "\n")

# top-level ports of the netlist
top = re.search(r"module\s+pitangor_ocm\b.*?;(.*?)\n\s*(wire|\w+_ASAP7|fakeram|fakeregfile)", text, re.S)
if not top:
    fail("no module pitangor_ocm in the netlist")
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", top.group(1), re.M)
missing = {"scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"} - {name for _, _, name in ports}
if missing:
    fail(f"netlist has no port {', '.join(sorted(missing))}")
held = {"scan_mode": 1, "scan_en": 1, "core_rst_n": 1, "dmx_rst_n": 1, "xc_rst_n": 1, "fab_rst_n": 1}

# The pattern runs long enough to fill the longest chain and then pass it out whole. Every flop is also
# compared with the chain list at eight points of the run, so that a list that does not match the
# stitching fails even where the end-to-end stream happens to agree.
longest = max(len(flops) for flops in chains.values())
cycles = 2 * longest + 32
random.seed(7)
snapshots = sorted(random.sample(range(longest, cycles), 8))

bench = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
for direction, width, name in ports:
    if direction == "input":
        bench.append(f"  logic {width or ''} {name} = {held.get(name, 0)};")
    else:
        bench.append(f"  wire {width or ''} {name};")
bench.append("  pitangor_ocm dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
bench.append("  always #5 scan_clk = ~scan_clk;")
bench.append(f"  localparam int CYCLES = {cycles};")
bench.append("  bit history [16][CYCLES];")
bench.append("  bit [31:0] lfsr = 32'h1;")
bench.append("  int lost = 0;")
bench.append("  int misplaced = 0;")
bench.append("  int compared = 0;")
bench.append("  function automatic bit expected(int chain, int cycle, int position, bit inverted);")
bench.append("    return ~(history[chain][cycle - position] ^ inverted);")
bench.append("  endfunction")
bench.append("  task automatic check_flops(int cycle);")
for chain, flops in sorted(chains.items()):
    for position, instance, inverted in flops:
        bench.append(f"    if (dut.\\{instance} .QN !== expected({chain}, cycle, {position}, {inverted})) misplaced++;")
bench.append("  endtask")
bench.append("  initial begin")
bench.append("    @(negedge scan_clk);")
bench.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
bench.append("      for (int chain = 0; chain < 16; chain++) begin")
bench.append("        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};")
bench.append("        history[chain][cycle] = lfsr[0];")
bench.append("        scan_in[chain] = lfsr[0];")
bench.append("      end")
bench.append("      @(negedge scan_clk);")
for chain, flops in sorted(chains.items()):
    last = len(flops) - 1
    bench.append(f"      if (cycle >= {last}) begin")
    bench.append("        compared++;")
    bench.append(f"        if (scan_out[{chain}] !== expected({chain}, cycle, {last}, {flops[-1][2]})) lost++;")
    bench.append("      end")
bench.append("      if (" + " || ".join(f"cycle == {cycle}" for cycle in snapshots) + ") check_flops(cycle);")
bench.append("    end")
bench.append("    $display(\"SCAN_SHIFT compared %0d lost %0d misplaced %0d\", compared, lost, misplaced);")
bench.append("    $finish;")
bench.append("  end")
bench.append("endmodule")
(build / "scan_shift_tb.sv").write_text("\n".join(bench) + "\n")

# Optimizing the generated C++ costs minutes at this size, and the run takes under a second without it.
sources = [str(build / "scan_shift_tb.sv"), str(netlist), str(build / "cells.sv")]
for name in sorted(used & set(macro_models)):
    sources += macro_models[name]
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
           "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.jobs), "--Mdir", str(build / "obj"),
           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *sources]
compiled = subprocess.run(command, capture_output=True, text=True)
(build / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    print("\n".join(line for line in compiled.stderr.splitlines() if "Error" in line)[:3000])
    fail("Verilator did not build the netlist")
try:
    run = subprocess.run([str(build / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2"], capture_output=True,
                         text=True, timeout=300)
except subprocess.TimeoutExpired:
    fail("simulation timed out")
(build / "run.log").write_text(run.stdout + run.stderr)
result = re.search(r"^SCAN_SHIFT compared (\d+) lost (\d+) misplaced (\d+)$", run.stdout, re.M)
if run.returncode != 0 or not result:
    fail("simulation ended without its result line")
compared, lost, misplaced = (int(value) for value in result.groups())
if compared == 0:
    fail("no scan_out bit was compared")
flops = sum(len(flops) for flops in chains.values())
errors = lost + misplaced
verdict = "PASS" if errors == 0 else "FAIL"
print(f"scan_shift_errors {errors} 0 {verdict} ({compared} scan_out bits with {lost} wrong, "
      f"{8 * flops} flop states with {misplaced} wrong, 16 chains of {flops} flops, {cycles} cycles)")
sys.exit(0 if verdict == "PASS" else 1)
