#!/usr/bin/env bash
# Show that each own check fails on its bad input
# Each tests/cases/floorplan_ITEM.tcl, place_ITEM.tcl, ci_ITEM.tcl or final_ITEM.tcl breaks one item of a good
# database; the check must then exit with an error and report exactly that item as failed. Arguments name the
# cases to try (default: those of the floorplan and placement), and ESF_CASE_JOBS how many run at once (default 1).
set -u -o pipefail

build=${ESF_BUILD:-build/flow}
placed=${ESF_PLACE_DB:-$build/3_place.odb}
openroad=${OPENROAD:-openroad}
threads=${THREADS:-4}
jobs=${ESF_CASE_JOBS:-1}
mkdir -p "$build/cases"

# Try one case
# The verdict goes to the terminal and to NAME.result, which the count below reads.
try_case() {
  local script=$1
  local name stage item base check bad log status
  name=$(basename "$script" .tcl)
  stage=${name%%_*}
  item=${name#*_}
  if [ "$stage" = floorplan ]; then
    base=$build/2_6_slices.odb
    check=flow/checks/check_floorplan.tcl
  elif [ "$stage" = final ]; then
    base=${ESF_FINAL_DB:-build/backend/6_final.odb}
    check=flow/checks/check_final.tcl
  elif [ "$stage" = place ]; then
    base=$placed
    check=flow/checks/check_place.tcl
  else
    base=$placed
    check=flow/checks/check_ci.tcl
  fi
  bad=$build/cases/$name.odb
  log=$build/cases/$name.log

  # Make the bad database
  if ! ESF_CASE_BASE=$base ESF_CASE_SCRIPT=$script ESF_CASE_DB=$bad \
      "$openroad" -no_init -exit -threads "$threads" flow/checks/make_case.tcl > "$log" 2>&1; then
    echo "check-fail: $name: the bad input could not be made (see $log)"
    echo missed > "$build/cases/$name.result"
    return
  fi

  # Run the check on it
  ESF_CHECK_DB=$bad "$openroad" -no_init -exit -threads "$threads" "$check" >> "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^CHECK $item FAIL" "$log"; then
    echo "check-fail: $name: detected ($(grep -m1 "^CHECK $item FAIL" "$log" | cut -c1-110))"
    echo detected > "$build/cases/$name.result"
  else
    echo "check-fail: $name: NOT detected (exit $status; see $log)"
    echo missed > "$build/cases/$name.result"
  fi
}

if [ $# -eq 0 ]; then
  set -- tests/cases/floorplan_*.tcl tests/cases/place_*.tcl tests/cases/ci_*.tcl
fi

# Try the cases, at most $jobs at once
for script in "$@"; do
  rm -f "$build/cases/$(basename "$script" .tcl).result"
done
for script in "$@"; do
  while [ "$(jobs -pr | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  try_case "$script" &
done
wait

# Count the misses
# A case without a verdict, such as one whose shell was killed, counts as missed.
missed=0
for script in "$@"; do
  if [ "$(cat "$build/cases/$(basename "$script" .tcl).result" 2>/dev/null)" != detected ]; then
    missed=$((missed + 1))
  fi
done
if [ $missed -ne 0 ]; then
  echo "check-fail: $missed of $# bad inputs passed a check"
  exit 1
fi
echo "check-fail: all $# bad inputs detected"
