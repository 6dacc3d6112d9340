#!/bin/bash
# Stage stamp test
set -euo pipefail

# Read the mutation
# A mutation breaks the scratch copy before the test, and STAMPS_FLOW replaces
# the copy's flow/flow.mk with another file.
mutation=${1:-none}
root=$(pwd -P)
work=$root/build/stamps-test/${STAMPS_FLOW:+replaced-}$mutation
copy=$work/repo
stubs=$root/tests/stamps/bin
stages="synth scan floorplan pdn taps global stitch place repair cts groute guides droute postroute_extract_slow \
postroute_extract_fast postroute postroute2_extract_slow postroute2_extract_fast postroute2 \
postroute3_extract_slow postroute3_extract_fast postroute3 final gds \
handoff_mer_layout handoff_mer_pins handoff_mer_spef_ss handoff_mer_spef_tt handoff_mer_spef_ff \
handoff_mer_sdc_func handoff_mer_sdc_shift handoff_mer_lib_ss handoff_mer_lib_tt handoff_mer_lib_ff"
failures=0
cases=0

# Copy the checkout
echo "stamp test ($mutation): copying the checkout to $copy"
rm -rf "$work"
mkdir -p "$copy"
git ls-files --cached --others --exclude-standard -z |
  while IFS= read -r -d '' file; do
    if [[ -f $file ]]; then
      printf '%s\0' "$file"
    fi
  done | xargs -0 cp --parents -t "$copy"
if [[ -n ${STAMPS_FLOW:-} ]]; then
  cp "$STAMPS_FLOW" "$copy/flow/flow.mk"
  echo "stamp test ($mutation): flow/flow.mk replaced by $STAMPS_FLOW"
fi

# Break the copy
# Each mutation must change its file, so that a mutation that no longer
# applies is not taken for a caught one.
mutate() {
  local file=$copy/$1
  local before
  before=$(sha256sum < "$file")
  sed -i -e "$2" "$file"
  if [[ $(sha256sum < "$file") == "$before" ]]; then
    echo "stamp test ($mutation): the mutation did not change $1" >&2
    exit 2
  fi
}
case $mutation in
  none) ;;
  unstamped-script) mutate flow/flow.mk 's|^FLOW_INPUTS_pdn = flow/tcl/pdn.tcl |FLOW_INPUTS_pdn = |' ;;
  kept-output) mutate flow/flow.mk 's|^flow-run = .*|flow-run = $(1)|; s|,rm -f $@;)|,)|' ;;
  rewritten-stamp) mutate scripts/stamp.sh 's|cmp -s "$stamp" "$stamp.new"|false|' ;;
  *)
    echo "stamp test: unknown mutation $mutation" >&2
    exit 2
    ;;
esac

# Run the flow and list the stages that ran
# A make that fails adds "failed" to the list. Set fail to a stage's name to
# make that stage fail after writing its database. The flags of a calling
# make are dropped, because a job server would change the order of stages.
run_flow() {
  local log=$work/ran.log
  : > "$log"
  if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL STUB_LOG="$log" STUB_FAIL="${fail:-}" PATH="$stubs:$PATH" \
      PYTHON_EXE="${PYTHON_EXE:-python3}" make -C "$copy" --no-print-directory FLOW_ORFS_MAKE="$stubs/orfs" FLOW_THREADS=2 \
      "$@" flow-gds handoff-views-mer >> "$work/make.log" 2>&1; then
    echo failed >> "$log"
  fi
  ran=$(paste -sd ' ' "$log")
}

# Compare the stages that ran with the expected ones
check() {
  local name=$1 expected=$2
  cases=$((cases + 1))
  if [[ $ran == "$expected" ]]; then
    echo "ok   $name: ${ran:-nothing ran}"
  else
    echo "FAIL $name: ran '${ran:-nothing}', expected '${expected:-nothing}'"
    failures=$((failures + 1))
  fi
}

