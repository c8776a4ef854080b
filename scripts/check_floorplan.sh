#!/bin/bash
# scripts/check_floorplan.sh [segment|top|all]: floorplan and scan rules on each level's
# newest placed database (3_place.odb, or 3_3_place_gp.odb where that is newer)
set -u
cd "$(dirname "$0")/.."
levels=${1:-all}
status=0

newest() {
  local results=$1 found=""
  for stage in 3_place.odb 3_3_place_gp.odb; do
    if [ -f "$results/$stage" ] && { [ -z "$found" ] || [ "$results/$stage" -nt "$found" ]; }; then
      found=$results/$stage
    fi
  done
  echo "$found"
}

segment_db=${SEGMENT_DB:-$(newest build/segment/results/asap7/cca_segment/base)}
top_db=${TOP_DB:-$(newest build/top/results/asap7/cca_top/base)}

if [ "$levels" != top ]; then
  if [ -z "$segment_db" ]; then
    echo "FAIL no placed database of cca_segment"
    status=1
  else
    openroad -python -no_init -exit scripts/check_floorplan.py --level segment \
      --odb "$segment_db" --config flow/segment/config.mk || status=1
  fi
fi

if [ "$levels" != segment ]; then
  if [ -z "$top_db" ]; then
    echo "FAIL no placed database of cca_top"
    status=1
  else
    segment_args=()
    [ -n "$segment_db" ] && segment_args=(--segment-odb "$segment_db")
    openroad -python -no_init -exit scripts/check_floorplan.py --level top \
      --odb "$top_db" --config flow/top/config.mk "${segment_args[@]}" || status=1
  fi
fi
exit $status
