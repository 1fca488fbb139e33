#!/bin/bash
# usage: scripts/reset_xcheck/run.sh WORK_DIR
set -u -o pipefail

work=$1
here=$(realpath "$(dirname "$0")")
limit=${SIM_LIMIT_S:-300}
failed=""
passed=""

fail() {
  echo "reset xcheck: FAIL, $*"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command is given"

rm -rf "$work"
mkdir -p "$work"
logs=$work
work=$(realpath "$work")

# run NAME MODE FILES...
run() {
  local name=$1
  local mode=$2
  shift 2
  local file
  for file in "$@"; do
    [ -s "$file" ] || fail "$name: $file is missing"
  done
  for file in "$@" "$here/reset_bench.sv"; do
    realpath "$file"
  done > "$work/$name.f"

  timeout "$limit" env $SIMULATE "$mode" reset_bench "$work/$name.f" > "$work/$name.log" 2>&1
  local status=$?
  grep -h '^reset' "$work/$name.log" | sed "s/^/$name: /"
  if [ $status -eq 124 ]; then
    echo "$name: the simulation did not end within $limit s"
  elif [ $status -ne 0 ] && ! grep -q '^reset run: FAIL' "$work/$name.log"; then
    tail -5 "$work/$name.log" | sed "s/^/$name: /"
    echo "$name: the simulation ended with status $status, see $logs/$name.log"
  fi
  if [ $status -eq 0 ] && grep -q '^reset run: PASS' "$work/$name.log"; then
    passed="$passed $name"
  else
    failed="$failed $name"
  fi
}

[ -n "${RTL_FILES:-}" ] || fail "no RTL is given"
run rtl rtl $RTL_FILES ${RTL_MODELS:-}

if [ -n "${NETLISTS:-}" ]; then
  [ -n "${CELL_MODELS:-}" ] || fail "no cell models are given"
  run netlist netlist $NETLISTS $CELL_MODELS ${SRAM_MODEL:-}
else
  echo "netlist: not run, no netlist is given"
fi

if [ -n "$failed" ]; then
  fail "runs failed:$failed"
fi
echo "reset xcheck: PASS, runs passed:$passed"
