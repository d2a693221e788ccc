import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Prints the [power] sources for signoff: points on the M9 straps under each bump's pad.")
parser.add_argument("--def", dest="def_file", required=True, help="DEF with the power grid")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail in um")
parser.add_argument("--pad", type=float, default=16.0, help="pad width in um")
args = parser.parse_args()

try:
    with open(args.def_file) as handle:
        text = handle.read()
except OSError as error:
    sys.exit(f"bump_sources: {error}")
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) / scale for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
if not special:
    sys.exit("bump_sources: the DEF has no special nets")

# M9 STRAPS
straps = {"VDD": [], "VSS": []}
for match in re.finditer(r"^\s*- (\S+)(.*?);", special.group(1), re.M | re.S):
    if match.group(1) not in straps:
        continue
    for wire in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", match.group(2)):
        width, x, y0, y1 = int(wire.group(1)), int(wire.group(2)), int(wire.group(3)), wire.group(5)
        y1 = y0 if y1 == "*" else int(y1)
        straps[match.group(1)].append((x / scale, width / scale, min(y0, y1) / scale, max(y0, y1) / scale))
for net, found in straps.items():
    if not found:
        sys.exit(f"bump_sources: no M9 straps on {net}")

# BUMPS
# Each rail has bumps at the pitch, the two rails staggered by half a pitch in x and y.
half = args.pad / 2
width, height = die[2] - die[0], die[3] - die[1]
print(f"# Written by flow/bump_sources.py from {args.def_file}: {args.pitch:g} um bump pitch a rail, {args.pad:g} um pads.")
print("[power]")
for net, stagger in (("VDD", 0.0), ("VSS", args.pitch / 2)):
    points = []
    columns = int((width - args.pad) // args.pitch) + 1
    rows = int((height - args.pad) // args.pitch) + 1
    start_x = die[0] + (width - (columns - 1) * args.pitch) / 2 - args.pitch / 4 + stagger
    start_y = die[1] + (height - (rows - 1) * args.pitch) / 2 - args.pitch / 4 + stagger
    for column in range(-1, columns + 1):
        for row in range(-1, rows + 1):
            bx, by = start_x + column * args.pitch, start_y + row * args.pitch
            if not (die[0] + half <= bx <= die[2] - half and die[1] + half <= by <= die[3] - half):
                continue
            for x, strap_width, low, high in straps[net]:
                if abs(x - bx) <= half - strap_width / 2 and low <= by - half and high >= by + half:
                    points += [[round(x, 3), round(by + offset, 3)] for offset in (-half + 1, 0.0, half - 1)]
    if not points:
        sys.exit(f"bump_sources: no bump of {net} lies over its straps")
    entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
    print(f"sources.{net} = [{entries}]")
