#!/bin/sh
# ==============================================================================
# scan_shift.sh  Shift a pattern through the crosspoint scan chains
# ==============================================================================

# Usage: scan_shift.sh DATABASE CHAINS WORKDIR [EDIT]
# CHAINS is the stitch stage's chain list (chain, length, last flop).
set -e
database=$1
chains=$2
work=$3
edit=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$work"
SCAN_DATABASE=$database SCAN_EDIT=$edit SCAN_NETLIST=$work/netlist.v \
  openroad -no_splash -exit "$root/scripts/scan_netlist.tcl" > "$work/netlist.log" 2>&1

# The kit ships models for its RVT cells only. The other flavors share their
# function, so the copy in the work folder is mapped onto them.
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$work/netlist.v" > "$work/netlist_rvt.v"

iverilog -g2012 -o "$work/scan_shift" -s scan_shift_tb \
  "$root/scripts/scan_shift_tb.sv" "$work/netlist_rvt.v" "$root/macros/fakeregfile_64x64.sv" \
  "$models"/asap7sc7p5t_*.v 2> "$work/compile.log" || { cat "$work/compile.log"; exit 1; }

lengths=$(awk '{printf " +length%s=%s", $1, $2}' "$chains")
vvp -n "$work/scan_shift" $lengths | tee "$work/simulation.log"
grep -q '^PASS scan shift' "$work/simulation.log"
