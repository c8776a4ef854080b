#!/usr/bin/env bash
# Writes the run-time inputs of a gate-level simulation into OUT: the SDF of
# one corner (LEVEL_CORNER.sdf), the netlist copy with those delays
# (LEVEL_CORNER.v), the mean clock arrival at the top's registers in ns
# (LEVEL_CORNER.arrival) and the kit's cell models with a 1 ps step (models/).
#   tb/netlist/prepare.sh segment|top slow|fast OUT
set -uo pipefail
cd "$(dirname "$0")/../.."

level=$1
corner=$2
out=$3
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${NETSIM_THREADS:-2}
segment_results=${SEGMENT_RESULTS:-build/segment/results/asap7/cca_segment/eco}
top_results=${TOP_RESULTS:-build/top/results/asap7/cca_top/final}
segment_netlist=${NETSIM_SEGMENT_NETLIST:-$segment_results/6_final.v}
segment_spef=${NETSIM_SEGMENT_SPEF:-$segment_results/6_final.spef}
top_netlist=${NETSIM_TOP_NETLIST:-$top_results/6_final.v}
top_spef=${NETSIM_TOP_SPEF:-$top_results/6_final.spef}
mkdir -p "$out/models"

flow_variable() {
  make -s -C "$flow_home" DESIGN_CONFIG="$PWD/$1" "print-$2" | sed -n "s/^$2: //p"
}

case "$level" in
  segment)
    design=cca_segment
    netlists=$segment_netlist
    spef=$segment_spef
    block_spef=
    instances=
    config=flow/segment/config.mk
    sram_libs=$(flow_variable flow/segment/config.mk ADDITIONAL_LIBS)
    ;;
  top)
    design=cca_top
    netlists="$top_netlist $segment_netlist"
    spef=$top_spef
    block_spef=$segment_spef
    instances="u_segment0 u_segment1 u_segment2 u_segment3"
    config=flow/top/config.mk
    sram_libs="$(flow_variable flow/top/config.mk TOP_SRAM_LIBS) $(flow_variable flow/segment/config.mk ADDITIONAL_LIBS)"
    ;;
  *)
    echo "FAIL unknown level $level"
    exit 1
    ;;
esac
case "$corner" in
  slow) cell_libs=$(flow_variable $config WC_NLDM_LIB_FILES) ;;
  fast) cell_libs=$(flow_variable $config BC_NLDM_LIB_FILES) ;;
  *)
    echo "FAIL unknown corner $corner"
    exit 1
    ;;
esac
sram_libs=$(echo $sram_libs | tr ' ' '\n' | sort -u | tr '\n' ' ')

models=$flow_home/platforms/asap7/verilog/stdcell
model_files=$(ls "$models"/asap7sc7p5t_*.v 2>/dev/null)
for file in $netlists $spef $block_spef $cell_libs $sram_libs $model_files rtl/macros/*.v; do
  [ -r "$file" ] || { echo "FAIL missing file $file"; exit 1; }
done
[ -n "$cell_libs" ] && [ -n "$sram_libs" ] && [ -n "$model_files" ] \
  || { echo "FAIL no Liberty or cell model list for $level"; exit 1; }

# The models round every delay to their 10 ps time step, which is coarser
# than most cell delays, so the copies take a step of 1 ps.
for file in $model_files; do
  sed 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' "$file" > "$out/models/$(basename "$file")"
done

# SDF from the routed netlists and parasitics, written again when an input is newer
sdf=$out/${level}_$corner.sdf
fresh=1
for file in $netlists $spef $block_spef $cell_libs $sram_libs tb/netlist/write_sdf.tcl; do
  [ -s "$sdf" ] && [ "$sdf" -nt "$file" ] || fresh=0
done
[ -s "$out/${level}_$corner.arrival" ] || fresh=0
if [ $fresh -eq 1 ]; then
  echo "$level $corner: $sdf is newer than its inputs"
else
  rm -f "$sdf" "$out/${level}_$corner.arrival"
  SDF_DESIGN=$design SDF_INSTANCES="$instances" SDF_OUTPUT="$sdf" \
    SDF_CELL_LIBS="$cell_libs" SDF_SRAM_LIBS="$sram_libs" SDF_NETLISTS="$netlists" \
    SDF_SPEF="$spef" SDF_BLOCK_SPEF="$block_spef" \
    sta -no_init -no_splash -threads "$threads" -exit tb/netlist/write_sdf.tcl > "$out/${level}_$corner.sta.log" 2>&1
  status=$?
  grep -E '^sdf ' "$out/${level}_$corner.sta.log"
  read -r -a annotation <<< "$(grep '^sdf annotation ' "$out/${level}_$corner.sta.log")"
  read -r -a arrival <<< "$(grep '^sdf clock_arrival ' "$out/${level}_$corner.sta.log")"
  if [ $status -ne 0 ] || ! grep -q '^sdf written' "$out/${level}_$corner.sta.log"; then
    echo "FAIL the SDF session did not finish (log $out/${level}_$corner.sta.log)"
    exit 1
  fi
  if [ "${annotation[2]:-x}" != 0 ] || [ "${annotation[3]:-x}" != 0 ]; then
    echo "FAIL drivers without parasitics: ${annotation[2]:-?} unannotated, ${annotation[3]:-?} partly"
    exit 1
  fi
  [[ ${arrival[3]:-} =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "FAIL no clock arrival in the SDF session"; exit 1; }
  awk -v ps="${arrival[3]}" 'BEGIN { printf "%.3f\n", ps / 1000.0 }' > "$out/${level}_$corner.arrival"
fi

# the netlist copy, written again when the SDF or the copy script is newer or a pin is to be tied
copy=$out/${level}_$corner.v
if [ -s "$copy" ] && [ "$copy" -nt "$sdf" ] && [ "$copy" -nt tb/netlist/netlist_copy.py ] \
    && [ -z "${NETSIM_TIE:-}" ] && [ "$(cat "$out/${level}_$corner.tie" 2>/dev/null)" = none ]; then
  echo "$level $corner: netlist $copy is newer than its inputs, clock arrival $(cat "$out/${level}_$corner.arrival") ns"
  exit 0
fi
rm -f "$copy" "$out/${level}_$corner.tie"

# Icarus's own annotation of this SDF takes far longer than the run at this
# size and drops the wires across the partition boundary, so the delays are
# written into the netlist copy instead, as delayed assignments at every cell
# output and every load pin.
python3 tb/netlist/netlist_copy.py $netlists --output "$copy.part" --sdf "$sdf" \
  --models "$out"/models/asap7sc7p5t_*.v rtl/macros/*.v --instances "$(echo $instances | tr ' ' ',')" \
  ${NETSIM_TIE:+--tie "$NETSIM_TIE"} || { echo "FAIL netlist copy of $level"; exit 1; }
mv "$copy.part" "$copy"
echo "${NETSIM_TIE:-none}" > "$out/${level}_$corner.tie"
echo "$level $corner: netlist $copy, clock arrival $(cat "$out/${level}_$corner.arrival") ns"
