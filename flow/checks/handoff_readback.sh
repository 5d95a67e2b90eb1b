#!/usr/bin/env bash
# Read-back of the hand-off views
set -u -o pipefail

handoff=$1
work=$2
figures=$3
openroad=${ESF_HANDOFF_OR:-openroad}
sta=${ESF_HANDOFF_STA:-sta}
threads=${ESF_HANDOFF_THREADS:-2}
python=${PYTHON_EXE:-python3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
failed=0

# Run one step and print its verdicts
step() {
  local name=$1
  shift
  echo "check-handoff: $name"
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep -hE "^CHECK|^handoff:" "$work/$name.log"
  if [ $status -ne 0 ]; then
    grep -q "^CHECK .* FAIL" "$work/$name.log" || echo "CHECK $name FAIL exit $status (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# Write the test top from the netlist
step top tclsh flow/checks/handoff_top.tcl "$handoff/esf.v" "$work/esf_top.v"
if [ ! -s "$work/esf_top.v" ]; then
  echo "check-handoff: no test top, nothing else can run"
  exit 1
fi

# Read the LEF and the SS Liberty in OpenROAD, then each Liberty in OpenSTA
export ESF_HANDOFF=$handoff ESF_WORK=$work
step model_openroad_ss env ESF_CORNER=ss ESF_FLAT_PORTS="$figures/flat_ports_ss.tsv" \
  "$openroad" -no_init -exit -threads "$threads" flow/checks/handoff_model.tcl
for corner in ss ff; do
  step model_sta_$corner env ESF_CORNER=$corner ESF_FLAT_PORTS="$figures/flat_ports_$corner.tsv" \
    "$sta" -no_init -exit -threads "$threads" flow/checks/handoff_model.tcl
done

# Read the GDS in KLayout against the LEF
step gds "$python" flow/checks/handoff_gds.py "$handoff/esf.gds" "$handoff/esf.lef"

# Show the flat figures of the SDC views
for mode in func shift; do
  if [ -s "$figures/flat_sdc_$mode.txt" ]; then
    echo "handoff: SDC view $mode, flat at SS: $(cat "$figures/flat_sdc_$mode.txt")"
  else
    echo "CHECK sdc_$mode FAIL no flat figures in $figures/flat_sdc_$mode.txt"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "check-handoff: $failed step(s) failed on $handoff"
  exit 1
fi
echo "check-handoff: every view of $handoff read back"
