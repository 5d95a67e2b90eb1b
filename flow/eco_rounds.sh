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
  timer=
  if [ -x /usr/bin/time ]; then
    timer="/usr/bin/time -v -o $ESF_BUILD/logs/eco_$name.time"
  fi
  if ! env ESF_ECO_ROUND="$round" "$@" $timer "$OPENROAD" -no_init -exit -threads "$threads" flow/eco.tcl > "$ESF_BUILD/logs/eco_$name.log" 2>&1; then
    tail -30 "$ESF_BUILD/logs/eco_$name.log"
    exit 1
  fi
  grep -h "^esf:" "$ESF_BUILD/logs/eco_$name.log" || true
  if [ -n "$timer" ]; then
    awk -F': ' -v name="$name" '/Elapsed \(wall clock\)/ { wall = $2 } /Maximum resident set size/ { peak = $2 }
      END { printf "esf: eco %s: wall %s, peak %.1f GB\n", name, wall, peak / 1048576 }' "$ESF_BUILD/logs/eco_$name.time"
  fi
}

# The nets of the pins that a router log names as without access point (DRT-1231), one a line
pin_nets() {
  cat > "$work/pin_nets.tcl" <<'TCL'
read_db $::env(ESF_ECO_IN)
set block [ord::get_db_block]
foreach name [split [string trim $::env(ESF_ECO_PINS)] " "] {
  if {$name eq ""} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_rounds: no net on pin $name"
  }
  puts "esf-net: [[$iterm getNet] getName]"
}
TCL
  env ESF_ECO_IN="$1" ESF_ECO_PINS="$2" "$OPENROAD" -no_init -exit "$work/pin_nets.tcl" > "$work/pin_nets.log" 2>&1 ||
    { tail -5 "$work/pin_nets.log" >&2; return 1; }
  sed -n 's/^esf-net: //p' "$work/pin_nets.log"
}

# The nets that a router log names: DRT-0206 (checkConnectivity) nets, and the nets of DRT-1231 pins
# DRT-0206 stopped run route-3's ECO and the first try of run eco-2's in the router's fourth pass, on nets that
# the ECO had not changed; DRT-1231 (a pin without access point, u_refill.u_first_addr.seg_low[2]/SE, a
# flop that the ECO had not changed) stopped run eco-3's in the third pass. The router writes nothing back when
# it stops, so the step runs again with these nets' wires dropped as well.
log_nets() {
  log=$1
  db_in=$2
  sed -n 's/^Error: checkConnectivity break, net \(.*\)$/\1/p' "$log"
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" | sort -u | tr '\n' ' ')
  if [ -n "$pins" ]; then
    pin_nets "$db_in" "$pins"
  fi
}

# Run a routing step, and again with the nets that stopped it dropped, at most four tries
# route_step NAME INPUT.odb ARGS...: the step takes the nets of earlier tries in ESF_ECO_DROP_NETS; for the
# mend step the nets join its list of open nets (ROUTE_STEP_OPENS).
# A route step keeps the other wires on its first three tries and routes every net again
# (ESF_ECO_FULL_ROUTE=1) only on the fourth. Each routing of every net moved hold and slew on nets that the
# round had not changed (run clean-1: 24 slew violations at SS after the first round's, 8 after the
# second's). The stops come on a few pins: in run clean-1 the first tries of the first two rounds stopped on
# u_refill.u_keystream.entry[18][125]/SE (net50472), and the third round's, with that net's wire dropped, on
# u_refill.u_keystream.entry[11][116]/SE (net50481) after 2.5 minutes; the second try then routed with 0
# violations in 34 minutes. So the nets that stopped a try are kept in drt_nets.txt, and the route steps of
# later rounds drop those that still exist (ESF_ECO_DROP_EARLIER) from the first try on.
route_step() {
  name=$1
  db_in=$2
  shift 2
  dropped=${ECO_DROP_NETS:-}
  earlier=
  case $name in
    *_route) if [ -s "$work/drt_nets.txt" ]; then earlier=$(sort -u "$work/drt_nets.txt" | tr '\n' ' '); fi ;;
  esac
  full=0
  try=1
  while :; do
    if (step "$name" "$@" ESF_ECO_DROP_NETS="$dropped" ESF_ECO_DROP_EARLIER="$earlier" ESF_ECO_FULL_ROUTE="$full"); then
      return 0
    fi
    log=$ESF_BUILD/logs/eco_$name.log
    more=$(log_nets "$log" "$db_in" | sort -u | tr '\n' ' ')
    if ! grep -q "DRT-0206\|DRT-1231" "$log" || [ -z "$(echo $more)" ] || [ "$try" -ge 4 ]; then
      return 1
    fi
    cp "$log" "$ESF_BUILD/logs/eco_${name}_try$try.log"
    dropped="$dropped $more"
    printf '%s\n' $more >> "$work/drt_nets.txt"
    if [ -n "${ROUTE_STEP_OPENS:-}" ]; then
      printf '%s\n' $more >> "$ROUTE_STEP_OPENS"
    fi
    # A routing step routes every net again on its fourth try (flow/eco.tcl)
    case $name in
      *_route) if [ "$try" -ge 3 ]; then full=1; fi ;;
    esac
    echo "esf: eco: try $try of $name stopped on $more; routing again with their wires dropped (every net's: $full)"
    try=$((try + 1))
  done
}

