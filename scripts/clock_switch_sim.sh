#!/usr/bin/env bash
# clock-switching simulation of colfax_dpd: scan exits from random controller states, both muxes
# switched at random phase, and short overlaps of the two reset pins, over several seeds
# usage: clock_switch_sim.sh OUT_DIR [PATCH]   (SIM_RUN names the simulator's run command)
# SOURCE_DIR gives another source tree (rtl, tb, macros, design.json), such as a patched copy.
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
  echo "clock-switching simulation: FAIL"
  exit 1
fi

# the controller's registers, which a scan exit leaves at random
if ! python3 "$root/scripts/rtl_registers.py" scramble "$out" u_clock_switch "$out/tb/controller_registers.svh"; then
  echo "clock-switching simulation: FAIL"
  exit 1
fi

cd "$out"
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
failed=0
for seed in 1 2 3 4 5 6; do
  if ! $SIM_RUN tb/kit_cells.v macros/*.v $rtl_files tb/clock_switch_tb.sv --top clock_switch_tb +seed=$seed > "seed_$seed.log" 2>&1; then
    failed=1
  fi
  grep -q "^CLOCK SWITCH PASS" "seed_$seed.log" || failed=1
  grep -h "^ERROR" "seed_$seed.log" | head -8 | sed "s/^/seed $seed: /" || true
  grep -h "FIGURE\|CLOCK SWITCH" "seed_$seed.log" | sed "s/^/seed $seed: /" || true
done

# a testbench with the power-up case runs it again from a random two-state start of the block
if grep -q 'plusargs("power_up")' tb/clock_switch_tb.sv; then
  if [ -z "${SIM_RANDOM_START:-}" ]; then
    echo "power-up: SIM_RANDOM_START must give the random start options, with SEED for the seed"
    failed=1
  else
    for seed in $(seq 1 24); do
      # shellcheck disable=SC2086
      if ! $SIM_RUN tb/kit_cells.v macros/*.v $rtl_files tb/clock_switch_tb.sv --top clock_switch_tb \
          ${SIM_RANDOM_START//SEED/$seed} +power_up +seed=$seed > "power_up_$seed.log" 2>&1; then
        failed=1
      fi
      grep -q "^CLOCK SWITCH PASS" "power_up_$seed.log" || failed=1
      grep -h "^ERROR" "power_up_$seed.log" | head -8 | sed "s/^/power-up seed $seed: /" || true
      grep -h "^power-up\|CLOCK SWITCH" "power_up_$seed.log" | sed "s/^/power-up seed $seed: /" || true
    done
  fi
fi

if [ "$failed" -ne 0 ]; then
  echo "clock-switching simulation: FAIL"
  exit 1
fi
echo "clock-switching simulation: PASS"
