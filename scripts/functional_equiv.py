import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description="Functional-mode equivalence of two flat netlists of bcp, with registers "
                                             "matched by instance name and the test pins held low.")
parser.add_argument("--gold", required=True, help="netlist (.v) or database (.odb), such as the scan stage")
parser.add_argument("--gate", required=True, help="netlist (.v) or database (.odb), such as the final netlist")
parser.add_argument("--setup", default=os.path.join(ROOT, "build", "flow", "setup.tcl"), help="setup.tcl of the flow")
parser.add_argument("--hold", nargs="+", default=["scan_en", "test_mode"], help="input ports held low")
parser.add_argument("--out", default=os.path.join(ROOT, "build", "functional_equiv"))
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
args = parser.parse_args()


def fail(message):
    sys.exit(f"functional equiv: FAIL, {message}")


def run(command, log):
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                                   cwd=ROOT).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} did not finish: {error}")


os.makedirs(args.out, exist_ok=True)

# LIBRARIES
try:
    with open(args.setup) as handle:
        setup = handle.read()
except OSError as error:
    fail(str(error))


def tcl_list(name):
    found = re.search(r"^set %s \{([^}]*)\}" % name, setup, re.M)
    if not found:
        fail(f"{args.setup} does not set {name}")
    return [os.path.join(ROOT, path) if not os.path.isabs(path) else path for path in found.group(1).split()]


cell_libs = tcl_list("libs_tt")
macro_libs = tcl_list("macro_libs")
for path in cell_libs + macro_libs:
    if not os.path.exists(path):
        fail(f"{path} is missing")


# Collects each cell's flip-flop group, pin directions and whether it is a clock gate or has a state table.
def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
                if opened:
                    group, label = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append((group, label))
                    if group == "cell" and len(stack) == 2:
                        cells[label] = {"ff": {}, "pins": {}, "opaque": False}
                    elif len(stack) == 3 and stack[1][0] == "cell" and group == "statetable":
                        cells[stack[1][1]]["opaque"] = True
                elif len(stack) >= 2 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?\s*$", text)
                    if attribute:
                        key, value = attribute.groups()
                        if len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell["opaque"] = True
                        elif len(stack) == 3 and stack[2][0] in ("pin", "bus") and key == "direction":
                            cell["pins"][stack[2][1]] = value.strip()
                        elif len(stack) == 3 and stack[2][0] == "ff":
                            cell["ff"][key] = value.strip()
                for _ in range(text.count("}")):
                    if stack:
                        stack.pop()
    return cells


cells = read_liberty(cell_libs)
macros = read_liberty(macro_libs)
for cell in macros.values():
    cell["opaque"] = True
cells.update(macros)

# NETLISTS
# A database is written out by OpenROAD first.
netlists = {}
for side, path in (("gold", args.gold), ("gate", args.gate)):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    if path.endswith(".odb"):
        target = os.path.join(args.out, f"{side}.v")
        script = os.path.join(args.out, f"{side}_write.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {os.path.abspath(target)}\n")
        if run(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit", script],
               os.path.join(args.out, f"{side}_write.log")) or not os.path.exists(target):
            fail(f"OpenROAD could not write the netlist of {path}")
        path = target
    with open(path) as handle:
        netlists[side] = handle.read()

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)


def port_name(prefix, name):
    return prefix + re.sub(r"\W", lambda match: "_%02x" % ord(match.group()), name.lstrip("\\").strip())


# Liberty uses ! for not, * for and and + for or in these cells.
def translate(function, pins):
    if not re.fullmatch(r"[\w\s!*+()]+", function):
        fail(f"the Liberty function {function} uses an operator that this script does not read")

    def pin(match):
        if match.group() not in pins:
            fail(f"the Liberty function {function} names {match.group()}, which is unconnected")
        return f"({pins[match.group()]} )"

    return re.sub(r"[A-Za-z_]\w*", pin, function).replace("!", "~").replace("*", "&").replace("+", "|")


def width(expression):
    if expression.startswith("{"):
        return len([part for part in expression[1:-1].split(",") if part.strip()])
    return 1


