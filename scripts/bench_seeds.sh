#!/usr/bin/env bash
# every bench run of design.json at each seed of a range, in the simulator
# usage: bench_seeds.sh OUT FIRST LAST [BENCH_PATCH]
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="$1"
first="$2"
last="$3"
bench_patch="${4:-}"
jobs="${BENCH_SEED_JOBS:-8}"
: "${SIM_RUN:?SIM_RUN must name the simulator command}"

rm -rf "$out"
mkdir -p "$out/logs"
cp -r "$root/rtl" "$root/tb" "$root/macros" "$root/design.json" "$out/"
if [ -n "$bench_patch" ]; then
  if ! (cd "$out" && patch -s -p1 < "$root/$bench_patch"); then
    echo "bench seeds: FAIL ($bench_patch does not apply)"
    exit 1
  fi
fi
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
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > runs.txt
if [ ! -s runs.txt ]; then
  echo "bench seeds: FAIL (design.json lists no bench run)"
  exit 1
fi

# one line a run and seed: name, seed, verdict, first failure
run_one() {
  local seed=$1
  shift
  local name log code verdict
  name=$(echo "$1" | sed 's/^+test=//; s/,.*//')
  log="logs/${name}_seed$seed.log"
  # shellcheck disable=SC2086
  $SIM_RUN -f files.f --top "$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')" \
      "$@" +seed="$seed" +period_ns="$period" > "$log" 2>&1
  code=$?
  if [ "$code" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|^ERROR\|: error:\|%Error" "$log"; then
    verdict=pass
  else
    verdict=FAIL
  fi
  echo "$name $seed $verdict $(grep -m1 "BENCH FAIL\|^ERROR\|: error:\|%Error" "$log" | cut -c1-160)"
}
export -f run_one
export period SIM_RUN

for seed in $(seq "$first" "$last"); do
  while read -r plusargs; do
    echo "$seed $plusargs"
  done < runs.txt
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ > results.txt

total=$(wc -l < results.txt)
expected=$(( ($(wc -l < runs.txt)) * (last - first + 1) ))
failed=$(grep -c " FAIL" results.txt)
sed 's/ .*//' runs.txt | sed 's/^+test=//; s/,.*//' | while read -r name; do
  seeds=$(awk -v n="$name" '$1 == n && $3 == "FAIL" {print $2}' results.txt | sort -n | tr '\n' ' ')
  count=$(awk -v n="$name" '$1 == n' results.txt | wc -l)
  bad=$(awk -v n="$name" '$1 == n && $3 == "FAIL"' results.txt | wc -l)
  printf '%-14s %3d of %3d pass  %s\n' "$name" $((count - bad)) "$count" "${seeds:+failing seeds: $seeds}"
done
grep " FAIL" results.txt | sort -k1,1 -k2,2n | awk '!seen[$1]++' | sed 's/^/first failure: /'

if [ "$total" -ne "$expected" ]; then
  echo "bench seeds: FAIL ($total results for $expected runs)"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "bench seeds: FAIL $failed of $total runs over seeds $first to $last"
  exit 1
fi
echo "bench seeds: PASS $total runs over seeds $first to $last"
