import argparse
import collections
import glob
import os
import re
import sys

parser = argparse.ArgumentParser(description="Checks a placed DEF and the flow settings against the floorplan and scan targets.")
parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
parser.add_argument("--settings", default="flow/config.mk", help="flow settings")
parser.add_argument("--synth", default="build/flow/synth.v", help="synthesized netlist, for the planned utilization")
args = parser.parse_args()

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"check_floorplan: {error}")


# SETTINGS
settings = {}
for line in read(args.settings).splitlines():
    match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
for key in ["CORE_WIDTH", "CORE_HEIGHT", "MACRO_HALO", "CONFIG_BLOCKAGE", "SAMPLE_PIN_RANGE", "RESULT_PIN_RANGE", "LANE_TILES",
            "SCAN_CHAINS_CORE", "SCAN_CHAINS_HCLK", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]:
    if key not in settings:
        sys.exit(f"check_floorplan: {args.settings} has no {key}")
halo = float(settings["MACRO_HALO"])

# KIT VIEWS
lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
lef_files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(lef_dir, "fake*.lef"))
if not lef_files:
    sys.exit(f"check_floorplan: no kit LEF under {lef_dir}")
sizes = {}
for path in lef_files:
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read(path), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

# LAYOUT
text = read(args.def_file)
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) / scale for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


rows = []
for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5)), int(match.group(6))
    rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + 0.27))
if not rows:
    sys.exit("check_floorplan: the DEF has no rows")
core = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows)]
core_area = (core[2] - core[0]) * (core[3] - core[1])

components = []
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
    location = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
    if location:
        components.append((match.group(1), match.group(2), int(location.group(2)) / scale, int(location.group(3)) / scale, location.group(4)))
unknown = sorted({master for _, master, *_ in components if master not in sizes})
if unknown:
    sys.exit(f"check_floorplan: no LEF size for {unknown[:5]}")

blockages = []
for match in re.finditer(r"- PLACEMENT(.*?);", section("BLOCKAGES"), re.S):
    for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
        blockages.append([int(value) / scale for value in rect.groups()])

pins = {}
for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.M | re.S):
    location = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
    if location:
        pins[match.group(1).replace("\\", "")] = (int(location.group(1)) / scale, int(location.group(2)) / scale)
if not pins:
    sys.exit("check_floorplan: the DEF has no placed pins")

# UTILIZATION
macro_masters = {"fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256"}
macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in components if master in macro_masters)
placed_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in components
                  if master not in macro_masters and not master.startswith("TAPCELL"))
synth_cells = collections.Counter(re.findall(r"^\s*(\w+_ASAP7_75t_\w+) ", read(args.synth), re.M))
if not synth_cells:
    sys.exit(f"check_floorplan: no kit cells in {args.synth}")
synth_area = sum(count * sizes[master][0] * sizes[master][1] for master, count in synth_cells.items() if master in sizes)
planned = 100.0 * (synth_area + macro_area) / core_area
placed = 100.0 * (placed_area + macro_area) / core_area
print(f"utilization: {planned:.1f}% planned from the synthesized netlist, {placed:.1f}% placed "
      f"(core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {(core[2] - core[0]) / (core[3] - core[1]):.3f})")
# The outline is the one fixed at the freeze, sized from 56% of that netlist. The netlist's share of it is held by
# scripts/utilization.py.
if abs(core[2] - core[0] - float(settings["CORE_WIDTH"])) > 0.01 or abs(core[3] - core[1] - float(settings["CORE_HEIGHT"])) > 0.01:
    miss(f"core is not the frozen {settings['CORE_WIDTH']} x {settings['CORE_HEIGHT']} um")
if abs((core[2] - core[0]) / (core[3] - core[1]) - 1.3) > 0.02:
    miss("core is not 1.3 times as wide as tall")

# MACROS
macros = {}
for name, master, x, y, orient in components:
    if master in macro_masters:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            miss(f"{name} is rotated ({orient})")
        macros.setdefault(master, []).append((name, x, y, x + width, y + height, orient))
expected = {"fakeram_256x128": int(settings["LANE_TILES"]), "fakeram_256x64": int(settings["LANE_TILES"]),
            "fakeregfile_128x64": 1, "fakeram7_64x256": 1}
