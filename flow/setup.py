import argparse
import gzip
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--vt", nargs="+", required=True)
parser.add_argument("--dont-use", nargs="*", default=[])
args = parser.parse_args()

lib_dir = os.path.join(args.platform, "lib", "NLDM")
lef_dir = os.path.join(args.platform, "lef")
copy_dir = os.path.join(args.out, "lib")
os.makedirs(copy_dir, exist_ok=True)

MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256"]
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}

missing = []


def need(path):
    if not os.path.exists(path):
        missing.append(path)
    return path


# LIBERTY COPIES
# The kit ships most Liberty gzipped, and the tools read a plain copy from the build folder.
def liberty(vt, group, corner):
    name = f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{GROUPS[group]}.lib"
    source = need(os.path.join(lib_dir, name + (".gz" if os.path.exists(os.path.join(lib_dir, name + ".gz")) else "")))
    target = os.path.join(copy_dir, name)
    if os.path.exists(source) and not os.path.exists(target):
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rb") as src, open(target + ".part", "wb") as dst:
            shutil.copyfileobj(src, dst)
        os.replace(target + ".part", target)
    return target


libs = {}
for key, corner in CORNERS.items():
    libs[key] = [liberty(vt, group, corner) for vt in args.vt for group in GROUPS]
macro_libs = [need(os.path.join(lib_dir, m + ".lib")) for m in MACROS]

tech_lef = need(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
cell_lefs = [need(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")) for vt in args.vt]
macro_lefs = [need(os.path.join(lef_dir, m + ".lef")) for m in MACROS]

if missing:
    sys.exit("missing kit files:\n  " + "\n  ".join(missing))


def tcl_list(items):
    return "{" + " ".join(items) + "}"


# SETUP FILE
lines = [
    "# Written by flow/setup.py from the kit; rerun 'make setup' rather than editing.",
    f"set platform_dir {args.platform}",
    f"set tech_lef {tech_lef}",
    f"set cell_lefs {tcl_list(cell_lefs)}",
    f"set macro_lefs {tcl_list(macro_lefs)}",
    f"set macro_masters {tcl_list(MACROS)}",
    f"set macro_libs {tcl_list(macro_libs)}",
    f"set dont_use {tcl_list(args.dont_use)}",
    f"set tap_master TAPCELL_ASAP7_75t_{args.vt[0]}",
    f"set tie_hi {{TIEHIx1_ASAP7_75t_{args.vt[0]} H}}",
    f"set tie_lo {{TIELOx1_ASAP7_75t_{args.vt[0]} L}}",
    f"set base_seq_lib {libs['ss'][len(GROUPS) - 1]}",
]
for key in CORNERS:
    lines.append(f"set libs_{key} {tcl_list(libs[key])}")
lines.append(f"set libs_synth {tcl_list(libs['ss'][:len(GROUPS)])}")
# The file is rewritten only when it changes, so that a settings edit elsewhere does not rerun synthesis.
setup_file = os.path.join(args.out, "setup.tcl")
content = "\n".join(lines) + "\n"
if not os.path.exists(setup_file) or open(setup_file).read() != content:
    with open(setup_file, "w") as handle:
        handle.write(content)
print(f"setup: {len(cell_lefs)} cell LEFs, {len(libs['ss'])} Liberty files a corner, {len(MACROS)} macros")
