#!/usr/bin/env bash
# ==============================================================================
# eco_record.sh  Changes and slack of the region ECO
# ==============================================================================
set -euo pipefail

reports=$1
compare=$2
changes=$reports/eco_changes.txt
status=0

for file in "$changes" "$compare"; do
  [ -s "$file" ] || { echo "FAIL $file is missing or empty"; exit 1; }
done

# Changes against the netlist comparison
count() { grep -c "^$1 " "$changes" || true; }
predicted() {
  local value
  value=$(awk -v key="$1" '$1 == "predicted" && $2 == key { print $3 }' "$compare")
  [ -n "$value" ] || { echo "FAIL no predicted $1 in $compare" >&2; exit 1; }
  echo "$value"
}

cells_added=$(count added)
nets_rerouted=$(count net_rerouted)
predicted_cells=$(predicted cells)
predicted_nets=$(predicted nets)

echo "Changes"
printf '  %-26s %6s %10s\n' item count predicted
printf '  %-26s %6d %10d\n' "cells added" "$cells_added" "$predicted_cells"
printf '  %-26s %6d %10s\n' "cells removed" "$(count removed)" -
printf '  %-26s %6d %10s\n' "fill cells removed" "$(count fill_removed)" -
printf '  %-26s %6d %10s\n' "fill cells added" "$(count fill_added)" -
printf '  %-26s %6d %10d\n' "nets rerouted" "$nets_rerouted" "$predicted_nets"
printf '  %-26s %6s\n' "changed endpoints" "$(awk '$1 == "changed" && $2 == "endpoints" { print $3 }' "$compare")"
if [ "$cells_added" -gt "$predicted_cells" ]; then
  echo "FAIL $cells_added cells added, more than the $predicted_cells that the comparison predicts"
  status=1
fi
if [ "$nets_rerouted" -gt "$predicted_nets" ]; then
  echo "FAIL $nets_rerouted nets rerouted, more than the $predicted_nets that the comparison predicts"
  status=1
fi

# Slack before and after
echo
echo "Slack (ps)"
printf '  %-8s %-6s %-5s %10s %10s\n' corner mode check before after
for corner in slow fast typical; do
  for mode in func shift; do
    for check in setup hold; do
      values=()
      for database in start eco; do
        file=$reports/timing_${database}_${corner}_${mode}.txt
        value=$(awk -v check="$check" '$3 == check && $4 == "WNS" { print $5 }' "$file" 2>/dev/null || true)
        if [ -z "$value" ]; then
          echo "FAIL no $check slack in $file"
          status=1
          value=missing
        fi
        values+=("$value")
      done
      printf '  %-8s %-6s %-5s %10s %10s\n' "$corner" "$mode" "$check" "${values[0]}" "${values[1]}"
      if [ "${values[1]}" != missing ] && awk -v slack="${values[1]}" 'BEGIN { exit !(slack < 0) }'; then
        echo "FAIL $check slack ${values[1]} ps at $corner in $mode after the ECO"
        status=1
      fi
    done
  done
done

echo
echo "Paths through the changed cells and ports"
cat "$reports"/timing_eco_*.txt 2>/dev/null | grep -E 'through|to hrdata' | sed 's/^/  /' || true
exit $status
