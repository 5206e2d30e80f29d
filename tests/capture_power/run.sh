#!/bin/bash
# Usage: run.sh WORK, from the project's root, with the inputs named in check.mk
set -u

work=$1
here=tests/capture_power
threads=${THREADS:-3}
time_limit=${TIMEOUT:-3600}
gates=${GATES:-open}
map_tile=${MAP_TILE_NETLIST:-$TILE_NETLIST}
map_top=${MAP_TOP_NETLIST:-$TOP_NETLIST}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
typical_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
slow_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs="$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
           $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
banks="$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
       $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
started=$SECONDS

fail() {
  echo "capture power: FAIL, $*"
  exit 1
}

[[ $PATTERNS =~ ^[0-9]+$ && $ATSPEED_PATTERNS =~ ^[0-9]+$ && $SEED =~ ^[0-9]+$ ]] \
  || fail "patterns, at-speed patterns and seed must be counts"
[ $((PATTERNS + ATSPEED_PATTERNS)) -gt 0 ] || fail "no patterns asked for"
case $gates in
  open) gate_option="" ;;
  follow) gate_option="+gates_follow" ;;
  *) fail "GATES is open or follow, not $gates" ;;
esac

# inputs, copied so that a flow run in the meantime can't change them
mkdir -p "$work/in"
for file in "$TILE_NETLIST" "$TOP_NETLIST" "$map_tile" "$map_top" "$TILE_CHAINS" "$TOP_CHAINS" "$typical_lib" $sram_libs $banks; do
  [ -s "$file" ] || fail "missing $file"
done
if [ -z "${SKIP_POWER:-}" ]; then
  for file in "$TILE_SPEF" "$TOP_SPEF"; do
    [ -s "$file" ] || fail "missing $file"
  done
fi
cp "$TILE_NETLIST" "$work/in/tile.v"
cp "$TOP_NETLIST" "$work/in/top.v"
cp "$map_tile" "$work/in/map_tile.v"
cp "$map_top" "$work/in/map_top.v"
cp "$TILE_CHAINS" "$work/in/mce_tile.chains.txt"
cp "$TOP_CHAINS" "$work/in/mce_top.chains.txt"

# Cell functions from the Liberty file. The clock gate has none there, so the
# hand-written model stands in for it.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $typical_lib; opt_clean -purge; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "cell models not written (see $work/cells.log)"

# chains and clock gates of the netlists that the patterns are made for
yosys -q -l "$work/read.log" -p "read_liberty -lib $slow_lib; read_liberty -lib $(echo $sram_libs);
  read_verilog $work/in/map_tile.v $work/in/map_top.v; hierarchy -check -top mce_top; write_json $work/netlist.json" \
  > /dev/null 2>&1 || fail "netlist not read (see $work/read.log)"
python3 tests/scan_shift/trace_chains.py --json "$work/netlist.json" --top mce_top \
  --report "$work/in/mce_top.chains.txt" --tile-report "$work/in/mce_tile.chains.txt" \
  --header "$work/chains.svh" --chains "$work/chains.json" > "$work/trace.log" 2>&1
grep -q '^TRACE PASS' "$work/trace.log" || fail "chains not traced ($(grep '^TRACE' "$work/trace.log" || echo no result), see $work/trace.log)"
python3 $here/capture_map.py --json "$work/netlist.json" --top mce_top --chains "$work/chains.json" \
  --header "$work/flops.svh" --table "$work/flops.mem" --names "$work/names.txt" > "$work/map.log" 2>&1
map=$(grep '^MAP PASS' "$work/map.log") || fail "flops and gates not mapped (see $work/map.log)"
rm -f "$work/netlist.json"
echo "capture power: ${map#MAP PASS }"

# The model is built again only when a source or the build itself changes.
# The run is short, so the model's C++ is compiled without optimization,
# which saves minutes of build.
sources="$work/cells.v tb/cells/sg13g2_slgcp_1.v $banks $work/in/tile.v $work/in/top.v $here/capture_power_tb.sv"
build=(verilator --cc --exe --build --timing -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style
  --timescale 1ns/1ps --top-module capture_power_tb -DFUNCTIONAL --x-initial unique --x-assign unique
  --trace-vcd --trace-underscore -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O0 OPT_GLOBAL=-O0"
  -Mdir "$work/obj" -I"$work" $sources $here/window_main.cpp)
