import argparse
import collections
import re
import sys

from kit_views import failing, kit_views, read

parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a DEF or a gate-level netlist.")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--def", dest="def_file", help="placed or routed DEF")
source.add_argument("--netlist", help="gate-level Verilog netlist, flat or hierarchical")
parser.add_argument("--top", default="bcp", help="top module of the netlist")
parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share of the cell count in percent")
args = parser.parse_args()
cannot = failing("slvt_share")

# KIT VIEWS
masters, _ = kit_views(cannot)


# INSTANCES
unit_masters = collections.defaultdict(collections.Counter)


def def_masters(text):
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        cannot(f"{args.def_file} has no COMPONENTS section")
    found = re.findall(r"^\s*- (\S+) (\S+)", components.group(2), re.M)
    if len(found) != int(components.group(1)):
        cannot(f"{args.def_file} declares {components.group(1)} components and {len(found)} were read")
    for name, master in found:
        unit_masters[name.replace("\\", "").split("/")[0] if "/" in name else "top"][master] += 1
    return collections.Counter(master for _, master in found)


DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def netlist_masters(text, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(rf"^\s*module\s+({IDENTIFIER})(.*?)^\s*endmodule\b", text, re.M | re.S):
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
    if top not in modules:
        cannot(f"{args.netlist} has no module {top}")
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

    return expand(top)


if args.def_file:
    counts = def_masters(read(args.def_file, cannot))
    origin = f"{args.def_file} (DEF)"
else:
    counts = netlist_masters(read(args.netlist, cannot), args.top)
    origin = f"{args.netlist} (netlist, top {args.top})"
if not counts:
    cannot(f"no instances in {origin}")

# FLAVOURS
unknown = sorted(master for master in counts if master not in masters)
if unknown:
    cannot(f"no kit LEF for {len(unknown)} masters, as {unknown[:5]}")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
flavour_cells = collections.Counter()
flavour_area = collections.Counter()
excluded = collections.Counter()
for master, count in counts.items():
    area, kind = masters[master]
    if kind.startswith("BLOCK"):
        excluded["macros"] += count
        continue
    if master.startswith("TAPCELL") or kind == "CORE WELLTAP":
        excluded["taps"] += count
        continue
    if master.startswith(PHYSICAL) or kind == "CORE SPACER" or kind.startswith("ENDCAP"):
        excluded["fillers and decaps"] += count
        continue
    flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if not flavour:
        cannot(f"{master} has no threshold suffix")
    flavour_cells[flavour.group(1)] += count
    flavour_area[flavour.group(1)] += count * area

cells = sum(flavour_cells.values())
area = sum(flavour_area.values())
if cells == 0:
    cannot(f"no standard cells in {origin}")
print(f"source: {origin}")
for flavour in ["L", "SL", "R"] + sorted(set(flavour_cells) - {"L", "SL", "R"}):
    print(f"{flavour:<5} {flavour_cells[flavour]:>7} cells {100.0 * flavour_cells[flavour] / cells:6.2f}%  "
          f"{flavour_area[flavour]:10.1f} um2 {100.0 * flavour_area[flavour] / area:6.2f}%")
for kind in ("macros", "taps", "fillers and decaps"):
    print(f"excluded {kind}: {excluded[kind]}")

# BY UNIT
# Only a DEF names every instance. Cells at the top level (port buffers, clock and repair buffers) count as "top".
for unit in sorted(unit_masters):
    logic = collections.Counter()
    for master, count in unit_masters[unit].items():
        flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if flavour and not master.startswith(PHYSICAL + ("TAPCELL",)):
            logic[flavour.group(1)] += count
    if logic:
        total = sum(logic.values())
        print(f"unit {unit}: {total} cells, SLVT {logic['SL']} ({100.0 * logic['SL'] / total:.2f}%)")

share = 100.0 * flavour_cells["SL"] / cells
area_share = 100.0 * flavour_area["SL"] / area
figures = (f"SLVT {share:.2f}% of {cells} standard cells ({flavour_cells['SL']}), limit {args.limit:g}%; "
           f"{area_share:.2f}% of {area:.1f} um2")
if share > args.limit:
    print(f"FAIL slvt_share {figures}")
    sys.exit(1)
print(f"PASS slvt_share {figures}")
