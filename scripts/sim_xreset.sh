#!/usr/bin/env bash
# Four-state reset check of the top's RTL in Icarus Verilog.
#   scripts/sim_xreset.sh [all|core|sample|tck ...]
# Without arguments every sequence is run. XRESET_RTL names files that take
# the place of the design files of the same name. Logs go to build/xreset/, or to $XRESET_OUT.
set -uo pipefail

cd "$(dirname "$0")/.."
out=${XRESET_OUT:-build/xreset}
mkdir -p "$out"
if [ $# -gt 0 ]; then
  sequences=("$@")
else
  sequences=(all core sample tck)
fi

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

if ! iverilog -g2012 -o "$out/tb_xreset.vvp" -s tb_xreset -l "$cells" \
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
