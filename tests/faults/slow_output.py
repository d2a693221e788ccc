# Deliberate test bug: one clock-to-output arc of a Liberty view made slower by a fixed amount.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("pin")
parser.add_argument("--add-ps", type=float, required=True)
args = parser.parse_args()

with open(args.liberty) as handle:
    lines = handle.read().split("\n")

start = next((number for number, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(args.pin)}"\)\s*\{{', line)), None)
if start is None:
    sys.exit(f"slow_output: {args.liberty} has no pin {args.pin}")

# DELAY TABLES OF THE RISING-EDGE ARC
depth = 0
in_arc = False
table = None
changed = 0
for number in range(start, len(lines)):
    line = lines[number]
    if "timing_type : rising_edge" in line:
        in_arc = True
    match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
    if match:
        table = match.group(1)
    values = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
    if in_arc and values and table in ("cell_rise", "cell_fall"):
        numbers = [float(value) + args.add_ps for value in values.group(2).split(",")]
        lines[number] = values.group(1) + ",".join(f"{value:.5f}" for value in numbers) + values.group(3)
        changed += 1
    depth += line.count("{") - line.count("}")
    if depth == 0:
        break

if changed != 2:
    sys.exit(f"slow_output: found {changed} delay tables on the rising-edge arc of {args.pin}, not 2")
with open(args.liberty, "w") as handle:
    handle.write("\n".join(lines))
print(f"slow_output: {args.pin} in {args.liberty} is {args.add_ps} ps slower")
