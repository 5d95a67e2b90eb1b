#!/usr/bin/env bash
# CI gate of esf: synthesis through placement, the own checks and signoff's early run
# Fails on an unconstrained endpoint, an SDC pattern that matches nothing, an illegal macro, an unconnected
# supply, a floorplan or scan target missed, or an early sign-off failure.
set -euo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
start=$SECONDS

step() {
  echo "ci-place: $1 ($((SECONDS - start)) s)"
}

step "synthesis"
make --no-print-directory synth THREADS="$threads"

step "floorplan"
make --no-print-directory floorplan THREADS="$threads"
make --no-print-directory check-floorplan THREADS="$threads"

step "placement"
make --no-print-directory placed timing-ss THREADS="$threads"

step "placement checks"
make --no-print-directory check-place check-ci THREADS="$threads"

step "early sign-off"
signoff run signoff/esf.toml --early build/flow/3_place.odb --out build/flow/early

step "done"
