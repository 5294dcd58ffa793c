#!/bin/bash
# Expects the outline part of check_final.tcl to fail on a floorplan sized before scan replacement and to pass on one sized after it
# tests/cases/outline_cases.sh OLD_FLOORPLAN.odb NEW_FLOORPLAN.odb   (CASE_WORK names the work folder)
set -uo pipefail
cd "$(dirname "$0")/../.."

if [[ $# -ne 2 ]]; then
  echo "usage: tests/cases/outline_cases.sh OLD_FLOORPLAN.odb NEW_FLOORPLAN.odb"
  exit 2
fi
old=$1
new=$2
work=${CASE_WORK:-build/cases}
mkdir -p "$work"
status=0

# A limits file that holds a goal, but not the die area's
no_goal=$work/outline_no_goal.limits.toml
cat > "$no_goal" <<LIMITS
[[goal]]
figure = "bench_c2c_first_beat_cycles"
max = 4
LIMITS

# case, floorplan, limits, expected exit, expected lines separated by '|'
# The floorplan is also given as CHECK_DB, so its die is compared with itself.
while IFS=';' read -r case plan limits expected lines; do
  CHECK_ONLY=outline CHECK_DB=$plan CHECK_FLOORPLAN_DB=$plan CHECK_LIMITS=$limits \
    openroad -threads 1 -no_init -exit scripts/check_final.tcl > "$work/$case.log" 2>&1
  result=$?
  found=1
  IFS='|' read -ra wanted <<< "$lines"
  for want in "${wanted[@]}"; do
    grep -q -F -- "$want" "$work/$case.log" || found=0
  done
  if [[ $(( result != 0 )) -eq $expected && $found -eq 1 ]]; then
    echo "as expected, $case, exit $result:"
  else
    echo "ERROR $case: exit $result, expected $expected and lines '$lines' ($work/$case.log)"
    status=1
  fi
  grep -E "^(PASS|FAIL) " "$work/$case.log" | sed 's/^/  /'
done <<CASES
outline_old_die;$old;signoff/lichen_fsb.limits.toml;1;FAIL die area |FAIL starting utilization 
outline_new_die;$new;signoff/lichen_fsb.limits.toml;0;PASS die area |PASS starting utilization 
outline_no_goal;$new;$no_goal;1;FAIL die_area_um2 goal read
CASES
exit $status
