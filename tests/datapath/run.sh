#!/bin/sh
# Datapath lint and directed test; usage: run.sh [lint|sim] [LANES]
set -e

mode=${1:-sim}
lanes=${2:-16}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/rd/$mode-$lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Another lane count takes a copy of the package in the build folder
package=$root/rtl/mce_pkg.sv
if [ "$lanes" != 16 ]; then
  sed "s/localparam int LANES = 16;/localparam int LANES = $lanes;/" "$package" > "$build/mce_pkg.sv"
  package=$build/mce_pkg.sv
fi

models="$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

if [ "$mode" = lint ]; then
  rtl=$(ls "$root"/rtl/*.sv | grep -v mce_pkg.sv)
  verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --top-module mce_top \
    "$root/tests/datapath/lint.vlt" "$package" $rtl $models > "$build/lint.log" 2>&1 || true
  ours='rtl/mce_(top|sequencer|feeder|network|spin_bank|bond_bank)\.sv'
  grep -E '^%(Warning|Error)' "$build/lint.log" | grep -E "$ours" > "$build/ours.log" || true
  grep -E '^%(Warning|Error)' "$build/lint.log" | grep -v -E "$ours" | grep -v -E 'sg13g2_(sram|stdcell)' > "$build/others.log" || true
  echo "lint at $lanes lanes: $(wc -l < "$build/ours.log") findings in the datapath files, $(wc -l < "$build/others.log") elsewhere in rtl/"
  cat "$build/ours.log"
  test ! -s "$build/ours.log"
  exit 0
fi

rtl=$(ls "$root"/rtl/*.sv | grep -v -E 'mce_(pkg|control|host)\.sv')
verilator --binary --timing --assert -j 3 --threads 1 --unroll-count 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module tb_datapath -Mdir "$build/obj" \
  "$package" "$root/tests/datapath/datapath_bench_pkg.sv" $rtl \
  "$root/tests/datapath/control_stand_in.sv" "$root/tests/datapath/host_stand_in.sv" \
  $models "$root/tests/datapath/tb_datapath.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/Vtb_datapath" +verilator+seed+${SEED:-1} | tee "$build/sim.log"
grep -q '^PASS' "$build/sim.log"
