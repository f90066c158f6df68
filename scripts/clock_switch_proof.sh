#!/usr/bin/env bash
# formal proof of the clock-switch controller and both of its muxes at RTL, and the miters of its fault classes
# usage: clock_switch_proof.sh OUT_DIR [PATCH]   (SOURCE_DIR names another source tree to read rtl/ from)
# PROOF_JOBS sets how many proofs run at once (default 4) and PROOF_TIMEOUT the seconds one may take
# (default 480). PROOF_ALL=1 also runs every property on every fault version.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="$1"
patch_file="${2:-}"
source_dir="$(cd "${SOURCE_DIR:-$root}" && pwd)"
proof_jobs="${PROOF_JOBS:-4}"
proof_timeout="${PROOF_TIMEOUT:-480}"
formal="$root/formal/clock_switch"
export TMPDIR="${TMPDIR:-/tmp}"
start_time=$(date +%s)

for program in sby yosys yosys-abc yices-smt2 patch; do
  if ! command -v "$program" >/dev/null; then
    echo "clock-switch proof: FAIL ($program not found)"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"
out="$(cd "$out" && pwd)"
cp -r "$source_dir/rtl" "$out/rtl"
if [ -n "$patch_file" ]; then
  case "$patch_file" in
    /*) patch_path="$patch_file" ;;
    *) patch_path="$root/$patch_file" ;;
  esac
  if ! (cd "$out" && patch -s -p1 < "$patch_path"); then
    echo "clock-switch proof: FAIL (the patch does not apply)"
    exit 1
  fi
fi

# fault versions of the controller, renamed so that a miter holds both
versions="wide_reset_keeps_enable narrow_request_ignores_hold stretch_bit_inverted"
for version in $versions; do
  mkdir -p "$out/versions/$version"
  cp -r "$out/rtl" "$out/versions/$version/rtl"
  if ! (cd "$out/versions/$version" && patch -s -p1 < "$formal/$version.patch"); then
    echo "clock-switch proof: FAIL ($version.patch does not apply)"
    exit 1
  fi
  sed 's/^module clock_switch (/module clock_switch_fault (/' "$out/versions/$version/rtl/clock_switch.v" \
    > "$out/versions/$version/clock_switch_fault.v"
done

# one folder a proof, since runs of one job file in one folder share a status database
# A job line gives the folder, the job file, the task, the status that the proof must end with, the
# controller's RTL and the fault version that a miter compares with it.
properties="reset_end exit_wide_clock exit_overlap pulses enables switch_time"
job_list="$out/jobs.txt"
: > "$job_list"
for property in $properties; do
  echo "design/$property clock_switch.sby $property PASS rtl -" >> "$job_list"
done

# A version that fails a property is caught there. The others must keep every output equal to the
# RTL's from the start states of their own argument, and differ from a wider start.
for version in $versions; do
  case "$version" in
    wide_reset_keeps_enable) counter="wide_reset_keeps_enable_any_state"; caught="" ;;
    narrow_request_ignores_hold) counter="narrow_request_ignores_hold_free_request"; caught="enables pulses" ;;
    stretch_bit_inverted) counter="stretch_bit_inverted_any_state"; caught="" ;;
  esac
  echo "miters/$version clock_switch_miter.sby $version PASS rtl $version" >> "$job_list"
  echo "miters/$counter clock_switch_miter.sby $counter FAIL rtl $version" >> "$job_list"
  for property in $properties; do
    case " $caught " in
      *" $property "*) echo "versions/$version/$property clock_switch.sby $property FAIL versions/$version/rtl -" >> "$job_list" ;;
      *) if [ -n "${PROOF_ALL:-}" ]; then
           echo "versions/$version/$property clock_switch.sby $property PASS versions/$version/rtl -" >> "$job_list"
         fi ;;
    esac
  done
done

while read -r folder job task expected rtl fault; do
  mkdir -p "$out/$folder"
  cp "$formal"/*.sv "$formal"/*.v "$out/$folder/"
  sed "s/^timeout .*/timeout $proof_timeout/" "$formal/$job" > "$out/$folder/$job"
  cp -r "$out/$rtl" "$out/$folder/rtl"
  if [ "$fault" != "-" ]; then
    mkdir -p "$out/$folder/fault"
    cp "$out/versions/$fault/clock_switch_fault.v" "$out/$folder/fault/"
  fi
done < "$job_list"

run_proof() {
  local folder="$1" job="$2" task="$3" begin status
  begin=$(date +%s)
  (cd "$out/$folder" && timeout $((proof_timeout + 120)) sby -f "$job" "$task" > sby.log 2>&1) || true
  status=$(cut -d' ' -f1 "$out/$folder/${job%.sby}_$task/status" 2>/dev/null || true)
  echo "${status:-ERROR} $(($(date +%s) - begin))" > "$out/$folder/result"
}

# at most PROOF_JOBS proofs at a time, each with one solver thread
while read -r folder job task _; do
  while [ "$(jobs -rp | wc -l)" -ge "$proof_jobs" ]; do
    wait -n || true
  done
  run_proof "$folder" "$job" "$task" &
done < "$job_list"
wait

failed=""
count=0
while read -r folder _ _ expected _; do
  count=$((count + 1))
  read -r status seconds < "$out/$folder/result" || status=ERROR
  printf '%-52s %-6s (%s s, must end %s)\n' "$folder" "$status" "${seconds:-0}" "$expected"
  if [ "$status" != "$expected" ]; then
    failed="$failed $folder"
    grep -h "failed assertion\|counterexample trace\|ERROR\|TIMEOUT" "$out/$folder/sby.log" | head -6 | sed 's/^/    /' || true
  fi
done < "$job_list"

elapsed=$(($(date +%s) - start_time))
if [ -n "$failed" ]; then
  echo "clock-switch proof: FAIL (${failed# } ended otherwise than required, $elapsed s)"
  exit 1
fi
echo "clock-switch proof: PASS ($count proofs and miters as required, $elapsed s)"
