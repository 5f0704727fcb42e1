#!/bin/sh
# Build the front-end unit testbench in Verilator and run it on fresh vectors
set -e
repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$repo/build/front}
lanes=${LANES:-16}
mkdir -p "$build"
echo "making vectors for $lanes lanes"
python3 "$repo/tb/unit/front/make_vectors.py" --out "$build/vectors_$lanes" --lanes "$lanes" --frames "${FRAMES:-128x64,136x56}"
echo "building the testbench"
cd "$repo"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GLANES="$lanes" \
  --top-module cdef_front_tb -f tb/unit/front/files.f -Mdir "$build/obj_$lanes" -o front_tb > "$build/build_$lanes.log" 2>&1
for stall in 0 ${STALLS:-30}; do
  echo "running with $stall% input stalls"
  "$build/obj_$lanes/front_tb" +dir="$build/vectors_$lanes" +stall="$stall" +seed="${SEED:-1}"
done
