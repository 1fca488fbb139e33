#!/bin/sh
# usage: [GOLDEN=NETLIST|DEF] tools/equivalence.sh DESIGN NETLIST|DEF STAGES WORK_DIR [scan]
set -eu

design=$1
layout=$2
stages=$3
work=$4
scan=${5:-}
golden=${GOLDEN:-}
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

# netlist of a layout, with the LEFs of its macros in MACRO_LEFS
layout_netlist() {
  case $1 in
    *.def)
      cat > "$work/layout/$2.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
$(for lef in ${MACRO_LEFS:-}; do echo "read_lef $(realpath "$lef")"; done)
read_def $(realpath "$1")
write_verilog $work/layout/$2.v
EOF
      laypnr -no_init -threads "$threads" -exit "$work/layout/$2.tcl" > "$work/layout/$2.log" 2>&1 ||
        { tail -5 "$work/layout/$2.log" >&2; exit 1; }
      echo "$work/layout/$2.v"
      ;;
    *)
      echo "$1"
      ;;
  esac
}

registers_of() {
  sed -n -E 's/^ *(DFF|SDF)[A-Za-z0-9_]+ \\?([^ ]+) .*/\2/p' "$1" | sort > "$work/layout/all.$2"
  grep -v -E '_copy[0-9]+(\$|$)' "$work/layout/all.$2" > "$work/layout/registers.$2" || true
  grep -E '_copy[0-9]+(\$|$)' "$work/layout/all.$2" > "$work/layout/copies.$2" || true
}

netlist=$(layout_netlist "$layout" netlist)
registers_of "$netlist" netlist

if [ -n "$golden" ]; then
  # The golden is the same layout before its registers were copied, so all
  # other registers keep their names and each copy pairs with its original.
  mkdir -p "$work/gold" "$work/net/copies"
  golden_netlist=$(layout_netlist "$golden" golden)
  registers_of "$golden_netlist" golden
  if ! cmp -s "$work/layout/registers.golden" "$work/layout/registers.netlist"; then
    echo "error: the registers of $layout other than copies differ from those of $golden:" \
      "$(comm -3 "$work/layout/registers.golden" "$work/layout/registers.netlist" | head -4 | tr -d '\t' | tr '\n' ' ')"
    exit 1
  fi
else
  # A register that the synthesis did not write points to a layout of an
  # older RTL, which ends as a difference or as no answer, so it is named
  # first.
  cp -r "$stages" "$work/net/stages"
  grep -v '^#' "$stages/ladder.txt" | awk -F'\t' '$2 == "kept" { print $3 }' | sort > "$work/layout/registers.synthesis"
  if ! cmp -s "$work/layout/registers.synthesis" "$work/layout/registers.netlist"; then
    echo "warning: the registers of $layout differ from the synthesis in $stages;" \
      "$(comm -13 "$work/layout/registers.synthesis" "$work/layout/registers.netlist" | wc -l) only in the netlist," \
      "$(comm -23 "$work/layout/registers.synthesis" "$work/layout/registers.netlist" | wc -l) only in the synthesis:" \
      "$(comm -3 "$work/layout/registers.synthesis" "$work/layout/registers.netlist" | head -4 | tr -d '\t' | tr '\n' ' ')"
  fi
fi

# The layout's copies of a register (_copyN) go into the hints beside their
# original: against the RTL as ladder lines of the synthesis, against a
# golden layout as a map from copy to original. A copy powers up apart from
# its original, so such a netlist is compared from the reset (RESET, rst_n
# unless set) rather than from power-up.
mode=replace
index=0
for copy in $(cat "$work/layout/copies.netlist"); do
  original=$(printf '%s\n' "$copy" | sed -E 's/_copy[0-9]+(\$|$)/\1/')
  if [ -n "$golden" ]; then
    if ! grep -q -x -F "$original" "$work/layout/registers.golden"; then
      echo "error: $copy is a copy of $original, which $golden does not hold"
      exit 1
    fi
    printf 'word c%d = B:@q:%s\nword o%d = A:@q:%s\nmap c%d = o%d\n' \
      "$index" "$copy" "$index" "$original" "$index" "$index" >> "$work/net/copies/hints.lec"
    index=$((index + 1))
  else
    line=$(awk -F'\t' -v original="$original" -v copy="$copy" \
      '$2 == "kept" && $3 == original { print $1 "\tcopied\t" copy "\t" $4 "\t" $5 "\tcopy of " original }' "$stages/ladder.txt")
    if [ -z "$line" ]; then
      echo "error: $copy is a copy of $original, which the synthesis did not keep"
      exit 1
    fi
    printf '%s\n' "$line" >> "$work/net/stages/ladder.txt"
  fi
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
prepare() {
  if [ "$scan" = scan ]; then
    awk '/^ *scan_out\);$/ { sub(/,$/, ");", previous); print previous; previous = ""; next }
         NR > 1 { print previous }
         { previous = $0 }
         END { print previous }' "$1" |
      grep -v -e '^ *assign scan_out\[' |
      sed -E -e 's/^ *output (\[[0-9]+:0\] )?scan_out;$/ wire \1scan_out;/' \
             -e 's/^ *TIELOx1_ASAP7_75t_[A-Z]+ .*\(\.L\((.*)\)\);$/ assign \1 = 1'"'"'b0;/' \
             -e 's/^ *TIEHIx1_ASAP7_75t_[A-Z]+ .*\(\.H\((.*)\)\);$/ assign \1 = 1'"'"'b1;/' > "$2"

    # a tie left as a cell would be read as undriven
    if grep -q -E -e 'TIE[HL][IO]x' -e '^ *(output .*)?scan_out[,;)]' "$2"; then
      echo "error: a tie cell or scan_out is left in $2"
      exit 1
    fi
  else
    cp "$1" "$2"
  fi
}

prepare "$netlist" "$work/net/$design.v"
if [ -n "$golden" ]; then
  prepare "$golden_netlist" "$work/gold/$design.v"
  reference="gold/$design.v"
  hints="net/copies"
else
  reference="ref/reference.v"
  hints="net/stages"
fi
remove=""
if [ "$scan" = scan ]; then
  remove="--remove-port scan_out"
fi

# EQUIVALENCE_VT names the threshold voltages of the netlist's cells
libs=""
for vt in ${EQUIVALENCE_VT:-LVT RVT}; do
  libs="$libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  for group in AO OA SIMPLE; do
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz"
  done
  libs="$libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
done
libs="$libs $macros"

# The reference also gives the ports of the black boxes, which a golden
# layout takes as well.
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
  - ['$reference', 'ref/reference.v.boxes']
  - ['net/$design.v', 'ref/reference.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: ['$lib_list']
mode: $mode
golden_x: free
clock: [$clocks]
hints: ['$hints']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
if [ -z "$golden" ]; then
  echo "coarse_cells: true" >> "$work/job.yaml"
fi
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
