#!/usr/bin/env bash
# equivalence check of a netlist against the RTL
# usage: equiv_check.sh OUT_DIR NETLIST STAGES_DIR
# The run commands, the job template and the values that fill it come from the Makefile's equiv target.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
if [ $# -ne 3 ]; then
  echo "usage: $0 OUT_DIR NETLIST STAGES_DIR" >&2
  exit 2
fi
: "${EQUIV_REF_RUN:?}" "${EQUIV_RUN:?}" "${EQUIV_JOB_TEMPLATE:?}" "${TOP:?}" "${LIBERTY:?}" "${CLOCKS:?}"
: "${RTL_FILES:?}" "${THREADS:?}" "${BUDGET:?}"
HELD="${HELD:-}"
REMOVED_PORTS="${REMOVED_PORTS:-}"

netlist="$2"
stages="$3"
for input in "$netlist" "$stages/ladder.txt" "$root/$EQUIV_JOB_TEMPLATE"; do
  if [ ! -s "$input" ]; then
    echo "equivalence: FAIL, no input $input" >&2
    exit 1
  fi
done
netlist="$(realpath "$netlist")"
stages="$(realpath "$stages")"
rtl=""
for file in $RTL_FILES; do
  rtl+=" $root/$file"
done

# The check refuses paths through links and inputs in its own folder, so it runs in the real folder
# and reads copies one level down.
mkdir -p "$1"
out="$(realpath "$1")"
rm -rf "$out/in"
mkdir -p "$out/in"
rm -f "$out"/*.log "$out"/*.json "$out"/*.yaml "$out"/*.findings
cd "$out"

# inputs
cp -r "$stages" in/stages
if [ -n "$REMOVED_PORTS" ]; then
  ports=""
  for port in $REMOVED_PORTS; do
    ports+=" --port $port"
  done
  python3 "$root/scripts/drop_output_ports.py" --top "$TOP" $ports "$netlist" in/netlist.v
else
  cp "$netlist" in/netlist.v
fi
$EQUIV_REF_RUN $rtl > reference.log 2>&1 || { tail -5 reference.log; echo "equivalence: FAIL, no reference" >&2; exit 1; }

# job
quoted() {
  local list
  list=$(printf "'%s', " "$@")
  echo "${list%, }"
}
held=""
for pair in $HELD; do
  held+="${held:+, }${pair%%=*}: ${pair#*=}"
done
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBERTY@|$(quoted $LIBERTY)|" -e "s|@CLOCKS@|$(quoted $CLOCKS)|" \
    -e "s|@CONSTANTS@|$held|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET|" \
    "$root/$EQUIV_JOB_TEMPLATE" > job.yaml

# check
# Only exit 0 is a proof. Any other code, an undecided point or a budget run out among them, fails.
start=$SECONDS
status=0
$EQUIV_RUN job.yaml > run.log 2>&1 || status=$?
elapsed=$((SECONDS - start))
tail -1 run.log
if [ $status -ne 0 ]; then
  echo "equivalence: FAIL, exit $status after $elapsed s, see $out/run.log" >&2
  exit 1
fi
echo "equivalence: pass in $elapsed s, $(basename "$netlist") against the RTL"
