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
    *_route | *_mend*) threads=${ECO_ROUTE_THREADS:-8} ;;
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
  rm -f "${r}_cells.txt" "${r}_cells.txt.nets"
  if [ "$round" -eq 1 ]; then
    step "r${round}_clock" ESF_ECO_STEP=clock ESF_CORNERS=ss ESF_ECO_IN="$db" ESF_ECO_OUT="${r}_clock.odb" \
      ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt" ESF_SKEW_TARGET="${ECO_SKEW_TARGET:-76}"
    db=${r}_clock.odb
  fi

  # Repair port buffers, slew and capacitance at SS, then setup by sizing in a session of its own
  step "r${round}_repair" ESF_ECO_STEP=repair ESF_CORNERS=ss ESF_ECO_IN="$db" ESF_ECO_OUT="${r}_design.odb" \
    ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt" ESF_PORT_DISTANCE="${ECO_PORT_DISTANCE:-40}" \
    ESF_SLEW_MARGIN="${ECO_SLEW_MARGIN:-10}"
  sized=${r}_design.odb
  for pass in 1 2 3 4; do
    step "r${round}_setup$pass" ESF_ECO_STEP=setup ESF_ECO_PASS="setup$pass" ESF_CORNERS=ss ESF_ECO_IN="$sized" \
      ESF_ECO_OUT="${r}_setup$pass.odb" ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt" \
      ESF_SETUP_MARGIN="${ECO_SETUP_MARGIN:-15}" ESF_SETUP_TARGET="${ECO_SETUP_TARGET:-10}" \
      ESF_SLEW_MARGIN="${ECO_SLEW_MARGIN:-10}"
    sized=${r}_setup$pass.odb
    if grep -q "^esf: 5_3_eco: setup met" "$ESF_BUILD/logs/eco_r${round}_setup$pass.log"; then
      break
    fi
  done
  cp "$sized" "${r}_repair.odb"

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
      ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt"
    previous=${r}_hold$pass.odb
  done

  # Setup at SS after the hold steps, before routing
  step "r${round}_check_ss" ESF_ECO_STEP=report ESF_CORNERS=ss ESF_ECO_MODE=func ESF_ECO_IN="$previous" \
    ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt"

  # Legalise and route the changed nets
  # DRT-0206 (checkConnectivity) stopped run route-3's ECO in the router's fourth pass, on three nets that the
  # ECO had not changed, after 2 h 20 min, and the router writes nothing back when it stops. The step then runs
  # once more with the wires of the nets that the log names dropped as well (ESF_ECO_DROP_NETS).
  route_args="ESF_ECO_STEP=route ESF_CORNERS=ss ESF_ECO_IN=$previous ESF_ECO_OUT=$r.odb ESF_ECO_BASE_CELLS=${r}_cells.txt ESF_ECO_ROUTE=${ECO_ROUTE:-1}"
  if ! (step "r${round}_route" $route_args); then
    log=$ESF_BUILD/logs/eco_r${round}_route.log
    broken=$(sed -n 's/^Error: checkConnectivity break, net \(.*\)$/\1/p' "$log" | sort -u | tr '\n' ' ')
    if ! grep -q "DRT-0206" "$log" || [ -z "$broken" ]; then
      exit 1
    fi
    cp "$log" "$ESF_BUILD/logs/eco_r${round}_route_drt0206.log"
    echo "esf: eco: DRT-0206 on $broken; routing again with their wires dropped"
    step "r${round}_route" $route_args ESF_ECO_DROP_NETS="$broken"
  fi
  db=$r.odb

  # List the nets that routing left without a wire or open, and route them again, at most twice
  # Run eco-2's route left 113 nets without a wire and 25 more open (138 opens in sign-off's LVS), and the
  # router said nothing of 22 of them.
  if [ "${ECO_ROUTE:-1}" != 0 ]; then
    mend=0
    while :; do
      step "r${round}_opens$mend" ESF_ECO_STEP=opens ESF_CORNERS=ss ESF_ECO_IN="$db" ESF_ECO_OPENS="${r}_opens.txt"
      if [ ! -s "${r}_opens.txt" ]; then
        break
      fi
      mend=$((mend + 1))
      if [ "$mend" -gt 2 ]; then
        echo "esf: eco: $(wc -l < "${r}_opens.txt") nets still open after two mends: $(head -5 "${r}_opens.txt" | tr '\n' ' ')" >&2
        exit 1
      fi
      step "r${round}_mend$mend" ESF_ECO_STEP=mend ESF_CORNERS=ss ESF_ECO_IN="$db" ESF_ECO_OUT="${r}_mend$mend.odb" \
        ESF_ECO_OPENS="${r}_opens.txt"
      db=${r}_mend$mend.odb
    done
  fi
  if [ "${ECO_ROUTE:-1}" = 0 ]; then
    # Estimate slack after the edits, before legalisation and routing
    for view in func:ss func:ff; do
      step "r${round}_report_${view%:*}_${view#*:}" ESF_ECO_STEP=report ESF_CORNERS="${view#*:}" ESF_ECO_MODE="${view%:*}" \
        ESF_ECO_IN="$previous" ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt"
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
