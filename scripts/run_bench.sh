#!/usr/bin/env bash
# every bench run of design.json, in Verilator and in the team simulator; logs in build/bench
# usage: run_bench.sh [PLUSARGS ...]   (default: every entry of bench.plusargs)
# SIM_RUN names the simulator's run command and SIM_RANDOM_START its options for a random start
# state of colfax_dpd, with the word SEED standing for the seed; both come from tools/
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
: "${SIM_RUN:?SIM_RUN must name the simulator command}"
: "${SIM_RANDOM_START:?SIM_RANDOM_START must give the random start options, with SEED for the seed}"

out=build/bench
mkdir -p "$out/logs"

python3 - > "$out/files.f" <<'EOF'
import json
design = json.load(open("design.json"))
files = design["files"] + ["macros/%s.v" % name for name in design["macros"]]
files += ["tb/kit_cells.v"] + design["bench"]["files"]
print("\n".join(files))
EOF
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# a run passes with BENCH PASS, no BENCH FAIL, no error and a zero exit code
verdict() {
  local log=$1 code=$2
  if [ "$code" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|Error:" "$log"; then
    echo pass
  else
    echo FAIL
  fi
}

failed=0
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH -f "$out/files.f" \
    --top colfax_dpd_tb -Mdir "$out/verilator" -j 2 > "$out/logs/verilator_build.log" 2>&1; then
  echo "verilator build: FAIL ($out/logs/verilator_build.log)"
  exit 1
fi

total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/verilator_$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/verilator/Vcolfax_dpd_tb" $run +period_ns=$period > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  result=$(verdict "$log" $code)
  [ "$result" = pass ] || failed=1
  printf 'verilator %-24s %s %6.2f s\n' "$name" "$result" "$seconds"
  grep -h "^FIGURE" "$log" | sed 's/^/    /'
done
printf 'verilator all runs %.2f s\n' "$total"

seed=1
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/sim_$name.log"
  options=""
  case "$run" in
    *reset*) options=${SIM_RANDOM_START//SEED/$seed} ;;
  esac
  seed=$((seed + 1))
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  $SIM_RUN -f "$out/files.f" --top colfax_dpd_tb $options $run +period_ns=$period > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(verdict "$log" $code)
  [ "$result" = pass ] || failed=1
  printf 'simulator %-24s %s %6.2f s %s\n' "$name" "$result" "$seconds" "${options:+(random start)}"
done

if [ "$failed" -ne 0 ]; then
  echo "bench: FAIL"
  exit 1
fi
echo "bench: PASS"