stamp=$( (echo "${build[*]//$work/}"; cat $sources "$work/chains.svh" "$work/flops.svh" $here/window_main.cpp) | sha256sum | cut -d' ' -f1)
model=${MODEL_FROM:-$work}/obj/Vcapture_power_tb
if [ ! -x "$model" ] || [ "$(cat "${model%/*}/stamp" 2>/dev/null)" != "$stamp" ]; then
  model=$work/obj/Vcapture_power_tb
  rm -rf "$work/obj"
  timeout "$time_limit" "${build[@]}" > "$work/build.log" 2>&1 || fail "simulation not built (see $work/build.log)"
  echo "$stamp" > "$work/obj/stamp"
  echo "capture power: model built in $((SECONDS - started)) s"
fi

# loads and pulses, with a dump of each pulse's window
simulated=$SECONDS
rm -rf "$work/windows"
mkdir -p "$work/windows"
timeout "$time_limit" "$model" +table="$work/flops.mem" +patterns="$PATTERNS" \
  +atspeed_patterns="$ATSPEED_PATTERNS" +seed="$SEED" $gate_option +window_dir="$work/windows" \
  +verilator+rand+reset+2 +verilator+seed+"$SEED" > "$work/sim.log" 2>&1 \
  || fail "simulation exited with $? (see $work/sim.log)"
# wrong flops and gates by name
awk 'FILENAME == ARGV[1] { name[$1 " " $2] = $3; next }
     /^(load|pattern|never) / { if (match($0, /(flop|gate) [0-9]+/)) { key = substr($0, RSTART, RLENGTH)
                          $0 = substr($0, 1, RSTART + RLENGTH - 1) " (" name[key] ")" substr($0, RSTART + RLENGTH) }
                          print }' "$work/names.txt" "$work/sim.log"
grep -E '^(patterns|gates) ' "$work/sim.log"
load=$(grep -E '^LOAD (PASS|FAIL)' "$work/sim.log") || fail "simulation ended without a load result (see $work/sim.log)"
pulse=$(grep -E '^PULSE (PASS|FAIL)' "$work/sim.log") || fail "simulation ended without a pulse result (see $work/sim.log)"
echo "$load"
echo "$pulse"
awk -v folder="$work/windows" '$1 == "WINDOW" { printf "%s %s %s %s %s %s/window_%04d.vcd %s %s\n", $2, $3, $4, $5, $6, folder, $2, $8, $10 }' \
  "$work/sim.log" > "$work/windows.txt"
[ "$(wc -l < "$work/windows.txt")" -eq $((PATTERNS + ATSPEED_PATTERNS)) ] || fail "not every pulse has a window (see $work/sim.log)"

# The timer takes a window's activity over the times that its dump holds,
# so each dump must span its window exactly for power x length to hold.
while read -r index _ _ begin_ns end_ns vcd _; do
  [ -s "$vcd" ] || fail "no dump $vcd"
  first=$(grep -m1 '^#' "$vcd")
  last=$(tac "$vcd" | grep -m1 '^#')
  [[ $first == "#$(awk -v t="$begin_ns" 'BEGIN { printf "%.0f", t * 1000 }')" &&
     $last == "#$(awk -v t="$end_ns" 'BEGIN { printf "%.0f", t * 1000 }')" ]] \
    || fail "dump of window $index runs from ${first#\#} to ${last#\#} ps, not $begin_ns to $end_ns ns"
done < "$work/windows.txt"
echo "capture power: simulation $((SECONDS - simulated)) s"
if [[ $load != "LOAD PASS"* || $pulse != "PULSE PASS"* ]]; then
  fail "the netlists do not load or capture as the chains and gates say"
fi
if [ -n "${SKIP_POWER:-}" ]; then
  rm -rf "$work/windows"
  echo "capture power: PASS, loads and pulses checked, windows not priced"
  exit 0
fi

# every window priced in one session of the timer
priced=$SECONDS
TILE_NETLIST=$work/in/tile.v TOP_NETLIST=$work/in/top.v TILE_SPEF=$TILE_SPEF TOP_SPEF=$TOP_SPEF \
WINDOWS=$work/windows.txt timeout "$time_limit" $TIMER -no_init -no_splash -threads "$threads" -exit \
  $here/power.tcl > "$work/power.log" 2>&1 || fail "windows not priced (see $work/power.log)"
echo "capture power: pricing $((SECONDS - priced)) s"
[ -n "${KEEP_DUMPS:-}" ] || rm -rf "$work/windows"

# full-load figure of the idle power check on the same netlists
full_log=$FULL_LOAD_DIR/workload.power.log
[ -s "$full_log" ] || fail "no full-load window in $FULL_LOAD_DIR (make idle-power IDLE_POWER_VIEWS=routed)"
cmp -s "$FULL_LOAD_DIR/tile.v" "$work/in/tile.v" && cmp -s "$FULL_LOAD_DIR/top.v" "$work/in/top.v" \
  || fail "the full-load window in $FULL_LOAD_DIR was run on other netlists"
full_mw=$(awk '$1 == "RESULT" && $2 == "cells_mw" { print $3 }' "$full_log")
[[ $full_mw =~ ^[0-9.]+$ ]] || fail "no full-load power in $full_log"
grep -q 'final_typ.spef' "$full_log" || fail "the full-load window in $FULL_LOAD_DIR was priced without the routed parasitics"

full_levels=$(awk '$1 == "LEVELS" { $1 = ""; print }' "$full_log")
[ -n "$full_levels" ] || fail "no full-load power by level in $full_log"

python3 $here/summary.py --windows "$work/windows.txt" --power "$work/power.log" --full-load-mw "$full_mw" \
  --full-load-source "$full_log" --full-load-levels "$full_levels" --report "$work/report.txt" \
  || fail "windows not summed (see $work/power.log)"
cat "$work/report.txt"
echo "capture power: PASS, every load and pulse as expected, $((SECONDS - started)) s in all"
