import argparse
import re
import sys

import numpy

parser = argparse.ArgumentParser(description="Maps the register bits of an RTL dump onto the flop output pins of the netlist and writes set_power_activity commands.")
parser.add_argument("--vcd", required=True, help="RTL dump of the workload window")
parser.add_argument("--scope", required=True, help="scope of the design in the dump, as top.tb.dut")
parser.add_argument("--flops", required=True, help="lines of flop instance, output pin, and 1 if the pin is inverted")
parser.add_argument("--out", required=True, help="Tcl file to write")
args = parser.parse_args()

# FLOPS BY REGISTER BIT
# Synthesis names a flop after its register bit with a suffix such as $_SDFFE_PN0P_, and keeps the unit hierarchy
# in front of a slash. Both are compared with dots, as the dump gives module and generate scopes alike.
flops = {}
with open(args.flops) as handle:
    for line in handle:
        instance, pin, inverted = line.split()
        match = re.fullmatch(r"(.*)\$_[A-Z0-9]+_[A-Z0-9]*_?", instance.replace("\\", ""))
        if match:
            flops[match.group(1).replace("/", ".")] = (instance, pin, inverted == "1")

# DUMP HEADER
scope_path = []
wanted = {}
timescale_ns = None
with open(args.vcd) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            if len(words) < 3:
                words += next(handle).split()
            unit = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(words[1:-1]))
            timescale_ns = int(unit.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]
        elif words[0] == "$scope":
            scope_path.append(words[2])
        elif words[0] == "$upscope":
            scope_path.pop()
        elif words[0] == "$var":
            full = ".".join(scope_path)
            if not full.startswith(args.scope + "."):
                continue
            prefix = full[len(args.scope) + 1:] + "." + words[4]
            code, width = words[3], int(words[2])
            range_match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
            bits = []
            for position in range(width):
                if range_match:
                    msb, lsb = int(range_match.group(1)), int(range_match.group(2))
                    index = lsb + position if msb >= lsb else lsb - position
                    name = f"{prefix}[{index}]"
                else:
                    name = prefix
                if name in flops:
                    bits.append((position, flops[name]))
            if bits:
                wanted.setdefault(code, []).extend(bits)
        elif words[0] == "$enddefinitions":
            break
    if timescale_ns is None:
        sys.exit("vcd_activity: the dump has no timescale")

    # VALUE CHANGES
    changes = {code: [] for code in wanted}
    time = 0
    first_time = None
    for line in handle:
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if first_time is None:
                first_time = time
        elif head == "b":
            value, code = line[1:].split()
            if code in changes:
                changes[code].append((time, int(value.replace("x", "0").replace("z", "0"), 2)))
        elif head in "01xz":
            code = line[1:].strip()
            if code in changes:
                changes[code].append((time, 1 if head == "1" else 0))
        elif line.startswith("$dumpoff"):
            break
    end_time = time

# ACTIVITY PER BIT
# Toggles and high time are counted over the window, in chunks of 64 bits for wide vectors.
length_ns = (end_time - first_time) * timescale_ns
if length_ns <= 0:
    sys.exit("vcd_activity: the dump covers no time")
annotated = 0
with open(args.out, "w") as out:
    out.write(f"# Written by flow/vcd_activity.py from {args.vcd}: {length_ns:g} ns of the workload.\n")
    for code, bits in wanted.items():
        record = changes[code]
        if not record:
            continue
        times = numpy.array([time for time, _ in record] + [end_time], dtype=numpy.float64)
        durations = numpy.diff(times)
        for chunk in sorted({position // 64 for position, _ in bits}):
            values = numpy.array([(value >> (64 * chunk)) & (2**64 - 1) for _, value in record], dtype=numpy.uint64)
            flipped = values[1:] ^ values[:-1]
            for position, (instance, pin, inverted) in bits:
                if position // 64 != chunk:
                    continue
                shift = numpy.uint64(position % 64)
                level = ((values >> shift) & numpy.uint64(1)).astype(numpy.float64)
                toggles = int(((flipped >> shift) & numpy.uint64(1)).sum())
                duty = float((level * durations).sum()) / (end_time - first_time)
                if inverted:
                    duty = 1.0 - duty
                out.write(f"set_power_activity -pins [sta::find_pin {{{instance}/{pin}}}] -density {toggles / length_ns:.6g} -duty {duty:.4f}\n")
                annotated += 1
print(f"vcd_activity: {annotated} of {len(flops)} flop outputs mapped from {length_ns:g} ns")
