#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  Flat timing of both levels, one corner a session
# ============================================================================
set -uo pipefail

usage="usage: flat_timing.sh [-n] [-e EDIT] [-c CROSSPOINT_RUN] [-r REGION_RUN] WORKDIR CORNER..."
root=$(cd "$(dirname "$0")/.." && pwd)
crosspoint_run=$root/build/signoff/crosspoint
region_run=$root/build/signoff/region
edit=
no_spef=0
while getopts "ne:c:r:" option; do
  case $option in
    n) no_spef=1 ;;
    e) edit=$(realpath -m "$OPTARG") ;;
    c) crosspoint_run=$(realpath -m "$OPTARG") ;;
    r) region_run=$(realpath -m "$OPTARG") ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || { echo "$usage"; exit 2; }
work=$(realpath -m "$1")
shift
mkdir -p "$work"

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${FLAT_THREADS:-4}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

missing=0
require() {
  if [ ! -s "$1" ]; then
    echo "FAIL missing $1"
    missing=1
  fi
}

require "$crosspoint_run/layout/final.v"
require "$region_run/layout/final.v"
require "$platform/config.mk"
require "$platform/lib/NLDM/fakeregfile_64x64.lib"
[ -z "$edit" ] || require "$edit"
# Sign-off names its parasitics by the kit's corner
spef_name() {
  case $1 in
    slow) echo SS ;;
    fast) echo FF ;;
    typical) echo TT ;;
  esac
}

for corner in "$@"; do
  case $corner in
    slow|fast|typical) ;;
    *) echo "FAIL unknown corner $corner"; missing=1 ;;
  esac
  if [ $no_spef = 1 ]; then
    echo "SKIP read_spef at $corner: test run without parasitics (-n)"
  else
    require "$crosspoint_run/parasitics/$(spef_name $corner).spef"
    require "$region_run/parasitics/$(spef_name $corner).spef"
  fi
done
[ $missing = 0 ] || exit 1

# Liberty lists of the kit, taken from its own configuration with every
# threshold voltage that the flow may use
cat > "$work/liberty.mk" <<'EOF'
include $(PLATFORM_DIR)/config.mk
liberty:
	@echo $($(KIT_CORNER)_NLDM_LIB_FILES)
EOF

# ----------------------------------------------------------------------------
# One session a corner
# ----------------------------------------------------------------------------

sections=("Slack by clock group" "Row and column latency paths" "Top ports to and from partition registers"
          "Partition port budgets in each placement" "Verdict")
status=0
for corner in "$@"; do
  case $corner in
    slow)    kit_corner=WC ;;
    fast)    kit_corner=BC ;;
    typical) kit_corner=TC ;;
  esac
  liberty=$(make -s -f "$work/liberty.mk" PLATFORM_DIR="$platform" ASAP7_USE_VT="LVT RVT SLVT" \
            KIT_CORNER=$kit_corner liberty)
  if [ -z "$liberty" ]; then
    echo "FAIL no Liberty list for $corner"
    status=1
    continue
  fi

  report=$work/$corner.txt
  rm -f "$report" "$work/${corner}_paths.txt"
  PROJECT_ROOT=$root FLAT_CORNER=$corner \
    FLAT_LIBERTY="$liberty $platform/lib/NLDM/fakeregfile_64x64.lib" \
    FLAT_CROSSPOINT_NETLIST=$crosspoint_run/layout/final.v \
    FLAT_REGION_NETLIST=$region_run/layout/final.v \
    FLAT_CROSSPOINT_SPEF=$crosspoint_run/parasitics/$(spef_name $corner).spef \
    FLAT_REGION_SPEF=$region_run/parasitics/$(spef_name $corner).spef \
    FLAT_NO_SPEF=$no_spef FLAT_EDIT=$edit \
    FLAT_REPORT=$report FLAT_PATHS=$work/${corner}_paths.txt \
    sta -no_splash -threads "$threads" -exit "$root/scripts/flat_timing.tcl" > "$work/$corner.log" 2>&1
  session=$?

  # The report must be complete, whatever the session's exit status
  if [ ! -s "$report" ]; then
    echo "FAIL $corner: no report, see $work/$corner.log"
    tail -n 5 "$work/$corner.log"
    status=1
    continue
  fi
  for section in "${sections[@]}"; do
    if ! grep -q "^$section" "$report"; then
      echo "FAIL $corner: section '$section' missing from $report"
      status=1
    fi
  done
  grep '^FAIL' "$report"
  verdict=$(grep '^FLAT TIMING' "$report")
  if [ -z "$verdict" ]; then
    echo "FAIL $corner: no verdict, see $work/$corner.log"
    status=1
  else
    echo "$verdict"
  fi
  if [ $session != 0 ] || [[ $verdict != "FLAT TIMING PASS"* ]]; then
    status=1
  fi
done
exit $status
