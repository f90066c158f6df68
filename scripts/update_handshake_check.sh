#!/usr/bin/env bash
# core resets swept through an update's handshake, both pins or a port reset inside a core reset
# swept through it, and one write that sets TX_ENABLE and UPDATE with a synchronizer that resolves
# late, at TAPS = 5 and 2, in Verilator and in the simulator
# usage: update_handshake_check.sh OUT_DIR   (SIM_RUN, SIM_DEFINE and SIM_RANDOM_START come from tools/)
# SOURCE_DIR gives another source tree (rtl, tb, macros, design.json), such as an older commit.
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
if [ $# -lt 1 ]; then
  echo "usage: update_handshake_check.sh OUT_DIR"
  echo "update handshake: FAIL (no output folder given)"
  exit 1
fi
out="$1"
source_dir="$(cd "${SOURCE_DIR:-$root}" && pwd)"
jobs="${UPDATE_HANDSHAKE_JOBS:-8}"
limit="${UPDATE_HANDSHAKE_TIMEOUT:-600}"
for variable in SIM_RUN SIM_DEFINE SIM_RANDOM_START; do
  if [ -z "${!variable:-}" ]; then
    echo "update handshake: FAIL ($variable must be set, as tools/tools.mk sets it)"
    exit 1
  fi
done

# The acknowledge falls about 32 ns after the edge that takes UPDATE, or 42 ns where a rate switch
# holds it past the next clk_cfg edge, and the reset acts up to five datapath cycles after its
# pin, so each sweep ends well past the fall.
sweep_end_ps=45000
switch_sweep_end_ps=60000
sweep_step_ps=500
# Case G runs each offset at both rates, so its step is 1 ns
held_sweep_step_ps=1000

rm -rf "$out"
mkdir -p "$out/logs"
out="$(cd "$out" && pwd)"

# one copy of the sources for each TAPS, the second with its value at the top
for taps in 5 2; do
  copy="$out/taps$taps"
  mkdir -p "$copy"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$source_dir/macros" "$source_dir/design.json" "$copy/"
  if [ ! -f "$copy/tb/late_bit_sync.v" ]; then
    echo "update handshake: FAIL ($source_dir/tb has no late synchronizer model)"
    exit 1
  fi
  if [ "$taps" != 5 ]; then
    sed -i "s/^\( *parameter TAPS = \)5$/\1$taps/" "$copy/rtl/colfax_dpd.v"
    if ! grep -q "^ *parameter TAPS = $taps$" "$copy/rtl/colfax_dpd.v"; then
      echo "update handshake: FAIL (TAPS could not be set to $taps at the top)"
      exit 1
    fi
  fi
  if ! (cd "$copy" && python3 - <<'END'
import json
design = json.load(open("design.json"))
files = design["files"] + ["macros/%s.v" % name for name in design["macros"]]
files += ["tb/kit_cells.v"] + design["bench"]["files"]
if "rtl/bit_sync.v" not in files:
    raise SystemExit("design.json names no rtl/bit_sync.v")
open("plain.f", "w").write("\n".join(files) + "\n")
late = ["tb/late_bit_sync.v" if name == "rtl/bit_sync.v" else name for name in files]
open("late.f", "w").write("\n".join(late) + "\n")
open("top.txt", "w").write(design["bench"]["top"] + "\n")
open("period.txt", "w").write("%s\n" % design["clocks"][0]["period_ns"])
END
  ); then
    echo "update handshake: FAIL (design.json of $source_dir could not be read)"
    exit 1
  fi
done
top=$(cat "$out/taps5/top.txt")
period=$(cat "$out/taps5/period.txt")

# Verilator builds, each file list at each TAPS
start_time=$(date +%s)
build_failed=0
for taps in 5 2; do
  for list in plain late; do
    (cd "$out/taps$taps" &&
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH -f "$list.f" \
        +define+COLFAX_TAPS=$taps --top "$top" -Mdir "verilator_$list" -j 3 \
        > "$out/logs/verilator_build_taps${taps}_$list.log" 2>&1) &
  done
done
wait
for taps in 5 2; do
  for list in plain late; do
    if [ ! -x "$out/taps$taps/verilator_$list/V$top" ]; then
      echo "verilator build at TAPS = $taps ($list): FAIL ($out/logs/verilator_build_taps${taps}_$list.log)"
      build_failed=1
    fi
  done
done
if [ "$build_failed" -ne 0 ]; then
  echo "update handshake: FAIL (a Verilator build failed)"
  exit 1
fi
build_seconds=$(( $(date +%s) - start_time ))

# one line a run: tool, TAPS, file list, name, plusargs
seed=1
for tool in verilator sim; do
  for taps in 5 2; do
    for variant in wide narrow to_narrow to_wide; do
      end=$sweep_end_ps
      case "$variant" in to_*) end=$switch_sweep_end_ps ;; esac
      echo "$tool $taps plain reset_$variant $seed +test=reset_in_update_$variant +reset_from_ps=0" \
        "+reset_to_ps=$end +reset_step_ps=$sweep_step_ps +watchdog_ns=1000000"
      seed=$((seed + 1))
    done
    for variant in both port; do
      echo "$tool $taps plain held_$variant $seed +test=acknowledge_held_$variant +reset_from_ps=1000" \
        "+reset_to_ps=$sweep_end_ps +reset_step_ps=$held_sweep_step_ps +watchdog_ns=2000000"
      seed=$((seed + 1))
    done
    echo "$tool $taps late enable_late_request $seed +test=update_with_enable +late_sync=u_settings_sync.u_sync_request"
    echo "$tool $taps late enable_late_enable $((seed + 1)) +test=update_with_enable +late_sync=u_settings_sync.u_sync_enable"
    echo "$tool $taps plain enable_in_step $((seed + 2)) +test=update_with_enable"
    seed=$((seed + 3))
  done
