#!/usr/bin/env bash
# Builds a level's testbench with Verilator as sign-off does and runs its runs.
#   scripts/sim_bench.sh top|segment [PLUSARGS...]
# Without plusargs every run listed in the design's JSON is run. Logs go to build/sim/LEVEL/, or to $SIM_OUT.
set -euo pipefail

cd "$(dirname "$0")/.."
level=${1:?usage: scripts/sim_bench.sh top|segment [plusargs...]}
shift

case "$level" in
  top) json=${DESIGN_JSON:-design.json} ;;
  segment) json=${DESIGN_JSON:-designs/cca_segment.json} ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac

out=${SIM_OUT:-build/sim/$level}
mkdir -p "$out"

# kit cells in the RTL (the clock gate) take the kit's simulation model
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the bench's top, its files, the include folders of the design and of its
# bench as sign-off passes them, and the first clock's period
{ read -r top; read -r files; read -r includes; read -r period; } < <(python3 -c "
import json
d = json.load(open('$json'))
print(d['bench']['top'])
print(' '.join(d['files'] + d['bench']['files']))
print(' '.join('-I' + folder for folder in d['inc'] + d['bench']['inc']))
print(d['clocks'][0]['period_ns'])")

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 \
  --top-module "$top" -Mdir "$out/obj" $includes -v "$cells" $files -o "$top" > "$out/build.log" 2>&1 \
  || { grep -A4 '%Error' "$out/build.log" | head -40; exit 1; }

if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(python3 -c "
import json
for entry in json.load(open('$json'))['bench']['plusargs']:
    print(entry)")
fi

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[/]/_/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/$top" $run +period_ns=$period > "$out/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1 || true)
  figures=$(grep '^FIGURE' "$out/$name.log" | cut -d' ' -f2- | tr '\n' ' ' || true)
  if [ "$verdict" != "BENCH PASS" ] || grep -q '^ERROR\|%Error' "$out/$name.log"; then
    failed=$((failed + 1))
    verdict=${verdict:-"no verdict"}
    verdict="${verdict/BENCH PASS/BENCH PASS with errors}"
  fi
  printf '%-48s %-16s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
