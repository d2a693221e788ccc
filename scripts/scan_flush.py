import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description="Scan flush of a gate-level netlist: every chain passes a pattern intact.")
parser.add_argument("--netlist", required=True, help="flat netlist from write_verilog")
parser.add_argument("--chains", required=True, help="chain list from flow/scan_stitch.tcl: chain, position, instance")
parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan_flush"), help="folder for models and logs")
parser.add_argument("--top", default="bcp")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
args = parser.parse_args()


def fail(message):
    sys.exit(f"scan flush: FAIL, {message}")


# CHAIN LIST
chains = {}
try:
    with open(args.chains) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{args.chains} line {number} does not parse: {line.rstrip()}")
            members = chains.setdefault(int(fields[0]), [])
            if int(fields[1]) != len(members):
                fail(f"{args.chains} line {number}: position {fields[1]} of chain {fields[0]} is out of order")
            members.append(fields[2])
except OSError as error:
    fail(str(error))
if sorted(chains) != list(range(len(chains))) or not chains:
    fail(f"{args.chains} does not number its chains from 0 without gaps")
chains = [chains[chain] for chain in range(len(chains))]


# Instance names in the database carry backslashes before brackets. The netlist writes them as escaped identifiers.
def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# NETLIST
try:
    with open(args.netlist) as handle:
        netlist = handle.read()
except OSError as error:
    fail(str(error))
modules = re.findall(r"^\s*module\s+(\S+)", netlist, re.M)
if modules != [args.top]:
    fail(f"{args.netlist} should hold the flat module {args.top} alone, found {modules}")
width = re.search(r"^\s*output\s+\[(\d+):0\]\s*scan_out\s*;", netlist, re.M)
if not width or int(width.group(1)) + 1 != len(chains):
    fail(f"{args.netlist} has no scan_out port of {len(chains)} bits")
instance_line = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\((\s*\);)?", re.M)
instances = {}
unconnected = set()
for match in instance_line.finditer(netlist):
    if match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    instances[match.group(2).strip()] = match.group(1)
    if match.group(3):
        unconnected.add(match.group(1))
masters = set(instances.values())
for chain, members in enumerate(chains):
    for position, name in enumerate(members):
        if verilog_name(name).strip() not in instances:
            fail(f"chain {chain} position {position}: {name} is not in the netlist")

# MACRO MODELS
macro_files = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
macros = set()
for path in macro_files:
    with open(path) as handle:
        macros.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

# CELL MODELS FROM LIBERTY
# Functions are the same at every corner, so the typical files are read. The threshold flavour is the suffix of the
# cell name.
platform = os.environ.get("FLOW_HOME")
if not platform:
    fail("FLOW_HOME is not set")
flavours = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
wanted = {master for master in masters if master not in macros}
liberty_files = []
for suffix in sorted({master.rsplit("_", 1)[-1] for master in wanted if "_ASAP7_75t_" in master}):
    if suffix not in flavours:
        fail(f"no Liberty flavour for cells ending in _{suffix}")
    found = [path for path in glob.glob(os.path.join(platform, "platforms", "asap7", "lib", "NLDM",
                                                     f"asap7sc7p5t_*_{flavours[suffix]}_TT_nldm_*.lib*"))
             if "FAKE" not in path]
    if not found:
        fail(f"no typical Liberty for {flavours[suffix]} under {platform}")
    liberty_files += sorted(found)


def read_liberty(paths, names):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
                if opened:
                    group, label = opened.group(1), opened.group(2).strip().strip('"')
                    if group == "cell" and len(stack) == 1 and label in names:
                        cells[label] = {"pins": {}, "attributes": {}, "groups": set()}
                    elif len(stack) == 2 and stack[1][0] == "cell" and stack[1][1] in cells:
                        cells[stack[1][1]]["groups"].add(group)
                    stack.append((group, label))
                elif len(stack) >= 2 and stack[1][0] == "cell" and stack[1][1] in cells:
                    attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;?\s*$", text)
                    if attribute:
                        cell = cells[stack[1][1]]
                        key, value = attribute.group(1), attribute.group(2).strip('"')
                        if len(stack) == 2:
                            cell["attributes"][key] = value
                        elif len(stack) == 3 and stack[2][0] == "pin":
                            cell["pins"].setdefault(stack[2][1], {})[key] = value
                        elif len(stack) == 3 and stack[2][0] in ("ff", "latch"):
                            cell[stack[2][0]] = dict(cell.get(stack[2][0], {"variables": stack[2][1]}), **{key: value})
                for _ in range(text.count("}")):
                    if stack:
                        stack.pop()
    return cells


