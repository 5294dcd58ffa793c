#!/bin/bash
# Expects check_floorplan.tcl to fail on a floorplan database whose cells fill 3% more of the core
# tests/cases/floorplan_cases.sh PLACED.odb FLOORPLAN.odb   (CASE_WORK names the work folder)
set -uo pipefail
cd "$(dirname "$0")/../.."

if [[ $# -ne 2 ]]; then
  echo "usage: tests/cases/floorplan_cases.sh PLACED.odb FLOORPLAN.odb"
  exit 2
fi
work=${CASE_WORK:-build/cases}
mkdir -p "$work"
bad=$work/floorplan_start_util.odb

if ! CASE_DB=$2 CASE_OUT=$bad openroad -threads 1 -no_init -exit tests/cases/final_start_util.tcl > "$work/floorplan_start_util.make.log" 2>&1; then
  echo "ERROR floorplan_start_util: the bad database was not written ($work/floorplan_start_util.make.log)"
  exit 1
fi

status=0
for plan in "$2" "$bad"; do
  CHECK_DB=$1 CHECK_FLOORPLAN_DB=$plan openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl > "$work/floorplan_case.log" 2>&1
  line=$(grep -m1 "starting utilization" "$work/floorplan_case.log")
  if [[ $plan == "$bad" && $line == FAIL* ]] || [[ $plan != "$bad" && $line == PASS* ]]; then
    echo "as expected, $plan: $line"
  else
    echo "ERROR $plan: $line ($work/floorplan_case.log)"
    status=1
  fi
done
exit $status
