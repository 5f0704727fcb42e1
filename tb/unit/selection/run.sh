#!/bin/sh
# Selection unit testbench in Verilator
set -eu

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD:-$root/build/selection}"
mkdir -p "$build"
cd "$build"

# List the sources once for every simulator
cat > sources.f <<EOF
$root/tb/models/asap7_cells.sv
$root/tb/models/fakeram7_256x256.sv
$root/tb/models/fakeram7_256x32.sv
$root/rtl/cdef_clock_gate.sv
$root/rtl/cdef_sram_256x256.sv
$root/rtl/cdef_sram_256x32.sv
$root/rtl/cdef_scorer.sv
$root/rtl/cdef_best_store.sv
$root/rtl/cdef_error_tables.sv
$root/rtl/cdef_selector.sv
$root/rtl/cdef_preset_out.sv
$root/rtl/cdef_selection.sv
$here/tb_selection.sv
EOF

echo "run: lint"
verilator --lint-only -Wall --top-module cdef_selection \
  "$root/rtl/cdef_selection.sv" "$root/rtl/cdef_error_tables.sv" \
  "$root/rtl/cdef_selector.sv" "$root/rtl/cdef_scorer.sv" \
  "$root/rtl/cdef_best_store.sv" "$root/rtl/cdef_preset_out.sv" \
  "$root/rtl/cdef_sram_256x256.sv" "$root/rtl/cdef_sram_256x32.sv" \
  "$root/tb/models/fakeram7_256x256.sv" "$root/tb/models/fakeram7_256x32.sv"

echo "run: build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_selection -f sources.f -o tb_selection >build.log 2>&1 ||
  { cat build.log; exit 1; }

# Generate a case, then run it with each ready pattern given
run_case() {
  name="$1"
  seed="$2"
  shift 2
  frames=""
  while [ "$1" != "--" ]; do
    frames="$frames --frame $1"
    shift
  done
  shift
  echo "run: case $name"
  python3 "$here/selection_ref.py" --out "$name" --seed "$seed" $frames
  for extra in "$@"; do
    echo "run: case $name $extra"
    ./obj_dir/tb_selection +case="$name" +verilator+seed+"$seed" $extra >"$name.$(echo "$extra" | tr -c 'a-z0-9' _).log" 2>&1 ||
      { tail -20 "$name.$(echo "$extra" | tr -c 'a-z0-9' _).log"; exit 1; }
    grep -E "^frame .*done|^PASS" "$name.$(echo "$extra" | tr -c 'a-z0-9' _).log"
  done
}

run_case small 11 1:uniform:0 2:ties:0 3:late:r 1:max:0 2:pairs:0 2:clusters:p2 3:clusters:p4 \
  -- "+ready=0" "+ready=1" "+ready=2"
run_case mid 12 17:clusters:p2 135:late:p4 17:ties:r 3:max:0 135:clusters:p8 \
  -- "+ready=0" "+ready=2" "+ready=2 +abort=2000" "+ready=1 +abort=35070"
run_case large 13 300:clusters:p4 300:uniform:r 300:late:p2 \
  -- "+ready=0" "+ready=2"
run_case full 14 512:late:p8 \
  -- "+ready=2"

# Run the selector cases of the reference model
found=0
for folder in "$root"/tests/cases/select_*; do
  [ -d "$folder" ] || continue
  found=1
  name="model_$(basename "$folder")"
  echo "run: case $name"
  python3 "$here/selection_ref.py" --case "$folder" --out "$name"
  for extra in "+ready=0" "+ready=2"; do
    log="$name.$(echo "$extra" | tr -c 'a-z0-9' _).log"
    ./obj_dir/tb_selection +case="$name" +verilator+seed+7 $extra >"$log" 2>&1 || { tail -20 "$log"; exit 1; }
    grep -E "^frame .*done|^PASS" "$log"
  done
done
if [ "$found" = 0 ]; then
  echo "run: no selector cases in tests/cases"
  exit 1
fi

echo "run: all cases passed"
