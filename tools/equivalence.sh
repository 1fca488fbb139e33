#!/bin/sh
# usage: tools/equivalence.sh DESIGN NETLIST|DEF STAGES WORK_DIR [scan]
set -eu

design=$1
netlist=$2
stages=$3
work=$4
scan=${5:-}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${THREADS:-4}
budget=${BUDGET_S:-3600}

# The top takes the tiles as black boxes and the SRAMs as macros, both
# compared at their pins. Its copies sit behind the core's reset
# synchronizer, whose two release flops delay the synchronous reset, so
# eqcheck sets them only from the fourth tick of rst_n on.
case $design in
  sfu_top)
    boxes="--blackbox sfu_tile"
    macros="$platform/lib/NLDM/fakeram_256x128.lib"
    clocks="'clk', 'reg_clk'"
    held="scan_en: 0, test_mode: 0"
    reset_cycles=${RESET_CYCLES:-4}
    ;;
  *)
    boxes=""
    macros=""
    clocks="'clk'"
    held="scan_en: 0"
    reset_cycles=${RESET_CYCLES:-2}
    ;;
esac

# eqcheck refuses links and inputs beside the job, so it runs in the real
# folder with reference and netlist one level below
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
mkdir -p "$work/ref" "$work/net" "$work/layout"
cp -r "$stages" "$work/net/stages"

# netlist of a layout, with the LEFs of its macros in MACRO_LEFS
case $netlist in
  *.def)
    cat > "$work/layout/netlist.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
$(for lef in ${MACRO_LEFS:-}; do echo "read_lef $(realpath "$lef")"; done)
read_def $(realpath "$netlist")
write_verilog $work/layout/$design.v
EOF
    laypnr -no_init -threads "$threads" -exit "$work/layout/netlist.tcl" > "$work/layout/netlist.log" 2>&1 ||
      { tail -5 "$work/layout/netlist.log"; exit 1; }
    netlist=$work/layout/$design.v
    ;;
esac

# A register that the synthesis did not write points to a layout of an older
# RTL, which ends as a difference or as no answer, so it is named first.
grep -v '^#' "$stages/ladder.txt" | awk -F'\t' '$2 == "kept" { print $3 }' | sort > "$work/layout/registers.synthesis"
sed -n -E 's/^ *(DFF|SDF)[A-Za-z0-9_]+ \\?([^ ]+) .*/\2/p' "$netlist" | sort > "$work/layout/all.netlist"
grep -v -E '_copy[0-9]+(\$|$)' "$work/layout/all.netlist" > "$work/layout/registers.netlist" || true
grep -E '_copy[0-9]+(\$|$)' "$work/layout/all.netlist" > "$work/layout/copies.netlist" || true
if ! cmp -s "$work/layout/registers.synthesis" "$work/layout/registers.netlist"; then
  echo "warning: the registers of $2 differ from the synthesis in $stages;" \
    "$(comm -13 "$work/layout/registers.synthesis" "$work/layout/registers.netlist" | wc -l) only in the netlist," \
    "$(comm -23 "$work/layout/registers.synthesis" "$work/layout/registers.netlist" | wc -l) only in the synthesis:" \
    "$(comm -3 "$work/layout/registers.synthesis" "$work/layout/registers.netlist" | head -4 | tr -d '\t' | tr '\n' ' ')"
fi

# The layout's copies of a register (_copyN) go into the hints beside their
# original. A copy powers up apart from its original, so such a netlist is
# compared from the reset (RESET, rst_n unless set) rather than from power-up.
mode=replace
for copy in $(cat "$work/layout/copies.netlist"); do
  original=$(printf '%s\n' "$copy" | sed -E 's/_copy[0-9]+(\$|$)/\1/')
  line=$(awk -F'\t' -v original="$original" -v copy="$copy" \
    '$2 == "kept" && $3 == original { print $1 "\tcopied\t" copy "\t" $4 "\t" $5 "\tcopy of " original }' "$stages/ladder.txt")
  if [ -z "$line" ]; then
    echo "error: $copy is a copy of $original, which the synthesis did not keep"
    exit 1
  fi
  printf '%s\n' "$line" >> "$work/net/stages/ladder.txt"
  mode=reset
done
if [ "$mode" = reset ]; then
  echo "$(wc -l < "$work/layout/copies.netlist") register copies of the layout, compared from ${RESET:-rst_n} low for $reset_cycles cycles"
fi

# A netlist of the layout is compared with scan_en (and the top's test_mode)
# at 0 and without scan_out, which the RTL ties low. The top's chain buffers
# drive scan_out itself, so it stays behind as a wire. The kit's tie cells
# are marked open_source, which the check reads as undriven, so their nets
# become constants in the copy.
if [ "$scan" = scan ]; then
  awk '/^ *scan_out\);$/ { sub(/,$/, ");", previous); print previous; previous = ""; next }
       NR > 1 { print previous }
       { previous = $0 }
       END { print previous }' "$netlist" |
    grep -v -e '^ *assign scan_out\[' |
    sed -E -e 's/^ *output (\[[0-9]+:0\] )?scan_out;$/ wire \1scan_out;/' \
           -e 's/^ *TIELOx1_ASAP7_75t_[A-Z]+ .*\(\.L\((.*)\)\);$/ assign \1 = 1'"'"'b0;/' \
           -e 's/^ *TIEHIx1_ASAP7_75t_[A-Z]+ .*\(\.H\((.*)\)\);$/ assign \1 = 1'"'"'b1;/' > "$work/net/$design.v"
  remove="--remove-port scan_out"

  # a tie left as a cell would be read as undriven
  if grep -q -E -e 'TIE[HL][IO]x' -e '^ *(output .*)?scan_out[,;)]' "$work/net/$design.v"; then
    echo "error: a tie cell or scan_out is left in $work/net/$design.v"
    exit 1
  fi
else
  cp "$netlist" "$work/net/$design.v"
  remove=""
fi

libs=""
for vt in LVT RVT; do
  libs="$libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  for group in AO OA SIMPLE; do
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz"
  done
  libs="$libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
done
libs="$libs $macros"

sources="rtl/sfu_pkg.sv $(ls rtl/*.sv | grep -v sfu_pkg.sv)"
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top "$design" $lib_flags $boxes $remove --findings "$work/ref/findings.txt" \
  -o "$work/ref/reference.v" $sources

lib_list=$(echo $libs | sed "s/ /', '/g")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/reference.v', 'ref/reference.v.boxes']
  - ['net/$design.v', 'ref/reference.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: ['$lib_list']
mode: $mode
golden_x: free
coarse_cells: true
clock: [$clocks]
hints: ['net/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
if [ "$mode" = reset ]; then
  cat >> "$work/job.yaml" <<EOF
reset: {${RESET:-rst_n}: 0}
reset_cycles: $reset_cycles
unset_registers: chosen_after_reset
EOF
fi

# Several clocks need control_rule off, so glitches on clocks and clears and
# the crossings between clk and reg_clk go unchecked. A reset then counts no
# tick unless each clock takes its rounds, and those rounds are not compared.
case $clocks in
  *,*)
    echo "control_rule: off" >> "$work/job.yaml"
    if [ "$mode" = reset ]; then
      echo "settle_on: each_clock" >> "$work/job.yaml"
    fi
    ;;
esac

if [ "$scan" = scan ]; then
  cat >> "$work/job.yaml" <<EOF
constants: {$held}
ignored_cells: ['TAPCELL*']
EOF
fi

cd "$work"
eqcheck --config job.yaml
