#!/usr/bin/env bash
# Times the top with its four partitions flat in OpenSTA, one session per mode and corner.
#   scripts/flat_timing.sh [top|segment]
# segment times the partition alone with its own SDC. Inputs default to the
# final results of the flow and can be overridden (see below).
set -uo pipefail

cd "$(dirname "$0")/.."
level=${1:-top}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=${FLAT_OUT:-build/flat_timing/$level}
threads=${FLAT_THREADS:-2}
modes=${FLAT_MODES:-func shift capture bist}
corners=${FLAT_CORNERS:-slow fast}
dry_run=${FLAT_DRY_RUN:-0}

# inputs; an empty SPEF is allowed only in a dry run
segment_results=${SEGMENT_RESULTS:-build/segment/results/asap7/cca_segment/eco}
top_results=${TOP_RESULTS:-build/top/results/asap7/cca_top/final}
segment_netlist=${FLAT_SEGMENT_NETLIST:-$segment_results/6_final.v}
segment_spef=${FLAT_SEGMENT_SPEF-$segment_results/6_final.spef}
top_netlist=${FLAT_TOP_NETLIST:-$top_results/6_final.v}
top_spef=${FLAT_TOP_SPEF-$top_results/6_final.spef}

flow_variable() {
  make -s -C "$flow_home" DESIGN_CONFIG="$PWD/$1" "print-$2" | sed -n "s/^$2: //p"
}

case "$level" in
  top)
    design=cca_top
    netlists="$top_netlist $segment_netlist"
    spef=$top_spef
    block_spef=$segment_spef
    instances="u_segment0 u_segment1 u_segment2 u_segment3"
    sdc_dir=constraints/top
    sram_libs="$(flow_variable flow/top/config.mk TOP_SRAM_LIBS) $(flow_variable flow/segment/config.mk ADDITIONAL_LIBS)"
    config=flow/top/config.mk
    ;;
  segment)
    design=cca_segment
    netlists=$segment_netlist
    spef=$segment_spef
    block_spef=
    instances=
    sdc_dir=constraints/segment
    sram_libs=$(flow_variable flow/segment/config.mk ADDITIONAL_LIBS)
    config=flow/segment/config.mk
    ;;
  *)
    echo "usage: scripts/flat_timing.sh [top|segment]" >&2
    exit 2
    ;;
esac
sram_libs=$(echo $sram_libs | tr ' ' '\n' | sort -u | tr '\n' ' ')
slow_libs=$(flow_variable $config WC_NLDM_LIB_FILES)
fast_libs=$(flow_variable $config BC_NLDM_LIB_FILES)

failures=()
fail() {
  failures+=("$*")
  echo "FAIL $*"
}

# every input must be there before any session starts
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] && [ -n "$sram_libs" ] || fail "the flow gave no Liberty list for $config"
for file in $slow_libs $fast_libs $sram_libs $netlists; do
  [ -r "$file" ] || fail "missing file $file"
done
for file in "$spef" "$block_spef"; do
  if [ -n "$file" ]; then
    [ -r "$file" ] || fail "missing file $file"
  elif [ "$level" = top ] || [ "$file" = "$spef" ]; then
    [ "$dry_run" = 1 ] || fail "no SPEF given, which only a dry run (FLAT_DRY_RUN=1) allows"
  fi
done
for mode in $modes; do
  [ -r "$sdc_dir/$mode.sdc" ] || fail "missing file $sdc_dir/$mode.sdc"
