#!/usr/bin/env bash
# The floorplan check against planted faults: each bad copy must fail with its own miss
#   scripts/check_floorplan_test.sh sf_bank build/flow/sf_bank/results/3_place.odb
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
odb=$2
work=build/constraints/floorplan_test/$level
mkdir -p "$work"

case $level in
  sf_bank)
    faults=(sram_turned sram_west pin_north)
    ;;
  sf_tile)
    faults=(channel_wide mesh_west buffer_unmirrored buffer_turned)
    ;;
  *)
    echo "unknown level $level"
    exit 2
    ;;
esac

declare -A expected=(
  [sram_turned]="is R180 (R0 or MY)"
  [sram_west]="easternmost SRAM"
  [pin_north]="bank pins on the west edge"
  [channel_wide]="channel on the east side of u_bank2"
  [mesh_west]="mesh ports 2 and 3 on the right edge"
  [buffer_unmirrored]="is R0 (lower "
  [buffer_turned]="is R180 (lower west MX)"
)

check() {
  FLOORPLAN_LEVEL=$level FLOORPLAN_ODB=$1 openroad -exit -no_init scripts/check_floorplan.tcl > "$2" 2>&1
}

# unchanged database, for the misses it has already
good_status=0
check "$odb" "$work/good.log" || good_status=$?

failures=0
for fault in "${faults[@]}"; do
  FLOORPLAN_ODB=$odb FLOORPLAN_FAULT=$fault FLOORPLAN_BAD_ODB=$work/$fault.odb \
    openroad -exit -no_init tests/cases/floorplan_bad.tcl > "$work/$fault.plant.log" 2>&1
  status=0
  check "$work/$fault.odb" "$work/$fault.log" || status=$?
  pattern=${expected[$fault]}
  if [[ $status -ne 0 ]] && grep "^MISS" "$work/$fault.log" | grep -qF "$pattern" \
     && ! grep "^MISS" "$work/$fault.log" | grep -F "$pattern" | cmp -s - <(grep "^MISS" "$work/good.log" | grep -F "$pattern"); then
    echo "caught $fault: $(grep "^MISS" "$work/$fault.log" | grep -F "$pattern" | head -1)"
  else
    echo "MISSED $fault: exit $status, no new miss with '$pattern' (see $work/$fault.log)"
    failures=$((failures + 1))
  fi
done

echo "unchanged database: exit $good_status, $(grep -c "^MISS" "$work/good.log" || true) misses"
exit $((failures > 0))
