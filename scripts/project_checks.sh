#!/usr/bin/env bash
# The project's own checks on the final databases of both levels, the ones
# that sign-off does not make. Every check runs; the script fails if one does.
#   scripts/project_checks.sh
set -u
cd "$(dirname "$0")/.."

segment_results=${SEGMENT_RESULTS:-build/segment/results/asap7/cca_segment/eco}
top_results=${TOP_RESULTS:-build/top/results/asap7/cca_top/eco}
out=${CHECKS_OUT:-build/checks}
mkdir -p "$out" build/scan
failed=()

check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    tail -n 3 "$out/$name.log"
    echo "--- $name: PASS"
  else
    tail -n 20 "$out/$name.log"
    echo "--- $name: FAIL (log in $out/$name.log)"
    failed+=("$name")
  fi
}

# floorplan rules, Vt share and utilization
check floorplan env SEGMENT_DB="$segment_results/6_final.odb" TOP_DB="$top_results/6_final.odb" \
  bash scripts/check_floorplan.sh all
check vt_segment env CHECK_DB="$segment_results/6_final.odb" openroad -exit -no_init scripts/check_vt.tcl
check vt_top env CHECK_DB="$top_results/6_final.odb" openroad -exit -no_init scripts/check_vt.tcl

# scan chains: order, balance, lockups and scan wire share, then shift through every chain
check scan_segment env CHECK_DB="$segment_results/6_final.odb" CHAIN_ORDER=build/scan/cca_segment.chains \
  openroad -exit -no_init scripts/scan_chains.tcl
check scan_top env CHECK_DB="$top_results/6_final.odb" CHAIN_ORDER=build/scan/cca_top.chains \
  SEGMENT_CHAINS=build/scan/cca_segment.chains openroad -exit -no_init scripts/scan_chains.tcl
check scan_shift bash scripts/sim_scan.sh segment top

# no control output unknown after reset, four-state, on the RTL and on both final netlists
check xreset bash scripts/sim_xreset.sh
check xreset_segment env SEGMENT_RESULTS="$segment_results" bash scripts/sim_xreset.sh segment
check xreset_top env SEGMENT_RESULTS="$segment_results" TOP_RESULTS="$top_results" bash scripts/sim_xreset.sh top

# BIST of all 19 macros through the TAP on the final netlists
check bist_netlist env SEGMENT_RESULTS="$segment_results" TOP_RESULTS="$top_results" bash scripts/sim_bist_netlist.sh

# timing across the hierarchy
check flat_timing bash scripts/flat_timing.sh

echo
if [ ${#failed[@]} -gt 0 ]; then
  echo "project checks: ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
echo "project checks: all passed"
