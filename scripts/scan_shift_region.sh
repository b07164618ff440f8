#!/bin/sh
# ==============================================================================
# scan_shift_region.sh  Shift a pattern through every region scan chain
# ==============================================================================

# Usage: scan_shift_region.sh REGION_DATABASE REGION_CHAINS CROSSPOINT_DATABASE
#        CROSSPOINT_CHAINS WORKDIR [EDIT]
# The chain lists are the stitch stages' (chain, length, last flop). EDIT is
# sourced on the region database only.
set -e
region_database=$1
region_chains=$2
crosspoint_database=$3
crosspoint_chains=$4
work=$5
edit=${6:-}
root=$(cd "$(dirname "$0")/.." && pwd)
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Chains 0 to 31 are the crosspoints' own eight each, in the order nw, ne,
# sw, se, and 32 to 37 the top's.
[ "$(wc -l < "$crosspoint_chains")" -eq 8 ] || { echo "FAIL scan shift: $crosspoint_chains does not list 8 chains"; exit 1; }
[ "$(wc -l < "$region_chains")" -eq 6 ] || { echo "FAIL scan shift: $region_chains does not list 6 chains"; exit 1; }
lengths=$(awk '{for (copy = 0; copy < 4; copy++) printf " +length%d=%s", 8 * copy + $1, $2}' "$crosspoint_chains")
lengths="$lengths$(awk '{printf " +length%s=%s", $1, $2}' "$region_chains")"

# The region netlist instantiates the crosspoint by name, and the
# crosspoint's own netlist supplies the module.
mkdir -p "$work"
SCAN_DATABASE=$region_database SCAN_EDIT=$edit SCAN_NETLIST=$work/region.v \
  openroad -threads 1 -no_splash -exit "$root/scripts/scan_netlist.tcl" > "$work/region_netlist.log" 2>&1 \
  || { cat "$work/region_netlist.log"; exit 1; }
SCAN_DATABASE=$crosspoint_database SCAN_EDIT= SCAN_NETLIST=$work/crosspoint.v \
  openroad -threads 1 -no_splash -exit "$root/scripts/scan_netlist.tcl" > "$work/crosspoint_netlist.log" 2>&1 \
  || { cat "$work/crosspoint_netlist.log"; exit 1; }

# The kit ships models for its RVT cells only. The other flavors share their
# function, so the copies in the work folder are mapped onto them.
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$work/region.v" > "$work/region_rvt.v"
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$work/crosspoint.v" > "$work/crosspoint_rvt.v"

# Compile and shift
iverilog -g2012 -o "$work/scan_shift" -s scan_shift_region_tb \
  "$root/scripts/scan_shift_region_tb.sv" "$work/region_rvt.v" "$work/crosspoint_rvt.v" \
  "$root/macros/fakeregfile_64x64.sv" "$models"/asap7sc7p5t_*.v 2> "$work/compile.log" \
  || { cat "$work/compile.log"; exit 1; }

vvp -n "$work/scan_shift" $lengths | tee "$work/simulation.log"
grep -q '^PASS scan shift' "$work/simulation.log"