done
if [ ${#failures[@]} -gt 0 ]; then
  echo "FLAT FAIL: ${#failures[@]} problems before timing"
  exit 1
fi

if [ "$dry_run" = 1 ]; then
  echo "DRY RUN: the inputs are not the final layout, so no figure below signs anything off"
fi
echo "netlists: $netlists"
echo "spef: ${spef:-none} ${block_spef:+(partition copies: $block_spef)}"

mkdir -p "$out"
rows=()
crossings=()
unconstrained=()
annotation=()
clock_pins=()
declare -A notes=()
for mode in $modes; do
  for corner in $corners; do
    case "$corner" in
      slow) libs=$slow_libs; checks="setup hold" ;;
      fast) libs=$fast_libs; checks="hold" ;;
      *) fail "unknown corner $corner"; continue ;;
    esac
    log="$out/${mode}_$corner.log"
    start=$(date +%s)
    FLAT_DESIGN=$design FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CHECKS="$checks" \
      FLAT_REPORTS="$out/${mode}_$corner" FLAT_CELL_LIBS="$libs" FLAT_SRAM_LIBS="$sram_libs" \
      FLAT_NETLISTS="$netlists" FLAT_SPEF="$spef" FLAT_BLOCK_SPEF="$block_spef" \
      FLAT_INSTANCES="$instances" FLAT_SDC="$sdc_dir/$mode.sdc" \
      sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    echo "session $mode $corner: $(( $(date +%s) - start )) s, log $log"
    [ $status -eq 0 ] || fail "$mode $corner: sta exited with $status"

    # every line of the log must be one of the script's own
    done_seen=0
    declare -A test_enables=()
    seen_checks=()
    while IFS= read -r line; do
      read -r -a field <<< "$line"
      number='^-?[0-9]+(\.[0-9]+)?$'
      case "$line" in
        "flat session "*|"flat liberty "*|"flat netlist "*|"flat spef "*|"flat sdc "*) ;;
        "flat missing "*)
          fail "$mode $corner: missing ${line#flat missing }" ;;
        "flat annotation "*)
          if [[ ${#field[@]} -ne 6 || ! ${field[2]} =~ ^[0-9]+$ || ! ${field[3]} =~ ^[0-9]+$ || ! ${field[4]} =~ ^[0-9]+$ || ! ${field[5]} =~ ^[0-9]+$ ]]; then
            fail "$mode $corner: unparsed line: $line"
          elif [ "$dry_run" != 1 ] && [ $((field[2] + field[3])) -gt 0 ]; then
            fail "$mode $corner: ${field[2]} drivers without parasitics, ${field[3]} partly annotated"
          elif [ -n "$block_spef" ] && [ "${field[4]}" -gt 0 ]; then
            fail "$mode $corner: ${field[4]} drivers inside the partitions without parasitics"
          fi
          annotation+=("$(printf '%-8s %-6s %12s %10s %14s %10s' "$mode" "$corner" "${field[2]}" "${field[3]}" "${field[4]}" "${field[5]}")") ;;
        "flat slack "*" none")
          fail "$mode $corner: no constrained path for ${field[2]}" ;;
        "flat slack "*)
          if [[ ${#field[@]} -ne 6 || ! ${field[3]} =~ $number || ! ${field[4]} =~ $number || ! ${field[5]} =~ ^[0-9]+$ ]]; then
            fail "$mode $corner: unparsed line: $line"
            continue
          fi
          seen_checks+=("${field[2]}")
          rows+=("$(printf '%-8s %-6s %-6s %10s %12s %8s' "$mode" "$corner" "${field[2]}" "${field[3]}" "${field[4]}" "${field[5]}")")
          if [[ ${field[3]} == -* ]]; then
            fail "$mode $corner: ${field[2]} slack ${field[3]} ps"
          fi ;;
        "flat boundary_pins "*) ;;
        "flat restated "*)
          if [[ ${#field[@]} -ne 3 || ! ${field[2]} =~ ^[0-9]+$ ]]; then
            fail "$mode $corner: unparsed line: $line"
          elif [ "${field[2]}" -gt 0 ]; then
            notes["$mode: ${field[2]} exception(s) ending at the partitions' scan_in restated with -through"]=1
          fi ;;
        "flat clock_pin "*)
          if [[ ${#field[@]} -ne 5 || ! ${field[3]} =~ $number || ! ${field[4]} =~ $number ]]; then
            fail "$mode $corner: unparsed line: $line"
            continue
          fi
          clock_pins+=("$(printf '%-8s %-6s %-12s %8s %8s' "$mode" "$corner" "${field[2]}" "${field[3]}" "${field[4]}")")
          # the partition's constraints take 10 to 60 ps at its clock pin
          if awk -v low="${field[3]}" -v high="${field[4]}" 'BEGIN { exit !(low < 10 || high > 60) }'; then
            fail "$mode $corner: ${field[2]} clock pin transition ${field[3]} to ${field[4]} ps, outside 10 to 60 ps"
          fi ;;
        "flat crossing "*)
          if [[ ${#field[@]} -ne 7 || ! ${field[4]} =~ $number ]]; then
            fail "$mode $corner: unparsed line: $line"
          else
            crossings+=("$(printf '%-8s %-6s %-6s %-8s %9s  %s -> %s' "$mode" "$corner" "${field[2]}" "${field[3]}" "${field[4]}" "${field[5]}" "${field[6]}")")
          fi ;;
        "flat crossings "*)
          if [[ ${#field[@]} -ne 5 || ! ${field[4]} =~ ^[0-9]+$ ]]; then
            fail "$mode $corner: unparsed line: $line"
          elif [ "${field[4]}" -eq 0 ]; then
            fail "$mode $corner: no ${field[2]} path found ${field[3]} across the boundary"
          fi ;;
        "flat unconstrained "*)
          if [[ ${#field[@]} -ne 3 || ! ${field[2]} =~ ^[0-9]+$ ]]; then
            fail "$mode $corner: unparsed line: $line"
          else
            unconstrained+=("$(printf '%-8s %-6s %8s' "$mode" "$corner" "${field[2]}")")
            [ "${field[2]}" -eq 0 ] || fail "$mode $corner: ${field[2]} unconstrained endpoints"
          fi ;;
        "flat done")
          done_seen=1 ;;
        "flat test_enable "*)
          test_enables["${field[2]}"]=1 ;;
        "Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin "*".")
          pin=${line#*on pin }
          [ -n "${test_enables[${pin%.}]:-}" ] || fail "$mode $corner: unparsed line: $line" ;;
        # the SDC bounds every crossing between these clocks by set_max_delay
        "Warning 1010: No common period was found between clocks "*" and "*".")
          notes["$line"]=1 ;;
        "")
          ;;
        *)
          fail "$mode $corner: unparsed line: $line" ;;
      esac
    done < "$log"
    for pin in "${!test_enables[@]}"; do
      notes["ICG test enable taken as 0 in $mode: $pin"]=1
    done
    [ $done_seen -eq 1 ] || fail "$mode $corner: the session did not finish"
    for check in $checks; do
      [[ " ${seen_checks[*]} " == *" $check "* ]] || fail "$mode $corner: no $check figure"
    done
  done
done

table() {
  local header=$1
  shift
  [ $# -gt 0 ] || return 0
  echo
  echo "$header"
  printf '%s\n' "$@"
}
table "$(printf '%-8s %-6s %-6s %10s %12s %8s' mode corner check "WNS (ps)" "TNS (ps)" violating)" "${rows[@]}"
table "$(printf '%-8s %-6s %12s %10s %14s %10s' mode corner unannotated partial "in partitions" "no load")" "${annotation[@]}"
table "$(printf '%-8s %-6s %8s' mode corner unconstrained)" "${unconstrained[@]}"
table "$(printf '%-8s %-6s %-12s %8s %8s' mode corner "clock pin" "min (ps)" "max (ps)")" "${clock_pins[@]}"
table "worst paths across the partition boundary (slack in ps)" "${crossings[@]}"
if [ ${#notes[@]} -gt 0 ]; then
  echo
  printf '%s\n' "${!notes[@]}" | sort
fi
echo
[ "$dry_run" = 1 ] && echo "DRY RUN: not the final layout"
if [ ${#failures[@]} -gt 0 ]; then
  echo "FLAT FAIL: ${#failures[@]} problems"
  exit 1
fi
echo "FLAT PASS"
