#!/bin/sh
# ECO rounds' resume after a stop
set -u
script=$1
work=$2
stand_in=$(cd "$(dirname "$0")" && pwd)/stand_in_openroad.sh
rm -rf "$work"
mkdir -p "$work"
echo "routed database" > "$work/routed.odb"
echo "routed extraction" > "$work/routed.spef"
fail=0

# Run the rounds script in a process group of its own
run() {
  setsid -w sh -c 'echo $$ > "$STAND_IN/pgid"; exec env ESF_BUILD="$STAND_IN/b" OPENROAD="$0" ECO_ROUNDS=3 \
    ECO_HOLD_MARGIN_FF=6 ECO_HOLD_MARGIN_SS=3 STAND_IN_PASS_ROUND=3 sh "$1" "$STAND_IN/routed.odb" \
    "$STAND_IN/routed.spef" "$STAND_IN/out.odb"' "$stand_in" "$script" > "$work/run.log" 2>&1
}
export STAND_IN="$work"

# Run two rounds without a stop
rm -f "$work/calls" "$work/count"
if ! run || [ ! -s "$work/out.odb" ]; then
  echo "eco resume: the run without a stop failed"; tail -5 "$work/run.log"; exit 1
fi
mv "$work/calls" "$work/reference"
reference=$(cat "$work/out.odb")
steps=$(wc -l < "$work/reference")
if [ "$steps" -lt 30 ]; then
  echo "eco resume: the run without a stop ran $steps steps, fewer than two rounds"; exit 1
fi

# Stop at each step, then run the same command again
echo "eco resume: $steps steps without a stop; stopping at each"
k=1
while [ "$k" -le "$steps" ]; do
  rm -rf "$work/b" "$work/calls" "$work/count" "$work/killed" "$work/out.odb"
  STAND_IN_KILL=$k run
  if [ ! -s "$work/killed" ] || [ -e "$work/out.odb" ]; then
    echo "eco resume: the run was not stopped at step $k"; fail=1; k=$((k + 1)); continue
  fi
  rm -f "$work/calls" "$work/count"
  if ! run; then
    echo "eco resume: the run resumed after a stop at step $k failed"; tail -3 "$work/run.log"; fail=1
  elif [ "$(cat "$work/out.odb")" != "$reference" ]; then
    echo "eco resume: after a stop at step $k the result is '$(cat "$work/out.odb")', not '$reference'"; fail=1
  else
    # A resumed round starts at its routing step once its check at SS, after the hold steps, has ended
    round=$(sed -n "${k}p" "$work/reference" | cut -d' ' -f2)
    first=$(grep -n "^round $round " "$work/reference" | head -1 | cut -d: -f1)
    check=$(grep -n "^round $round step report" "$work/reference" | head -1 | cut -d: -f1)
    if [ -n "$check" ] && [ "$check" -lt "$k" ]; then
      first=$(grep -n "^round $round step route" "$work/reference" | head -1 | cut -d: -f1)
    fi
    if [ "$(tail -n +"$first" "$work/reference" | sort)" != "$(sort "$work/calls")" ]; then
      echo "eco resume: after a stop at step $k the resumed run ran $(wc -l < "$work/calls") steps, not the $((steps - first + 1)) from step $first on"
      fail=1
    fi
  fi
  k=$((k + 1))
done

# Change the routed database
rm -f "$work/calls" "$work/count"
echo "another routed database" > "$work/routed.odb"
if ! run || [ "$(wc -l < "$work/calls")" -ne "$steps" ]; then
  echo "eco resume: with the routed database changed, the run ran $(wc -l < "$work/calls" 2>/dev/null) steps, not $steps"
  fail=1
fi
if [ "$fail" -ne 0 ]; then
  echo "eco resume: FAIL"
  exit 1
fi
echo "eco resume: pass ($steps steps; a stop at each, then the same command; and a changed routed database)"
