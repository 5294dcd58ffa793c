#!/bin/bash
# Makes each final_*.tcl bad database and expects check_final.tcl to fail on it with the named line
# tests/cases/final_cases.sh PLACED.odb TREE.odb FLOORPLAN.odb   (CASE_WORK names the work folder)
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/cases/expect_fail.sh

if [[ $# -ne 3 ]]; then
  echo "usage: tests/cases/final_cases.sh PLACED.odb TREE.odb FLOORPLAN.odb"
  exit 2
fi
placed=$1
tree=$2
floorplan=$3
work=${CASE_WORK:-build/cases}
mkdir -p "$work"
status=0

# case, good database, part, expected line
# The outline cases spoil the floorplan, so check_final reads the good
# floorplan as CHECK_DB and the bad one as CHECK_FLOORPLAN_DB.
while read -r case good part expected; do
  bad=$work/$case.odb
  if ! CASE_DB=$good CASE_OUT=$bad openroad -threads 1 -no_init -exit tests/cases/$case.tcl > "$work/$case.make.log" 2>&1; then
    echo "ERROR $case: the bad database was not written ($work/$case.make.log)"
    status=1
    continue
  fi
  if [[ $part == outline ]]; then
    database=$good
    plan=$bad
  else
    database=$bad
    plan=$floorplan
  fi
  CHECK_ONLY=$part CHECK_DB=$database CHECK_FLOORPLAN_DB=$plan \
    openroad -threads 1 -no_init -exit scripts/check_final.tcl > "$work/$case.log" 2>&1
  expect_fail "$case" $? "$work/$case.log" "$expected"
done <<CASES
final_hold_share $tree hold hold-buffer share under 8%
final_keepout_cell $placed keepout no cell in the keep-out
final_clock_skew $tree clocks dram_clk slow: 
final_outline $floorplan outline die 
final_start_util $floorplan outline starting utilization
CASES
exit $status
