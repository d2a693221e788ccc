#!/usr/bin/env bash
set -euo pipefail
build=$1
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$build/gds"

# TECHNOLOGY FOR KLAYOUT
# The .lyt names its LEFs by absolute path, so the DEF may be read from the build folder.
lefs=$(grep -E '^set (tech_lef|cell_lefs|macro_lefs) ' "$build/setup.tcl" | sed -E 's/^set [a-z_]+ //; s/[{}]//g' | tr '\n' ' ')
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/gds/bcp.lyt" --lef-files $lefs --reference-dir "$build"

# STREAM OUT
# The SRAM macros have abstracts only, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY='fake.*'
klayout -zz -rd design_name=bcp -rd in_def="$build/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" -rd out_file="$build/final.gds" -rd tech_file="$build/gds/bcp.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/final.gds"
