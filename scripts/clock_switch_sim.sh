#!/usr/bin/env bash
# clock-switching simulation: both muxes switched at random phase, several seeds
# usage: clock_switch_sim.sh OUT_DIR [PATCH]   (SIM_RUN names the simulator's run command)
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="$1"
patch_file="${2:-}"
: "${SIM_RUN:?SIM_RUN must name the simulator command}"

rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$root/tb" "$out/"
if [ -n "$patch_file" ]; then
  (cd "$out" && patch -s -p1 < "$root/$patch_file")
fi

cd "$out"
sources="tb/kit_cells.v rtl/bit_sync.v rtl/reset_sync.v rtl/clock_mux.v rtl/scan_clock_mux.v rtl/clock_switch.v tb/clock_switch_tb.sv"
failed=0
for seed in 1 2 3 4 5 6; do
  if ! $SIM_RUN $sources --top clock_switch_tb +seed=$seed > "seed_$seed.log" 2>&1; then
    failed=1
  fi
  grep -q "^CLOCK SWITCH PASS" "seed_$seed.log" || failed=1
  grep -h "FIGURE\|CLOCK SWITCH" "seed_$seed.log" | sed "s/^/seed $seed: /"
done

if [ "$failed" -ne 0 ]; then
  echo "clock-switching simulation: FAIL"
  exit 1
fi
echo "clock-switching simulation: PASS"
