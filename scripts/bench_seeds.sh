#!/usr/bin/env bash
# every bench run of design.json at each seed of a range, in the simulator and in Verilator
# usage: bench_seeds.sh OUT FIRST LAST [PATCH ...]
# Each PATCH is applied with patch -p1, in the order given, to the copy of the sources in OUT.
# SIM_RUN names the simulator's run command. Verilator builds the bench once, as the sign-off
# command does (--binary --timing), and that one binary runs every seed. BENCH_SEED_JOBS runs
# (default 6) go at a time, and a run that takes longer than BENCH_SEED_TIMEOUT seconds
# (default 600) fails. A run passes with a zero exit code, BENCH PASS, no BENCH FAIL and no error.
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
if [ $# -lt 3 ]; then
  echo "usage: bench_seeds.sh OUT FIRST LAST [PATCH ...]"
  echo "bench seeds: FAIL (no range given)"
  exit 1
fi
out="$1"
first="$2"
last="$3"
shift 3
jobs="${BENCH_SEED_JOBS:-6}"
limit="${BENCH_SEED_TIMEOUT:-600}"
: "${SIM_RUN:?SIM_RUN must name the simulator command}"

rm -rf "$out"
mkdir -p "$out/logs"
cp -r "$root/rtl" "$root/tb" "$root/macros" "$root/design.json" "$out/"
for bench_patch in "$@"; do
  case "$bench_patch" in
    /*) patch_path="$bench_patch" ;;
    *) patch_path="$root/$bench_patch" ;;
  esac
  if ! (cd "$out" && patch -s -p1 < "$patch_path"); then
    echo "bench seeds: FAIL ($bench_patch does not apply)"
    exit 1
  fi
done
cd "$out"

if ! python3 - > files.f <<'END'
import json
design = json.load(open("design.json"))
files = design["files"] + ["macros/%s.v" % name for name in design["macros"]]
files += ["tb/kit_cells.v"] + design["bench"]["files"]
print("\n".join(files))
END
then
  echo "bench seeds: FAIL (design.json could not be read)"
  exit 1
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > runs.txt
if [ ! -s runs.txt ] || [ -z "$period" ] || [ -z "$top" ]; then
  echo "bench seeds: FAIL (design.json lists no bench run, clock or bench top)"
  exit 1
fi
# a run is named after its plusargs, as the table clock check names it
sed 's/^+test=//; s/ +/,/g; s/=/-/g' runs.txt > names.txt
if [ "$(sort names.txt | uniq -d | wc -l)" -ne 0 ]; then
  echo "bench seeds: FAIL (two bench runs have the same name)"
  exit 1
fi

start_time=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH -f files.f \
    --top "$top" -Mdir verilator -j 2 > logs/verilator_build.log 2>&1 || [ ! -x "verilator/V$top" ]; then
  echo "verilator build: FAIL ($out/logs/verilator_build.log)"
  echo "bench seeds: FAIL (the Verilator build failed)"
  exit 1
fi
build_seconds=$(( $(date +%s) - start_time ))

# one line a simulator, run and seed: simulator, name, seed, verdict, seconds, first failure
run_one() {
  local tool=$1 seed=$2 name=$3
  shift 3
  local log="logs/${tool}_${name}_seed$seed.log"
  local code verdict reason begin seconds
  begin=$(date +%s.%N)
  if [ "$tool" = sim ]; then
    # shellcheck disable=SC2086
    timeout -k 10 "$limit" $SIM_RUN -f files.f --top "$top" "$@" +seed="$seed" +period_ns="$period" > "$log" 2>&1
  else
    timeout -k 10 "$limit" "verilator/V$top" "$@" +seed="$seed" +period_ns="$period" > "$log" 2>&1
  fi
  code=$?
  seconds=$(awk -v end="$(date +%s.%N)" -v begin="$begin" 'BEGIN { print end - begin }')
  reason=$(grep -m1 "BENCH FAIL\|^ERROR\|: error:\|%Error\|Error:" "$log" | cut -c1-200)
  if [ "$code" -eq 0 ] && grep -q "^BENCH PASS" "$log" && [ -z "$reason" ]; then
    verdict=pass
  else
    verdict=FAIL
    if [ "$code" -eq 124 ]; then
      reason="timeout after $limit s${reason:+; }$reason"
    elif ! grep -q "^BENCH PASS\|BENCH FAIL" "$log"; then
      reason="no summary in the log, exit $code${reason:+; }$reason"
    elif [ -z "$reason" ]; then
      reason="exit $code"
    fi
  fi
  printf '%s %s %s %s %.1f %s\n' "$tool" "$name" "$seed" "$verdict" "$seconds" "$reason"
}
export -f run_one
export period SIM_RUN top limit

for seed in $(seq "$first" "$last"); do
  for tool in sim verilator; do
    paste -d ' ' names.txt runs.txt | while read -r name plusargs; do
      echo "$tool $seed $name $plusargs"
    done
  done
done > jobs.txt
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < jobs.txt > results.txt
run_seconds=$(( $(date +%s) - start_time - build_seconds ))

total=$(wc -l < results.txt)
expected=$(wc -l < jobs.txt)
failed=$(awk '$4 != "pass"' results.txt | wc -l)
for tool in sim verilator; do
  label=$([ "$tool" = sim ] && echo simulator || echo verilator)
  while read -r name; do
    seeds=$(awk -v t="$tool" -v n="$name" '$1 == t && $2 == n && $4 != "pass" {print $3}' results.txt |
            sort -n | tr '\n' ' ')
    count=$(awk -v t="$tool" -v n="$name" '$1 == t && $2 == n' results.txt | wc -l)
    bad=$(awk -v t="$tool" -v n="$name" '$1 == t && $2 == n && $4 != "pass"' results.txt | wc -l)
    slowest=$(awk -v t="$tool" -v n="$name" '$1 == t && $2 == n {if ($5 > m) m = $5} END {printf "%.1f", m}' results.txt)
    printf '%-9s %-40s %3d of %3d pass  slowest %5s s  %s\n' "$label" "$name" $((count - bad)) "$count" \
      "$slowest" "${seeds:+failing seeds: $seeds}"
  done < names.txt
done
awk '$4 != "pass"' results.txt | sort -k1,1 -k2,2 -k3,3n | awk '!seen[$1 " " $2]++' |
  cut -d ' ' -f 1-3,6- | sed 's/^sim /simulator /; s/^/first failure: /'
sim_failed=$(awk '$1 == "sim" && $4 != "pass"' results.txt | wc -l)
verilator_failed=$(awk '$1 == "verilator" && $4 != "pass"' results.txt | wc -l)
echo "times: Verilator build ${build_seconds} s, runs ${run_seconds} s at $jobs at a time"

if [ "$total" -ne "$expected" ]; then
  echo "bench seeds: FAIL ($total results for $expected runs; $failed of them failed)"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "bench seeds: FAIL $failed of $total runs over seeds $first to $last (simulator $sim_failed, Verilator $verilator_failed)"
  exit 1
fi
echo "bench seeds: PASS $total runs over seeds $first to $last ($(wc -l < runs.txt) bench runs in the simulator and in Verilator)"