# Every flip-flop becomes a state input and outputs for its next state, clock and asynchronous controls, and every
# macro or clock gate becomes ports on its pins. The held pins become constants, and cells without pins go.
def prepare(text, module, hold):
    ports = {}
    assigns = []
    registers = set()

    def replace(match):
        master, name, body = match.groups()
        if master == "module" or master not in cells:
            return match.group(0)
        cell = cells[master]
        pins = {pin: expression.strip() for pin, expression in connection.findall(body) if expression.strip()}
        if cell["ff"]:
            outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
            if len(outputs) != 1 or outputs[0] not in pins:
                fail(f"{name.strip()} ({master}) has no single connected output")
            registers.add(name.strip())
            state = port_name("state_", name)
            ports[state] = ("input", 1)
            assigns.append(f" assign {pins.pop(outputs[0])} = {state} ;")
            for key in ("next_state", "clocked_on", "clear", "preset"):
                if key in cell["ff"]:
                    port = port_name(key + "_", name)
                    ports[port] = ("output", 1)
                    assigns.append(f" assign {port} = {translate(cell['ff'][key], pins)} ;")
            return ""
        if cell["opaque"]:
            for pin, expression in pins.items():
                port = port_name("pin_", name.strip() + "/" + pin)
                if cell["pins"].get(pin) == "output":
                    ports[port] = ("input", width(expression))
                    assigns.append(f" assign {expression} = {port} ;")
                else:
                    ports[port] = ("output", width(expression))
                    assigns.append(f" assign {port} = {expression} ;")
            return ""
        return match.group(0)

    text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\);\s*$", "", text, flags=re.M)
    text = instance.sub(replace, text)
    text, renamed = re.subn(r"^module \S+? ?\(", f"module {module} (", text, count=1, flags=re.M)
    if not renamed:
        fail("a netlist has no module")
    for pin in hold:
        text, found = re.subn(r"^(\s*)input %s;" % pin, r"\1input %s_held;\n\1wire %s = 1'b0;" % (pin, pin), text,
                              count=1, flags=re.M)
        if not found:
            fail(f"a netlist has no input {pin}")
        end = text.index(");")
        text = re.sub(r"\b%s\b" % pin, pin + "_held", text[:end]) + text[end:]
    names = sorted(ports)
    end = text.index(");")
    text = text[:end] + "".join(f",\n    {name}" for name in names) + text[end:]
    declarations = [f" {ports[name][0]} {'[%d:0] ' % (ports[name][1] - 1) if ports[name][1] > 1 else ''}{name};"
                    for name in names]
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(declarations + assigns) + "\n" + text[end:], registers


# PROOFS
# Held low, the two must agree. Left free, they must differ, or the proof would show nothing about the rewiring.
def prove(hold, label):
    registers = {}
    for side in ("gold", "gate"):
        text, registers[side] = prepare(netlists[side], side, hold)
        with open(os.path.join(args.out, f"{label}_{side}.v"), "w") as handle:
            handle.write(text)
    if registers["gold"] != registers["gate"]:
        only = sorted(registers["gold"] ^ registers["gate"])
        fail(f"the netlists hold different registers ({len(only)}, as {', '.join(only[:5])})")
    miter = os.path.join(args.out, f"{label}.aig")
    script = os.path.join(args.out, f"{label}.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(cell_libs)}\n"
                     f"read_verilog {args.out}/{label}_gold.v {args.out}/{label}_gate.v\n"
                     "hierarchy -check\n"
                     "flatten gold gate\n"
                     "miter -equiv -flatten gold gate miter\n"
                     "hierarchy -top miter\n"
                     "techmap\n"
                     "opt -fast\n"
                     "aigmap\n"
                     f"write_aiger {miter}\n")
    if run(["yosys", "-q", "-s", script], os.path.join(args.out, f"{label}_yosys.log")) or not os.path.exists(miter):
        fail(f"Yosys could not build the {label} miter, see {args.out}/{label}_yosys.log")
    log = os.path.join(args.out, f"{label}_abc.log")
    run(["yosys-abc", "-c", f"read_aiger {miter}; print_stats; iprove"], log)
    with open(log) as handle:
        verdict = re.search(r"^(UNSATISFIABLE|SATISFIABLE)", handle.read(), re.M)
    if not verdict:
        fail(f"ABC gave no verdict on the {label} miter, see {log}")
    return verdict.group(1) == "UNSATISFIABLE", len(registers["gold"])


held, count = prove(args.hold, "held")
if not held:
    fail(f"the netlists differ with {' and '.join(args.hold)} low ({args.out}/held_abc.log)")
free, _ = prove([], "free")
if free:
    fail(f"the netlists also agree with {' and '.join(args.hold)} free, so the proof shows nothing about the scan "
         "wiring")
print(f"functional equiv: PASS, {count} registers and every output agree with {' and '.join(args.hold)} low, "
      f"and differ with them free")
