#!/bin/bash
# Fab reset phase run on a netlist
# To see it fail, hold the register that notes a commit in flight (flight_seen) at zero in a copy
# of the netlist that a run wrote, so that a fab reset clears the block registers with a commit in
# flight as the planted fault clear_in_flight does in the RTL, and simulate that copy against the
# same database:
#   sed "/df.*flight_seen._DFF/,/;/s/\.D([^)]*)/.D(1'b0)/" build/reset_phase_netlist/netlist.v > build/reset_phase_netlist_fault.v
#   diff build/reset_phase_netlist/netlist.v build/reset_phase_netlist_fault.v
#   scripts/reset_phase_netlist.sh build/flow/eco.odb build/reset_phase_netlist_fault.v
# Run it from the project root as scripts/reset_phase_netlist.sh [DB [NETLIST]], default
# build/flow/eco.odb and the netlist written from it.

set -u
db=${1:-build/flow/eco.odb}
netlist=${2:-}
work=build/reset_phase_netlist
report=$work/run.log
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
started=$(date +%s)

mkdir -p $work

fail() {
  echo "reset_phase_netlist: FAIL ($1)"
  exit 1
}

echo "reset_phase_netlist: database $db"
echo "reset_phase_netlist: zero delay, cell and wire delays are not simulated, so this run shows the logic of the reset path and not its timing"
test -f "$db" || fail "$db not found"
test -z "$netlist" || test -f "$netlist" || fail "$netlist not found"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT not set"
for tool in openroad verilator iverilog vvp make timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $kit/sg13g2_sram/verilog/$sram.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            rtl/rcs_pkg.sv tb/rcs_reset_phase_tb.sv; do
  test -f $file || fail "$file not found"
done

# Clear the last run
rm -rf $work/obj $work/copy_flops.txt $work/reset_phase_copy.svh $report
test -n "$netlist" || rm -f $work/netlist.v

# Take the width of the copy from the package
printf 'module copy_width;\n  initial $display("%%0d", $bits(rcs_pkg::cfg_t));\nendmodule\n' > $work/copy_width.sv
iverilog -g2012 -o $work/copy_width rtl/rcs_pkg.sv $work/copy_width.sv > $work/copy_width.log 2>&1 ||
  fail "the width of rcs_pkg::cfg_t could not be read, see $work/copy_width.log"
width=$(vvp -n $work/copy_width 2>> $work/copy_width.log)
test -n "$width" && test "$width" -gt 0 2> /dev/null || fail "the width of rcs_pkg::cfg_t could not be read"
echo "reset_phase_netlist: the copy u_regs.u_cdc_cfg.cfg has $width bits"

# Find the flip-flops of the copy in the database
# Synthesis names each flip-flop after its register bit, cfg[N] for bit N of the flattened
# structure. Every bit must have exactly one flip-flop, and a flip-flop that has no Q pin is read
# inverted from Q_N.
cat > $work/copy_flops.tcl << 'EOF'
read_db $::env(RESET_PHASE_DB)
set block [ord::get_db_block]
set width $::env(RESET_PHASE_WIDTH)
set out [open $::env(RESET_PHASE_WORK)/copy_flops.txt w]
set found [dict create]

# Collect the flip-flops named after a bit of the copy
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_regs/u_cdc_cfg/cfg\[([0-9]+)\]} $name -> bit]} {
    continue
  }
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set pin ""
  foreach mterm [$master getMTerms] {
    set mterm_name [$mterm getName]
    if {$mterm_name eq "Q" || ($mterm_name eq "Q_N" && $pin eq "")} {
      set pin $mterm_name
    }
  }
  if {$pin eq ""} {
    puts $out "problem $name, a [$master getName], has neither Q nor Q_N"
    continue
  }
  dict lappend found $bit [list $name $pin [$master getName]]
}

# Give one flip-flop for every bit
set missing {}
for {set bit 0} {$bit < $width} {incr bit} {
  if {![dict exists $found $bit]} {
    lappend missing $bit
    continue
  }
  set flops [dict get $found $bit]
  if {[llength $flops] != 1} {
    puts $out "problem bit $bit has [llength $flops] flip-flops: [join [lmap flop $flops {lindex $flop 0}] {, }]"
    continue
  }
  lassign [lindex $flops 0] name pin master
  puts $out "bit $bit $name $pin $master"
}
if {[llength $missing]} {
  puts $out "problem [llength $missing] bits have no flip-flop: [join $missing { }]"
}
dict for {bit flops} $found {
  if {$bit >= $width} {
    puts $out "problem bit $bit is beyond the $width bits of the copy"
  }
}
close $out

# Write the netlist for the simulation
if {$::env(RESET_PHASE_NETLIST) eq ""} {
  write_verilog $::env(RESET_PHASE_WORK)/netlist.v
}
EOF

