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
. "$(dirname "$0")/scan_shift_common.sh"

mkdir -p "$work"
write_netlist crosspoint "$database" "$edit"

lengths=$(awk '{printf " +length%s=%s", $1, $2}' "$chains")
shift_chains scan_shift_tb "$lengths" "$work/crosspoint_rvt.v"
