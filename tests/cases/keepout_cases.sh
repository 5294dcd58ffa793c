#!/bin/bash
# Expects the keep-out part of check_final.tcl to fail on made-up layouts, without a GDS or Python, and with one Metal2 wire of a final GDS moved into the eFuse corner
# tests/cases/keepout_cases.sh [FINAL.odb FINAL.gds]   (CASE_WORK names the work folder)
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/cases/expect_fail.sh

database=${1:-build/flow/final.odb}
gds=${2:-build/flow/final.gds}
work=${CASE_WORK:-build/cases}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
status=0
layer_map=$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map

# small made-up layouts
"$python" tests/cases/keepout_edges.py "$work" --map "$layer_map" || status=1

# a check that cannot run
# case, GDS, Python, expected line
while read -r case path interpreter expected; do
  CHECK_ONLY=keepout CHECK_DB=$database CHECK_GDS=$path PYTHON_EXE=$interpreter \
    openroad -threads 1 -no_init -exit scripts/check_final.tcl > "$work/$case.log" 2>&1
  expect_fail "$case" $? "$work/$case.log" "$expected"
done <<CASES
keepout_no_gds $work/keepout_absent.gds $python cannot read GDS
keepout_no_python $gds $work/absent_python GDS keep-out check ended without a result
CASES

# one Metal2 wire in the keep-out
bad=$work/keepout_metal2.gds
if ! "$python" tests/cases/keepout_metal2.py --map "$layer_map" "$gds" "$bad" > "$work/keepout_metal2.make.log" 2>&1; then
  echo "ERROR keepout_metal2: the bad GDS was not written ($work/keepout_metal2.make.log)"
  exit 1
fi
moved=$(sed -n 's/^\(Metal2 [0-9]*\/[0-9]*\) box .* moved to \(box .*\)$/\1 \2/p' "$work/keepout_metal2.make.log")
CHECK_ONLY=keepout CHECK_DB=$database CHECK_GDS=$bad \
  openroad -threads 1 -no_init -exit scripts/check_final.tcl > "$work/keepout_metal2.log" 2>&1
result=$?
line=$(grep -m1 "^FAIL no shape on " "$work/keepout_metal2.log")
hit=$(grep -m1 -F "hit $moved" "$work/keepout_metal2.log")
if [[ $result -ne 0 && -n $moved && -n $line && -n $hit ]]; then
  echo "failed as expected, keepout_metal2: $line"
  echo "  $hit"
else
  echo "ERROR keepout_metal2: exit $result without 'FAIL no shape on' and a hit at the moved wire ($work/keepout_metal2.log)"
  status=1
fi

# the unmodified GDS
# Its result is reported, not expected, since a hit there is a finding on
# the layout rather than on the check. A run that gives no result fails.
CHECK_ONLY=keepout CHECK_DB=$database CHECK_GDS=$gds \
  openroad -threads 1 -no_init -exit scripts/check_final.tcl > "$work/keepout_final.log" 2>&1
result=$?
line=$(grep -m1 -E "^(PASS|FAIL) no shape on " "$work/keepout_final.log")
if [[ -n $line ]]; then
  echo "unmodified GDS, exit $result: $line"
  grep -E "^(PASS|FAIL) " "$work/keepout_final.log" | grep -v -F "$line" | sed 's/^/  /'
else
  echo "ERROR keepout_final: exit $result without a result for the shapes ($work/keepout_final.log)"
  status=1
fi
exit $status
