#!/usr/bin/env bash
# The project's own checks on the final databases of both levels, the ones
# that sign-off does not make. Every check runs; the script fails if one does.
#   scripts/project_checks.sh
set -u
cd "$(dirname "$0")/.."

segment_results=${SEGMENT_RESULTS:-build/segment/results/asap7/cca_segment/eco}
top_results=${TOP_RESULTS:-build/top/results/asap7/cca_top/final}
out=${CHECKS_OUT:-build/checks}
mkdir -p "$out" build/scan

# One check: its output goes to its log, its verdict and the log's tail to a
# summary that is printed once every group has ended.
check() {
  local name=$1
  shift
  local summary="$out/$name.summary"
  if "$@" > "$out/$name.log" 2>&1; then
    { echo "=== $name"; tail -n 3 "$out/$name.log"; echo "--- $name: PASS"; } > "$summary"
  else
    { echo "=== $name"; tail -n 20 "$out/$name.log"; echo "--- $name: FAIL (log in $out/$name.log)"; } > "$summary"
  fi
}

# The groups run side by side, each check of a group after the one before:
# the chain order files of the scan group feed its later checks.
scan_group() {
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
  check scan_shift env SEGMENT_RESULTS="$segment_results" TOP_RESULTS="$top_results" bash scripts/sim_scan.sh segment top
}

reset_group() {
  # no control output unknown after reset, four-state, on the RTL and on both final netlists
  check xreset bash scripts/sim_xreset.sh
  check xreset_segment env SEGMENT_RESULTS="$segment_results" NETSIM_OUT=build/netsim/xreset \
    bash scripts/sim_xreset.sh segment
}

top_reset_group() {
  check xreset_top env SEGMENT_RESULTS="$segment_results" TOP_RESULTS="$top_results" NETSIM_OUT=build/netsim/xreset_top \
    NETSIM_JOBS=4 bash scripts/sim_xreset.sh top
}

bist_group() {
  # BIST of all 19 macros through the TAP on the final netlists
  check bist_netlist env SEGMENT_RESULTS="$segment_results" TOP_RESULTS="$top_results" NETSIM_OUT=build/netsim/bist \
    NETSIM_JOBS=3 bash scripts/sim_bist_netlist.sh
}

timing_group() {
  # timing across the hierarchy
  check flat_timing env SEGMENT_RESULTS="$segment_results" TOP_RESULTS="$top_results" bash scripts/flat_timing.sh
}

order=(floorplan vt_segment vt_top scan_segment scan_top scan_shift xreset xreset_segment xreset_top
  bist_netlist flat_timing)
for name in "${order[@]}"; do
  rm -f "$out/$name.summary"
done
start=$(date +%s)
scan_group &
reset_group &
top_reset_group &
bist_group &
timing_group &
wait
echo "project checks: $(( $(date +%s) - start )) s in five groups side by side"

failed=()
for name in "${order[@]}"; do
  if [ ! -s "$out/$name.summary" ]; then
    echo "=== $name"
    echo "--- $name: FAIL (it did not run to its verdict)"
    failed+=("$name")
    continue
  fi
  cat "$out/$name.summary"
  grep -q -- "^--- $name: PASS" "$out/$name.summary" || failed+=("$name")
done

echo
if [ ${#failed[@]} -gt 0 ]; then
  echo "project checks: ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
echo "project checks: all passed"
