#!/bin/bash
# Root clock edges of the four tiles, and edges that any clock gate passes
# without its enable, in the testbench's idle run
# run.sh FOLDER [SOURCE...]: exit 0 pass, 1 fail, 2 could not run. Each
# SOURCE takes the place of the design file of the same name.

out=$1
shift
replacements=("$@")
threads=${CLOCK_STOP_THREADS:-4}
timeout_s=${CLOCK_STOP_TIMEOUT:-600}
start=$SECONDS

cannot_run() { echo "clock stop: FAIL, $*"; exit 2; }

mkdir -p "$out"
rm -f "$out/run.log"

# sources, plusargs and period as the sign-off runs the bench
read -r sources plusargs period_ns < <(python3 - "${replacements[@]}" <<'PYTHON'
import json, os, sys
design = json.load(open("design.json"))
replacing = {os.path.basename(path): path for path in sys.argv[1:]}
files = [replacing.pop(os.path.basename(f), f) for f in design["files"]]
if replacing:
    sys.exit(f"no design file to replace with {', '.join(replacing.values())}")
files += design["bench"]["files"]
idle = [p for p in design["bench"]["plusargs"] if "+test=idle" in p.split()]
print(",".join(files), ",".join(idle[0].split()) if idle else "-", design["clocks"][0]["period_ns"])
PYTHON
) || cannot_run "design.json could not be read"
[ "$plusargs" != "-" ] || cannot_run "design.json lists no idle run"
sources=(${sources//,/ })
plusargs=(${plusargs//,/ })
cells=(tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_tiehi.v tb/cells/sg13g2_tielo.v)
probes=(tests/clock_stop/clock_stop_probe.sv tests/clock_stop/clock_gate_probe.sv tests/clock_stop/clock_stop_tb.sv)
for file in "${sources[@]}" "${cells[@]}" "${probes[@]}"; do
  [ -s "$file" ] || cannot_run "missing $file"
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
banks=($kit/RM_IHPSG13_2P_512x16_c2_bm_bist.v $kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
for file in "${banks[@]}"; do
  [ -s "$file" ] || cannot_run "missing $file"
done

# build
rm -rf "$out/obj"
verilator --binary --timing -j "$threads" --threads 1 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module clock_stop_tb -Mdir "$out/obj" \
  "${banks[@]}" "${cells[@]}" "${sources[@]}" "${probes[@]}" > "$out/build.log" 2>&1 \
  || cannot_run "the testbench did not build (see $out/build.log)"

# idle run
timeout "$timeout_s" "$out/obj/Vclock_stop_tb" +verilator+seed+1 "${plusargs[@]}" +period_ns="$period_ns" \
  > "$out/run.log" 2>&1
status=$?
[ $status -eq 0 ] || cannot_run "the idle run ended with exit $status (see $out/run.log)"
grep -q '^BENCH PASS$' "$out/run.log" && ! grep -q 'BENCH FAIL' "$out/run.log" \
  || cannot_run "the idle run did not pass the testbench (see $out/run.log)"

# Edges of each stretch are spaced by one period, so those inside the idle
# window are counted one by one.
awk -v seconds=$((SECONDS - start)) '
  $1 == "FIGURE" && $2 == "idle_begin_ns" { window_begin = $3 }
  $1 == "FIGURE" && $2 == "idle_end_ns" { window_end = $3 }
  $1 == "CLOCK_STOP" { stretch[++stretches] = $0 }
  $1 == "CLOCK_GATES" && $2 == "probes" && $4 == "stray_edges" { gates = $3; gate_strays = $5 }
  $1 == "CLOCK_GATE_STRAY" && shown < 3 { shown++; gate_examples = gate_examples " " $2 }
  END {
    if (window_begin == "" || window_end == "" || window_end + 0 <= window_begin + 0) {
      print "clock stop: FAIL, no idle window found"; exit 2
    }
    if (gates == "" || gates + 0 == 0) {
      print "clock stop: FAIL, no clock gate was probed"; exit 2
    }
    for (s = 1; s <= stretches; s++) {
      split(stretch[s], field, " ")
      tile = field[3]; kind = field[4]; first = field[6]; last = field[8]; edges = field[10]
      step = edges > 1 ? (last - first) / (edges - 1) : 0
      for (k = 0; k < edges; k++) {
        time_ns = first + k * step
        if (time_ns >= window_begin && time_ns <= window_end) {
          inside[tile]++
          if (kind != "write") stray[tile]++
        } else if (kind == "sweep") sweep[tile]++
      }
    }
    failed = 0
    for (tile = 0; tile < 4; tile++) {
      if (stray[tile] + 0 > 0 || sweep[tile] + 0 == 0) failed = 1
      strays = strays (tile ? "/" : "") stray[tile] + 0
      insides = insides (tile ? "/" : "") inside[tile] + 0
      sweeps = sweeps (tile ? "/" : "") sweep[tile] + 0
    }
    if (gate_strays + 0 > 0) failed = 1
    printf "clock stop: %s, idle window %d to %d ns, root clock edges of tiles 0/1/2/3: %s outside configuration writes (%s in the window), %s in sweeps; %d clock gates, %d edges passed without enable%s; %d s\n", \
      failed ? "FAIL" : "PASS", window_begin, window_end, strays, insides, sweeps, gates, gate_strays, gate_examples, seconds
    exit failed
  }' "$out/run.log"
