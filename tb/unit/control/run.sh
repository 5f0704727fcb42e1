#!/bin/sh
# Build and run the control unit testbench in Verilator
# Usage: tb/unit/control/run.sh [plusargs], from the repository root
set -e
build=build/control/verilator
echo "building tb_control in $build"
verilator --binary --timing -j 4 --timescale 1ps/1ps \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-WIDTHEXPAND -Wno-ZERODLY \
  -MAKEFLAGS OPT_FAST=-O1 \
  --top-module tb_control -f tb/unit/control/files.f \
  -Mdir "$build" -o tb_control > "$build.log" 2>&1 || { tail -20 "$build.log"; exit 1; }
echo "running tb_control $*"
"$build/tb_control" "$@"
