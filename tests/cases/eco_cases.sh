#!/bin/bash
# Puts one banned cell back into an ECO database and expects eco/eco.tcl's banned-cell check to fail on it
# tests/cases/eco_cases.sh ECO.odb   (CASE_WORK names the work folder, ECO_KIT the updated kit)
set -uo pipefail
cd "$(dirname "$0")/../.."

if [[ $# -ne 1 ]]; then
  echo "usage: tests/cases/eco_cases.sh ECO.odb"
  exit 2
fi
good=$1
work=${CASE_WORK:-build/cases}
export ECO_KIT=${ECO_KIT:-build/eco/kit}
mkdir -p "$work"
status=0

# The good database must pass, or a failure below proves nothing.
if ECO_CHECK_DB=$good openroad -threads 1 -no_init -exit eco/eco.tcl > "$work/eco_good.log" 2>&1; then
  echo "passed as expected, $good: $(grep -m1 'no banned instance left' "$work/eco_good.log")"
else
  echo "ERROR $good fails the check ($work/eco_good.log)"
  status=1
fi

# The first instance of the allowed cell becomes the banned one again.
cat > "$work/eco_put_back.tcl" <<'TCL'
read_db $::env(CASE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CASE_ALLOWED)} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CASE_BANNED)]
    puts "[$inst getName]: $::env(CASE_ALLOWED) back to $::env(CASE_BANNED)"
    write_db $::env(CASE_OUT)
    exit
  }
}
puts "no instance of $::env(CASE_ALLOWED)"
exit 1
TCL

# case, allowed cell, banned cell
while read -r case allowed banned; do
  bad=$work/$case.odb
  if ! CASE_DB=$good CASE_OUT=$bad CASE_ALLOWED=$allowed CASE_BANNED=$banned \
      openroad -threads 1 -no_init -exit "$work/eco_put_back.tcl" > "$work/$case.make.log" 2>&1; then
    echo "ERROR $case: the bad database was not written ($work/$case.make.log)"
    status=1
    continue
  fi
  ECO_CHECK_DB=$bad openroad -threads 1 -no_init -exit eco/eco.tcl > "$work/$case.log" 2>&1
  result=$?
  line=$(grep -m1 -F "banned instances left" "$work/$case.log")
  if [[ $result -ne 0 && $line == *"banned instances left: 1,"*"($banned)"* ]]; then
    echo "failed as expected, $case: $line"
  else
    echo "ERROR $case: exit $result without 'banned instances left: 1' naming $banned ($work/$case.log)"
    status=1
  fi
done <<CASES
eco_delay_back sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
eco_nor_back sg13g2_nor4_2 sg13g2_nor4_1
CASES
exit $status