# ECO_RESUME resumes the rounds of an earlier run of this script in the same build folder. ECO_RESUME=roundN
# starts at round N, from the final database of round N-1; ECO_RESUME=roundN:route starts round N at its routing
# step, from its hold steps' database (a routing step that stopped); ECO_RESUME=route is round1:route.
# ECO_DROP_NETS names nets whose wires the first routing try drops (those that stopped the earlier run's
# router). A clean run leaves both unset.
resume=${ECO_RESUME:-}
case $resume in
  '') resume_round=1; resume_at= ;;
  route) resume_round=1; resume_at=route ;;
  round[1-9]) resume_round=${resume#round}; resume_at= ;;
  round[1-9]:route) resume_round=${resume%:route}; resume_round=${resume_round#round}; resume_at=route ;;
  *)
    echo "eco_rounds.sh: ECO_RESUME is $resume, not route, roundN or roundN:route" >&2
    exit 2
    ;;
esac
# The same command resumes a run that a stop cut short (a session's end ends every run): with the routed
# database, its extraction, the flow's scripts and the ECO settings unchanged (rounds.key), the rounds that
# ended are kept, and a round whose hold steps ended (ROUND.held) starts again at its routing step. With any of
# them changed, every round runs again, without the nets of the earlier run's stops.
key=$( { md5sum < "$routed"; md5sum < "$spef"; cat flow/*.tcl flow/*.sdc flow/eco_rounds.sh | md5sum
  env | grep -E '^(ECO_|DRT_|OPENROAD=)' | grep -v '^ECO_RESUME=' | LC_ALL=C sort; } | md5sum | cut -d' ' -f1)
if [ -z "$resume" ]; then
  if [ -f "$work/rounds.key" ] && [ "$(cat "$work/rounds.key")" = "$key" ]; then
    done_rounds=0
    while [ "$done_rounds" -lt "$rounds" ] && [ -s "$work/round$((done_rounds + 1)).last" ] &&
      [ -s "$(cat "$work/round$((done_rounds + 1)).last")" ]; do
      done_rounds=$((done_rounds + 1))
    done
    last=$work/round$done_rounds
    if [ "$done_rounds" -gt 0 ] && { [ "$done_rounds" -eq "$rounds" ] || [ "$(cat "$last.odb.changed")" = 0 ]; }; then
      cp "$(cat "$last.last")" "$out"
      echo "esf: eco: resumed after round $done_rounds, the last; saved $out"
      exit 0
    fi
    resume_round=$((done_rounds + 1))
    if [ -f "$work/round$resume_round.held" ]; then
      resume_at=route
    fi
    if [ -n "$resume_at" ]; then
      echo "esf: eco: resuming an earlier run of the same inputs at round $resume_round, its routing step"
    elif [ "$resume_round" -gt 1 ]; then
      echo "esf: eco: resuming an earlier run of the same inputs at round $resume_round"
    fi
  else
    rm -f "$work/drt_nets.txt" "$work"/round*.last "$work"/round*.held
  fi
  echo "$key" > "$work/rounds.key"
fi
if [ "$resume_round" -gt "$rounds" ]; then
  echo "eco_rounds.sh: ECO_RESUME starts at round $resume_round, beyond ECO_ROUNDS ($rounds)" >&2
  exit 2
fi

# The final database of a round: the one that its last step wrote (ROUND.last), or for a round that ended
# before this file was written, ROUND.odb when its opens step listed no net
round_final() {
  if [ -s "$1.last" ]; then
    cat "$1.last"
  elif [ -f "$1_opens.txt" ] && [ ! -s "$1_opens.txt" ] && [ -s "$1.odb" ]; then
    echo "$1.odb"
  else
    echo "eco_rounds.sh: no final database of $(basename "$1") to resume from" >&2
    return 1
  fi
}

db=$routed
round=$resume_round
if [ "$round" -gt 1 ]; then
  db=$(round_final "$work/round$((round - 1))") || exit 2
  echo "esf: eco: resumed at round $round from $(basename "$db")"
fi
while [ "$round" -le "$rounds" ]; do
  r=$work/round$round
  rm -f "$r.last"
  if [ "$round" -ne "$resume_round" ] || [ "$resume_at" != route ]; then
    rm -f "$r.held"
  fi
  if [ "$round" -eq "$resume_round" ] && [ "$resume_at" = route ]; then
    for file in "${r}_cells.txt" "${r}_cells.txt.nets" "${r}_hold5.odb"; do
      if [ ! -s "$file" ]; then
        echo "eco_rounds.sh: ECO_RESUME=$resume needs $file" >&2
        exit 2
      fi
    done
    previous=${r}_hold5.odb
    echo "esf: eco: resumed round $round at the routing step from $(basename "$previous")"
  else

    # Extract again after the first round, and stop where the routed layout meets every limit
    # The five views are read-only sessions and run side by side.
    if [ "$round" -gt 1 ]; then
      spef=$r.spef
      step "r${round}_extract" ESF_ECO_STEP=extract ESF_CORNERS=ss ESF_ECO_IN="$db" ESF_ECO_SPEF="$spef"
      judge=${r}_judge.txt
      rm -f "$judge"
      pids=
      for view in func:ss func:tt func:ff shift:ss shift:ff; do
        ( ECO_THREADS=3 step "r${round}_judge_${view%:*}_${view#*:}" ESF_ECO_STEP=judge ESF_CORNERS="${view#*:}" \
          ESF_ECO_MODE="${view%:*}" ESF_ECO_IN="$db" ESF_ECO_SPEF="$spef" ESF_ECO_JUDGE="$judge" \
          ESF_JUDGE_SLEW_MARGIN="${ECO_JUDGE_SLEW_MARGIN:-3}" ) &
        pids="$pids $!"
      done
      for pid in $pids; do
        wait "$pid" || exit 1
      done
      if [ "$(wc -l < "$judge")" -ne 5 ]; then
        echo "eco_rounds.sh: $judge holds $(wc -l < "$judge") of the 5 views" >&2
        exit 1
      fi
      if ! grep -qv " pass: " "$judge"; then
        echo "esf: eco: round $((round - 1))'s routed layout meets every limit; no round $round"
        break
      fi
    fi

    # Delay the earliest clock sinks in the first round
    rm -f "${r}_cells.txt" "${r}_cells.txt.nets"
    if [ "$round" -eq 1 ]; then
      step "r${round}_clock" ESF_ECO_STEP=clock ESF_CORNERS=ss ESF_ECO_IN="$db" ESF_ECO_OUT="${r}_clock.odb" \
        ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt" ESF_SKEW_TARGET="${ECO_SKEW_TARGET:-76}"
      db=${r}_clock.odb
    fi

    # Trim the latest clock sinks on the routed extraction of the later rounds
    if [ "$round" -gt 1 ]; then
      step "r${round}_trim" ESF_ECO_STEP=trim ESF_CORNERS=ss ESF_ECO_IN="$db" ESF_ECO_OUT="${r}_trim.odb" \
        ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt" ESF_INSERTION_TARGET="${ECO_INSERTION_TARGET:-345}" \
        ESF_SKEW_TARGET="${ECO_SKEW_TARGET:-76}" ESF_SETUP_TARGET="${ECO_SETUP_TARGET:-10}"
      db=${r}_trim.odb

      # Delay the clock of the endpoints that sizing cannot reach
      step "r${round}_skew" ESF_ECO_STEP=skew ESF_CORNERS=ss ESF_ECO_IN="$db" ESF_ECO_OUT="${r}_skew.odb" \
        ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt" ESF_INSERTION_TARGET="${ECO_SKEW_INSERTION:-340}" \
        ESF_SETUP_TARGET="${ECO_SETUP_TARGET:-10}"
      db=${r}_skew.odb
    fi

    # Repair port buffers, slew and capacitance at SS, then setup by sizing in a session of its own
    step "r${round}_repair" ESF_ECO_STEP=repair ESF_CORNERS=ss ESF_ECO_IN="$db" ESF_ECO_OUT="${r}_design.odb" \
      ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt" ESF_PORT_DISTANCE="${ECO_PORT_DISTANCE:-40}" \
      ESF_SLEW_MARGIN="${ECO_SLEW_MARGIN:-10}"
    sized=${r}_design.odb

    # Buffer the loads within the slew margin of the limit at SS and at FF, each in a session of its own
    for corner in ss ff; do
      step "r${round}_slew_$corner" ESF_ECO_STEP=slew ESF_CORNERS=$corner ESF_ECO_IN="$sized" \
        ESF_ECO_OUT="${r}_slew_$corner.odb" ESF_ECO_SPEF="$spef" ESF_ECO_BASE_CELLS="${r}_cells.txt" \
        ESF_SLEW_MARGIN="${ECO_SLEW_MARGIN:-10}"
      sized=${r}_slew_$corner.odb
    done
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
    : > "$r.held"
  fi

  # Legalise and route the changed nets
  route_args="ESF_ECO_STEP=route ESF_CORNERS=ss ESF_ECO_IN=$previous ESF_ECO_OUT=$r.odb ESF_ECO_BASE_CELLS=${r}_cells.txt ESF_ECO_ROUTE=${ECO_ROUTE:-1}"
  route_step "r${round}_route" "$previous" $route_args || exit 1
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
      ROUTE_STEP_OPENS=${r}_opens.txt route_step "r${round}_mend$mend" "$db" ESF_ECO_STEP=mend ESF_CORNERS=ss ESF_ECO_IN="$db" \
        ESF_ECO_OUT="${r}_mend$mend.odb" ESF_ECO_OPENS="${r}_opens.txt" || exit 1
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
  echo "$db" > "$r.last"
  if [ "$(cat "$r.odb.changed")" = 0 ]; then
    echo "esf: eco: round $round changed nothing"
    break
  fi
  round=$((round + 1))
done

cp "$db" "$out"
echo "esf: eco: saved $out"
