#!/bin/bash
# Expects eco/kept_wires.py to fail on made-up wire lists: a kept net without its wire, one that lost a third of its wire, an unparsed line and an empty list; a small change and a net with a new diode pass
# tests/cases/kept_wires_cases.sh   (CASE_WORK names the work folder)
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/cases/expect_fail.sh

work=${CASE_WORK:-build/cases}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
status=0
before=$work/wires_before.txt
printf '%s\n' 'clock_root 1000.00 0' 'n\[1\] 40.00 0' 'n2 12.50 1' > "$before"

# case, expected line, lines of the later list (| between lines)
while IFS=';' read -r case expected lines; do
  if [[ -n $lines ]]; then tr '|' '\n' <<< "$lines" > "$work/$case.txt"; else : > "$work/$case.txt"; fi
  "$python" eco/kept_wires.py "$before" "$work/$case.txt" "$case" > "$work/$case.log" 2>&1
  result=$?
  if [[ $expected == pass ]]; then
    if [[ $result -eq 0 ]] && grep -q "^$case: pass" "$work/$case.log"; then
      echo "passed as expected, $case: $(head -1 "$work/$case.log")"
    else
      echo "ERROR $case: exit $result without a pass ($work/$case.log)"
      status=1
    fi
  elif [[ $result -ne 0 ]] && grep -q -F "$expected" "$work/$case.log"; then
    echo "failed as expected, $case: $(grep -m1 -F "$expected" "$work/$case.log")"
  else
    echo "ERROR $case: exit $result without '$expected' ($work/$case.log)"
    status=1
  fi
done <<CASES
wires_small_change;pass;clock_root 985.00 0|n\[1\] 41.00 0|n2 12.50 1
wires_new_diode;pass;clock_root 1000.00 0|n\[1\] 40.00 0|n2 3.00 2
wires_lost_net;FAIL, 1 kept nets;clock_root 1000.00 0|n2 12.50 1
wires_cut_trunk;lost wire: clock_root 1000.00 um -> 657.00 um;clock_root 657.00 0|n\[1\] 40.00 0|n2 12.50 1
wires_unparsed;unparsed line;clock_root 1000.00|n\[1\] 40.00 0|n2 12.50 1
wires_empty;no nets;
CASES
exit $status
