#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

start=${1:-build/flow/3_scan.odb}
out=build/rtl_row
rm -rf "$out"
mkdir -p "$out"

cannot() {
  echo "rtl_row: FAIL, $*"
  exit 2
}

[ -f "$start" ] || cannot "$start is missing (make -C flow scan)"
command -v signoff > /dev/null || cannot "signoff not found"

# LINKED DATABASE
INPUT=$start LINKS=tests/rtl_row/links.txt OUTPUT=$out/linked.odb \
  openroad -threads 4 -no_init -no_splash -exit tests/rtl_row/link.tcl > "$out/link.log" 2>&1 \
  || cannot "the link script failed, see $out/link.log"

# CONFIGURATIONS
# Copies of the block's configuration that judge the given database.
for name in start linked; do
  database=$start
  [ "$name" = linked ] && database=$out/linked.odb
  sed "s#^odb = .*#odb = \"$database\"#" signoff/bcp.toml > "$out/$name.toml"
  grep -q "^odb = \"$database\"" "$out/$name.toml" || cannot "signoff/bcp.toml has no odb line"
done

# RTL CHECK ON BOTH
# One at a time, since each writes its netlist with OpenROAD.
for name in start linked; do
  signoff run "$out/$name.toml" --only rtl -j 4 -v --out "$out/signoff_$name" > "$out/signoff_$name.txt" 2>&1
  grep -E "^(PASS|FAIL|ERROR) +rtl|registers:|no partner" "$out/signoff_$name.txt"
done
grep -q "^PASS  rtl" "$out/signoff_start.txt" || cannot "the rtl check does not pass on $start"

# FUNCTIONAL PROOF
python3 scripts/functional_equiv.py --gold "$start" --gate "$out/linked.odb" --out "$out/equiv" | tee "$out/equiv.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || cannot "the linked database is not proved equal to $start"

# VERDICT
if grep -q "^FAIL  rtl" "$out/signoff_linked.txt"; then
  echo "rtl_row: reproduced, the rtl check fails on a database that is proved equal to one it passes"
  exit 0
fi
echo "rtl_row: not reproduced, the rtl check passes with the link in place"
exit 1
