import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Mirrors one pin of a DEF across the die, in place.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pin", required=True, help="pin name as the DEF writes it")
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
pin = re.search(rf"^\s*- {re.escape(args.pin)} \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
if not die or not pin:
    sys.exit(f"move_pin: no die area or no placed pin {args.pin} in {args.def_file}")

# A pin on the west or east edge goes to the other one at the same height, and likewise for south and north.
left, bottom, right, top = (int(value) for value in die.groups())
x, y = int(pin.group(1)), int(pin.group(2))
if min(x - left, right - x) <= min(y - bottom, top - y):
    x = left + right - x
else:
    y = bottom + top - y
moved = f"{text[:pin.start(1)]}{x} {y}{text[pin.end(2):]}"
with open(args.def_file, "w") as handle:
    handle.write(moved)
print(f"move_pin: {args.pin} from ({pin.group(1)} {pin.group(2)}) to ({x} {y})")
