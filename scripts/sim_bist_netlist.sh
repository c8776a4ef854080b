#!/usr/bin/env bash
# BIST through the TAP on the top's final netlist, with the partition's under
# each instance and the delays of the routed layouts, in Icarus Verilog.
#   scripts/sim_bist_netlist.sh [pass|fault_segment|fault_top|traffic|reset|pass_fast ...]
# Inputs as in tb/netlist/prepare.sh; work files in $NETSIM_OUT (build/netsim).
# NETSIM_PLUSARGS go to every run, for example +stop_on_fail.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${NETSIM_OUT:-build/netsim}
jobs=${NETSIM_JOBS:-2}
wall_limit=${NETSIM_WALL_LIMIT:-5400}
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(pass fault_segment fault_top traffic reset pass_fast)
mkdir -p "$out"

declare -A arguments=(
  [pass]="+test=pass"
  [fault_segment]="+test=fault +mem_fault=u_segment1.u_history +mem_fault_addr=37 +mem_fault_bit=5 +mem_fault_value=0"
  [fault_top]="+test=fault +mem_fault=u_survivor +mem_fault_addr=50 +mem_fault_bit=60 +mem_fault_value=1"
  [traffic]="+test=traffic"
  [reset]="+test=reset +mem_fault=u_sym_ram +mem_fault_addr=21 +mem_fault_bit=27 +mem_fault_value=1"
  [pass_fast]="+test=pass"
)
corners=()
for run in "${runs[@]}"; do
  [ -n "${arguments[$run]:-}" ] || { echo "FAIL unknown run $run"; exit 1; }
  corner=slow
  [[ $run == *_fast ]] && corner=fast
  [[ " ${corners[*]} " == *" $corner "* ]] || corners+=("$corner")
done

for corner in "${corners[@]}"; do
  bash tb/netlist/prepare.sh top "$corner" "$out" || exit 1
done

models=("$out"/models/asap7sc7p5t_*.v)
for corner in "${corners[@]}"; do
  if ! iverilog -g2012 -I tb/common -o "$out/tb_bist_netlist_$corner.vvp" -s tb_bist_netlist \
      "$out/top_$corner.v" rtl/macros/*.v tb/netlist/tb_bist_netlist.sv "${models[@]/#/-l}" > "$out/build_$corner.log" 2>&1; then
    grep -v 'sorry: ifnone\|Timing checks are not supported' "$out/build_$corner.log" | head -20
    echo "FAIL the testbench did not build"
    exit 1
  fi
done

run_one() {
  local run=$1 corner=slow log
  [[ $run == *_fast ]] && corner=fast
  log=$out/$run.log
  # shellcheck disable=SC2086
  timeout -s KILL "$wall_limit" vvp -n "$out/tb_bist_netlist_$corner.vvp" ${arguments[$run]} ${NETSIM_PLUSARGS:-} \
    +progress_ns=500 +clock_arrival_ns="$(cat "$out/top_$corner.arrival")" > "$log" 2>&1
  echo "exit $?" >> "$log"
}

start=$(date +%s)
active=0
for run in "${runs[@]}"; do
  run_one "$run" &
  active=$((active + 1))
  if [ $active -ge "$jobs" ]; then
    wait -n
    active=$((active - 1))
  fi
done
wait

failed=0
printf '%-14s %-6s %8s %-8s %s\n' run corner cycles result "fail bits read"
for run in "${runs[@]}"; do
  log=$out/$run.log
  corner=slow
  [[ $run == *_fast ]] && corner=fast
  problems=()
  status=$(sed -n 's/^exit //p' "$log" | tail -1)
  case "$status" in
    0) ;;
    124|137) problems+=("time-out after $wall_limit s") ;;
    *) problems+=("vvp exited with ${status:-nothing}") ;;
  esac
  grep -q "^NETSIM PASS" "$log" || problems+=("no pass verdict")
  grep -q '^FAIL\|^NETSIM FAIL' "$log" && problems+=("$(grep -c '^FAIL' "$log") failed checks")
  cycles=$(sed -n 's/^FIGURE bist_cycles //p' "$log" | tail -1)
  [[ $cycles =~ ^[0-9]+$ ]] && [ "$cycles" -le 40000 ] || problems+=("bist_cycles ${cycles:-missing}")
  pattern=$(sed -n 's/.*+mem_fault=\([^ ]*\).*/\1/p' <<< "${arguments[$run]}")
  if [ -n "$pattern" ]; then
    injected=$(grep -c 'stuck-at' "$log")
    [ "$injected" -eq 1 ] && grep 'stuck-at' "$log" | grep -q "${pattern%%.*}" \
      || problems+=("the fault went into $injected models, not one")
  fi
  failing=$(awk '$1 == "macro" && $4 == "fail" { printf "%s%s", sep, $3; sep = "," }' "$log")
  grep -E '^(FAIL|FIGURE|BIST status|NETSIM)|stuck-at' "$log" | sed "s/^/  $run: /"
  if [ ${#problems[@]} -eq 0 ]; then
    printf '%-14s %-6s %8s %-8s %s\n' "$run" "$corner" "$cycles" PASS "${failing:-none}"
  else
    printf '%-14s %-6s %8s %-8s %s\n' "$run" "$corner" "${cycles:--}" FAIL "$(IFS=';'; echo "${problems[*]}")"
    failed=$((failed + 1))
  fi
done
echo "$(( ${#runs[@]} - failed )) passed, $failed failed, $(( $(date +%s) - start )) s"
[ $failed -eq 0 ]
