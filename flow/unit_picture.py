import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

# UNITS
# The first matching prefix names a cell's unit. Cells that the flow adds keep the hierarchy of the pin they serve,
# so hold buffers count for their unit, while tree buffers, port buffers and top-level glue fall to the last group.
UNITS = [
    ("lane 0", ["gen_lane[0].u_lane/"], "#1f77b4"),
    ("lane 1", ["gen_lane[1].u_lane/"], "#17becf"),
    ("read crossbar", ["u_xbar_rd/"], "#ff7f0e"),
    ("write crossbar", ["u_xbar_wr/"], "#f5c16c"),
    ("address generators", ["u_agu/"], "#2ca02c"),
    ("path-metric file", ["u_pm_file/"], "#d62728"),
    ("traceback", ["u_traceback/"], "#ff9896"),
    ("bit-manipulation unit", ["u_bmu/"], "#9467bd"),
    ("configuration manager", ["u_cfg/"], "#8c564b"),
    ("AHB target", ["u_ahb/"], "#e377c2"),
    ("sample stream", ["u_stream_in/"], "#bcbd22"),
    ("result stream", ["u_stream_out/"], "#6b6b00"),
    ("SRAM wrappers", ["u_bank", "u_twiddle", "u_survivor/"], "#636363"),
    ("clocks, resets, ports", [""], "#c7c7c7"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--width", type=int, default=1800)
args = parser.parse_args()

# DESIGN
database = odb.dbDatabase.create()
odb.read_db(database, args.db)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("units")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

# CELLS BY UNIT
counts = [0] * len(UNITS)
unplaced = 0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    shape = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.isBlock():
        macros.append((inst.getName().replace("\\", ""), master.getName(), shape))
        continue
    if PHYSICAL.match(master.getName()):
        continue
    if not inst.isPlaced():
        unplaced += 1
        continue
    name = inst.getName().replace("\\", "")
    index = next(index for index, (_, prefixes, _) in enumerate(UNITS) if any(name.startswith(p) for p in prefixes))
    counts[index] += 1
    top.shapes(unit_layers[index]).insert(shape)

# A unit with no placed cell means that the hierarchy names changed, and the picture would mislead.
missing = [label for (label, _, _), count in zip(UNITS, counts) if count == 0]
if missing:
    sys.exit(f"unit_picture: no placed cell in {', '.join(missing)}")
if not macros:
    sys.exit("unit_picture: the database has no macro")

# LABELS
def label(string, x, y, size, rotated=False, align=kdb.HAlign.HAlignLeft):
    text = kdb.Text(string, kdb.Trans(kdb.Trans.R90 if rotated else kdb.Trans.R0, x, y))
    text.size = int(size * dbu)
    text.font = 2
    text.halign = align
    text.valign = kdb.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)


# MACROS
# Labels run along the longer side of each macro and shrink to fit it.
for name, master, shape in macros:
    top.shapes(macro_layer).insert(shape)
    rotated = shape.height() > shape.width()
    length = (shape.height() if rotated else shape.width()) / dbu
    depth = (shape.width() if rotated else shape.height()) / dbu
    lines = [name.removesuffix("/u_macro"), master]
    size = min(3.5, 0.9 * length / max(len(line) for line in lines), depth / (1.6 * len(lines)))
    x, y = shape.center().x, shape.center().y
    for row, line in enumerate(lines):
        offset = int((0.5 - row) * 1.4 * size * dbu)
        if rotated:
            label(line, x - offset, y, size, True, kdb.HAlign.HAlignCenter)
        else:
            label(line, x, y + offset, size, False, kdb.HAlign.HAlignCenter)

top.shapes(die_layer).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

# LEGEND
left = die.xMax() + int(8 * dbu)
swatch = int(5 * dbu)
pitch = int(8.5 * dbu)
right = left + int(150 * dbu)
y = die.yMax() - swatch
label(args.title, left, y, 4.0)
y -= pitch
for (name, prefixes, _), layer, count in zip(UNITS, unit_layers, counts):
    y -= pitch
    top.shapes(layer).insert(kdb.Box(left, y - swatch // 2, left + swatch, y + swatch // 2))
    path = ", ".join(prefix.rstrip("/") if prefix.endswith("/") else prefix + "*" for prefix in prefixes if prefix)
    label(f"{name} ({path})" if path else name, left + swatch + int(2 * dbu), y, 3.0)
    label(f"{count:,}", right, y, 3.0, align=kdb.HAlign.HAlignRight)
y -= pitch
top.shapes(macro_layer).insert(kdb.Box(left, y - swatch // 2, left + swatch, y + swatch // 2))
label("SRAM macros", left + swatch + int(2 * dbu), y, 3.0)
label(f"{len(macros)}", right, y, 3.0, align=kdb.HAlign.HAlignRight)
if unplaced:
    y -= pitch
    label("unplaced cells", left + swatch + int(2 * dbu), y, 3.0)
    label(f"{unplaced:,}", right, y, 3.0, align=kdb.HAlign.HAlignRight)

# DRAWING
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Text takes its own colour, so that the text layer can be white and hide the origin marks.
view.set_config("text-color", "#000000")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("units").cell_index(), index)
view.max_hier()


def add_layer(layer, colour, fill=None, width=1, hollow=False):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.frame_color = int(colour.lstrip("#"), 16)
    properties.fill_color = int((fill or colour).lstrip("#"), 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
for layer, (_, _, colour) in zip(unit_layers, UNITS):
    add_layer(layer, colour)
add_layer(die_layer, "#000000", width=2, hollow=True)
add_layer(macro_layer, "#000000", fill="#ececec", width=3)
add_layer(text_layer, "#ffffff", width=2)

area = kdb.Box(die.xMin(), min(die.yMin(), y - pitch), right, die.yMax()).enlarged(int(3 * dbu))
height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area.to_dtype(layout.dbu), False)
for (label, _, _), count in zip(UNITS, counts):
    print(f"{label}: {count} cells")
print(f"macros: {len(macros)}, unplaced cells: {unplaced}")
print(f"unit_picture: wrote {args.out}")
