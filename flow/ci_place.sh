#!/usr/bin/env bash
# CI gate of esf: synthesis through global placement and scan stitching, the own checks and signoff's early run
# Fails on an unconstrained endpoint, an SDC pattern that matches nothing, an illegal macro, an unconnected
# supply, a floorplan or scan target missed, a bad input that a check passes, or an early sign-off failure.
# Timing repair stays in make place.
set -euo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
jobs=${CI_JOBS:-$(nproc)}
start=$SECONDS
legal=$PWD/build/flow/ci/3_3_legal.odb

# Leave out the calling make's job server, since the make calls below set their own job count
unset MAKEFLAGS MFLAGS

step() {
  echo "ci-place: $1 ($((SECONDS - start)) s)"
}

step "synthesis"
make --no-print-directory synth THREADS="$threads"

step "floorplan"
make --no-print-directory floorplan THREADS="$threads"

# Place while the floorplan check and its bad inputs run
step "global placement, scan stitching and legalisation beside the floorplan checks"
make --no-print-directory -j "$jobs" -k ci-legal check-floorplan ci-floorplan-cases THREADS="$threads" CI_JOBS="$jobs"

# Judge the placed design with every check at once
step "placement checks, early sign-off and bad inputs"
make --no-print-directory -j "$jobs" -k check-place check-ci ci-early ci-place-cases THREADS="$threads" CI_JOBS="$jobs" \
  PLACE_CHECK_DB="$legal"

step "done"
