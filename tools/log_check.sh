#!/bin/sh
# Stage log check
set -eu

log=$1
if [ ! -s "$log" ]; then
  echo "log_check: $log is missing or empty" >&2
  exit 1
fi
# Fail on a constraint that names nothing: laypnr's STA-03xx "not found" and
# STA-0471 (an exception left empty), gatesyn's SDC-002 (a line it could not run)
if grep -E '\[WARNING STA-[0-9]+\] .* not found[.]|\[WARNING STA-0471\]|\[SDC-002\]' "$log"; then
  echo "log_check: $log names constraint objects that match nothing" >&2
  exit 1
fi
echo "log_check: $log clean"
