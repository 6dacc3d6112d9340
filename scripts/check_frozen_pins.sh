#!/bin/bash
# Frozen outline and pins of an ECO

base=$1/$2
eco=$3/$4
failures=0

verdict() {
  if [ "$1" -eq 0 ]; then
    echo "pass  $2"
  else
    echo "FAIL  $2"
    failures=$((failures + 1))
  fi
}

echo "comparing the outline and pins of $eco with $base"

# Compare the pin order files without their headers
differ=$(diff <(grep -v '^#' "${base}_pins.txt") <(grep -v '^#' "${eco}_pins.txt") | grep -c '^[<>]')
verdict "$differ" "pin order files agree ($differ lines differ)"

# Compare the abstracts, which hold the outline, pins and obstructions
cmp -s "$base.lef" "$eco.lef"
verdict $? "abstracts are identical"

echo "frozen pin checks ended with $failures failures"
test "$failures" -eq 0
