#!/bin/sh
# usage: tools/simulate.sh rtl|netlist TOP FILE_LIST [PLUSARG...]
set -eu

mode=$1
top=$2
list=$3
shift 3
threads=${THREADS:-4}

# Both start from unknown in four states. The cell models' timing is left
# out, so a netlist runs with zero delays.
case $mode in
  rtl) timing= ;;
  netlist) timing=-nospecify ;;
  *) echo "simulate: unknown mode $mode"; exit 2 ;;
esac

exec poppy sim --threads "$threads" --timescale 1ns/1ps $timing --top "$top" -f "$list" "$@"
