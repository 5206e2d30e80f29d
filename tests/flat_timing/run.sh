#!/bin/bash
# Flat timing in every mode at both corners; usage: run.sh FOLDER
folder=$1
mkdir -p "$folder"
start=$SECONDS

for file in "$TILE_NETLIST" "$TOP_NETLIST" "$TILE_SPEF_SLOW" "$TILE_SPEF_FAST" "$TOP_SPEF_SLOW" "$TOP_SPEF_FAST" \
            "$SDC_FUNC" "$SDC_SHIFT" "$SDC_CAPTURE" "$SDC_ATSPEED"; do
  [ -s "$file" ] || { echo "flat timing: FAIL, missing $file"; exit 2; }
done

case $STAGE in
  routed) echo "flat timing on the routed netlists and extracted wires, propagated clocks" ;;
  *) echo "flat timing pre-route: placed netlists, wires estimated from placement, ideal clocks" ;;
esac
printf '%-7s %-6s %10s %10s\n' mode corner setup_ns hold_ns

# The banks are characterized at -55 C for the fast corner, the cells at -40 C
worst_setup=
worst_hold=
failed=0
clear_lines=
clear_failed=0
modes="func shift capture atspeed"
for mode in $modes; do
  case $mode in
    func) sdc=$SDC_FUNC ;;
    shift) sdc=$SDC_SHIFT ;;
    capture) sdc=$SDC_CAPTURE ;;
    atspeed) sdc=$SDC_ATSPEED ;;
  esac
  for corner in slow fast; do
    if [ $corner = slow ]; then
      cells=slow_1p08V_125C; banks=slow_1p08V_125C; tile_spef=$TILE_SPEF_SLOW; top_spef=$TOP_SPEF_SLOW
    else
      cells=fast_1p32V_m40C; banks=fast_1p32V_m55C; tile_spef=$TILE_SPEF_FAST; top_spef=$TOP_SPEF_FAST
    fi
    log=$folder/${mode}_$corner.log
    rm -f "$folder/${mode}_$corner.rpt.ports"
    CELL_CORNER=$cells SRAM_CORNER=$banks TILE_NETLIST=$TILE_NETLIST TOP_NETLIST=$TOP_NETLIST \
    TILE_SPEF=$tile_spef TOP_SPEF=$top_spef CLOCK_TREES=$CLOCK_TREES SDC=$sdc \
    REPORT=$folder/${mode}_$corner.rpt \
      $TIMER -no_init -no_splash -threads "$THREADS" -exit tests/flat_timing/flat.tcl > "$log" 2>&1
    status=$?
    result=$(grep '^RESULT ' "$log")
    read -r _ _ setup _ hold _ unannotated <<< "$result"
    if [ $status -ne 0 ] || [[ ! $setup =~ ^-?[0-9.]+$ ]] || [[ ! $hold =~ ^-?[0-9.]+$ ]]; then
      echo "flat timing: FAIL, $mode at $corner did not run (exit $status, see $log)"
      exit 2
    fi
    if [ "$(wc -l < "$folder/${mode}_$corner.rpt.ports" 2>/dev/null)" != 9 ]; then
      echo "flat timing: FAIL, no port group slacks for $mode at $corner (see $log)"
      exit 2
    fi
    if [ "$unannotated" != 0 ]; then
      echo "flat timing: FAIL, $unannotated driven nets without parasitics in $mode at $corner (see $log)"
      exit 2
    fi
    printf '%-7s %-6s %10s %10s\n' $mode $corner "$setup" "$hold"

    # Paths through the clear pins: none where the mode holds the resets
    # released, at least one from the compute reset in functional mode
    read -r _ _ clear_setup _ clear_hold _ clear_count <<< "$(grep '^CLEAR ' "$log")"
    if [[ ! $clear_count =~ ^[0-9]+$ ]] || [[ ! $clear_setup =~ ^(-|-?[0-9.]+)$ ]] || [[ ! $clear_hold =~ ^(-|-?[0-9.]+)$ ]] \
       || [ ! -s "$folder/${mode}_$corner.rpt.clear" ]; then
      echo "flat timing: FAIL, no clear path result for $mode at $corner (see $log)"
      exit 2
    fi
    if [ $mode = func ] && [ "$clear_count" -eq 0 ]; then
      echo "flat timing: FAIL, no path from the compute reset through a clear pin in $mode at $corner (see $log)"
      exit 2
    fi
    clear_lines+=$(printf '%-7s %-6s %10s %10s %9s' $mode $corner "$clear_setup" "$clear_hold" "$clear_count")$'\n'
    for slack in $clear_setup $clear_hold; do
      [ "$slack" != - ] && awk "BEGIN { exit !($slack < 0) }" && clear_failed=1
    done
    if [ -z "$worst_setup" ] || awk "BEGIN { exit !($setup < $worst_setup) }"; then
      worst_setup=$setup; setup_at="$mode $corner"
    fi
    if [ -z "$worst_hold" ] || awk "BEGIN { exit !($hold < $worst_hold) }"; then
      worst_hold=$hold; hold_at="$mode $corner"
    fi
    awk "BEGIN { exit !($setup < 0 || $hold < 0) }" && failed=1
  done
done

# Worst setup and hold of each port group, setup/hold in ns
printf '\n%-10s' group
for mode in $modes; do for corner in slow fast; do printf ' %17s' "$mode/$corner"; done; done
echo
for group in $(awk '{print $1}' "$folder/func_slow.rpt.ports"); do
  printf '%-10s' "$group"
  for mode in $modes; do for corner in slow fast; do
    printf ' %17s' "$(awk -v group="$group" '$1 == group {print $2 "/" $3}' "$folder/${mode}_$corner.rpt.ports")"
  done; done
  echo
done
echo

# Resets through the clear pins to the clock gates' enables and the bank
# pins, worst of every synchronizer and reset port
echo "through the clear pins to gate enables and bank pins ('-': the mode holds the resets released)"
printf '%-7s %-6s %10s %10s %9s\n' mode corner setup_ns hold_ns endpoints
printf '%s' "$clear_lines"
echo

figures="worst setup $worst_setup ns ($setup_at), worst hold $worst_hold ns ($hold_at), $STAGE, $((SECONDS - start)) s"
if [ $clear_failed -ne 0 ]; then
  echo "flat timing: FAIL, a path through a clear pin misses, $figures"
  exit 1
fi
if [ $failed -eq 0 ]; then
  echo "flat timing: PASS, $figures"
else
  echo "flat timing: FAIL, $figures"
  exit 1
fi
