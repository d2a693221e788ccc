import glob
import os
import re
import sys
import traceback


# FAILURES
# A check that cannot run exits with 2, and a crash counts as such a run, not as a miss.
def failing(name):
    def cannot(text):
        print(f"FAIL {name} could not run: {text}")
        sys.exit(2)

    def crash(kind, error, trace):
        traceback.print_exception(kind, error, trace)
        print(f"FAIL {name} could not run: {kind.__name__}: {error}", flush=True)
        os._exit(2)

    sys.excepthook = crash
    return cannot


def read(path, cannot):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot(str(error))


# KIT VIEWS
# Area and class of every standard cell and SRAM macro, and the size of every site, from the kit's LEF.
def kit_views(cannot):
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    lef_files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(lef_dir, "fake*.lef"))
    if not lef_files:
        cannot(f"no kit LEF under {lef_dir}")
    masters = {}
    sites = {}
    for path in lef_files:
        text = read(path, cannot)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", match.group(2), re.M)
            if not size or not kind:
                cannot(f"{path}: no SIZE or CLASS for {match.group(1)}")
            masters[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return masters, sites
