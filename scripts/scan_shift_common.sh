# ==============================================================================
# scan_shift_common.sh  Netlist and shift steps of the scan shift scripts
# ==============================================================================

root=$(cd "$(dirname "$0")/.." && pwd)
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# ------------------------------------------------------------------------------
# Netlist of one database
# ------------------------------------------------------------------------------

# Usage: write_netlist NAME DATABASE EDIT, giving $work/NAME_rvt.v
write_netlist() {
  SCAN_DATABASE=$2 SCAN_EDIT=$3 SCAN_NETLIST=$work/$1.v \
    openroad -threads 1 -no_splash -exit "$root/scripts/scan_netlist.tcl" > "$work/${1}_netlist.log" 2>&1 \
    || { cat "$work/${1}_netlist.log"; exit 1; }

  # The kit ships models for its RVT cells only. The other flavors share their
  # function, so the copy in the work folder is mapped onto them.
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$work/$1.v" > "$work/${1}_rvt.v"
}

# ------------------------------------------------------------------------------
# Compile and shift
# ------------------------------------------------------------------------------

# Usage: shift_chains BENCH PLUSARGS NETLIST...
shift_chains() {
  bench=$1
  plusargs=$2
  shift 2
  iverilog -g2012 -o "$work/scan_shift" -s "$bench" \
    "$root/scripts/$bench.sv" "$root/scripts/scan_shifter.sv" "$@" \
    "$root/macros/fakeregfile_64x64.sv" "$models"/asap7sc7p5t_*.v 2> "$work/compile.log" \
    || { cat "$work/compile.log"; exit 1; }

  vvp -n "$work/scan_shift" $plusargs | tee "$work/simulation.log"
  grep -q '^PASS scan shift' "$work/simulation.log"
}