done > "$out/runs.txt"

# verdict: exit 0, BENCH PASS, no failure, the case's summary, and the late synchronizer in place
run_one() {
  local tool=$1 taps=$2 list=$3 name=$4 seed=$5
  shift 5
  local copy="$out/taps$taps"
  local log="$out/logs/${tool}_taps${taps}_$name.log"
  local code begin seconds reason summary options
  begin=$(date +%s.%N)
  if [ "$tool" = sim ]; then
    options=${SIM_RANDOM_START//SEED/$seed}
    # shellcheck disable=SC2086
    (cd "$copy" && timeout -k 10 "$limit" $SIM_RUN -f "$list.f" ${SIM_DEFINE}COLFAX_TAPS=$taps \
      --top "$top" $options "$@" +period_ns="$period") > "$log" 2>&1
  else
    # the error limit lets a sweep go on past its first failing offset
    (cd "$copy" && timeout -k 10 "$limit" "verilator_$list/V$top" "$@" +period_ns="$period" \
      +verilator+error+limit+100000) > "$log" 2>&1
  fi
  code=$?
  seconds=$(awk -v end="$(date +%s.%N)" -v begin="$begin" 'BEGIN { print end - begin }')
  summary=$(grep -h "^Case E ([a-z ]*): \|^Case F: \|^Case G ([a-z ]*): " "$log" | tail -1)
  reason=""
  if [ "$code" -eq 124 ]; then
    reason="timeout after $limit s"
  elif [ -z "$summary" ]; then
    reason="no summary in the log, exit $code"
  elif ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL\|%Error\|Error:" "$log"; then
    reason="$(grep -c "BENCH FAIL" "$log") failures"
  elif [ "$code" -ne 0 ]; then
    reason="exit $code"
  fi
  local plusargs="$*"
  case "$plusargs" in
    *late_sync=*)
      local instance=${plusargs##*late_sync=}
      instance=${instance%% *}
      if ! grep -q "^late synchronizer .*\.$instance$" "$log"; then
        reason="${reason:+$reason, }no late synchronizer $instance"
      fi
      ;;
  esac
  printf '%s %s %s %s %.1f %s | %s\n' "$tool" "$taps" "$name" "$([ -z "$reason" ] && echo pass || echo FAIL)" \
    "$seconds" "${reason:--}" "${summary:--}"
}
export -f run_one
export out top period limit SIM_RUN SIM_DEFINE SIM_RANDOM_START

start_time=$(date +%s)
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$out/runs.txt" > "$out/results.txt"
run_seconds=$(( $(date +%s) - start_time ))

sort -k1,1r -k2,2nr -k3,3 "$out/results.txt" | while read -r tool taps name verdict seconds rest; do
  label=$([ "$tool" = sim ] && echo simulator || echo verilator)
  reason=${rest%% | *}
  summary=${rest#* | }
  printf '%-9s TAPS %s %-21s %-4s %6.1f s  %s\n' "$label" "$taps" "$name" "$verdict" "$seconds" "$summary"
  [ "$verdict" = pass ] || echo "    $reason ($out/logs/${tool}_taps${taps}_$name.log)"
done
echo "times: Verilator builds ${build_seconds} s, runs ${run_seconds} s at $jobs at a time"

expected=$(wc -l < "$out/runs.txt")
total=$(wc -l < "$out/results.txt")
failed=$(awk '$4 != "pass"' "$out/results.txt" | wc -l)
if [ "$total" -ne "$expected" ]; then
  echo "update handshake: FAIL ($total results for $expected runs)"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "update handshake: FAIL $failed of $total runs"
  exit 1
fi
echo "update handshake: PASS $total runs (core reset sweeps, resets through a held acknowledge and one-write updates, TAPS 5 and 2, Verilator and the simulator)"
