import argparse
import collections
import re
import sys

from kit_views import failing, read

parser = argparse.ArgumentParser(description="Count of hold buffers in a placed or routed DEF, by unit.")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--max", type=int, default=2500, help="largest number of hold buffers")
args = parser.parse_args()
cannot = failing("hold_buffers")

# COMPONENTS
# Timing repair names its hold buffers hold<n>, inside the hierarchy of the pin that it mends.
text = read(args.def_file, cannot)
components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not components:
    cannot(f"{args.def_file} has no COMPONENTS section")
found = re.findall(r"^\s*- (\S+) (\S+)", components.group(2), re.M)
if len(found) != int(components.group(1)):
    cannot(f"{args.def_file} declares {components.group(1)} components and {len(found)} were read")
if not found:
    cannot(f"no components in {args.def_file}")

by_unit = collections.Counter()
by_master = collections.Counter()
for name, master in found:
    name = name.replace("\\", "")
    if not re.search(r"(^|/)hold[0-9]+$", name):
        continue
    by_unit[name.split("/")[0] if "/" in name else "top"] += 1
    by_master[master] += 1

# REPORT
count = sum(by_unit.values())
print(f"source: {args.def_file}, {len(found)} components")
for master, number in by_master.most_common():
    print(f"master {master}: {number}")
for unit, number in by_unit.most_common():
    print(f"unit {unit}: {number}")
if count > args.max:
    print(f"FAIL hold_buffers {count} hold buffers against at most {args.max}")
    sys.exit(1)
print(f"PASS hold_buffers {count} hold buffers, at most {args.max}")
