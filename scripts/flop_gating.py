import argparse
import collections
import os
import re

from kit_views import failing, read

parser = argparse.ArgumentParser(description="Estimate of the power that clock gates on the ungated flops would save, by unit.")
parser.add_argument("signoff", help="a sign-off run's folder, such as build/signoff/bcp")
parser.add_argument("--netlist", default="build/flow/final.v", help="final netlist of the same build")
args = parser.parse_args()
cannot = failing("flop_gating")

# POWER AND ACTIVITY
# instances.tsv gives each instance's internal, switching, leakage and total power in W at TT, and activity.tcl each
# pin's toggles per second on the workload, with '.' between hierarchy levels, in its set lines; the lines that
# apply them to the design are skipped.
power = {}
lines = read(os.path.join(args.signoff, "power", "instances.tsv"), cannot).splitlines()
for line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != 6:
        cannot(f"unparsed line in instances.tsv: {line[:80]}")
    power[fields[0]] = (float(fields[2]), float(fields[5]))
if not power:
    cannot("instances.tsv lists no instance")

activity = {}
for line in read(os.path.join(args.signoff, "activity", "activity.tcl"), cannot).splitlines():
    if not line.startswith("set "):
        continue
    match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
    if not match:
        cannot(f"unparsed line in activity.tcl: {line[:80]}")
    activity[match.group(1).replace("\\", "")] = float(match.group(2))
for clock in ("core_clk", "hclk"):
    if clock not in activity:
        cannot(f"activity.tcl has no rate for {clock}")


def rate(inst, pin):
    return activity.get(f"{inst.replace('/', '.')}.{pin}", 0.0)


# NETLIST
text = read(args.netlist, cannot)
top = re.search(r"^module bcp\b.*?\);(.*?)^endmodule", text, re.M | re.S)
if not top:
    cannot(f"{args.netlist} has no module bcp")
cells = {}
driver = {}
for statement in top.group(1).split(";"):
    match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not match or match.group(1) in ("input", "output", "wire", "inout"):
        continue
    name = match.group(2).lstrip("\\")
    pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3))}
    cells[name] = (match.group(1), pins)
    for pin in ("Y", "QN", "GCLK"):
        if pins.get(pin):
            driver[pins[pin]] = name

# CLOCK PATHS
# Each flop's clock is followed up through buffers and clock gates. A leaf buffer's power is shared equally by the
# flops below it.
flops = [name for name, (cell, _) in cells.items() if cell.startswith(("SDFH", "DFFASR"))]
if not flops:
    cannot("no flops in the netlist")
paths = {}
below = collections.Counter()
for flop in flops:
    net = cells[flop][1].get("CLK", "")
    path = []
    while net in driver and len(path) < 64:
        inst = driver[net]
        cell, pins = cells[inst]
        if not cell.startswith(("BUF", "INV", "HB", "ICG")):
            break
        path.append(inst)
        net = pins["CLK"] if cell.startswith("ICG") else pins["A"]
    paths[flop] = (path, net)
    if path and not cells[path[0]][0].startswith("ICG"):
        below[path[0]] += 1

# ESTIMATE
# A flop whose output toggles r times a second needs its clock in r / f of the cycles. Its internal power and its
# share of the leaf are taken to scale with the cycles it is clocked in, which overstates the saving a little, since
# part of a flop's internal power follows its data.
units = collections.defaultdict(collections.Counter)
for flop in flops:
    path, root = paths[flop]
    if root not in ("core_clk", "hclk"):
        cannot(f"the clock of {flop} does not reach a clock port ({root})")
    unit = flop.split("/")[0] if "/" in flop else "top"
    internal, total = power.get(flop, (None, None))
    if total is None:
        cannot(f"no power for {flop}")
    counts = units[unit]
    counts["flops"] += 1
    counts["flop_uw"] += total * 1e6
    if any(cells[inst][0].startswith("ICG") for inst in path):
        counts["gated"] += 1
        continue
    needed = min(1.0, rate(flop, "QN") / (activity[root] / 2))
    leaf = path[0] if path else None
    leaf_share = power.get(leaf, (0.0, 0.0))[1] / below[leaf] if leaf in below else 0.0
    saving = (internal + leaf_share) * (1 - needed) * 1e6
    counts["ungated"] += 1
    counts["saving_uw"] += saving
    if re.search(r"\$_S?DFFC?E_", flop):
        counts["enabled"] += 1
        counts["enabled_saving_uw"] += saving

# REPORT
print(f"source: {args.signoff}, {args.netlist}; {len(flops)} flops")
print(f"{'unit':24} {'flops':>6} {'gated':>6} {'ungated':>8} {'with enable':>12} {'flop mW':>8} {'saving mW':>10} {'enable flops mW':>16}")
total = collections.Counter()
for unit, counts in sorted(units.items(), key=lambda item: -item[1]["saving_uw"]):
    total.update(counts)
    print(f"{unit:24} {counts['flops']:6d} {counts['gated']:6d} {counts['ungated']:8d} {counts['enabled']:12d} "
          f"{counts['flop_uw'] / 1e3:8.3f} {counts['saving_uw'] / 1e3:10.3f} {counts['enabled_saving_uw'] / 1e3:16.3f}")
print(f"{'total':24} {total['flops']:6d} {total['gated']:6d} {total['ungated']:8d} {total['enabled']:12d} "
      f"{total['flop_uw'] / 1e3:8.3f} {total['saving_uw'] / 1e3:10.3f} {total['enabled_saving_uw'] / 1e3:16.3f}")
