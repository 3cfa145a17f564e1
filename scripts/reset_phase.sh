#!/bin/sh
# Fab reset phase run
# To see it fail, let a fab reset clear the block registers at once, with a commit in flight, in a
# copy of the crossing, and run the bench on that copy (sign-off plants the same fault, see
# [[fault]] in signoff/rcs_top.toml):
#   mkdir -p build/reset_phase_fault && cp rtl/rcs_cdc_cfg.sv build/reset_phase_fault/
#   patch build/reset_phase_fault/rcs_cdc_cfg.sv tests/cases/faults/clear_in_flight.patch
#   scripts/reset_phase.sh build/reset_phase_fault/rcs_cdc_cfg.sv
# Run it from the project root as scripts/reset_phase.sh [RTL files that stand in for their namesakes].

set -u
work=build/reset_phase
report=$work/run.log
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x64_c2_bm_bist

mkdir -p $work

fail() {
  echo "reset_phase: FAIL ($1)"
  exit 1
}

test -n "${PDK_ROOT:-}" || fail "PDK_ROOT not set"
for tool in verilator python3 make; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $kit/sg13g2_sram/verilog/$sram.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  test -f $file || fail "$file not found"
done

# Take the RTL files of the design description, some of them replaced if asked
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "design.json not read"
for replacement in "$@"; do
  test -f "$replacement" || fail "$replacement not found"
  name=$(basename "$replacement")
  echo "$files" | tr ' ' '\n' | grep -q "/$name\$" || fail "no RTL file named $name"
  files=$(echo "$files" | tr ' ' '\n' | sed "s|^.*/$name\$|$replacement|" | tr '\n' ' ')
  echo "reset_phase: $name replaced by $replacement"
done

# Build the bench with the kit's cell and memory models
rm -rf $work/obj $report
echo "reset_phase: building"
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL -j 4 \
  --Mdir $work/obj --top-module rcs_reset_phase_tb -o rcs_reset_phase_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/$sram.v \
  $files tb/rcs_reset_phase_tb.sv > $work/build.log 2>&1 ||
  fail "verilator stopped, see $work/build.log"

# Run it and judge its last line, which comes before the simulator's report lines that begin with a dash
echo "reset_phase: running"
timeout 600 $work/obj/rcs_reset_phase_tb | tee $report
grep -q '^BENCH FAIL' $report && fail "see $report"
test "$(grep -v '^- ' $report | tail -n 1)" = "BENCH PASS" || fail "no BENCH PASS at the end of $report"
echo "reset_phase: PASS"
