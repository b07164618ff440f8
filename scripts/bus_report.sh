#!/usr/bin/env bash
# ============================================================================
# bus_report.sh  Bus tables of the pin and bus plan
# ============================================================================
set -uo pipefail

usage="usage: bus_report.sh [-s SDC] REGION_ODB REGION_SPEF CROSSPOINT_ODB CROSSPOINT_VIEWS REPORT"
root=$(cd "$(dirname "$0")/.." && pwd)
sdc=$root/constraints/region.sdc
while getopts "s:" option; do
  case $option in
    s) sdc=$(realpath -m "$OPTARG") ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 5 ] || { echo "$usage"; exit 2; }
region_odb=$(realpath -m "$1")
region_spef=$(realpath -m "$2")
crosspoint_odb=$(realpath -m "$3")
crosspoint_views=$(realpath -m "$4")
report=$(realpath -m "$5")

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${BUS_THREADS:-4}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

missing=0
for file in "$region_odb" "$region_spef" "$crosspoint_odb" "$sdc" "$platform/config.mk" \
            "$crosspoint_views/crosspoint_slow.lib" "$crosspoint_views/crosspoint_fast.lib"; do
  if [ ! -s "$file" ]; then
    echo "FAIL missing $file"
    missing=1
  fi
done
[ $missing = 0 ] || exit 1

# Liberty lists of the kit, from its own configuration, every threshold
# voltage that the flow may use
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/liberty.mk" <<'EOF'
include $(PLATFORM_DIR)/config.mk
liberty:
	@echo $($(KIT_CORNER)_NLDM_LIB_FILES)
EOF
liberty() {
  make -s -f "$work/liberty.mk" PLATFORM_DIR="$platform" ASAP7_USE_VT="LVT RVT SLVT" KIT_CORNER=$1 liberty
}
slow=$(liberty WC)
fast=$(liberty BC)
if [ -z "$slow" ] || [ -z "$fast" ]; then
  echo "FAIL no Liberty list from $platform/config.mk"
  exit 1
fi

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

mkdir -p "$(dirname "$report")"
rm -f "$report"
BUS_REGION_ODB=$region_odb BUS_REGION_SPEF=$region_spef BUS_CROSSPOINT_ODB=$crosspoint_odb \
  BUS_CROSSPOINT_VIEWS=$crosspoint_views BUS_SDC=$sdc BUS_REPORT=$report BUS_THREADS=$threads \
  BUS_SLOW_LIBERTY="$slow" BUS_FAST_LIBERTY="$fast" PROJECT_ROOT=$root \
  openroad -no_init -no_splash -exit "$root/scripts/bus_report.tcl" > "$report.log" 2>&1
status=$?
grep '^FAIL\|^BUS REPORT' "$report.log"
if [ $status != 0 ] || [ ! -s "$report" ]; then
  echo "FAIL bus report did not complete, see $report.log"
  tail -n 5 "$report.log"
  exit 1
fi
echo "bus report written to $report"