echo "reset_phase_netlist: finding the copy's flip-flops and writing the netlist"
RESET_PHASE_DB=$db RESET_PHASE_WORK=$work RESET_PHASE_WIDTH=$width RESET_PHASE_NETLIST=$netlist timeout 900 \
  openroad -exit -no_init -no_splash -threads 2 $work/copy_flops.tcl > $work/copy_flops.log 2>&1 ||
  fail "openroad stopped, see $work/copy_flops.log"
test -s $work/copy_flops.txt || fail "no list of the copy's flip-flops written, see $work/copy_flops.log"
test -n "$netlist" || netlist=$work/netlist.v
test -f $netlist || fail "no netlist written, see $work/copy_flops.log"
echo "reset_phase_netlist: netlist $netlist"

problems=$(grep -c '^problem' $work/copy_flops.txt)
if [ "$problems" -gt 0 ]; then
  grep '^problem' $work/copy_flops.txt
  fail "the copy's flip-flops do not match its $width bits"
fi
flops=$(grep -c '^bit' $work/copy_flops.txt)
test "$flops" -eq "$width" || fail "$flops flip-flops found for the $width bits of the copy"
inverted=$(grep -c '^bit .* Q_N ' $work/copy_flops.txt)
echo "reset_phase_netlist: $flops of $width bits found, one flip-flop each, $inverted of them read from Q_N"
grep '^bit' $work/copy_flops.txt | awk '{print $5}' | sort | uniq -c | while read -r count master; do
  echo "reset_phase_netlist:   $count $master"
done

# Write the copy's source for the testbench
# The bits are listed from the top down, so that the concatenation lines up with the structure.
sort -k2,2nr $work/copy_flops.txt | awk -v width="$width" '
  BEGIN { print "  // copy gathered from its flip-flops, bit " width - 1 " first" }
  $1 == "bit" {
    term = ($4 == "Q_N" ? "~" : "") "dut.\\" $3 " ." $4
    lines[count++] = term
  }
  END {
    print "  assign copy = {"
    for (position = 0; position < count; position++) {
      print "    " lines[position] (position < count - 1 ? "," : "")
    }
    print "  };"
    print "  localparam int COPY_FLOPS = " count ";"
  }' > $work/reset_phase_copy.svh

# Copy the kit models for this simulator
# Verilator drives a cell's delayed inputs only from the $setuphold checks, so the reset pins,
# which go through $recrem, would stay low. The timing checks are dropped and each cell reads its
# pins directly. Clock-tree buffers have no delay in these models, so a flop deep in the tree would
# take the new value of a flop early in it. A clock-to-output delay of 0.1 ns on every flop and on
# the memories keeps every capture on the old value.
awk '/^[[:space:]]*specify/ { skip = 1 } !skip { print } /^[[:space:]]*endspecify/ { skip = 0 }' \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v |
  sed -e 's/delayed_//g' \
      -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
      -e 's/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' > $work/cells.v
delayed=$(grep -c 'buf #(0.1) (Q' $work/cells.v)
test "$delayed" -ge 20 || fail "only $delayed flop outputs delayed in the cell models"
grep -q 'specify\|delayed_' $work/cells.v && fail "timing checks left in the cell models"
sed 's/^assign A_DOUT= *dr_r;/assign #(0.1) A_DOUT = dr_r;/' \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $work/memory_core.v
grep -q 'assign #(0.1) A_DOUT' $work/memory_core.v || fail "memory outputs not delayed in the memory model"

# Build the bench on the netlist
# The testbench holds test_mode, scan_en and scan_in at zero, their functional values.
echo "reset_phase_netlist: building, which takes about ten minutes"
timeout 2400 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL -DRESET_PHASE_NETLIST -I$work -j 4 \
  --Mdir $work/obj --top-module rcs_reset_phase_tb -o rcs_reset_phase_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $work/cells.v \
  $work/memory_core.v $kit/sg13g2_sram/verilog/$sram.v \
  rtl/rcs_pkg.sv $netlist tb/rcs_reset_phase_tb.sv > $work/build.log 2>&1 ||
  fail "verilator stopped, see $work/build.log"
echo "reset_phase_netlist: built in $(( $(date +%s) - started )) s"

# Run it and judge its last line, which comes before the simulator's report lines that begin with a dash
echo "reset_phase_netlist: running"
timeout 3600 $work/obj/rcs_reset_phase_tb | tee $report
status=${PIPESTATUS[0]}
test $status -eq 124 && fail "time-out after 3600 s"
test $status -eq 0 || fail "the simulation stopped with status $status, see $report"
grep -q '^BENCH FAIL' $report && fail "see $report"
test "$(grep -v '^- ' $report | tail -n 1)" = "BENCH PASS" || fail "no BENCH PASS at the end of $report"
echo "reset_phase_netlist: $flops flip-flops of the copy checked in $(( $(date +%s) - started )) s, zero delay"
echo "reset_phase_netlist: PASS"
