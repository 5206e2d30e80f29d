#!/bin/bash
# Usage: run.sh LEVEL WORK, from the project's root, with the inputs named in check.mk
set -u

level=$1
work=$2
here=tests/capture_masks
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
slow_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs="$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
           $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
started=$SECONDS

fail() {
  echo "capture masks $level: FAIL, $*"
  exit 1
}

[[ $LOADS =~ ^[0-9]+$ && $MIN_LOADS =~ ^[0-9]+$ && $SEED =~ ^[0-9]+$ && $TIMEOUT =~ ^[0-9]+$ ]] \
  || fail "loads, least loads, seed and time limit must be counts"
[ "$LOADS" -ge 4 ] || fail "at least 4 loads are needed, one of each pattern"
case $level in
  mce_top) netlists="$TILE_NETLIST $NETLIST"; chain_reports="$CHAINS $TILE_CHAINS"; clocks=clk,clk_reg ;;
  mce_tile) netlists=$NETLIST; chain_reports=$CHAINS; clocks=clk ;;
  *) fail "no level $level" ;;
esac

# inputs, copied so that a flow run in the meantime can't change them
rm -rf "$work"
mkdir -p "$work/in"
for file in $netlists $chain_reports "$MASKS" "$slow_lib" $sram_libs $BANKS $CELLS; do
  [ -s "$file" ] || fail "missing $file"
done
cp "$NETLIST" "$work/in/$level.v"
cp "$CHAINS" "$work/in/$level.chains.txt"
cp "$MASKS" "$work/in/$level.masks.txt"
sources="$work/in/$level.v"
report_options="--report $work/in/$level.chains.txt"
if [ "$level" = mce_top ]; then
  cp "$TILE_NETLIST" "$work/in/mce_tile.v"
  cp "$TILE_CHAINS" "$work/in/mce_tile.chains.txt"
  sources="$work/in/mce_tile.v $sources"
  report_options="$report_options --tile-report $work/in/mce_tile.chains.txt"
fi

# chains, flops, gates and ports of the netlists
yosys -q -l "$work/read.log" -p "read_liberty -lib $slow_lib; read_liberty -lib $(echo $sram_libs);
  read_verilog $sources; hierarchy -check -top $level; write_json $work/netlist.json" \
  > /dev/null 2>&1 || fail "netlist not read (see $work/read.log)"
python3 tests/scan_shift/trace_chains.py --json "$work/netlist.json" --top "$level" $report_options \
  --header "$work/chains.svh" --chains "$work/chains.json" > "$work/trace.log" 2>&1
grep -q '^TRACE PASS' "$work/trace.log" || fail "chains not traced ($(grep '^TRACE' "$work/trace.log" || echo no result), see $work/trace.log)"
python3 $here/mask_map.py --json "$work/netlist.json" --top "$level" --chains "$work/chains.json" \
  --header "$work/design.svh" --names "$work/names.txt" > "$work/map.log" 2>&1
map=$(grep '^MAP PASS' "$work/map.log") || fail "flops and gates not mapped ($(grep '^MAP' "$work/map.log" || echo no result), see $work/map.log)"
rm -f "$work/netlist.json"
echo "capture masks $level: ${map#MAP PASS }"

# The simulation is taken from SIM_FROM when it ran on the same inputs and
# settings, so that a run on another masks file needs no new simulation.
plusargs="+loads=$LOADS +min_loads=$MIN_LOADS +seed=$SEED"
stamp=$( (echo "$SIMULATE $plusargs" | sed "s|$work||g"; cat $sources $chain_reports $BANKS $CELLS \
  "$work/chains.svh" "$work/design.svh" $here/capture_masks_tb.sv) | sha256sum | cut -d' ' -f1)
if [ -n "${SIM_FROM:-}" ] && [ "$(cat "$SIM_FROM/sim.stamp" 2>/dev/null)" = "$stamp" ] && [ -s "$SIM_FROM/sim.log" ]; then
  cp "$SIM_FROM/sim.log" "$work/sim.log"
  echo "capture masks $level: simulation of $SIM_FROM taken, the same inputs and settings"
else
  simulated=$SECONDS
  timeout "$TIMEOUT" $SIMULATE $plusargs > "$work/sim.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "simulation timed out after $TIMEOUT s (see $work/sim.log)"
  [ $status -eq 0 ] || fail "simulation exited with $status (see $work/sim.log)"
  grep -q '^CAPTURE MASKS DONE' "$work/sim.log" || fail "simulation ended without a result (see $work/sim.log)"
  echo "$stamp" > "$work/sim.stamp"
  echo "capture masks $level: simulation $((SECONDS - simulated)) s"
fi
grep -E '^load [0-9]+: ' "$work/sim.log" | head -10

python3 $here/compare_masks.py --level "$level" --simulation "$work/sim.log" --names "$work/names.txt" \
  --masks "$work/in/$level.masks.txt" --clocks "$clocks" --banks "$BANK_NOTE" --report "$work/report.txt" \
  --unknowns "$work/unknowns.txt"
status=$?
echo "capture masks $level: $((SECONDS - started)) s in all"
exit $status
