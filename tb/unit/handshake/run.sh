#!/bin/sh
# Build and run the handshake unit testbench in Verilator
# Usage: tb/unit/handshake/run.sh [plusargs], from the repository root
# HANDSHAKE_BUILD sets the build folder and HANDSHAKE_FILES the file list.
set -e
build=${HANDSHAKE_BUILD:-build/handshake}/verilator
files=${HANDSHAKE_FILES:-tb/unit/handshake/files.f}
mkdir -p "$build"
echo "building tb_handshake in $build from $files"
verilator --binary --timing -j 4 --timescale 1ps/1ps \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY \
  -MAKEFLAGS OPT_FAST=-O1 $HANDSHAKE_DEFINES \
  --top-module tb_handshake -f "$files" \
  -Mdir "$build" -o tb_handshake > "$build.log" 2>&1 || { tail -20 "$build.log"; exit 1; }

# Judge the run by its PASS line, because a failed sweep also ends with $finish
echo "running tb_handshake $*"
"$build/tb_handshake" "$@" | tee "$build/run.log"
grep -q "^PASS tb_handshake:" "$build/run.log"
