#!/bin/sh
# Builds the control unit test and runs it at several clock phases and seeds
set -e
cd "$(dirname "$0")/../.."
out=${CONTROL_TEST_DIR:-build/rc/control}
mkdir -p "$out"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
  --x-assign unique --x-initial unique \
  --top-module control_tb -Mdir "$out" -o control_tb -f tests/control/files.f \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
status=0
for run in "100 1" "3100 2" "7300 3" "12900 4" "19700 5"; do
  set -- $run
  echo "phase $1 ps, seed $2"
  "$out/control_tb" +phase_ps=$1 +verilator+seed+$2 +verilator+rand+reset+2 \
    > "$out/run_$2.log" 2>&1 || status=1
  grep -E "passed|FAIL|FIGURE|performed|Error|fatal" "$out/run_$2.log" | head -20
done
exit $status
