#!/usr/bin/env bash
# gate-level scan shift simulation of the chains in the chain report
# usage: scan_shift_sim.sh OUT_DIR PLACED_ODB CHAIN_REPORT [NETLIST]
# PNR_RUN and SIM_RUN name the router's and the simulator's run commands, and CELL_LIBS the kit's Liberty
# files. A NETLIST given is simulated in place of the one written from PLACED_ODB.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
if [ $# -lt 3 ]; then
  echo "usage: $0 OUT_DIR PLACED_ODB CHAIN_REPORT [NETLIST]" >&2
  exit 2
fi
out="$1"
odb="$2"
report="$3"
netlist="${4:-}"
: "${PNR_RUN:?PNR_RUN must name the router command}"
: "${SIM_RUN:?SIM_RUN must name the simulator command}"
: "${CELL_LIBS:?CELL_LIBS must list the cell libraries}"
for input in "$odb" "$report" $netlist $CELL_LIBS "$root"/macros/*.v; do
  if [ ! -s "$input" ]; then
    echo "scan shift simulation: FAIL, no input $input" >&2
    exit 1
  fi
done
odb="$(realpath "$odb")"
report="$(realpath "$report")"
[ -z "$netlist" ] || netlist="$(realpath "$netlist")"

rm -rf "$out"
mkdir -p "$out"
cd "$out"

# chain lengths and lockups
plusargs=$(awk '
  $1 == "chain" && $2 == "length" { table = 1; next }
  table && NF == 0 { exit }
  table { printf "+length%d=%d +lockups%d=%d\n", $1, $2, $1, $3; chains++ }
  END { printf "+chains=%d\n", chains }' "$report")
if ! grep -q '^+length' <<< "$plusargs"; then
  echo "scan shift simulation: FAIL, no chains in $report" >&2
  exit 1
fi
echo "$plusargs" > chains.args

# placed netlist
if [ -z "$netlist" ]; then
  netlist="$PWD/colfax_dpd_placed.v"
  printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$netlist" > write_netlist.tcl
  $PNR_RUN write_netlist.tcl > write_netlist.log 2>&1 || { tail -5 write_netlist.log; exit 1; }
fi

# cell models from the kit's Liberty
# Liberty describes no clock gate and no physical cell, so clock gates take the bench's model and
# cells without pins (taps) become empty modules.
read_libs=""
for lib in $CELL_LIBS; do
  read_libs+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "$read_libs write_verilog -noattr cells.v" > cells.log 2>&1 || { tail -5 cells.log; exit 1; }
for master in $(grep -oE '^ *ICG[A-Za-z0-9_]+ ' "$netlist" | sort -u); do
  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n' "$master"
  printf '    scan_shift_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n'
done > clock_gates.v
grep -oE '^ *[A-Za-z0-9_]+ [^ ]+ \(\);' "$netlist" | awk '{print $1}' | sort -u |
  awk '{printf "module %s ();\nendmodule\n", $1}' > physical_cells.v

# simulation
# The netlist and the models carry no time unit, so they take the bench's from a first file.
echo '`timescale 1ns / 1ps' > timescale.v
printf '%s\n' timescale.v cells.v clock_gates.v physical_cells.v "$root"/macros/*.v "$netlist" "$root/tb/scan_shift_tb.sv" > files.f
start=$(date +%s%N)
status=0
$SIM_RUN -f files.f --top scan_shift_tb $(cat chains.args) +seed=1 > sim.log 2>&1 || status=1
milliseconds=$((($(date +%s%N) - start) / 1000000))
grep -i "^SCAN\|error" sim.log | head -20
printf 'scan shift simulation: %d.%03d s\n' $((milliseconds / 1000)) $((milliseconds % 1000))
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS" sim.log; then
  echo "scan shift simulation: FAIL"
  exit 1
fi
echo "scan shift simulation: PASS"
