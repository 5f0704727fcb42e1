#!/bin/bash
# Build and run the datapath unit testbench in Verilator for each lane count
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/datapath}
lanes_list=${LANES_LIST:-"14 16 20"}
seed=${SEED:-1}

rtl=${RTL_DIR:-$root/rtl}
sources="$rtl/cdef_datapath.sv $rtl/cdef_filter_lane.sv $rtl/cdef_error_tree.sv $rtl/cdef_error_acc.sv"

# Lint every lane count
if [ -z "${SKIP_LINT:-}" ]; then
  for lanes in $lanes_list; do
    echo "lint: LANES $lanes"
    verilator --lint-only -Wall -GLANES=$lanes --top-module cdef_datapath $sources
  done
fi

# Make vectors, build and run
failed=0
for lanes in $lanes_list; do
  work=$build/verilator_$lanes
  mkdir -p "$work"
  echo "vectors: LANES $lanes, seed $seed"
  python3 "$here/make_vectors.py" --lanes "$lanes" --seed "$seed" --out "$work" --full-plane
  echo "build: LANES $lanes"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -GLANES=$lanes \
    --top-module tb_datapath -Mdir "$work/obj" -o tb \
    "$here/tb_datapath.sv" $sources > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
  echo "run: LANES $lanes"
  if ! (cd "$work" && ./obj/tb); then
    failed=$((failed + 1))
  fi
done

echo "datapath unit: $failed failed"
exit $failed
