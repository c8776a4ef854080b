#!/usr/bin/env bash
# Shifts a flush and a pseudo-random pattern through every scan chain of a
# gate-level netlist and compares each scan_out with what went in.
#   scripts/sim_scan.sh [segment] [top]      both levels by default
# The final netlist is used where it exists, else one written from the latest
# stitched database. SCAN_OUT (build/scan) takes the work files, and
# SCAN_BREAK_SI=INSTANCE ties that instance's SI low in the copy.
set -euo pipefail
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=${SCAN_OUT:-build/scan}
threads=${SCAN_THREADS:-2}
segment_results=${SEGMENT_RESULTS:-build/segment/results/asap7/cca_segment/eco}
top_results=${TOP_RESULTS:-build/top/results/asap7/cca_top/final}
models=$flow_home/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# dff.v repeats the DFFHQN models of the sequential file
model_files=()
for file in "$models"/*.v; do
  [ "$(basename "$file")" = dff.v ] || model_files+=(-v "$file")
done

# database and netlist of a level: the final ones, else the latest stage after stitching
pick() {
  local results=$1 design=$2 stage
  for stage in 6_final 6_1_fill 5_route 5_3_fillcell 5_2_route 5_1_grt 4_cts 4_1_cts 3_place 3_6_place_repair_timing 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
    [ -f "$results/$stage.odb" ] || continue
    database=$results/$stage.odb
    if [ -f "$results/$stage.v" ]; then
      netlist=$results/$stage.v
      source_note="$stage.v, the flow's own netlist"
    else
      netlist=$out/$design.$stage.v
      echo "read_db $database
write_verilog $netlist" > "$out/write_$design.tcl"
      openroad -exit -no_init -threads "$threads" "$out/write_$design.tcl" > "$out/write_$design.log" 2>&1 \
        || { echo "cannot write a netlist from $database"; return 1; }
      source_note="written from $stage.odb, since $results holds no final netlist"
    fi
    return 0
  done
  echo "no stitched database in $results"
  return 1
}

run_level() {
  local level=$1 design results define chains=() netlists=() work
  case "$level" in
    segment) design=cca_segment; results=$segment_results; define=""; count=8 ;;
    top) design=cca_top; results=$top_results; define="-DSCAN_TOP"; count=32 ;;
    *) echo "unknown level $level"; return 1 ;;
  esac
  work=$out/$level
  mkdir -p "$work"

  pick "$results" "$design" || return 1
  echo "$level: $netlist ($source_note)"
  netlists=("$netlist")
  local level_database=$database
  if [ "$level" = top ]; then
    pick "$segment_results" cca_segment || return 1
    echo "$level: partition $netlist ($source_note)"
    netlists+=("$netlist")
    rm -f "$out/cca_segment.chains"
    CHECK_DB=$database CHAIN_ORDER=$out/cca_segment.chains \
      openroad -exit -no_init -threads "$threads" scripts/scan_chains.tcl > "$work/segment_chains.log" 2>&1 || true
    [ -s "$out/cca_segment.chains" ] || { echo "$level: no chain order of the partition written"; return 1; }
  fi

  # chain order from the same database, with the chain checks
  rm -f "$out/$design.chains"
  CHECK_DB=$level_database CHAIN_ORDER=$out/$design.chains SEGMENT_CHAINS=$out/cca_segment.chains \
    openroad -exit -no_init -threads "$threads" scripts/scan_chains.tcl > "$work/scan_chains.log" 2>&1 || true
  grep -E '^(PASS|FAIL|N/A) ' "$work/scan_chains.log" | sed 's/^/  /' || true
  [ -s "$out/$design.chains" ] || { echo "$level: no chain order written"; return 1; }
  awk -v count=$count '!/^#/ { flops[$1] += $8; if ($7 == "yes") parity[$1] = 1 - parity[$1] }
    END { for (k = 0; k < count; k++) printf "%x\n", 2 * flops[k] + parity[k] }' \
    "$out/$design.chains" > "$work/chains.hex"

  python3 scripts/sim_scan_netlist.py "${netlists[@]}" --output "$work/netlist.v" \
    --models "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v ${SCAN_BREAK_SI:+--break-si "$SCAN_BREAK_SI"} || return 1
  [ -z "${SCAN_BREAK_SI:-}" ] || echo "$level: SI of $SCAN_BREAK_SI tied low in the copy"

  # shellcheck disable=SC2086
  # The run is short, so the C++ is built without optimization, which saves most of the build time.
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j "$threads" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module tb_scan $define -Mdir "$work/obj" tb/scan/tb_scan.sv "$work/netlist.v" rtl/macros/*.v \
    "${model_files[@]}" -o tb_scan > "$work/build.log" 2>&1 \
    || { grep -A4 '%Error' "$work/build.log" | head -40; return 1; }
  "$work/obj/tb_scan" +chains="$work/chains.hex" > "$work/sim.log" 2>&1 || true
  grep -E '^chain .*wrong, first' "$work/sim.log" | head -8 || true
  grep -E '^FIGURE' "$work/sim.log" | sed 's/^/  /' || true
  local verdict
  verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -1 || true)
  echo "$level: ${verdict:-no verdict, see $work/sim.log}"
  [[ "$verdict" == "SCAN PASS"* ]]
}

levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(segment top)
failed=0
for level in "${levels[@]}"; do
  run_level "$level" || failed=$((failed + 1))
done
[ "$failed" -eq 0 ]
