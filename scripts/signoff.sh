#!/usr/bin/env bash
# ============================================================================
# signoff.sh - both levels to GDS, sign-off runs and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff-logs
THREADS=${THREADS:-8}
# Each level is built at the thread count of its recorded build (slice-8
# and route-14, 12 threads); a build at another count has not been
# compared with them.
SLICE_THREADS=${SLICE_THREADS:-12}
TOP_THREADS=${TOP_THREADS:-12}
mkdir -p "$LOGS"
source scripts/steps.sh

# layouts
step final-leie_slice make leie_slice-final leie_slice-views FLOW_CORES="$SLICE_THREADS"
step final-leie_llc   make leie_llc-final FLOW_CORES="$TOP_THREADS"

# sign-off command, slice first
step signoff-leie_slice signoff run signoff/leie_slice.toml -j "$THREADS" --out build/signoff/leie_slice
step signoff-leie_llc   signoff run signoff/leie_llc.toml -j "$THREADS" --out build/signoff/leie_llc

# own checks on the final layouts
step floorplan-leie_slice make leie_slice-check-final
step floorplan-leie_llc   make leie_llc-check-final
step scan-shift      make scan-shift
step reset-sim       make reset-sim
step flat-timing     make flat-timing
step utilization     make utilization
step clock-tree      make clock-tree
step slvt-share      make slvt-share
step metal-rules     make metal-rules

# each own check on its bad input
step gatesim-tests   make gatesim-tests
step physical-tests  make physical-tests

tally signoff
