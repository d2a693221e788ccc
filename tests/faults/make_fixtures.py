import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from kit_views import failing, kit_views

parser = argparse.ArgumentParser(description="Writes the small placed block that the slot, utilization and SLVT faults start from.")
parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
parser.add_argument("--target", type=float, default=56.0, help="utilization of the netlist in percent")
args = parser.parse_args()
masters, _ = kit_views(failing("make_fixtures"))

DBU = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
MARGIN = 2160
MACRO = "fakeregfile_128x64"
LANES = 2
FLOPS = 16
LANE_LOGIC = ["FAx1", "FAx1", "FAx1", "FAx1", "XOR2xp5", "XOR2xp5", "NAND2xp5", "NAND2xp5"]
TOP_LOGIC = [("INVx1", "L"), ("INVx1", "L"), ("BUFx2", "L"), ("AND2x2", "L"), ("NAND2xp5", "SL"), ("NAND2xp5", "SL")]


def cell(name, flavour):
    return f"{name}_ASAP7_75t_{flavour}"


# NETLIST CONTENT
# The lane logic is SLVT and the flops and top-level cells LVT, which puts the share just under the 35% limit.
lane_cells = [(f"m1_a[0][{bit}]$_DFF_P_", cell("DFFHQNx1", "L")) for bit in range(FLOPS)]
lane_cells += [(f"_{index:03d}_", cell(name, "SL")) for index, name in enumerate(LANE_LOGIC)]
top_cells = [(f"_{index + 100:03d}_", cell(name, flavour)) for index, (name, flavour) in enumerate(TOP_LOGIC)]
lane_area = sum(masters[master][0] for _, master in lane_cells)
netlist_area = LANES * lane_area + sum(masters[master][0] for _, master in top_cells) + masters[MACRO][0]

# CORE
# Rows cover the macro's height, and the row length is chosen to bring the netlist closest to the target.
macro_width, macro_height = 8360, 33600
rows = -(-macro_height // ROW_HEIGHT) + 1
core_height = rows * ROW_HEIGHT / DBU
sites = round(100.0 * netlist_area / args.target / core_height / (SITE_WIDTH / DBU))
core_width = sites * SITE_WIDTH
die = (core_width + 2 * MARGIN, rows * ROW_HEIGHT + 2 * MARGIN)

# PLACEMENT
# Flops stand in two slotted columns east of the macro, a few sites off their slots as after legalization.
components = [("u_survivor/u_ram", MACRO, MARGIN, MARGIN, "FIXED")]
slots = []
column_x = [MARGIN + macro_width + 1080, MARGIN + macro_width + 4320]


def place(name, master, x, row):
    components.append((name, master, x, MARGIN + row * ROW_HEIGHT, "PLACED"))


for lane in range(LANES):
    for index, (name, master) in enumerate(lane_cells):
        full = f"gen_lane\\[{lane}\\].u_lane/" + name.replace("[", "\\[").replace("]", "\\]")
        if index < FLOPS:
            slots.append((full, column_x[lane], MARGIN + (index + 4) * ROW_HEIGHT))
            place(full, master.replace("DFFHQNx1", "SDFHx1"), column_x[lane] + (index % 3) * SITE_WIDTH, index + 4)
        else:
            place(full, master, column_x[lane] + 1620, 4 + 2 * (index - FLOPS))
for index, (name, master) in enumerate(top_cells):
    place(name, master, column_x[0], 22 + 2 * index)
for index in range(4):
    place(f"FILLER_{index}", cell("FILLERxp5", "L"), MARGIN + macro_width + 540, index)
    place(f"DECAP_{index}", cell("DECAPx1", "L"), column_x[1], 22 + index)
for row in range(rows):
    place(f"TAP_{row}", cell("TAPCELL", "L"), MARGIN + core_width - 108, row)

# DEF
with open(os.path.join(args.out, "placed.def"), "w") as handle:
    handle.write("# Written by tests/faults/make_fixtures.py, with slots.txt and synth.v.\n")
    handle.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN bcp ;\n')
    handle.write(f"UNITS DISTANCE MICRONS {DBU} ;\nDIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;\n")
    for row in range(rows):
        handle.write(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + row * ROW_HEIGHT} {'FS' if row % 2 else 'N'} "
                     f"DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;\n")
    handle.write(f"COMPONENTS {len(components)} ;\n")
    for name, master, x, y, status in components:
        orient = "FS" if (y - MARGIN) // ROW_HEIGHT % 2 else "N"
        handle.write(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n")
    handle.write("END COMPONENTS\nEND DESIGN\n")

# SLOT FILE
with open(os.path.join(args.out, "slots.txt"), "w") as handle:
    for name, x, y in slots:
        handle.write(f"{name} {x / DBU:.3f} {y / DBU:.3f} lane\n")

# SYNTHESIZED NETLIST
# Only the cell lists are read, but every cell has an output net of its own.
with open(os.path.join(args.out, "synth.v"), "w") as handle:
    handle.write("// Written by tests/faults/make_fixtures.py, with placed.def and slots.txt.\n")
    handle.write(f"module bcp_lane (clk, a, y);\n  input clk;\n  input a;\n  output y;\n"
                 f"  wire [{FLOPS - 1}:0] q;\n  wire [{len(LANE_LOGIC) - 1}:0] t;\n")
    for index, (name, master) in enumerate(lane_cells):
        if index < FLOPS:
            pins = f".CLK(clk), .D(a), .QN(q[{index}])"
        else:
            logic = index - FLOPS
            inputs = f".A(q[{2 * logic}]), .B(q[{2 * logic + 1}])"
            pins = f"{inputs}, .CI(a), .CON(t[{logic}]), .SN()" if master.startswith("FAx1") else f"{inputs}, .Y(t[{logic}])"
        handle.write(f"  {master} \\{name}  ({pins});\n")
    handle.write(f"  assign y = t[{len(LANE_LOGIC) - 1}];\nendmodule\n\n")
    handle.write(f"module bcp (core_clk, s_in_data, r_out_data);\n  input core_clk;\n  input s_in_data;\n"
                 f"  output r_out_data;\n  wire [{LANES + len(top_cells) - 1}:0] u;\n")
    handle.write(f"  {MACRO} \\u_survivor.u_ram  (.clk(core_clk));\n")
    for lane in range(LANES):
        handle.write(f"  bcp_lane \\gen_lane[{lane}].u_lane  (.clk(core_clk), .a(s_in_data), .y(u[{lane}]));\n")
    for index, (name, master) in enumerate(top_cells):
        net = LANES + index
        inputs = f".A(u[{index}])" if master.startswith(("INV", "BUF")) else f".A(u[{net - 2}]), .B(u[{net - 1}])"
        handle.write(f"  {master} {name} ({inputs}, .Y(u[{net}]));\n")
    handle.write(f"  assign r_out_data = u[{LANES + len(top_cells) - 1}];\nendmodule\n")

print(f"core {core_width / DBU:.3f} x {core_height:.3f} um, {rows} rows, netlist {netlist_area:.3f} um2, "
      f"{100.0 * netlist_area / (core_width / DBU * core_height):.2f}%")
