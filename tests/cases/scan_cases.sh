#!/bin/bash
# Makes each scan_*.tcl broken database and expects scan_shift.sh to fail on it with the named line
# tests/cases/scan_cases.sh PLACED.odb   (CASE_WORK names the work folder, SCAN_JOBS the build threads)
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/cases/expect_fail.sh

if [[ $# -ne 1 ]]; then
  echo "usage: tests/cases/scan_cases.sh PLACED.odb"
  exit 2
fi
work=${CASE_WORK:-build/cases}
mkdir -p "$work"
status=0

while read -r case expected; do
  bad=$work/$case.odb
  if ! CASE_DB=$1 CASE_OUT=$bad openroad -threads 1 -no_init -exit tests/cases/$case.tcl > "$work/$case.make.log" 2>&1; then
    echo "ERROR $case: the bad database was not written ($work/$case.make.log)"
    status=1
    continue
  fi
  SCAN_BUILD=$work/$case scripts/scan_shift.sh "$bad" > "$work/$case.log" 2>&1
  expect_fail "$case" $? "$work/$case.log" "$expected"
done <<CASES
scan_swap_scd scan chains: chain 1 ends at scan_out[2]
scan_tie_sce scan shift: 1 of 8 chains
CASES
exit $status
