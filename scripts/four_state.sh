#!/usr/bin/env bash
# ============================================================================
# four_state.sh  Icarus check of control outputs after reset
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${FOUR_STATE_DESIGN:-designs/region.json}
work=$root/build/four_state/$(basename "$design" .json)
mkdir -p "$work"
cd "$root"

command -v iverilog >/dev/null || { echo "FAIL iverilog is not installed"; exit 1; }
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "FAIL $cells is missing"; exit 1; }

# Design files
[ -f "$design" ] || { echo "FAIL $design is missing"; exit 1; }
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

iverilog -g2012 -o "$work/sim" -s four_state_tb $files macros/fakeregfile_64x64.sv \
  "$cells" tests/four_state_tb.sv 2> "$work/compile.log" || { cat "$work/compile.log"; echo "FAIL compile"; exit 1; }

# Reset applied: every control output must be known
vvp -n "$work/sim" +reset_cycles=8 > "$work/reset.log" 2>&1 || true
tail -n 3 "$work/reset.log"
grep -q "^FOUR-STATE PASS" "$work/reset.log" || { echo "FAIL control outputs unknown after reset"; exit 1; }

# No reset: the check must see unknown outputs
vvp -n "$work/sim" +reset_cycles=0 > "$work/no_reset.log" 2>&1 || true
grep -q "^FOUR-STATE FAIL" "$work/no_reset.log" || { echo "FAIL the check passed a run without reset"; exit 1; }
echo "four-state check: reset run passed, run without reset failed as it must"
