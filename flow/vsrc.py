import argparse
import sys
import tomllib

parser = argparse.ArgumentParser(description="Writes the [power] sources of the sign-off settings as voltage source files for analyze_power_grid.")
parser.add_argument("--settings", required=True, help="sign-off settings with a [power] table")
parser.add_argument("--out", required=True, help="folder for NET.vsrc")
parser.add_argument("--size", type=float, default=1.0, help="side in um of the square that each source point feeds")
parser.add_argument("--voltage", action="append", default=[], metavar="NET=VOLTS", help="source voltage of a net, 0 if not given")
args = parser.parse_args()

try:
    with open(args.settings, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"vsrc: no power sources in {args.settings}: {error}")

volts = dict(item.split("=") for item in args.voltage)
for net, points in sources.items():
    if not points:
        sys.exit(f"vsrc: {net} has no source points")
    with open(f"{args.out}/{net}.vsrc", "w") as handle:
        for layer, x, y in points:
            handle.write(f"{x},{y},{args.size},{volts.get(net, 0)}\n")
    print(f"vsrc: {len(points)} points for {net}")
