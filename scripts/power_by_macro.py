"""Prints the power of each SRAM macro, its enables' duty on the workload, and the worst static drop by unit, from a
sign-off run's own files, and an estimate of what gating each macro's clock with its enable would save.

Usage: python3 scripts/power_by_macro.py [RUN_FOLDER]   (default build/signoff/bcp, a run that included power and ir)
Reads RUN/power/instances.tsv (power of each instance, in W), RUN/activity/activity.tcl (toggle rate and duty of each
net on the workload), RUN/ir/VDD.voltage.csv and VSS.voltage.csv, and macro_mw of signoff/bcp.limits.toml.
The estimate assumes that a macro's internal power is charged at its clock pin on every edge, whatever its enable,
so that a clock gated by the enable leaves the internal power times the enable's duty (for the survivor memory, each
clock with its own enable). A clock pin that toggles in fewer cycles than core_clk is already gated and keeps its
power. It leaves out the clock gates' own power and any change in the tree. Exit 1 when a file
or a macro's clock or enable activity is missing.
"""
import collections
import csv
import os
import re
import sys

run = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/bcp"
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}


def fail(message):
    print(f"power_by_macro: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


# POWER OF EACH MACRO
rows = list(csv.DictReader(read(os.path.join(run, "power", "instances.tsv")).splitlines(), delimiter="\t"))
if not rows or "total_w" not in rows[0]:
    fail("instances.tsv has no total_w column")
total_mw = sum(float(row["total_w"]) for row in rows) * 1e3
macros = [row for row in rows if row["cell"].startswith("fake")]
if not macros:
    fail("instances.tsv lists no macro")

limits = read("signoff/bcp.limits.toml")
match = re.search(r"^macro_mw\s*=\s*\{(.*)\}", limits, re.M)
if not match:
    fail("signoff/bcp.limits.toml has no macro_mw")
macro_mw = {name: float(value) for name, value in re.findall(r"(\w+)\s*=\s*([\d.]+)", match.group(1))}

# ACTIVITY
activity = {}
for name, rate, duty in re.findall(r'set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}', read(os.path.join(run, "activity", "activity.tcl"))):
    activity[name.replace("\\", "")] = (float(rate), float(duty))
period_rate = activity.get("core_clk", (None,))[0]
if not period_rate:
    fail("activity.tcl has no core_clk")

print(f"# Power of each SRAM macro in {run} (instances.tsv, W shown as mW) and its enables on the workload (activity.tcl)")
print(f"instances total {total_mw:.3f} mW; macro_mw of the limits adds {sum(macro_mw[m['cell']] for m in macros):.1f} mW")
print(f"{'instance':26s} {'cell':20s} {'internal':>9s} {'switch':>7s} {'leak':>6s} {'total':>7s} {'macro_mw':>8s}  clock pins and enable duty  -> internal if gated")
saved = 0.0
for row in sorted(macros, key=lambda r: r["instance"]):
    instance = row["instance"]
    internal = float(row["internal_w"]) * 1e3
    base = instance.replace("/", ".")
    clocks = [pin for pin in ENABLES if f"{base}.{pin}" in activity]
    if not clocks:
        fail(f"no clock pin activity for {instance}")
    parts = []
    gated = 0.0
    for pin in clocks:
        enable = f"{base}.{ENABLES[pin]}"
        if enable not in activity:
            fail(f"no activity for {enable}")
        duty = activity[enable][1]
        clock_share = activity[f"{base}.{pin}"][0] / activity["core_clk"][0]
        if clock_share < 0.999:
            parts.append(f"{pin} gated, clocked in {clock_share:.4f} of cycles")
            gated += internal / len(clocks)
            continue
        parts.append(f"{pin} by {ENABLES[pin]} {duty:.4f}")
        gated += internal / len(clocks) * duty
    saved += internal - gated
    print(f"{instance:26s} {row['cell']:20s} {internal:9.3f} {float(row['switching_w']) * 1e3:7.3f} "
          f"{float(row['leakage_w']) * 1e3:6.3f} {float(row['total_w']) * 1e3:7.3f} {macro_mw[row['cell']]:8.1f}  "
          f"{'; '.join(parts)}  -> {gated:.3f}")
print(f"estimate: gating every macro clock by its enable saves {saved:.2f} mW of internal power, "
      f"{total_mw + sum(macro_mw[m['cell']] for m in macros):.2f} to "
      f"{total_mw + sum(macro_mw[m['cell']] for m in macros) - saved:.2f} mW before the gates' own power")

# STATIC DROP BY UNIT
# The supply is the one that sign-off's ir figures imply (ir_drop_mv / ir_drop_pct); cells outside the units are
# counted together.
try:
    import json
    with open(os.path.join(run, "report.json")) as handle:
        figures = json.load(handle)["checks"]["ir"]["figures"]
    supply_v = figures["ir_drop_mv"]["value"] / figures["ir_drop_pct"]["value"] / 10.0
except (OSError, KeyError, ValueError, ZeroDivisionError) as error:
    fail(f"no ir figures in {run}/report.json: {error}")
for rail, nominal in (("VDD", supply_v), ("VSS", 0.0)):
    data = list(csv.DictReader(read(os.path.join(run, "ir", f"{rail}.voltage.csv")).splitlines()))
    if not data:
        fail(f"{rail}.voltage.csv is empty")
    worst = collections.defaultdict(lambda: (0.0, None))
    for row in data:
        volts = float(row["Voltage"])
        drop = (nominal - volts) if rail == "VDD" else volts
        unit = row["Instance"].split("/")[0] if "/" in row["Instance"] else "(cells outside the units)"
        if drop > worst[unit][0]:
            worst[unit] = (drop, (row["Instance"], row["X location"], row["Y location"]))
    top = sorted(worst.items(), key=lambda item: -item[1][0])[:8]
    print(f"{rail}: worst drop by unit, mV from {nominal:.3f} V ({100 * top[0][1][0] / supply_v:.3f}% of {supply_v:.3f} V at the worst):")
    for unit, (drop, where) in top:
        print(f"  {unit:26s} {drop * 1e3:6.2f}  at {where[0]} ({where[1]}, {where[2]})")
