"""Lists the windows that sign-off's drc check judged in one or more runs, and their markers.

Usage: $PYTHON_EXE scripts/drc_windows.py FOLDER [FOLDER ...]
Each FOLDER is the --out folder of a signoff run that included drc (for example build/signoff/drc-seed1).
For each run it prints the drc check's status, its figures and notes, and each window: its place in the grid of
windows, its box, and the number of markers the deck left in it. The windows are taken as a grid of
round(width / 10 um) by round(height / 10 um) equal tiles, whose count must equal the run's count of the die's
windows. A window's layout carries the die's boundary, shapes cut to the window with a margin of about 0.6 um, and
some that run further; it is placed on the tile that, widened by 0.7 um, holds the centres of the most small shapes
(under 1 um on each side), and their share is printed.
The run's drc_violations figure counts the markers that sign-off judges; the rest lie in rules that it does not
judge, and this script does not tell the two apart. Exit 1 when a report, a window or its marker file is missing or
cannot be read, when the number of windows differs from the one that the run's note gives, or when a window cannot
be placed (its best tile holds under 90% of its small shapes, or two tiles tie).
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
HALO_UM = 0.7
SMALL_UM = 1.0
MIN_SHARE = 0.9


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


def window_place(path, pitch):
    """The tile that, widened by HALO_UM, holds the centres of the most small shapes; their share is returned."""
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
            shapes.next()
            if box.width() >= SMALL_UM or box.height() >= SMALL_UM:
                continue
            small += 1
            x, y = box.center().x, box.center().y
            for column in {int((x - HALO_UM) // pitch[0]), int((x + HALO_UM) // pitch[0])}:
                for row in {int((y - HALO_UM) // pitch[1]), int((y + HALO_UM) // pitch[1])}:
                    counts[(column, row)] = counts.get((column, row), 0) + 1
    if not small:
        fail(f"{path} has no small shapes to place it by")
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    share = ranked[0][1] / small
    if share < MIN_SHARE or (len(ranked) > 1 and ranked[1][1] == ranked[0][1]):
        fail(f"{path} cannot be placed: the best tiles hold {[(place, round(n / small, 3)) for place, n in ranked[:2]]} of its small shapes")
    return ranked[0][0], share, tops[0].dbbox()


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
                  f"y {box.bottom:7.2f} to {box.top:7.2f}: {count:5d} markers ({name}, {share:.1%} of its small shapes)")
            seen.setdefault(place, []).append(folder)
    print(f"== {len(seen)} distinct windows of {total} judged in {len(folders)} runs; "
          f"{sum(1 for runs in seen.values() if len(runs) > 1)} of them in more than one run")


if __name__ == "__main__":
    main()
