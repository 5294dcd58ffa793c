#!/bin/bash
# Applies each xcheck_*.patch to a copy of rtl/ and expects scripts/xcheck to fail on it with its "# expect:" line
# tests/cases/xcheck_cases.sh [case ...]   (CASE_WORK names the work folder, default every case)
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/cases/expect_fail.sh
work=${CASE_WORK:-build/cases}
mkdir -p "$work"
status=0

cases=("$@")
if [[ ${#cases[@]} -eq 0 ]]; then
  cases=($(ls tests/cases/xcheck_*.patch | xargs -n1 basename | sed 's/\.patch$//'))
fi

# the RTL as it is, which must pass
XCHECK_OUT=$work/xcheck_rtl scripts/xcheck rtl > "$work/xcheck_rtl.log" 2>&1
result=$?
if [[ $result -eq 0 ]] && grep -q "XCHECK PASS" "$work/xcheck_rtl.log"; then
  echo "passed as expected, rtl: $(grep "XCHECK PASS" "$work/xcheck_rtl.log")"
else
  echo "ERROR rtl: exit $result without XCHECK PASS ($work/xcheck_rtl.log)"
  status=1
fi

for case in "${cases[@]}"; do
  patch=tests/cases/$case.patch
  expected=$(sed -n 's/^# expect: //p' "$patch")
  dir=$work/$case
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [[ -z $expected ]] || ! patch -s -p1 -d "$dir" < "$patch" > "$dir.patch.log" 2>&1; then
    echo "ERROR $case: no expected line, or the patch does not apply to rtl/ ($dir.patch.log)"
    status=1
    continue
  fi
  XCHECK_OUT=$dir/xcheck scripts/xcheck "$dir/rtl" > "$dir.log" 2>&1
  expect_fail "$case" $? "$dir.log" "$expected"
done
exit $status
