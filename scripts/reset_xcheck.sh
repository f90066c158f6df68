#!/usr/bin/env bash
# four-state reset simulation: no output of colfax_dpd is unknown after the reset sequence, and
# every register of tb/reset_registers.txt holds its reset value wherever that reset is asserted
# usage: reset_xcheck.sh OUT_DIR [PATCH]   (SIM_RUN names the simulator's run command)
# SOURCE_DIR gives another source tree (rtl, tb, macros, design.json), such as a patched copy, whose
# own reset list is then the committed one.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="$1"
patch_file="${2:-}"
source_dir="$(cd "${SOURCE_DIR:-$root}" && pwd)"
: "${SIM_RUN:?SIM_RUN must name the simulator command}"

rm -rf "$out"
mkdir -p "$out"
cp -r "$source_dir/rtl" "$source_dir/tb" "$source_dir/macros" "$source_dir/design.json" "$out/"
if [ -n "$patch_file" ]; then
  (cd "$out" && patch -s -p1 < "$root/$patch_file")
fi

# A copy made for another release can name its files from the repository root, so they are
# renamed relative to the copy.
if ! python3 - "$root" "$source_dir" "$out/design.json" <<'END'
import json, os, sys
root, source, path = sys.argv[1:]
design = json.load(open(path))
base = os.path.realpath(source) + os.sep
files = []
for name in design["files"]:
    if os.path.exists(os.path.join(source, name)):
        files.append(name)
        continue
    full = os.path.realpath(os.path.join(root, name))
    if not (os.path.exists(full) and full.startswith(base)):
        sys.exit(f"design.json: {name} is found neither in {source} nor in the repository")
    files.append(os.path.relpath(full, base))
if files != design["files"]:
    design["files"] = files
    json.dump(design, open(path, "w"), indent=2)
END
then
  echo "four-state reset simulation: FAIL"
  exit 1
fi

# The committed reset list decides what is checked, and the RTL's own reset branches are
# compared with it, so a reset lost in the RTL keeps its check and is also named.
list_status=0
python3 "$root/scripts/rtl_registers.py" resets "$source_dir/tb/reset_registers.txt" "$out" "$out/tb/reset_registers.svh" || list_status=$?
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