for master, count in expected.items():
    if len(macros.get(master, [])) != count:
        sys.exit(f"check_floorplan: {len(macros.get(master, []))} instances of {master}, expected {count}")
    macros[master].sort(key=lambda entry: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", entry[0])])


def near(a, b):
    return abs(a - b) < 0.06


tile = (core[2] - core[0]) / int(settings["LANE_TILES"])
for lane, (twiddle, sample) in enumerate(zip(macros["fakeram_256x64"], macros["fakeram_256x128"])):
    tile_x = core[0] + lane * tile
    if twiddle[5] != "FN" or sample[5] != "N":
        miss(f"lane {lane}: twiddle {twiddle[5]} and sample {sample[5]}, expected FN (MY) and N (R0)")
    if not (near(twiddle[1], tile_x) and near(twiddle[4], core[3])):
        miss(f"lane {lane}: twiddle table not at the tile's west edge, flush north")
    if not (near(sample[3], tile_x + tile) and near(sample[4], core[3])):
        miss(f"lane {lane}: sample bank not at the tile's east edge, flush north")
    channel = sample[1] - twiddle[3]
    print(f"lane {lane}: channel {channel:.2f} um between {twiddle[0]} and {sample[0]}")
    if channel < 14.0:
        miss(f"lane {lane}: channel of {channel:.2f} um is under 14 um")
    if lane in (0, 1) and sample[3] > (core[0] + core[2]) / 2 + 0.06 or lane in (2, 3) and sample[1] < (core[0] + core[2]) / 2 - 0.06:
        miss(f"lane {lane}: sample bank in the wrong half")
config = macros["fakeram7_64x256"][0]
if config[5] != "FN" or not (near(config[1], core[0]) and near(config[2], core[1])):
    miss("configuration memory is not MY in the south-west corner")
survivor = macros["fakeregfile_128x64"][0]
if survivor[5] != "N" or not near(survivor[2], core[1]) or abs((survivor[1] + survivor[3]) / 2 - (core[0] + core[2]) / 2) > 1.0:
    miss("survivor memory is not R0, flush south and centered")

# KEEP-OUTS
# Pins of every macro face west at R0 and east at MY. The halo covers the pin side and a south side off the core edge.


def covered(x0, y0, x1, y1):
    return any(b[0] <= x0 + 1e-3 and b[1] <= y0 + 1e-3 and b[2] >= x1 - 1e-3 and b[3] >= y1 - 1e-3 for b in blockages)


def row_inside(x0, y0, x1, y1):
    return any(r[0] < x1 - 1e-3 and r[2] > x0 + 1e-3 and r[1] < y1 - 1e-3 and r[3] > y0 + 1e-3 for r in rows)


for master, entries in macros.items():
    for name, x0, y0, x1, y1, orient in entries:
        strips = [(x1, y0, x1 + halo, y1) if orient == "FN" else (x0 - halo, y0, x0, y1)]
        if not near(y0, core[1]):
            strips.append((x0, y0 - halo, x1, y0))
        for strip in strips:
            if not covered(*strip):
                miss(f"{name}: no halo blockage over {[round(v, 2) for v in strip]}")
            if row_inside(*strip):
                miss(f"{name}: a row reaches into the halo {[round(v, 2) for v in strip]}")
config_block = (config[3], config[2], config[3] + float(settings["CONFIG_BLOCKAGE"]), config[4])
if not covered(*config_block):
    miss(f"no {settings['CONFIG_BLOCKAGE']} um blockage along the configuration memory's pin edge")

# PINS


def edge(x, y):
    distances = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(distances, key=distances.get)


def group(pattern):
    return {name: place for name, place in pins.items() if re.fullmatch(pattern, name)}


sample_low, sample_high = map(float, settings["SAMPLE_PIN_RANGE"].split())
result_low, result_high = map(float, settings["RESULT_PIN_RANGE"].split())
sample_pins = group(r"s_in_.*")
result_pins = group(r"r_out_.*")
bus_pins = group(r"(hsel|haddr.*|htrans.*|hwrite|hsize.*|hwdata.*|hready|hrdata.*|hreadyout|hresp|irq)")
clock_pins = group(r"(core_clk|core_rst_n|hclk|hresetn)")
scan_pins = group(r"(scan_en|test_mode|scan_in.*|scan_out.*)")
if len(sample_pins) != 66 or len(result_pins) != 67 or len(bus_pins) != 88 or len(clock_pins) != 4 or len(scan_pins) != 36:
    miss(f"port counts {len(sample_pins)}, {len(result_pins)}, {len(bus_pins)}, {len(clock_pins)}, {len(scan_pins)} "
         f"differ from 66, 67, 88, 4, 36")
for name, (x, y) in sample_pins.items():
    if edge(x, y) != "west" or not sample_low <= y <= sample_high:
        miss(f"{name} at ({x:.2f}, {y:.2f}) is not on the west edge within y {sample_low} to {sample_high}")
for name, (x, y) in result_pins.items():
    if edge(x, y) != "east" or not result_low <= y <= result_high:
        miss(f"{name} at ({x:.2f}, {y:.2f}) is not on the east edge within y {result_low} to {result_high}")
south_start = config_block[2]
for name, (x, y) in {**bus_pins, **clock_pins, **scan_pins}.items():
    if edge(x, y) != "south" or x < south_start:
        miss(f"{name} at ({x:.2f}, {y:.2f}) is not on the south edge east of x = {south_start:.2f}")
    if survivor[1] - halo <= x <= survivor[3] + halo:
        miss(f"{name} at x = {x:.2f} lies under the survivor memory")
for name, (x, y) in pins.items():
    if edge(x, y) == "south" and config[1] <= x <= config[3]:
        miss(f"{name} lies in the configuration memory's x range")
if bus_pins and clock_pins and scan_pins:
    if not max(x for x, _ in bus_pins.values()) < min(x for x, _ in clock_pins.values()) <= max(x for x, _ in clock_pins.values()) < min(x for x, _ in scan_pins.values()):
        miss("south edge order is not bus and irq, then clocks and resets, then scan")
    if min(x for x, _ in scan_pins.values()) < (die[0] + die[2]) / 2:
        miss("scan pins reach into the west half")

# SCAN
core_chains, bus_chains = int(settings["SCAN_CHAINS_CORE"]), int(settings["SCAN_CHAINS_HCLK"])
if (core_chains, bus_chains) != (16, 1):
    miss(f"scan chain setting {core_chains} + {bus_chains}, expected 16 on core_clk and 1 on hclk")
if len(group(r"scan_in\[\d+\]")) != core_chains + bus_chains or len(group(r"scan_out\[\d+\]")) != core_chains + bus_chains:
    miss("scan ports do not match the chain count")
scan_flops = [name for name, master, *_ in components if master.startswith("SDFH")]
nets = section("NETS")
# Nets by their driver and their loads.
drivers, sinks = {}, {}
for match in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
        sinks.setdefault(match.group(1), []).append((inst, pin))
        if inst == "PIN" or pin in ("Y", "QN", "GCLK", "Q"):
            drivers.setdefault(match.group(1), (inst, pin))
net_of = {(inst, pin): net for net, members in sinks.items() for inst, pin in members}
master_of = {name: master for name, master, *_ in components}


# Hold and repair buffers may stand between one flop's QN and the next flop's SI, and after a scan input port.
def next_flop(net):
    frontier = [net]
    for _ in range(64):
        following = []
        for current in frontier:
            for inst, pin in sinks.get(current, []):
                if pin == "SI":
                    return inst
                if pin == "A" and master_of.get(inst, "").startswith(("BUF", "HB")):
                    following.append(net_of.get((inst, "Y")))
        frontier = [current for current in following if current is not None]
        if not frontier:
            return None
    return None


stitched = next_flop(net_of.get(("PIN", "scan_in[0]"))) is not None
if not stitched:
    print(f"scan: {len(scan_flops)} scan flops, chains not stitched yet, so clock mixing is not judged")
else:
    # Each stitched chain must keep to one clock: every flop's CLK net traces back to one clock port.
    def clock_root(net):
        for _ in range(64):
            inst, pin = drivers.get(net, ("?", "?"))
            if inst == "PIN":
                return pin
            net = net_of.get((inst, "CLK"), net_of.get((inst, "A")))
            if net is None:
                return None
        return None

    chained = 0
    for chain in range(core_chains + bus_chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        roots, length = set(), 0
        while net is not None and length < 100000:
            flop = next_flop(net)
            if flop is None:
                break
            roots.add(clock_root(net_of.get((flop, "CLK"))))
            net = net_of.get((flop, "QN"))
            length += 1
        print(f"scan chain {chain}: {length} flops, clocks {sorted(map(str, roots))}")
        if len(roots) != 1:
            miss(f"scan chain {chain} mixes clocks {sorted(map(str, roots))}")
        chained += length
    if chained != len(scan_flops):
        miss(f"the chains hold {chained} of {len(scan_flops)} scan flops")

# ROUTING LAYERS
if (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) != ("M2", "M7"):
    miss(f"signal layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, expected M2 to M7")

print(f"check_floorplan: {len(misses)} misses")
sys.exit(1 if misses else 0)
