#!/bin/bash
# Stage stamp test on a broken flow
set -uo pipefail

# Run the test once for each mutation
# Each run must fail the case that its mutation breaks, so that a test that
# fails for another reason does not pass for the expected failure.
status=0
while IFS='|' read -r mutation expected; do
  echo "stamp test fails: mutation $mutation must fail '$expected'"
  output=$(bash tests/stamps/run.sh "$mutation" 2>&1)
  result=$?
  echo "$output" | grep -E '^(FAIL|stamp test)'
  if (( result != 1 )); then
    echo "stamp test fails: mutation $mutation ended with status $result, not 1"
    status=1
  elif ! echo "$output" | grep -q -F "FAIL $expected:"; then
    echo "stamp test fails: mutation $mutation did not fail '$expected'"
    status=1
  else
    echo "stamp test fails: mutation $mutation caught, as it must be"
  fi
done <<'LIST'
unstamped-script|flow/tcl/pdn.tcl changed
kept-output|make after the failed taps
rewritten-stamp|every file touched
LIST
exit $status
