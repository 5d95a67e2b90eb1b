#!/usr/bin/env bash
# CI gate of esf: synthesis through global placement and scan stitching, the own checks and signoff's early run
# Fails on an unconstrained endpoint, an SDC pattern that matches nothing, an illegal macro, an unconnected
# supply, a floorplan or scan target missed, or an early sign-off failure. Timing repair stays in make place.
set -euo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
start=$SECONDS
legal=build/flow/3_3_legal.odb

step() {
  echo "ci-place: $1 ($((SECONDS - start)) s)"
}

step "synthesis"
make --no-print-directory synth THREADS="$threads"

step "floorplan"
make --no-print-directory floorplan THREADS="$threads"
make --no-print-directory check-floorplan THREADS="$threads"

step "global placement, scan stitching, legalisation"
make --no-print-directory legal THREADS="$threads"

step "placement checks"
make --no-print-directory check-place check-ci THREADS="$threads" PLACE_CHECK_DB="$PWD/$legal"

step "early sign-off"
signoff run signoff/esf.toml --early "$legal" --out build/flow/early

step "done"
