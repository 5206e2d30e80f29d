#!/bin/bash
# Usage: run.sh LEVEL WORK NETLIST CHAINS [TILE_NETLIST TILE_CHAINS], from the project's root
set -u

level=$1
work=$2
netlist=$3
chains=$4
tile_netlist=${5:-}
tile_chains=${6:-}
here=tests/scan_shift
threads=${SCAN_SHIFT_THREADS:-2}
time_limit=${SCAN_SHIFT_TIMEOUT:-1800}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
stdcell_lib=${STDCELL_LIB:-$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
sram_libs="$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
           $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
started=$SECONDS

fail() {
  echo "scan_shift $level: FAIL, $*"
  exit 1
}

# inputs, copied so that a flow run in the meantime can't change them
rm -rf "$work"
mkdir -p "$work/in"
for file in "$netlist" "$chains" $tile_netlist $tile_chains "$stdcell_lib" $sram_libs; do
  [ -s "$file" ] || fail "missing $file"
done
cp "$netlist" "$work/in/$level.v"
cp "$chains" "$work/in/$level.chains.txt"
sources="$work/in/$level.v"
report_options="--report $work/in/$level.chains.txt"
if [ -n "$tile_netlist" ]; then
  cp "$tile_netlist" "$work/in/mce_tile.v"
  cp "$tile_chains" "$work/in/mce_tile.chains.txt"
  sources="$work/in/mce_tile.v $sources"
  report_options="$report_options --tile-report $work/in/mce_tile.chains.txt"
fi

# Cell functions from the Liberty file. The clock gate has none there, so the
# hand-written model stands in for it.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "cell models not written (see $work/cells.log)"
yosys -q -l "$work/read.log" -p "read_liberty -lib $stdcell_lib; read_liberty -lib $(echo $sram_libs);
  read_verilog $sources; hierarchy -check -top $level; write_json $work/netlist.json" \
  > /dev/null 2>&1 || fail "netlist not read (see $work/read.log)"

# chains in the netlist against the flow's report
python3 $here/trace_chains.py --json "$work/netlist.json" --top "$level" $report_options \
  --header "$work/chains.svh" --chains "$work/chains.json" > "$work/trace.log" 2>&1
cat "$work/trace.log"
trace=$(grep -E '^TRACE (PASS|FAIL)' "$work/trace.log")
[ -n "$trace" ] || fail "chain trace did not finish (see $work/trace.log)"

# shift simulation
models=""
if [ "$level" = mce_top ]; then
  models="-DFUNCTIONAL $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
          $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
fi
bench=scan_shift_${level#mce_}_tb
timeout "$time_limit" verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module "$bench" -Mdir "$work/obj" -o sim \
  -I"$work" -I$here "$work/cells.v" tb/cells/sg13g2_slgcp_1.v $models $sources \
  $here/scan_shift_chain.sv $here/$bench.sv > "$work/build.log" 2>&1 \
  || fail "simulation not built (see $work/build.log)"
built=$SECONDS
timeout "$time_limit" "$work/obj/sim" +verilator+rand+reset+2 +verilator+seed+${SCAN_SHIFT_SEED:-1} \
  > "$work/sim.log" 2>&1
grep -E '^chain ' "$work/sim.log"
shift=$(grep -E '^SHIFT (PASS|FAIL)' "$work/sim.log")
[ -n "$shift" ] || fail "simulation ended without a result (see $work/sim.log)"

figures="${trace#TRACE * $level: }; ${shift#SHIFT * }; build $((built - started)) s, run $((SECONDS - built)) s"
if [[ $trace == "TRACE PASS"* && $shift == "SHIFT PASS"* ]]; then
  echo "scan_shift $level: PASS, $figures"
else
  fail "$figures"
fi
