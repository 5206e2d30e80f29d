#!/bin/bash
# Usage: run.sh WORK CHANGE[:TASK]..., from the project's root
set -u

work=$1
shift
here=tests/regport_mutants
started=$SECONDS

fail() {
  echo "regport mutants: FAIL, $*"
  exit 2
}

for file in rtl/mce_regport.sv rtl/mce_reset_sync.sv rtl/mce_sync.sv $here/regport_pair.sv $here/regport.sby; do
  [ -s "$file" ] || fail "missing $file"
done
command -v sby > /dev/null || fail "sby not found"

# edit FILE PATTERN SCRIPT: apply a sed script to a line that occurs exactly
# once, so a changed source can't leave the copy as it was
edit() {
  local file=$1 pattern=$2 script=$3 count
  count=$(grep -c -- "$pattern" "$file")
  [ "$count" -eq 1 ] || fail "'$pattern' found $count times in $file"
  sed -i -e "$script" "$file"
}

# The changed copy of the register port, renamed so that both copies stand
# in one design
make_copy() {
  local change=$1 copy=$2
  cp rtl/mce_regport.sv "$copy"
  edit "$copy" '^module mce_regport ($' 's/^module mce_regport ($/module mce_regport_changed (/'
  case $change in
    acc_valid_reset)
      edit "$copy" "^      acc_valid <= 1'b0;\$" "/^      acc_valid <= 1'b0;\$/d"
      edit "$copy" '^      acc_valid <= issue;$' '/^      acc_valid <= issue;$/d'
      edit "$copy" '^  assign issue = ' 's/^  assign issue = .*$/&\n\n  always_ff @(posedge clk)\n    acc_valid <= issue;/'
      ;;
    reg_reset_copy)
      edit "$copy" '^  mce_reset_sync u_reg_rst_in_core ($' 's/^  mce_reset_sync u_reg_rst_in_core/  mce_reset_sync_changed u_reg_rst_in_core/'
      cp rtl/mce_reset_sync.sv "$copy.sync"
      edit "$copy.sync" '^module mce_reset_sync ($' 's/^module mce_reset_sync ($/module mce_reset_sync_changed (/'
      edit "$copy.sync" '^  assign rst_out_n = test_mode ? rst_in_n : second;$' "s/: second;\$/: 1'b1;/"
      cat "$copy.sync" >> "$copy"
      rm "$copy.sync"
      ;;
    access_held)
      edit "$copy" '^      acc_valid <= issue;$' "s/acc_valid <= issue;/acc_valid <= 1'b1;/"
      ;;
    *)
      fail "unknown change $change"
      ;;
  esac
}

# One proof for each change, in the task named after the colon (prove by
# default). Each proved change also gets the reach run, which must find a
# trace for every cover, or the assumptions could have left nothing to prove.
sby_status() {
  cut -d' ' -f1 "$1/status" 2>/dev/null
}

rm -rf "$work"
passed=0
refuted=0
other=0
for job_name in "$@"; do
  change=${job_name%%:*}
  task=prove
  [ "$job_name" != "$change" ] && task=${job_name#*:}
  job=$work/$change.$task
  mkdir -p "$job"
  make_copy "$change" "$job/changed.sv"
  cp rtl/mce_regport.sv rtl/mce_reset_sync.sv rtl/mce_sync.sv $here/regport_pair.sv $here/regport.sby "$job/"
  diff rtl/mce_regport.sv "$job/changed.sv" > "$job/change.diff"
  job_started=$SECONDS
  (cd "$job" && sby -f regport.sby "$task" > "$task.log" 2>&1)
  status=$(sby_status "$job/regport_$task")
  if [ "$status" = PASS ]; then
    (cd "$job" && sby -f regport.sby reach > reach.log 2>&1)
    [ "$(sby_status "$job/regport_reach")" = PASS ] || status=UNREACHED
  fi
  seconds=$((SECONDS - job_started))
  case $status in
    PASS)
      passed=$((passed + 1))
      echo "  $change ($task): PASS, equal at the ports from reset, every cover reached, $seconds s"
      ;;
    FAIL)
      refuted=$((refuted + 1))
      echo "  $change ($task): FAIL, the ports differ, trace in $job/regport_$task/engine_0, $seconds s"
      ;;
    UNREACHED)
      other=$((other + 1))
      echo "  $change ($task): undecided, proved but a cover was not reached (see $job/reach.log), $seconds s"
      ;;
    *)
      other=$((other + 1))
      echo "  $change ($task): undecided, ${status:-no result} (see $job/$task.log), $seconds s"
      ;;
  esac
done

echo "regport mutants: $passed proved, $refuted refuted, $other undecided, of $#, $((SECONDS - started)) s"
[ $other -eq 0 ] || exit 2
[ $refuted -eq 0 ] || exit 1
exit 0
