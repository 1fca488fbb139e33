#!/bin/bash
# usage: scripts/cut_sweeps/run.sh RTL_DIR SOURCE_DIR WORK_DIR
# The testbench's register-reset cut sweep at the clock settings that the
# bench's own run (clk 938 ps, reg_clk 5 ns) leaves out, on the RTL of
# RTL_DIR with the testbench, models and vectors of SOURCE_DIR.
set -u -o pipefail

rtl=$(realpath "$1")
source=$(realpath "$2")
work=$3
limit=${SIM_LIMIT_S:-300}

fail() {
  echo "cut sweeps: FAIL, $*"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command is given"
[ -s "$rtl/sfu_pkg.sv" ] || fail "no RTL in $rtl"
[ -s "$source/tb/sfu_tb.sv" ] || fail "no testbench in $source"

rm -rf "$work"
mkdir -p "$work"
{
  echo "$rtl/sfu_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/sfu_pkg\.sv$'
  ls "$source"/tests/models/*.sv
  echo "$source/tb/sfu_tb.sv"
} > "$work/files.f"

# seed and clocks of each run
settings=("+seed=11 +period_ns=0.833" "+seed=12 +reg_ns=1.2" "+seed=13 +period_ns=0.833 +reg_ns=1.2")
passed=0
failed=0
index=0
for setting in "${settings[@]}"; do
  name=cut_$index
  index=$((index + 1))
  timeout "$limit" env $SIMULATE rtl sfu_tb "$work/files.f" +test=resets +sweep=cut $setting \
    "+cases=$source/tests/cases" > "$work/$name.log" 2>&1
  status=$?
  cases=$(sed -n 's/^CHECK cut transfers: \([0-9]*\) cases.*/\1/p' "$work/$name.log")
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$work/$name.log" && [ "${cases:-0}" -gt 0 ]; then
    echo "$name ($setting): pass, $cases cases"
    passed=$((passed + 1))
  elif grep -q '^BENCH FAIL' "$work/$name.log"; then
    echo "$name ($setting): bench fail, $(grep -h '^CHECK cut transfers' "$work/$name.log")"
    failed=$((failed + 1))
  else
    tail -3 "$work/$name.log" | sed "s/^/$name: /"
    echo "$name ($setting): error, status $status"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] || fail "$failed of ${#settings[@]} runs"
echo "cut sweeps: PASS, $passed runs"
