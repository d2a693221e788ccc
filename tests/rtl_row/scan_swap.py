"""Compares the netlists of two stages, as OpenROAD writes them: the second may differ from the first only by flops
that became scan flops (SDFHx<n> for DFFHQNx<n>, with the same name, D, CLK and QN, and SE on scan_en). Prints
how many were swapped, where their SI goes, and every other difference. Exit 0 when there is none."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("first", help="netlist of the earlier stage")
parser.add_argument("second", help="netlist of the later stage")
args = parser.parse_args()

instance = re.compile(r"^\s*(\w+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def read(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for master, name, body in instance.findall(text):
        if master == "module":
            continue
        cells[name.strip()] = (master, {pin: net.strip() for pin, net in connection.findall(body)})
    return cells


first = read(args.first)
second = read(args.second)
print(f"cells: {len(first)} in the first, {len(second)} in the second")
other = [f"only in the first: {name}" for name in sorted(set(first) - set(second))]
other += [f"only in the second: {name}" for name in sorted(set(second) - set(first))]
swapped = 0
self_tied = 0
for name in sorted(set(first) & set(second)):
    (master_a, pins_a), (master_b, pins_b) = first[name], second[name]
    if (master_a, pins_a) == (master_b, pins_b):
        continue
    scan = re.fullmatch(r"SDFHx(\d)_ASAP7_75t_(\w+)", master_b)
    kept = {pin: net for pin, net in pins_b.items() if pin not in ("SE", "SI")}
    if scan and master_a == f"DFFHQNx{scan.group(1)}_ASAP7_75t_{scan.group(2)}" and kept == pins_a \
            and pins_b.get("SE") == "scan_en":
        swapped += 1
        self_tied += pins_b.get("SI") == pins_b.get("QN")
        continue
    other.append(f"changed: {name} ({master_a} to {master_b})")
print(f"swapped for scan flops with the same name, D, CLK and QN, SE on scan_en: {swapped}, "
      f"of which {self_tied} have SI on their own QN")
print(f"other differences: {len(other)}")
for line in other[:20]:
    print(f"  {line}")
sys.exit(1 if other else 0)
