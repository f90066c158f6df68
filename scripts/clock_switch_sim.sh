#!/usr/bin/env bash
# clock-switching simulation of colfax_dpd: scan exits from random controller states, both muxes
# switched at random phase, and short overlaps of the two reset pins, over several seeds
# usage: clock_switch_sim.sh OUT_DIR [PATCH]   (SIM_RUN names the simulator's run command)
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

# the controller's registers, which a scan exit leaves at random
if ! python3 "$root/scripts/rtl_registers.py" scramble "$root" u_clock_switch "$out/tb/controller_registers.svh"; then
  echo "clock-switching simulation: FAIL"
  exit 1
fi

cd "$out"
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
failed=0
for seed in 1 2 3 4 5 6; do
  if ! $SIM_RUN tb/kit_cells.v macros/*.v $rtl_files tb/clock_switch_tb.sv --top clock_switch_tb +seed=$seed > "seed_$seed.log" 2>&1; then
    failed=1
  fi
  grep -q "^CLOCK SWITCH PASS" "seed_$seed.log" || failed=1
  grep -h "^ERROR" "seed_$seed.log" | head -8 | sed "s/^/seed $seed: /" || true
  grep -h "FIGURE\|CLOCK SWITCH" "seed_$seed.log" | sed "s/^/seed $seed: /" || true
done

if [ "$failed" -ne 0 ]; then
  echo "clock-switching simulation: FAIL"
  exit 1
fi
echo "clock-switching simulation: PASS"
