#!/bin/bash
# flow/top/picture.sh PLACED.odb SEGMENT.lef OUT.png: a small picture of the placed top
set -eu
database=$(realpath "$1")
segment_lef=$(realpath "$2")
picture=$3
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

echo "read_db $database
write_def $scratch/placed.def" > "$scratch/write_def.tcl"
openroad -no_init -exit "$scratch/write_def.tcl" > "$scratch/write_def.log"

lefs="$platform/asap7_tech_1x_201209.lef"
for vt in L R SL; do
  lefs="$lefs $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
lefs="$lefs $platform/fakeram7_64x28.lef $platform/fakeregfile_64x64.lef $segment_lef"
klayout -zz -r "$(dirname "$0")/picture.py" -rd layout="$scratch/placed.def" -rd png="$picture" -rd lefs="$lefs"
