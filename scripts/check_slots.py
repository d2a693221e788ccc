import argparse
import math
import re
import sys

parser = argparse.ArgumentParser(description="Distance of each bit-slice register from its slot after detailed placement.")
parser.add_argument("--slots", required=True, help="slot file from flow/bitslice.tcl: instance, target x and y in um, group")
parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
parser.add_argument("--tolerance", type=float, default=1.0, help="largest allowed distance in um")
args = parser.parse_args()

try:
    with open(args.slots) as handle:
        slots = [line.split() for line in handle if line.strip()]
    with open(args.def_file) as handle:
        text = handle.read()
except OSError as error:
    sys.exit(f"check_slots: {error}")
if not slots or any(len(slot) != 4 for slot in slots):
    sys.exit(f"check_slots: {args.slots} is empty or malformed")

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not components:
    sys.exit(f"check_slots: {args.def_file} has no units or components")
scale = float(units.group(1))
placed = {}
for match in re.finditer(r"^\s*- (\S+) \S+(.*?);", components.group(1), re.M | re.S):
    location = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(2))
    if location:
        placed[match.group(1)] = (int(location.group(1)) / scale, int(location.group(2)) / scale)

# DISTANCES
worst = 0.0
failures = 0
groups = {}
for name, target_x, target_y, group in slots:
    count, group_worst, group_failures = groups.get(group, (0, 0.0, 0))
    if name not in placed:
        print(f"{name} missing")
        failures += 1
        groups[group] = (count + 1, group_worst, group_failures + 1)
        continue
    x, y = placed[name]
    distance = math.hypot(x - float(target_x), y - float(target_y))
    worst = max(worst, distance)
    over = distance > args.tolerance
    failures += over
    groups[group] = (count + 1, max(group_worst, distance), group_failures + over)
    print(f"{name} {distance:.3f} {'over' if over else 'ok'}")

# GROUPS
for group, (count, group_worst, group_failures) in groups.items():
    print(f"group {group}: {count} registers, worst {group_worst:.3f} um, {group_failures} over or missing")

print(f"check_slots: {len(slots)} registers in {len(groups)} groups, worst {worst:.3f} um, "
      f"{failures} over {args.tolerance} um or missing")
sys.exit(1 if failures else 0)
