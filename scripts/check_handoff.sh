#!/bin/bash
# Hand-off view checks

database=$1
folder=$2
name=$3
export CHECK_DB=$database CHECK_DIR=$folder CHECK_NAME=$name
export CHECK_SRAM_VIEWS=${CHECK_SRAM_VIEWS:-build/flow/views}
openroad_run="openroad -no_init -no_splash -exit -threads 1"
sta_run="sta -no_init -no_splash -exit"
failures=0

verdict() {
  if [ "$1" -eq 0 ]; then
    echo "pass  $2"
  else
    echo "FAIL  $2"
    failures=$((failures + 1))
  fi
}

# Run one checker and count its failures
# A checker that stops before its last line fails, whatever it printed.
run_checker() {
  local label=$1
  shift
  local log=$folder/check_$label.log
  echo "running the $label checks"
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local failed
  failed=$(grep -c '^FAIL' "$log")
  failures=$((failures + failed))
  if ! grep -q 'checks.* ended with [0-9]* failures' "$log"; then
    verdict 1 "$label checker finished (it stopped with status $status)"
  elif [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    verdict 1 "$label checker ended with status $status and no failure named"
  fi
}

echo "checking the hand-off views of $name in $folder against $database"

# Check that every view is there
views="$name.gds $name.lef $name.v ${name}_power.v ${name}_pins.txt ${name}_func.sdc ${name}_shift.sdc ${name}_model.sdc"
for corner in ss tt ff; do
  views="$views ${name}_$corner.lib ${name}_$corner.spef"
done
for view in $views; do
  test -s "$folder/$view"
  verdict $? "view $view is present"
done

# Check the database's views
run_checker layout $openroad_run scripts/check_handoff_layout.tcl
if [ ! -s "$folder/check_facts.txt" ]; then
  verdict 1 "layout checker wrote the database facts"
  echo "hand-off checks of $name ended with $failures failures"
  exit 1
fi
routed_nets=$(awk '$1 == "routed_nets" {print $2}' "$folder/check_facts.txt")

# Check the mode constraints
for mode in func shift; do
  value=$([ $mode = func ] && echo 0 || echo 1)
  for port in test_mode scan_en; do
    grep -q -x "set_case_analysis $value \[get_ports {$port}\]" "$folder/${name}_$mode.sdc"
    verdict $? "$mode constraints hold $port at $value"
  done
done
drivers=$(grep -c '^set_driving_cell' "$folder/${name}_func.sdc")
grep -v '^set_driving_cell' "$folder/${name}_func.sdc" | cmp -s - "$folder/${name}_model.sdc"
verdict $? "model constraints are the functional ones without their $drivers driving cells"

# Check the parasitics' headers, nets and corners
for corner in ss tt ff; do
  spef=$folder/${name}_$corner.spef
  read -r design nets capacitance < <(awk '
    $1 == "*DESIGN" {gsub(/"/, "", $2); design = $2}
    $1 == "*D_NET" {nets++; total += $3}
    END {printf "%s %d %.1f\n", design, nets, total}' "$spef")
  test "$design" = mer_top -a "$nets" = "$routed_nets"
  verdict $? "$corner parasitics hold $nets nets of $design, the database $routed_nets routed signal nets"
  echo "info  $corner parasitics total capacitance $capacitance"
  eval "total_$corner=$capacitance"
done
awk -v ss="$total_ss" -v tt="$total_tt" -v ff="$total_ff" 'BEGIN {exit !(ff < tt && tt < ss)}'
verdict $? "total capacitance grows from ff ($total_ff) to tt ($total_tt) to ss ($total_ss)"

# Check the netlists, timing models and GDS
for corner in ss tt ff; do
  run_checker netlist_func_$corner env CHECK_MODE=func CHECK_CORNER=$corner $sta_run scripts/check_handoff_netlist.tcl
done
run_checker netlist_shift_ss env CHECK_MODE=shift CHECK_CORNER=ss $sta_run scripts/check_handoff_netlist.tcl
run_checker power $openroad_run scripts/check_handoff_power.tcl
run_checker liberty $sta_run scripts/check_handoff_liberty.tcl
run_checker corners python3 scripts/liberty_corners.py "$folder" "$name"
run_checker gds "$PYTHON_EXE" scripts/check_handoff_gds.py "$folder/$name.gds" mer_top "$folder/check_facts.txt"

echo "hand-off checks of $name ended with $failures failures"
test "$failures" -eq 0
