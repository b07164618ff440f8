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
. "$(dirname "$0")/scan_shift_common.sh"

# Chains 0 to 31 are the crosspoints' own eight each, in the order nw, ne,
# sw, se, and 32 to 37 the top's.
[ "$(wc -l < "$crosspoint_chains")" -eq 8 ] || { echo "FAIL scan shift: $crosspoint_chains does not list 8 chains"; exit 1; }
[ "$(wc -l < "$region_chains")" -eq 6 ] || { echo "FAIL scan shift: $region_chains does not list 6 chains"; exit 1; }
lengths=$(awk '{for (copy = 0; copy < 4; copy++) printf " +length%d=%s", 8 * copy + $1, $2}' "$crosspoint_chains")
lengths="$lengths$(awk '{printf " +length%s=%s", $1, $2}' "$region_chains")"

# The region netlist instantiates the crosspoint by name, and the
# crosspoint's own netlist supplies the module.
mkdir -p "$work"
write_netlist region "$region_database" "$edit"
write_netlist crosspoint "$crosspoint_database" ""

shift_chains scan_shift_region_tb "$lengths" "$work/region_rvt.v" "$work/crosspoint_rvt.v"
