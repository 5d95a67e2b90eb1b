#!/bin/bash
# Murphi model run

set -euo pipefail

expect=pass
if [ "${1:-}" = "--expect-fail" ]; then
    expect=fail
    shift
fi
name=$1
source=$2
shift 2

build=build/model
threads=4
# five minutes, the limit for one model
timeout_seconds=300
mkdir -p "$build"

# replace constants
cp "$source" "$build/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: .*;" "$build/$name.m"; then
        echo "MODEL FAIL $name: no constant $constant in $source"
        exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

# generate and compile the verifier
echo "model $name: generating verifier from $source $*"
rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# run it
echo "model $name: checking (log in $build/$name.log)"
status=0
timeout "$timeout_seconds" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
summary=$(grep -E "states, .* rules fired" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
    echo "MODEL FAIL $name: time-out after $timeout_seconds s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "MODEL PASS $name: $summary"
        exit 0
    fi
    echo "MODEL FAIL $name:"
    grep -A2 "error trace for" "$build/$name.log" | tail -1
    exit 1
fi

# a bad input must give a counterexample
if [ "$status" -ne 0 ] && grep -q "error trace for" "$build/$name.log"; then
    echo "MODEL PASS $name (counterexample found as expected):$(grep -A2 "error trace for" "$build/$name.log" | tail -1)"
    exit 0
fi
echo "MODEL FAIL $name: no counterexample on a bad input"
exit 1
