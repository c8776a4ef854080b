#!/usr/bin/env bash
# Four-state reset check in Icarus Verilog, of the top's RTL or of a final netlist.
#   scripts/sim_xreset.sh [all|core|sample|tck ...]       RTL of the top
#   scripts/sim_xreset.sh segment [all|reset]             partition's final netlist
#   scripts/sim_xreset.sh top [all|core|sample|tck ...]   top's final netlist with the partition's
# Without sequences every one is run. XRESET_RTL names files that take the place
# of the design files of the same name. RTL logs go to build/xreset/, or to
# $XRESET_OUT. The netlist runs take their inputs as tb/netlist/prepare.sh does,
# with the delays of the slow corner, and work in $NETSIM_OUT (build/netsim).
set -uo pipefail

cd "$(dirname "$0")/.."
level=rtl
case "${1:-}" in
  segment|top)
    level=$1
    shift
    ;;
esac
if [ $# -gt 0 ]; then
  sequences=("$@")
elif [ "$level" = segment ]; then
  sequences=(all reset)
else
  sequences=(all core sample tck)
fi

# the routed netlists, with the partition's under each of the top's four instances
if [ "$level" != rtl ]; then
  out=${NETSIM_OUT:-build/netsim}
  jobs=${NETSIM_JOBS:-2}
  wall_limit=${NETSIM_WALL_LIMIT:-7200}
  bench=tb_xreset_$level
  bash tb/netlist/prepare.sh "$level" slow "$out" || exit 1
  models=("$out"/models/asap7sc7p5t_*.v)
  if ! iverilog -g2012 -I tb/common -o "$out/$bench.vvp" -s "$bench" \
      "$out/${level}_slow.v" rtl/macros/*.v "tb/netlist/$bench.sv" "${models[@]/#/-l}" > "$out/$bench.build.log" 2>&1; then
    grep -v 'sorry: ifnone\|Timing checks are not supported' "$out/$bench.build.log" | head -20
    echo "FAIL the testbench did not build"
    exit 1
  fi

  active=0
  for sequence in "${sequences[@]}"; do
    (
      timeout -s KILL "$wall_limit" vvp -n "$out/$bench.vvp" "+reset=$sequence" +progress_ns=500 \
        +clock_arrival_ns="$(cat "$out/${level}_slow.arrival")" > "$out/xreset_${level}_$sequence.log" 2>&1
      echo "exit $?" >> "$out/xreset_${level}_$sequence.log"
    ) &
    active=$((active + 1))
    if [ $active -ge "$jobs" ]; then
      wait -n
      active=$((active - 1))
    fi
  done
  wait

  failed=0
  for sequence in "${sequences[@]}"; do
    log=$out/xreset_${level}_$sequence.log
    grep '^FAIL' "$log" | head -20
    status=$(sed -n 's/^exit //p' "$log" | tail -1)
    if [ "$status" = 0 ] && grep -qx "XRESET PASS $sequence" "$log" && ! grep -q '^FAIL\|^XRESET FAIL' "$log"; then
      echo "PASS $level $sequence"
    else
      [ "$status" = 137 ] && echo "time-out after $wall_limit s"
      echo "FAIL $level $sequence (log $log)"
      failed=$((failed + 1))
    fi
    grep '^FIGURE' "$log" | sed 's/^/  /'
  done
  echo "$(( ${#sequences[@]} - failed )) passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

out=${XRESET_OUT:-build/xreset}
mkdir -p "$out"

# the kit's clock gate model, as the testbench runs use it
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mapfile -t files < <(python3 -c "
import json
for name in json.load(open('design.json'))['files']:
    print(name)")
for replacement in ${XRESET_RTL:-}; do
  found=0
  for index in "${!files[@]}"; do
    if [ "$(basename "${files[$index]}")" = "$(basename "$replacement")" ]; then
      files[$index]=$replacement
      found=1
    fi
  done
  if [ $found -eq 0 ]; then
    echo "FAIL $replacement replaces no design file"
    exit 1
  fi
  echo "design file replaced by $replacement"
done

for file in "$cells" "${files[@]}" rtl/macros/*.v tb/xreset/tb_xreset.sv; do
  [ -r "$file" ] || { echo "FAIL missing file $file"; exit 1; }
done

if ! iverilog -g2012 -I tb/common -o "$out/tb_xreset.vvp" -s tb_xreset -l "$cells" \
    "${files[@]}" rtl/macros/*.v tb/xreset/tb_xreset.sv > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/build.log" | head -40
  echo "FAIL the testbench did not build"
  exit 1
fi

failed=0
for sequence in "${sequences[@]}"; do
  log="$out/$sequence.log"
  start=$(date +%s)
  vvp -n "$out/tb_xreset.vvp" "+reset=$sequence" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep '^FAIL' "$log"
  if [ $status -eq 0 ] && grep -qx "XRESET PASS $sequence" "$log" && ! grep -q '^FAIL\|^XRESET FAIL' "$log"; then
    echo "PASS $sequence (${seconds} s)"
  else
    echo "FAIL $sequence (${seconds} s, log $log)"
    failed=$((failed + 1))
  fi
done

echo "$(( ${#sequences[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
