# Sourced by the case scripts: expect_fail CASE RESULT LOG EXPECTED
# passes when the check exited non-zero and its log holds "FAIL EXPECTED"
expect_fail() {
  local line
  line=$(grep -m1 -F "FAIL $4" "$3")
  if [[ $2 -ne 0 && -n $line ]]; then
    echo "failed as expected, $1: $line"
  else
    echo "ERROR $1: exit $2 without 'FAIL $4' ($3)"
    status=1
  fi
}
