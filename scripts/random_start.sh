#!/bin/sh
# Bench runs from random register values
# To see it fail, take the reset off the egress word pointer in a copy and run the check on that copy:
#   mkdir -p build/random_start_fault && sed "/word_tail <= '0;/d" rtl/rcs_egress.sv > build/random_start_fault/rcs_egress.sv
#   scripts/random_start.sh build/random_start_fault/rcs_egress.sv
# Run it from the project root as scripts/random_start.sh [RTL files that stand in for their namesakes].

set -u
work=build/random_start
report=$work/run.log
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
runs="backpressure core_reset fab_reset framing gate levels nacc neighbours overlap ports registers saturation workload"
seeds="1 2 3"

mkdir -p $work
: > $report

say() {
  echo "$1" | tee -a $report
}

fail() {
  say "random_start: FAIL ($1)"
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
  say "random_start: $name replaced by $replacement"
done

# Write the output monitor
# It prints every output of rcs_top at each falling core_clk edge, from the edge after the one at
# which both resets have been seen low. The bench drives its resets at falling edges too, so the
# sample at that edge races with them.
cat > $work/output_monitor.sv << 'EOF'
module output_monitor (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        fab_rst_n,
  input logic        s_axis_tready,
  input logic        m_axis_tvalid,
  input logic [31:0] m_axis_tdata,
  input logic [1:0]  m_axis_tid,
  input logic        m_axis_tlast,
  input logic [2:0]  decision_valid,
  input logic [2:0]  decision_pass,
  input logic        irq,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [31:0] ahb_hrdata
);
  logic core_seen = 1'b0;
  logic fab_seen = 1'b0;

  // Data without their valid bit are not defined, so they print as zero: the decoder beat without
  // m_axis_tvalid and a pass bit without its decision_valid.
  always @(negedge core_clk) begin
    if (core_seen && fab_seen) begin
      $display("OUTPUTS %0t %b %b %h %b %b %b %b %b %b %b %h", $time, s_axis_tready, m_axis_tvalid,
               m_axis_tvalid ? m_axis_tdata : 32'h0, m_axis_tvalid ? m_axis_tid : 2'b0,
               m_axis_tvalid & m_axis_tlast, decision_valid, decision_valid & decision_pass, irq, ahb_hreadyout,
               ahb_hresp, ahb_hrdata);
    end
    core_seen = core_seen || !core_rst_n;
    fab_seen = fab_seen || !fab_rst_n;
  end
endmodule

bind rcs_top output_monitor output_monitor (.*);
EOF

# Build the bench with the kit's cell and memory models
# Registers start unknown, so that +verilator+rand+reset picks their start values at run time.
rm -rf $work/obj
say "random_start: building"
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL -j 2 \
  --x-initial unique --x-assign unique -Itb -Irtl \
  --Mdir $work/obj --top-module rcs_tb -o rcs_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/$sram.v \
  $files tb/rcs_tb.sv $work/output_monitor.sv > $work/build.log 2>&1 ||
  fail "verilator stopped, see $work/build.log"

# Run one bench run from given start values and keep its outputs
run() {
  log=$work/$1.$2.log
  timeout 600 $work/obj/rcs_tb +test=$1 +period_ns=8.138 $3 > $log 2>&1
  grep '^OUTPUTS' $log > $work/$1.$2.outputs
}

# Run each run from zeros and from random values, and compare the outputs cycle by cycle
failed=0
for test in $runs; do
  run $test zero "+verilator+rand+reset+0"
  samples=$(wc -l < $work/$test.zero.outputs)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $work/$test.zero.log | tail -n 1)
  say "random_start: $test from zeros: ${verdict:-no verdict}, $samples output samples"
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=1
    continue
  fi
  if [ "$samples" -lt 1000 ]; then
    say "random_start: $test from zeros gave only $samples output samples"
    failed=1
    continue
  fi
  for seed in $seeds; do
    run $test seed$seed "+verilator+rand+reset+2 +verilator+seed+$seed"
    verdict=$(grep -E '^BENCH (PASS|FAIL)' $work/$test.seed$seed.log | tail -n 1)
    differing=$(diff $work/$test.zero.outputs $work/$test.seed$seed.outputs | grep -c '^[<>]')
    say "random_start: $test seed $seed: ${verdict:-no verdict}, $differing of $samples output samples differ from the run from zeros"
    if [ "$verdict" != "BENCH PASS" ] || [ "$differing" -ne 0 ]; then
      failed=1
    fi
  done
done

test $failed -eq 0 || fail "see $report"
say "random_start: PASS"
