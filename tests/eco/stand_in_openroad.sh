#!/bin/sh
# Stand-in OpenROAD for ECO tests

# Find the script
for a; do last=$a; done
case $last in
  *pin_nets.tcl) echo "esf-net: net_of_$(echo "$ESF_ECO_PINS" | tr -d ' \\[]/.')"; exit 0 ;;
esac
# Count the step, and stop the whole run at step STAND_IN_KILL as a session stop does
n=$(flock "$STAND_IN/count.lock" sh -c 'n=$(cat "$1" 2>/dev/null || echo 0); n=$((n + 1)); echo $n > "$1"; echo $n' \
  sh "$STAND_IN/count")
if [ -n "${STAND_IN_KILL:-}" ] && [ "$n" -eq "$STAND_IN_KILL" ]; then
  echo "killed at $n" >> "$STAND_IN/killed"
  kill -9 -"$(cat "$STAND_IN/pgid")"
  sleep 10
  exit 1
fi
# Log the step and write the outputs that the rounds script reads
echo "round $ESF_ECO_ROUND step $ESF_ECO_STEP pass ${ESF_ECO_PASS:-} mode ${ESF_ECO_MODE:-} corner $ESF_CORNERS" >> "$STAND_IN/calls"
case $ESF_ECO_STEP in
  clock | trim | skew | repair | slew | hold)
    echo "$ESF_ECO_STEP of $ESF_ECO_IN" > "$ESF_ECO_OUT"
    if [ -n "${ESF_ECO_BASE_CELLS:-}" ] && [ ! -s "$ESF_ECO_BASE_CELLS" ]; then
      echo cells > "$ESF_ECO_BASE_CELLS"
      echo nets > "$ESF_ECO_BASE_CELLS.nets"
    fi
    ;;
  setup)
    echo "esf: 5_3_eco: setup met"
    echo "setup of $ESF_ECO_IN" > "$ESF_ECO_OUT"
    ;;
  route | mend)
    echo "routed $ESF_ECO_IN" > "$ESF_ECO_OUT"
    echo 5 > "$ESF_ECO_OUT.changed"
    ;;
  opens) : > "$ESF_ECO_OPENS" ;;
  extract) echo "extraction of $ESF_ECO_IN" > "$ESF_ECO_SPEF" ;;
  judge)
    # Round STAND_IN_PASS_ROUND finds the earlier round's layout within every limit
    if [ "$ESF_ECO_ROUND" -ge "${STAND_IN_PASS_ROUND:-99}" ]; then
      echo "$ESF_ECO_MODE $ESF_CORNERS pass: every limit" >> "$ESF_ECO_JUDGE"
    else
      echo "$ESF_ECO_MODE $ESF_CORNERS miss: hold" >> "$ESF_ECO_JUDGE"
    fi
    ;;
  report) ;;
  *) echo "stand-in: unknown step $ESF_ECO_STEP" >&2; exit 1 ;;
esac
exit 0
