#!/bin/sh
# ECO rounds of esf

set -e
if [ $# -ne 3 ]; then
  echo "usage: eco_rounds.sh ROUTED.odb ROUTED.spef OUT.odb" >&2
  exit 2
fi
routed=$1
spef=$2
out=$3
rounds=${ECO_ROUNDS:-2}
work=$ESF_BUILD/eco
mkdir -p "$work" "$ESF_BUILD/logs" "$ESF_BUILD/reports"

# Run one session of flow/eco.tcl
step() {
  name=$1
  shift
  echo "esf: eco $name"
  threads=${ECO_THREADS:-4}
  case $name in
    *_route) threads=${ECO_ROUTE_THREADS:-8} ;;
  esac
  if ! env ESF_ECO_ROUND="$round" "$@" "$OPENROAD" -no_init -exit -threads "$threads" flow/eco.tcl > "$ESF_BUILD/logs/eco_$name.log" 2>&1; then
    tail -30 "$ESF_BUILD/logs/eco_$name.log"
    exit 1
  fi
  grep -h "^esf:" "$ESF_BUILD/logs/eco_$name.log" || true
}

db=$routed
round=1
while [ "$round" -le "$rounds" ]; do
  r=$work/round$round

  # Extract again after the first round
  if [ "$round" -gt 1 ]; then
    spef=$r.spef
    step "r${round}_extract" ESF_ECO_STEP=extract ESF_CORNERS=ss ESF_ECO_IN="$db" ESF_ECO_SPEF="$spef"
  fi

  # Delay the earliest clock sinks in the first round
  rm -f "${r}_cells.txt"
  if [ "$round" -eq 1 ]; then
    step "r${round}_clock" ESF_ECO_STEP=clock ESF_CORNERS=ss ESF_ECO_IN="$db" ESF_ECO_OUT="${r}_clock.odb" \
      ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt" ESF_SKEW_TARGET="${ECO_SKEW_TARGET:-76}"
    db=${r}_clock.odb
  fi

  # Repair slew, capacitance, ports and setup at SS
  step "r${round}_repair" ESF_ECO_STEP=repair ESF_CORNERS=ss ESF_ECO_IN="$db" ESF_ECO_OUT="${r}_repair.odb" \
    ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt"

  # Mend hold in each mode and corner, one session each, as sign-off times them
  # Functional FF comes again last: a delay buffer speeds up the other loads of its driver, which left
  # -5.1 ps there after the shift steps in a trial.
  previous=${r}_repair.odb
  pass=0
  for view in func:ff func:ss shift:ss shift:ff func:ff; do
    pass=$((pass + 1))
    mode=${view%:*}
    corner=${view#*:}
    if [ "$corner" = ff ]; then margin=$ECO_HOLD_MARGIN_FF; else margin=$ECO_HOLD_MARGIN_SS; fi
    step "r${round}_hold${pass}_${mode}_$corner" ESF_ECO_STEP=hold ESF_CORNERS="$corner" ESF_ECO_MODE="$mode" \
      ESF_ECO_PASS="$pass" ESF_HOLD_MARGIN="$margin" ESF_ECO_IN="$previous" ESF_ECO_OUT="${r}_hold$pass.odb" \
      ESF_ECO_SPEF="$spef"
    previous=${r}_hold$pass.odb
  done

  # Legalise and route the changed nets
  step "r${round}_route" ESF_ECO_STEP=route ESF_CORNERS=ss ESF_ECO_IN="$previous" ESF_ECO_OUT="$r.odb" \
    ESF_ECO_BASE_CELLS="${r}_cells.txt" ESF_ECO_ROUTE="${ECO_ROUTE:-1}"
  db=$r.odb
  if [ "${ECO_ROUTE:-1}" = 0 ]; then
    # Estimate slack after the edits, before legalisation and routing
    for view in func:ss func:ff; do
      step "r${round}_report_${view%:*}_${view#*:}" ESF_ECO_STEP=report ESF_CORNERS="${view#*:}" ESF_ECO_MODE="${view%:*}" \
        ESF_ECO_IN="$previous" ESF_ECO_SPEF="$spef"
    done
    echo "esf: eco: stopped before detailed routing (ECO_ROUTE=0) after round $round"
    break
  fi
  if [ "$(cat "$r.odb.changed")" = 0 ]; then
    echo "esf: eco: round $round changed nothing"
    break
  fi
  round=$((round + 1))
done

cp "$db" "$out"
echo "esf: eco: saved $out"
