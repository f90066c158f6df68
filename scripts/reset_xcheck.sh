#!/usr/bin/env bash
# four-state reset simulation: no output of colfax_dpd is unknown after the reset sequence, and
# every register with a reset branch holds its reset value wherever that reset is asserted
# usage: reset_xcheck.sh OUT_DIR [PATCH]   (SIM_RUN names the simulator's run command)
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="$1"
patch_file="${2:-}"
: "${SIM_RUN:?SIM_RUN must name the simulator command}"

rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$root/tb" "$root/macros" "$out/"
if [ -n "$patch_file" ]; then
  (cd "$out" && patch -s -p1 < "$root/$patch_file")
fi

# The register list is read from the committed RTL, so a planted fault cannot take its own
# register off the list.
if ! python3 "$root/scripts/rtl_registers.py" resets "$root" "$out/tb/reset_registers.svh"; then
  echo "four-state reset simulation: FAIL"
  exit 1
fi

cd "$out"
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
status=0
$SIM_RUN tb/kit_cells.v macros/*.v $rtl_files tb/reset_xcheck_tb.sv --top reset_xcheck_tb > xcheck.log 2>&1 || status=1
grep -h "^unknown\|^register\|^core hold" xcheck.log | head -12 || true
grep -h "^FIGURE\|^XCHECK" xcheck.log || true
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" xcheck.log; then
  echo "four-state reset simulation: FAIL"
  exit 1
fi
echo "four-state reset simulation: PASS"
