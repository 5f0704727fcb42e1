#!/bin/sh
# Equivalence check of the stitched netlist
set -eu

: "${EQ_DIR:?}" "${RTL_FILES:?}" "${NETLIST:?}" "${STAGES:?}" "${LIBS:?}" "${EQ_BUDGET_S:?}"
here=$(cd "$(dirname "$0")/.." && pwd -P)
libs=""
lib_list=""
for lib in $LIBS; do
  real=$(realpath "$lib")
  libs="$libs --lib $real"
  lib_list="$lib_list${lib_list:+, }'$real'"
done

# Lay out the inputs one folder below the real working folder
rm -rf "$EQ_DIR"
mkdir -p "$EQ_DIR/ref" "$EQ_DIR/net"
cp -r "$(realpath "$STAGES")" "$EQ_DIR/st"
cd "$EQ_DIR"

# Write the reference without the scan outputs, which the RTL ties low
echo "eqcheck: writing the reference"
# shellcheck disable=SC2086
gatesyn ref --top cdef_search $libs --remove-port scan_out -o ref/ref.v --findings ref/findings.txt \
  $(for file in $RTL_FILES; do realpath "$file"; done) >ref/ref.log 2>&1 || { tail -20 ref/ref.log; exit 1; }
# Let an x of the RTL take any value where the reference holds one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' ref/findings.txt; then
  golden_x=dont_care
  echo "eqcheck: the reference holds x, undriven or case findings, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case|warning|stop) ' ref/findings.txt | cut -c1-160 | head -20
fi

# Take the scan outputs off a copy of the netlist
"${PYTHON:-python3}" "$here/flow/strip_ports.py" "$(realpath "$NETLIST")" net/net.v scan_out

# Hold scan_en low, as in functional operation
cat >job.yaml <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: 'cdef_search'
verilog_design2_top: 'cdef_search'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
hints: ['st']
threads: ${FLOW_THREADS:-4}
budget_wall_s: $EQ_BUDGET_S
report_json: 'report.json'
JOB

echo "eqcheck: proving net/net.v against ref/ref.v, budget $EQ_BUDGET_S s"
status=0
eqcheck --config job.yaml >eqcheck.log 2>&1 || status=$?
tail -15 eqcheck.log
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL, exit $status (only 0 passes)" >&2
  exit 1
fi
echo "eqcheck: PASS"