# List a stage and every later one
from() {
  local stage found=0 list=()
  for stage in $stages; do
    if [[ $stage == "$1" ]]; then
      found=1
    fi
    if (( found )); then
      list+=("$stage")
    fi
  done
  echo "${list[*]}"
}

# Change a file's content
change() {
  echo "# stamp test change $cases" >> "$copy/$1"
}

cd "$copy"

# Build every stage
run_flow
check "first build" "$(from synth)"
if (( failures )); then
  echo "stamp test ($mutation): the first build failed, see $work/make.log" >&2
  exit 2
fi

# Touch every file of the checkout
find . -path ./build -prune -o -type f -print0 | xargs -0 touch
run_flow
check "every file touched" ""

# Change one stage's script at a time. The postroute stage runs its two
# extractions and its repair in one recipe, so a change to any of their
# scripts reruns all three, and the postroute2 and postroute3 stages run
# them again.
for pair in scan:scan_replace floorplan:floorplan pdn:pdn taps:taps global:place_global stitch:stitch \
    place:place_detail repair:repair cts:cts groute:groute guides:guides droute:droute \
    postroute_extract_slow:postroute_extract postroute_extract_slow:postroute postroute_extract_slow:extract_corner \
    final:final; do
  stage=${pair%%:*}
  change "flow/tcl/${pair#*:}.tcl"
  run_flow
  check "flow/tcl/${pair#*:}.tcl changed" "$(from "$stage")"
done
change flow/tcl/views.tcl
run_flow
check "flow/tcl/views.tcl changed" "handoff_mer_lib_ss handoff_mer_lib_tt handoff_mer_lib_ff"

# Change a shared input
change flow/tcl/setup.tcl
run_flow
check "flow/tcl/setup.tcl changed" "$(from scan)"
change flow/sdc/mer.sdc
run_flow
check "flow/sdc/mer.sdc changed" "$(from scan)"
change flow/config.mk
run_flow
check "flow/config.mk changed" "$(from synth)"
change "$(git -C "$root" ls-files 'rtl/*.sv' | head -n 1)"
run_flow
check "RTL changed" "$(from synth)"

# Change a make setting and set it back
run_flow FLOW_ROUTE_ITERATIONS=5
check "FLOW_ROUTE_ITERATIONS=5" "$(from droute)"
run_flow FLOW_ROUTE_ITERATIONS=5
check "FLOW_ROUTE_ITERATIONS=5 again" ""
run_flow
check "FLOW_ROUTE_ITERATIONS back to its default" "$(from droute)"
run_flow FLOW_ROUTE_THREADS=4
check "FLOW_ROUTE_THREADS=4" "$(from droute)"
run_flow FLOW_ANTENNA_ITERATIONS=1
check "FLOW_ANTENNA_ITERATIONS=1" "$(from droute)"
run_flow FLOW_THREADS=3
check "FLOW_THREADS=3" "$(from scan)"
run_flow
check "FLOW_THREADS back to 2" "$(from scan)"

# Rebuild a database with the same content
rm -f build/flow/pdn/pdn.odb
run_flow
check "pdn database removed" "pdn"

# Stop a stage that has saved its database
change flow/tcl/taps.tcl
fail=taps run_flow
check "taps fails after saving" "taps failed"
run_flow
check "make after the failed taps" "$(from taps)"

change flow/config.mk
fail=synth run_flow
check "synthesis fails after writing its netlist" "synth failed"
run_flow
check "make after the failed synthesis" "$(from synth)"

# Resume the detailed route
change flow/tcl/droute.tcl
fail=droute run_flow
check "droute fails after its first pass" "droute failed"
run_flow FLOW_ROUTE_RESUME=1
check "droute resumed" "$(from droute)"
run_flow
check "make after the resumed droute" ""

# Touch every file again
find . -path ./build -prune -o -type f -print0 | xargs -0 touch
run_flow
check "every file touched again" ""

echo "stamp test ($mutation): $((cases - failures)) of $cases cases passed, make output in $work/make.log"
if (( failures )); then
  exit 1
fi
