import argparse
import collections
import re
import sys

from kit_views import failing, kit_views, read

parser = argparse.ArgumentParser(description="Utilization of the synthesized netlist and of the final layout against the core.")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the core and the placed cells")
parser.add_argument("--synth", default="build/flow/synth.v", help="synthesized netlist")
parser.add_argument("--top", default="bcp", help="top module of the synthesized netlist")
parser.add_argument("--target", type=float, default=56.0, help="utilization of the synthesized netlist in percent")
parser.add_argument("--tolerance", type=float, default=0.5, help="allowed distance from the target in points")
args = parser.parse_args()
cannot = failing("utilization")


# KIT VIEWS
masters, sites = kit_views(cannot)

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def kind_of(master):
    if master not in masters:
        cannot(f"no kit LEF for {master}")
    kind = masters[master][1]
    if kind.startswith("BLOCK"):
        return "macro"
    if master.startswith("TAPCELL") or kind == "CORE WELLTAP":
        return "tap"
    if master.startswith(PHYSICAL) or kind == "CORE SPACER" or kind.startswith("ENDCAP"):
        return "fill"
    return "cell"


def areas(counts):
    totals = collections.Counter()
    numbers = collections.Counter()
    for master, count in counts.items():
        kind = kind_of(master)
        totals[kind] += count * masters[master][0]
        numbers[kind] += count
    return totals, numbers


# CORE FROM THE DEF ROWS
layout = read(args.def_file, cannot)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, re.M)
if not units:
    cannot(f"{args.def_file} has no UNITS line")
scale = float(units.group(1))
rows = []
for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", layout, re.M):
    site = match.group(1)
    x, y = int(match.group(2)), int(match.group(3))
    columns, lines, step_x, step_y = (int(value) for value in match.group(5, 6, 7, 8))
    if site not in sites:
        cannot(f"row site {site} is not in the kit LEF")
    width, height = sites[site]
    rows.append((x / scale, y / scale, x / scale + (columns - 1) * step_x / scale + width,
                 y / scale + (lines - 1) * step_y / scale + height))
if not rows:
    cannot(f"{args.def_file} has no rows")
core = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows)]
core_area = (core[2] - core[0]) * (core[3] - core[1])
print(f"core: {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2 from the rows of {args.def_file}")

# FINAL LAYOUT
components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", layout, re.M | re.S)
if not components:
    cannot(f"{args.def_file} has no COMPONENTS section")
placed = collections.Counter(re.findall(r"^\s*- \S+ (\S+)", components.group(2), re.M))
if sum(placed.values()) != int(components.group(1)):
    cannot(f"{args.def_file} declares {components.group(1)} components and {sum(placed.values())} were read")
layout_area, layout_count = areas(placed)
if layout_count["macro"] == 0:
    cannot(f"no macros in {args.def_file}")

# SYNTHESIZED NETLIST
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
netlist = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", read(args.synth, cannot), flags=re.S)
modules = {}
for match in re.finditer(rf"^\s*module\s+({IDENTIFIER})(.*?)^\s*endmodule\b", netlist, re.M | re.S):
    instances = collections.Counter()
    for statement in match.group(2).split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in DECLARATIONS:
            continue
        instance = re.match(rf"({IDENTIFIER})\s+{IDENTIFIER}\s*(?:\[[^\]]*\]\s*)?\(", statement)
        if not instance:
            cannot(f"unparsed statement in module {match.group(1)}: {statement[:80]}")
        instances[instance.group(1).lstrip("\\")] += 1
    modules[match.group(1).lstrip("\\")] = instances
if args.top not in modules:
    cannot(f"{args.synth} has no module {args.top}")
flat = {}


def expand(name, depth=0):
    if depth > 64:
        cannot(f"module {name} instantiates itself")
    if name not in flat:
        leaves = collections.Counter()
        for child, count in modules[name].items():
            for leaf, number in (expand(child, depth + 1) if child in modules else {child: 1}).items():
                leaves[leaf] += count * number
        flat[name] = leaves
    return flat[name]


synth_area, synth_count = areas(expand(args.top))
if synth_count["cell"] == 0:
    cannot(f"no standard cells in {args.synth}")
if synth_count["macro"] != layout_count["macro"] or abs(synth_area["macro"] - layout_area["macro"]) > 0.01:
    cannot(f"{args.synth} has {synth_count['macro']} macros and {args.def_file} {layout_count['macro']}")

# FIGURES
synthesized = 100.0 * (synth_area["cell"] + synth_area["macro"]) / core_area
final = 100.0 * (layout_area["cell"] + layout_area["tap"] + layout_area["macro"]) / core_area
final_without_taps = 100.0 * (layout_area["cell"] + layout_area["macro"]) / core_area
print(f"macros: {layout_count['macro']}, {layout_area['macro']:.1f} um2")
print(f"synthesized netlist: {synth_count['cell']} cells, {synth_area['cell']:.1f} um2")
print(f"final layout: {layout_count['cell']} cells, {layout_area['cell']:.1f} um2, "
      f"{layout_count['tap']} taps, {layout_area['tap']:.1f} um2, {layout_count['fill']} fillers and decaps left out")
print(f"utilization of the synthesized netlist: {synthesized:.2f}%")
print(f"final utilization: {final:.2f}% with taps, {final_without_taps:.2f}% without (reported only)")

figures = f"synthesized netlist {synthesized:.2f}% against {args.target:g}% +- {args.tolerance:g}, final {final:.2f}%"
if abs(synthesized - args.target) > args.tolerance:
    print(f"FAIL utilization {figures}")
    sys.exit(1)
print(f"PASS utilization {figures}")
