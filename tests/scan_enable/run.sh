#!/bin/bash
# scan_en's change against both clocks at slow and fast; usage: run.sh FOLDER
folder=$1
mkdir -p "$folder"

for file in "$TILE_NETLIST" "$TOP_NETLIST" "$TILE_SPEF_SLOW" "$TILE_SPEF_FAST" "$TOP_SPEF_SLOW" "$TOP_SPEF_FAST"; do
  [ -s "$file" ] || { echo "scan enable: FAIL, missing $file"; exit 2; }
done
echo "scan enable: changes ${CHANGE_AFTER_NS} ns after a rising edge and ${CHANGE_BEFORE_NS} ns before the next"

failed=0
for corner in slow fast; do
  if [ $corner = slow ]; then
    cells=slow_1p08V_125C; banks=slow_1p08V_125C; tile_spef=$TILE_SPEF_SLOW; top_spef=$TOP_SPEF_SLOW
  else
    cells=fast_1p32V_m40C; banks=fast_1p32V_m55C; tile_spef=$TILE_SPEF_FAST; top_spef=$TOP_SPEF_FAST
  fi
  log=$folder/$corner.log
  CELL_CORNER=$cells SRAM_CORNER=$banks TILE_NETLIST=$TILE_NETLIST TOP_NETLIST=$TOP_NETLIST \
  TILE_SPEF=$tile_spef TOP_SPEF=$top_spef REPORT=$folder/$corner.rpt \
  CHANGE_AFTER_NS=$CHANGE_AFTER_NS CHANGE_BEFORE_NS=$CHANGE_BEFORE_NS \
    $TIMER -no_init -no_splash -threads "$THREADS" -exit tests/scan_enable/scan_enable.tcl > "$log" 2>&1
  status=$?
  read -r _ _ result <<< "$(grep '^RESULT ' "$log")"
  if [ $status -ne 0 ] || [[ ! $result =~ ^[01]$ ]]; then
    echo "scan enable: FAIL, $corner did not run (exit $status, see $log)"
    exit 2
  fi

  # Every flop and every clock gate of both levels must be reached
  for side in max min; do
    read -r _ _ flops gates banks others <<< "$(grep "^COUNT $side " "$log")"
    if [ "$flops" != "$EXPECTED_FLOPS" ] || [ "$gates" != "$EXPECTED_GATES" ]; then
      echo "scan enable: FAIL, $corner $side reaches $flops flops and $gates gates, not $EXPECTED_FLOPS and $EXPECTED_GATES"
      exit 2
    fi
  done
  echo "$corner:"
  sed 's/^/  /' "$folder/$corner.rpt"
  [ "$result" = 0 ] || failed=1
done

if [ $failed -eq 0 ]; then
  echo "scan enable: PASS, every pin takes the change between the edges at both corners"
else
  echo "scan enable: FAIL, some pin takes the change outside the edges"
  exit 1
fi