# Liberty functions use ! and ' for not, * & or a space for and, + | for or, and ^ for exclusive or.
def expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(~{factor()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            result = token
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def product():
        result = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {factor()}"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"{result} ^ {product()}"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {exclusive()}"
        return result

    result = either()
    if position != len(tokens):
        raise ValueError(text)
    return result


def cell_model(name, cell):
    pins = {pin: values for pin, values in cell["pins"].items() if values.get("direction") in ("input", "output")}
    body = [f"  {values['direction']} {pin};" for pin, values in pins.items()]
    gating = cell["attributes"].get("clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"clock gate style {gating}")
        role = {key: pin for pin, values in pins.items() for key in values if key.startswith("clock_gate_")}
        enable = " | ".join(role[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in role)
        clock = role["clock_gate_clock_pin"]
        body += ["  reg IQ;", f"  always @(*) if (!{clock}) IQ = {enable};",
                 f"  assign {role['clock_gate_out_pin']} = {clock} & IQ;"]
        return f"module {name} ({', '.join(pins)});\n" + "\n".join(body) + "\nendmodule\n"
    if cell["groups"] & {"statetable", "bus", "bundle"}:
        raise ValueError("state table or bus pins")
    if "ff" in cell:
        ff = cell["ff"]
        state, complement = [variable.strip() for variable in ff["variables"].split(",")]
        clock = expression(ff["clocked_on"])
        events = [f"posedge {clock}" if re.fullmatch(r"\w+", clock) else "posedge clocked_on"]
        body += [f"  reg {state};", f"  wire {complement} = ~{state};"]
        if not re.fullmatch(r"\w+", clock):
            body.append(f"  wire clocked_on = {clock};")
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in ff:
                body.append(f"  wire {key} = {expression(ff[key])};")
                events.append(f"posedge {key}")
                branches.append((key, value))
        both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state, "T": f"~{state}"}[ff.get("clear_preset_var1", "X")]
        statement = f"{state} <= {expression(ff['next_state'])};"
        for key, value in reversed(branches):
            statement = f"if ({key}) {state} <= {value}; else {statement}"
        if len(branches) == 2:
            statement = f"if (clear && preset) {state} <= {both}; else {statement}"
        body.append(f"  always @({' or '.join(events)}) {statement}")
    elif "latch" in cell:
        latch = cell["latch"]
        state, complement = [variable.strip() for variable in latch["variables"].split(",")]
        body += [f"  reg {state};", f"  wire {complement} = ~{state};",
                 f"  always @(*) if ({expression(latch['enable'])}) {state} = {expression(latch['data_in'])};"]
    for pin, values in pins.items():
        if values["direction"] == "output":
            if "function" not in values:
                raise ValueError(f"output {pin} has no function")
            body.append(f"  assign {pin} = {expression(values['function'])};")
    return f"module {name} ({', '.join(pins)});\n" + "\n".join(body) + "\nendmodule\n"


os.makedirs(args.out, exist_ok=True)
start = time.time()
library = read_liberty(liberty_files, wanted)
models = []
for master in sorted(wanted):
    if master in library:
        try:
            models.append(cell_model(master, library[master]))
        except (ValueError, KeyError) as error:
            fail(f"cannot model {master} from Liberty ({error})")
    elif master in unconnected and not re.search(rf"^\s*{master}\s+\S+\s*\(\s*\.", netlist, re.M):
        models.append(f"module {master} ();\nendmodule\n")
    else:
        fail(f"no model for {master}")
cells_file = os.path.join(args.out, "cells.v")
with open(cells_file, "w") as handle:
    handle.write("// Written by scripts/scan_flush.py from the kit's Liberty.\n")
    handle.write("".join(models))
print(f"models: {len(wanted)} cells from {len(liberty_files)} Liberty files and {len(macros)} macros "
      f"in {time.time() - start:.0f} s")

# PATTERNS
# Each chain gets the 0011 sequence, in a phase of its own, long enough to fill the longest chain, then a run of zeros
# with a single one at a cycle of its own, then random bits. The one fixes the chain length and tells the chains
# apart. The random bits are what the flops hold at the end, so that a flop out of list order shows.
longest = max(len(members) for members in chains)
head = longest + 8
run = len(chains) + 8
cycles = head + run + longest + 8
tails = [[generator.getrandbits(1) for _ in range(cycles)] for generator in map(random.Random, range(len(chains)))]


def pattern_bit(chain, cycle):
    if cycle < head:
        return ((cycle + chain) >> 1) & 1
    if cycle < head + run:
        return int(cycle == head + 4 + chain)
    return tails[chain][cycle]


pattern_file = os.path.join(args.out, "patterns.mem")
with open(pattern_file, "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(pattern_bit(chain, cycle)) for chain in reversed(range(len(chains)))) + "\n")

# After the last edge the flop at position k holds the bit that entered k cycles before it, inverted k + 1 times.
peek_file = os.path.join(args.out, "scan_peek.svh")
with open(peek_file, "w") as handle:
    handle.write("// Written by scripts/scan_flush.py from the chain list.\n")
    for chain, members in enumerate(chains):
        handle.write(f'$fwrite(record, "P {chain} ");\n')
        for name in members:
            handle.write(f'$fwrite(record, "%b", dut.{verilog_name(name)}.QN);\n')
        handle.write("$fdisplay(record);\n")

# SIMULATION
record_file = os.path.join(args.out, "record.txt")
log_file = os.path.join(args.out, "simulation.log")
binary = os.path.join(args.out, "flush.vvp")
for path in (record_file, binary):
    if os.path.exists(path):
        os.remove(path)
compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb", f"-Pscan_flush_tb.CHAINS={len(chains)}",
                   f"-Pscan_flush_tb.CYCLES={cycles}", "-I", args.out, cells_file, *macro_files, args.netlist,
                   os.path.join(ROOT, "tb", "scan", "scan_flush_tb.sv")]
run_command = ["vvp", "-n", binary, f"+patterns={pattern_file}", f"+record={record_file}"]
start = time.time()
with open(log_file, "w") as log:
    for command in (compile_command, run_command):
        log.write(" ".join(command) + "\n")
        log.flush()
        started = time.time()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran over {args.timeout} s, see {log_file}")
        if status:
            fail(f"{command[0]} ended with status {status}, see {log_file}")
        log.write(f"{command[0]}: {time.time() - started:.0f} s\n")
seconds = time.time() - start

# RECORD
outputs = []
held = {}
finished = False
try:
    with open(record_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if finished:
                fail(f"{record_file} line {number} follows END")
            elif len(fields) == 2 and fields[0] == "O" and len(fields[1]) == len(chains) and not held:
                outputs.append(fields[1][::-1])
            elif len(fields) in (2, 3) and fields[0] == "P" and fields[1].isdigit():
                held[int(fields[1])] = fields[2] if len(fields) == 3 else ""
            elif fields == ["END"]:
                finished = True
            else:
                fail(f"{record_file} line {number} does not parse: {line.rstrip()[:80]}")
except OSError as error:
    fail(str(error))
if not finished or len(outputs) != cycles or sorted(held) != list(range(len(chains))):
    fail(f"{record_file} is incomplete: {len(outputs)} of {cycles} cycles and {len(held)} of {len(chains)} chains")

# CHECKS
# scan_out shows, before the edge of cycle t, the bit shifted in at cycle t - length, inverted once a stage.
failures = 0
for chain, members in enumerate(chains):
    length = len(members)
    seen = "".join(outputs[cycle][chain] for cycle in range(cycles))

    def expected(delay, cycle):
        return str(pattern_bit(chain, cycle - delay) ^ (delay & 1))

    wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != expected(length, cycle)]
    unknown = sum(seen[cycle] not in "01" for cycle in range(length, cycles))
    delays = [delay for delay in range(1, cycles - 16)
              if all(seen[cycle] == expected(delay, cycle) for cycle in range(delay, cycles))]
    final = [str(pattern_bit(chain, cycles - 1 - position) ^ ((position + 1) & 1)) for position in range(length)]
    misplaced = [position for position in range(length) if held[chain][position:position + 1] != final[position]]
    if wrong:
        failures += 1
        found = f"comes out after {delays[0]} cycles" if delays else "matches no length"
        print(f"chain {chain:2d}: FAIL, {len(wrong)} of {cycles - length} bits wrong from cycle {wrong[0]}, "
              f"{unknown} X, {found} against {length} in the list")
    elif misplaced:
        failures += 1
        print(f"chain {chain:2d}: FAIL, length {length} passes, but {len(misplaced)} flops hold the wrong value, "
              f"first at position {misplaced[0]} ({members[misplaced[0]]}), so the order differs from the list")
    else:
        print(f"chain {chain:2d}: pass, length {length}, {cycles - length} bits out intact, every flop in list order")

flops = sum(len(members) for members in chains)
verdict = "PASS" if failures == 0 else "FAIL"
print(f"scan flush: {verdict}, {len(chains) - failures} of {len(chains)} chains intact, {flops} flops, "
      f"{cycles} shift cycles, Icarus {seconds:.0f} s")
sys.exit(1 if failures else 0)
