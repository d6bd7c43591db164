import argparse
import json
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--cells", default="signoff/scripts/four_state_cells.v")
parser.add_argument("--build", default="build/scripts/four_state")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                    help="simulate OTHER in place of the design file FILE")
arguments = parser.parse_args()


def fail(reason):
    print(f"four_state_unknown_samples none 0 FAIL ({reason})")
    sys.exit(1)


# Icarus cannot parse concurrent assertions, and a define cannot skip them because the RTL has no ifdef
# around them. Each one is cut from a copy of its file, with its lines kept so that messages still point
# at the right line.
assertion = re.compile(r"(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\s*\(")


def strip_assertions(text):
    kept = []
    position = 0
    while match := assertion.search(text, position):
        kept.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.index(";", index) + 1
        kept.append("\n" * text[match.start():end].count("\n"))
        position = end
    kept.append(text[position:])
    return "".join(kept)


try:
    design = json.loads(pathlib.Path(arguments.design).read_text())
    replacements = dict(item.split("=", 1) for item in arguments.replace)
    for name in replacements:
        if name not in design["files"]:
            fail(f"{name} is not a design file")
    build = pathlib.Path(arguments.build)
    (build / "rtl").mkdir(parents=True, exist_ok=True)
    sources = []
    for name in design["files"]:
        copy = build / "rtl" / pathlib.Path(name).name
        source = pathlib.Path(replacements.get(name, name))
        copy.write_text(strip_assertions(source.read_text()))
        sources.append(str(copy))
    for macro in design["macros"]:
        for model in macro["model"]:
            if not pathlib.Path(model).is_file():
                fail(f"no model {model}")
            sources.append(model)
    if not pathlib.Path(arguments.cells).is_file():
        fail(f"no cell models {arguments.cells}")
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read the design: {error}")

# compile
image = build / "four_state.vvp"
command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb", *sources, arguments.cells,
           "signoff/scripts/four_state_tb.sv"]
compiled = subprocess.run(command, capture_output=True, text=True)
messages = [line for line in (compiled.stdout + compiled.stderr).splitlines()
            if "sorry: constant selects" not in line and "unique/unique0" not in line]
(build / "compile.log").write_text("\n".join(messages) + "\n")
if compiled.returncode != 0:
    print("\n".join(line for line in messages if "error" in line.lower()))
    fail("Icarus did not compile the RTL")

# run
try:
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=300)
except subprocess.TimeoutExpired:
    fail("simulation timed out")
(build / "run.log").write_text(run.stdout + run.stderr)
result = re.search(r"^FOUR_STATE samples (\d+) records (\d+) unknown (\d+)$", run.stdout, re.M)
if run.returncode != 0 or not result:
    fail("simulation ended without its result line")
for line in run.stdout.splitlines():
    if line.startswith("unknown samples"):
        print(line)
samples, records, unknown = (int(value) for value in result.groups())
if samples == 0:
    fail("no sample was taken")

# evt_valid is gated by frame end, so it is judged only in a run in which records leave
if unknown == 0 and records == 0:
    fail(f"no record left in {samples} core cycles")
verdict = "PASS" if unknown == 0 else "FAIL"
print(f"four_state_unknown_samples {unknown} 0 {verdict} ({samples} core cycles, {records} records)")
sys.exit(0 if verdict == "PASS" else 1)
