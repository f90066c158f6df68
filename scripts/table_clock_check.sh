#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="$1"
patch_file="${2:-}"
# SOURCE_DIR gives another source tree (rtl, tb, macros, design.json), such as a patched copy.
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

def relative(names):
    kept = []
    for name in names:
        if os.path.exists(os.path.join(source, name)):
            kept.append(name)
            continue
        full = os.path.realpath(os.path.join(root, name))
        if not (os.path.exists(full) and full.startswith(base)):
            sys.exit(f"design.json: {name} is found neither in {source} nor in the repository")
        kept.append(os.path.relpath(full, base))
    return kept

design["files"] = relative(design["files"])
design["bench"]["files"] = relative(design["bench"]["files"])
json.dump(design, open(path, "w"), indent=2)
END
then
  echo "table clocks: FAIL (the copy's design.json names files outside it)"
  exit 1
fi
cd "$out"

if ! python3 - > files.f <<'END'
import json
design = json.load(open("design.json"))
files = design["files"] + ["macros/%s.v" % name for name in design["macros"]]
files += ["tb/kit_cells.v"] + design["bench"]["files"] + ["tb/table_clock_check_tb.sv"]
print("\n".join(files))
END
then
  echo "table clocks: FAIL (design.json could not be read)"
  exit 1
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# every bench run of design.json, then the extra runs given in TABLE_CLOCK_RUNS, one a line or separated by ';'
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "table clocks: FAIL (design.json lists no bench run)"
  exit 1
fi
if [ -n "${TABLE_CLOCK_RUNS:-}" ]; then
  mapfile -t extra_runs < <(printf '%s\n' "$TABLE_CLOCK_RUNS" | tr ';' '\n' | sed '/^$/d')
  runs+=("${extra_runs[@]}")
fi
failures=""
for plusargs in "${runs[@]}"; do
  run=$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')
  status=0
  # shellcheck disable=SC2086
  $SIM_RUN -f files.f --top table_clock_check_tb $plusargs +period_ns=$period > "$run.log" 2>&1 || status=$?
  { grep -h "^ERROR" "$run.log" || true; } | head -10 | sed "s/^/$run: /"
  { grep -h "^BENCH FAIL" "$run.log" || true; } | head -3 | sed "s/^/$run: /"
  sed -n '/^table clocks over run/,/^TABLE CLOCKS/p' "$run.log"

  reasons=""
  if ! grep -q "^gain macro read share" "$run.log" || ! grep -q "^TABLE CLOCKS" "$run.log"; then
    reasons="no summary in $out/$run.log"
  elif ! grep -q "^TABLE CLOCKS PASS" "$run.log"; then
    reasons=$(grep -h "^TABLE CLOCKS FAIL" "$run.log" | sed 's/^TABLE CLOCKS FAIL //')
  fi
  if ! grep -q "^BENCH PASS" "$run.log"; then
    reasons="$reasons${reasons:+, }the bench run failed"
  fi
  if [ "$status" -ne 0 ]; then
    reasons="$reasons${reasons:+, }exit $status"
  fi
  if [ -n "$reasons" ]; then
    failures="$failures${failures:+; }$run: $reasons"
  fi
done

if [ -n "$failures" ]; then
  echo "table clocks: FAIL $failures"
  exit 1
fi
echo "table clocks: PASS"
