#!/bin/bash
# usage: scripts/scan_shift/run.sh sfu_tile|sfu_top WORK_DIR
set -u -o pipefail

design=$1
work=$2
here=$(realpath "$(dirname "$0")")
limit=${SIM_LIMIT_S:-600}

fail() {
  echo "scan shift $design: FAIL, $*"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command is given"

case $design in
  sfu_tile) bench=scan_bench_tile ;;
  sfu_top) bench=scan_bench_top ;;
  *) fail "no bench for this design" ;;
esac

rm -rf "$work"
mkdir -p "$work"
logs=$work
work=$(realpath "$work")

# netlists, written from the layout when a DEF is given
netlist() {
  local layout=$1
  local name=$2
  [ -n "$layout" ] || fail "no layout or netlist of $name is given"
  [ -s "$layout" ] || fail "$layout is missing"
  case $layout in
    *.def)
      DEF_FILE=$(realpath "$layout") VERILOG_FILE=$work/$name.v \
        openroad -no_init -exit "$here/write_netlist.tcl" > "$work/$name.netlist.log" 2>&1
      [ -s "$work/$name.v" ] || { tail -5 "$work/$name.netlist.log"; fail "no netlist could be written from $layout"; }
      ;;
    *)
      cp "$layout" "$work/$name.v"
      ;;
  esac
  echo "netlist of $name: $layout" >> "$work/inputs.txt"
}

netlist "${TILE_NETLIST:-}" sfu_tile
netlists=$work/sfu_tile.v
models=${CELL_MODELS:-}
if [ "$design" = sfu_top ]; then
  netlist "${TOP_NETLIST:-}" sfu_top
  netlists="$work/sfu_top.v $netlists"
  models="$models ${SRAM_MODEL:-}"
fi
[ -n "$models" ] || fail "no cell models are given"
for model in $models; do
  [ -s "$model" ] || fail "cell model $model is missing"
done

# chains
python3 "$here/trace_chains.py" --top "$design" --table "$work/chains.txt" --package "$work/scan_chains.sv" \
  $netlists $models > "$work/trace.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -h 'FAIL' "$work/trace.log" || tail -5 "$work/trace.log"
  fail "the chains could not all be traced, see $logs/trace.log"
fi

# shift
{
  echo "$work/scan_chains.sv"
  echo "$here/scan_shifter.sv"
  echo "$here/$bench.sv"
  for file in $netlists $models; do
    realpath "$file"
  done
} > "$work/files.f"

timeout "$limit" env $SIMULATE netlist "$bench" "$work/files.f" > "$work/simulation.log" 2>&1
status=$?
grep -h '^chain [0-9]*:' "$work/simulation.log"
if [ $status -eq 124 ]; then
  fail "the simulation did not end within $limit s"
fi
if [ $status -ne 0 ] || ! grep -q "^scan shift $design: PASS" "$work/simulation.log"; then
  grep -h "^scan shift $design: FAIL" "$work/simulation.log" && exit 1
  tail -5 "$work/simulation.log"
  fail "the simulation ended with status $status and no verdict, see $logs/simulation.log"
fi
grep -h "^scan shift $design: PASS" "$work/simulation.log"
