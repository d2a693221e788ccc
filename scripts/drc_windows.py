"""Lists the windows that sign-off's drc check judged in one or more runs, and their markers.

Usage: $PYTHON_EXE scripts/drc_windows.py FOLDER [FOLDER ...]
Each FOLDER is the --out folder of a signoff run that included drc (for example build/signoff/drc-seed1).
For each run it prints the drc check's status, its figures and notes, and each window: its place in the grid of
windows, its box, and the number of markers the deck left in it. The window layouts carry the die's boundary and
every shape that touches the window whole, so a window is placed where most of its small shapes (under 1 um on
each side) have their centres, on a grid of round(width / 10 um) by round(height / 10 um) equal tiles, whose count
must equal the run's count of the die's windows. The share of small shapes in the chosen tile is printed.
The run's drc_violations figure counts the markers that sign-off judges; the rest lie in rules that it does not
judge, and this script does not tell the two apart. Exit 1 when a report, a window or its marker file is missing or
cannot be read, when the number of windows differs from the one that the run's note gives, or when a window's
chosen tile holds less than half of its small shapes.
"""
import glob
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("drc_windows: the klayout module is missing; run with $PYTHON_EXE")

WINDOW_UM = 10.0


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


def window_place(path, pitch):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    counts = {}
    small = 0
    for layer in layout.layer_indexes():
        shapes = tops[0].begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < 1.0 and box.height() < 1.0:
                place = (int(box.center().x // pitch[0]), int(box.center().y // pitch[1]))
                counts[place] = counts.get(place, 0) + 1
                small += 1
            shapes.next()
    if not small:
        fail(f"{path} has no small shapes to place it by")
    place = max(counts, key=lambda key: (counts[key], key))
    share = counts[place] / small
    if share < 0.5:
        fail(f"{path}: the most likely tile {place} holds only {share:.0%} of its small shapes")
    return place, share, tops[0].dbbox()


def markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path} cannot be read: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    return len(items.findall("item"))


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{report_path} cannot be read: {error}")
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{report_path} has no drc check")
    noted = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            noted = (int(match.group(1)), int(match.group(2)))
    if noted is None:
        fail(f"{report_path}: no note gives the number of windows")
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    paths.sort(key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if len(paths) != noted[0]:
        fail(f"{folder}: {len(paths)} window layouts against {noted[0]} in the note")
    windows = []
    grid = None
    for path in paths:
        if grid is None:
            layout = kdb.Layout()
            layout.read(path)
            die = layout.top_cells()[0].dbbox()
            grid = (round(die.width() / WINDOW_UM), round(die.height() / WINDOW_UM), die)
            if grid[0] * grid[1] != noted[1]:
                fail(f"{folder}: a grid of {grid[0]} x {grid[1]} tiles does not give the {noted[1]} windows of the note")
        pitch = (grid[2].width() / grid[0], grid[2].height() / grid[1])
        place, share, _ = window_place(path, pitch)
        box = kdb.DBox(place[0] * pitch[0], place[1] * pitch[1], (place[0] + 1) * pitch[0], (place[1] + 1) * pitch[1])
        lyrdb = path[: -len(".gds")] + ".lyrdb"
        if not os.path.exists(lyrdb):
            fail(f"{lyrdb} is missing")
        windows.append((place, box, markers(lyrdb), os.path.basename(path), share))
    return report, drc, noted, windows


def main():
    folders = sys.argv[1:]
    if not folders:
        fail("name at least one signoff output folder")
    seen = {}
    total = None
    for folder in folders:
        report, drc, noted, windows = read_run(folder)
        total = noted[1] if total is None else total
        if noted[1] != total:
            fail(f"{folder}: the die has {noted[1]} windows here and {total} in an earlier folder")
        figures = ", ".join(f"{name} {value['value']}" for name, value in sorted(drc.get("figures", {}).items()))
        print(f"== {folder}: drc {drc['status']}, {noted[0]} of {noted[1]} windows, {figures}")
        print(f"   verdict: {report.get('verdict', '')}")
        for note in drc.get("notes", []):
            print(f"   note: {note}")
        for place, box, count, name, share in sorted(windows):
            print(f"   window ({place[0]:2d},{place[1]:2d}) x {box.left:7.2f} to {box.right:7.2f}, "
                  f"y {box.bottom:7.2f} to {box.top:7.2f}: {count:5d} markers ({name}, {share:.0%} of its small shapes)")
            seen.setdefault(place, []).append(folder)
    print(f"== {len(seen)} distinct windows of {total} judged in {len(folders)} runs; "
          f"{sum(1 for runs in seen.values() if len(runs) > 1)} of them in more than one run")


if __name__ == "__main__":
    main()
