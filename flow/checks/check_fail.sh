#!/usr/bin/env bash
# Show that each own check fails on its bad input
# Each tests/cases/floorplan_ITEM.tcl, place_ITEM.tcl or ci_ITEM.tcl breaks one item of a good database; the
# check must then exit with an error and report exactly that item as failed.
set -u -o pipefail

build=${ESF_BUILD:-build/flow}
placed=${ESF_PLACE_DB:-$build/3_place.odb}
openroad=${OPENROAD:-openroad}
threads=${THREADS:-4}
mkdir -p "$build/cases"
missed=0
cases=0

for script in tests/cases/floorplan_*.tcl tests/cases/place_*.tcl tests/cases/ci_*.tcl; do
  name=$(basename "$script" .tcl)
  stage=${name%%_*}
  item=${name#*_}
  if [ "$stage" = floorplan ]; then
    base=$build/2_6_slices.odb
    check=flow/checks/check_floorplan.tcl
  elif [ "$stage" = place ]; then
    base=$placed
    check=flow/checks/check_place.tcl
  else
    base=$placed
    check=flow/checks/check_ci.tcl
  fi
  bad=$build/cases/$name.odb
  log=$build/cases/$name.log
  cases=$((cases + 1))

  # Make the bad database
  if ! ESF_CASE_BASE=$base ESF_CASE_SCRIPT=$script ESF_CASE_DB=$bad \
      "$openroad" -no_init -exit -threads "$threads" flow/checks/make_case.tcl > "$log" 2>&1; then
    echo "check-fail: $name: the bad input could not be made (see $log)"
    missed=$((missed + 1))
    continue
  fi

  # Run the check on it
  ESF_CHECK_DB=$bad "$openroad" -no_init -exit -threads "$threads" "$check" >> "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^CHECK $item FAIL" "$log"; then
    echo "check-fail: $name: detected ($(grep -m1 "^CHECK $item FAIL" "$log" | cut -c1-110))"
  else
    echo "check-fail: $name: NOT detected (exit $status; see $log)"
    missed=$((missed + 1))
  fi
done

if [ $missed -ne 0 ]; then
  echo "check-fail: $missed of $cases bad inputs passed a check"
  exit 1
fi
echo "check-fail: all $cases bad inputs detected"
