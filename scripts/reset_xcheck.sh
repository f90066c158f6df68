#!/usr/bin/env bash
# four-state reset simulation: no output of colfax_dpd is unknown after the reset sequence, and
# every register of tb/reset_registers.txt holds its reset value wherever that reset is asserted
# usage: reset_xcheck.sh OUT_DIR [PATCH]   (SIM_RUN names the simulator's run command)
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="$1"
patch_file="${2:-}"
: "${SIM_RUN:?SIM_RUN must name the simulator command}"

rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$root/tb" "$root/macros" "$root/design.json" "$out/"
if [ -n "$patch_file" ]; then
  (cd "$out" && patch -s -p1 < "$root/$patch_file")
fi

# The committed reset list decides what is checked, and the RTL's own reset branches are
# compared with it, so a reset lost in the RTL keeps its check and is also named.
list_status=0
python3 "$root/scripts/rtl_registers.py" resets "$root/tb/reset_registers.txt" "$out" "$out/tb/reset_registers.svh" || list_status=$?
if [ "$list_status" -ne 0 ] && [ "$list_status" -ne 3 ]; then
  echo "four-state reset simulation: FAIL"
  exit 1
fi

cd "$out"
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
status=0
$SIM_RUN tb/kit_cells.v macros/*.v $rtl_files tb/reset_xcheck_tb.sv --top reset_xcheck_tb > xcheck.log 2>&1 || status=1
grep -h "^unknown\|^core hold" xcheck.log | head -6 || true
grep -h "^register" xcheck.log | head -8 || true
grep -h "^FIGURE\|^XCHECK" xcheck.log || true
if [ "$status" -ne 0 ] || [ "$list_status" -ne 0 ] || ! grep -q "^XCHECK PASS" xcheck.log; then
  echo "four-state reset simulation: FAIL"
  exit 1
fi
echo "four-state reset simulation: PASS"
