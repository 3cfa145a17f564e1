#!/bin/bash
# Scan shift through every chain
# To see it fail, hold one scan flop out of shift in the netlist that a run wrote, and simulate
# that copy against the same database:
#   sed "0,/\.SCE(/s/\.SCE([^)]*)/.SCE(1'b0)/" build/checks/scan_shift/netlist.v > build/checks/scan_fault.v
#   scripts/scan_shift.sh DB build/checks/scan_fault.v
# Run it from the project root as scripts/scan_shift.sh [DB [NETLIST]], default build/flow/final.odb
# and the netlist written from it.

set -u
db=${1:-build/flow/final.odb}
netlist=${2:-}
work=build/checks/scan_shift
report=build/checks/scan_shift.rpt
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x64_c2_bm_bist

mkdir -p $work
: > $report

say() {
  echo "$1" | tee -a $report
}

fail() {
  say "scan_shift: FAIL ($1)"
  exit 1
}

say "scan_shift: database $db"
test -f "$db" || fail "$db not found"
test -z "$netlist" || test -f "$netlist" || fail "$netlist not found"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT not set"
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $kit/sg13g2_sram/verilog/$sram.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  test -f $file || fail "$file not found"
done

# Trace the chains in the database
# Each chain is followed from scan_in[i] through buffers, delay cells, inverters and lockup latches
# to the SCD pin of the next scan flop, and on from its Q or Q_N, until it reaches scan_out[i].
# Where the database also records the chains, the recorded lengths must agree with the traced ones.
cat > $work/chains.tcl << 'EOF'
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out [open $::env(SCAN_WORK)/chains.txt w]

# Collect the scan inputs and scan ports that a net reaches
proc reach {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set flip [string match sg13g2_inv_* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reach [$output getNet] [expr {$parity ^ $flip}]]
        }
      }
    } elseif {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
      lappend found [list flop $inst $parity]
    } elseif {$pin eq "D" && [regexp {^sg13g2_dl[hl]} $master]} {
      lappend found [list latch $inst $parity]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  return $found
}

# Follow each chain from its input port
set chain_of [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts $out "problem scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set hits [reach [$port getNet] 0]
  set length 0
  set latches 0
  set ending ""
  while {$ending eq ""} {
    if {[llength $hits] != 1} {
      set after [expr {$length ? "scan flop $length" : "scan_in\[$chain\]"}]
      if {![llength $hits]} {
        set ending "problem chain $chain stops after $after"
        break
      }
      set names {}
      foreach hit [lrange $hits 0 3] {
        lassign $hit kind object
        lappend names [expr {$kind eq "port" ? $object : [string map {\\ ""} [$object getName]]}]
      }
      set ending "problem chain $chain forks into [llength $hits] after $after, such as [join $names {, }]"
      break
    }
    lassign [lindex $hits 0] kind object parity
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set ending "problem chain $chain ends at $object"
      } else {
        set ending "chain $chain $length $parity $latches"
      }
      break
    }
    if {[dict exists $chain_of [$object getName]]} {
      set ending "problem chain $chain loops back at [string map {\\ ""} [$object getName]]"
      break
    }
    dict set chain_of [$object getName] $chain
    if {$kind eq "flop"} {
      incr length
    } else {
      incr latches
    }
    set hits {}
    foreach output [$object getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set flip [expr {[[$output getMTerm] getName] eq "Q_N"}]
      lappend hits {*}[reach [$output getNet] [expr {$parity ^ $flip}]]
    }
  }
  puts $out $ending
}

# Find scan flops that no chain reaches
# Spare flops (spare_*) are left off the chains (specification, Clocks, resets and modes).
set missing 0
set spares 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    incr missing
    if {$missing <= 5} {
      puts $out "problem scan flop [string map {\\ ""} [$inst getName]] is on no chain"
    }
  }
}
if {$missing} {
  puts $out "problem $missing scan flops are on no chain"
}
puts $out "spares $spares"

# Compare with the chains that the database records
set number 0
foreach recorded [[$block getDft] getScanChains] {
  set name [$recorded getName]
  if {$name eq ""} {
    set name "number $number"
  }
  incr number
  set bits 0
  set first ""
  foreach partition [$recorded getScanPartitions] {
    foreach scan_list [$partition getScanLists] {
      foreach scan_inst [$scan_list getScanInsts] {
        incr bits [$scan_inst getBits]
        if {$first eq ""} {
          set first [[$scan_inst getInst] getName]
        }
      }
    }
  }
  set traced [expr {[dict exists $chain_of $first] ? [dict get $chain_of $first] : "none"}]
  puts $out "recorded $traced $bits $name"
}
close $out

# Write the netlist for the simulation
if {$::env(SCAN_NETLIST) eq ""} {
  write_verilog $::env(SCAN_WORK)/netlist.v
}
EOF

# Clear the last run and trace
echo "scan_shift: tracing the chains"
rm -f $work/chains.txt $work/sim $work/sim.log
test -n "$netlist" || rm -f $work/netlist.v
SCAN_DB=$db SCAN_WORK=$work SCAN_NETLIST=$netlist timeout 900 \
  openroad -exit -no_init -no_splash -threads 2 $work/chains.tcl > $work/chains.log 2>&1 ||
  fail "openroad stopped, see $work/chains.log"
test -s $work/chains.txt || fail "no chain list written, see $work/chains.log"
test -n "$netlist" || netlist=$work/netlist.v
test -f $netlist || fail "no netlist written, see $work/chains.log"

problems=$(grep -c '^problem' $work/chains.txt)
if [ "$problems" -gt 0 ]; then
  grep '^problem' $work/chains.txt | tee -a $report
  fail "$problems problems in the chains of $db"
fi
test "$(grep -c '^chain' $work/chains.txt)" -eq 8 || fail "not all 8 chains traced"
say "spare scan flops off the chains: $(sed -n 's/^spares //p' $work/chains.txt)"

# List the chains
plusargs=""
while read -r kind chain length parity latches; do
  say "chain $chain: $length scan flops, $latches lockup latches, $([ "$parity" -eq 1 ] && echo inverting || echo not inverting)"
  plusargs="$plusargs +length$chain=$length +parity$chain=$parity"
done << LIST
$(grep '^chain' $work/chains.txt)
LIST

# Hold the traced lengths to those the database records
while read -r kind traced bits name; do
  test -n "$kind" || continue
  test "$traced" != none || fail "recorded chain $name starts on no traced chain"
  length=$(sed -n "s/^chain $traced \([0-9]*\) .*/\1/p" $work/chains.txt)
  say "recorded chain $name: $bits bits, traced chain $traced: $length"
  test "$bits" -eq "$length" || fail "recorded chain $name has $bits bits but traces to $length scan flops"
done << LIST
$(grep '^recorded' $work/chains.txt)
LIST

# Delay the flop and latch outputs in a copy of the kit models
# Clock-tree buffers have no delay in these models, so a flop deep in the tree would take the new
# value of a flop early in it. A clock-to-output delay of 0.1 ns keeps every capture on the old value.
sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $work/cells.v
delayed=$(grep -c 'buf #(0.1) (Q' $work/cells.v)
test "$delayed" -ge 20 || fail "only $delayed flop outputs delayed in the cell models"

# Write the testbench
# Both clocks run at the 25 MHz of the test modes, in phase, with test_mode and scan_en high and
# both resets released. A random bit goes into every chain at each falling edge, and scan_out is
# sampled just before it, so after k rising edges chain i shows the bit sent k - length edges ago.
cat > $work/tb.v << 'EOF'
`timescale 1ns/1ps
module scan_tb;
  localparam MARGIN = 128;
  localparam LIMIT = 16384;

  reg         clk = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;
  reg  [7:0]  sent [0:LIMIT-1];
  reg  [7:0]  seen [0:LIMIT-1];
  integer     length [0:7];
  integer     parity [0:7];
  integer     given_length;
  integer     given_parity;
  integer     chain;
  integer     cycle;
  integer     cycles;
  integer     delay;
  integer     found;
  integer     matching;
  integer     seed;
  integer     failures;

  always #20 clk = ~clk;

  rcs_top dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .fab_clk        (clk),
    .fab_rst_n      (1'b1),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tdata   (32'd0),
    .s_axis_tuser   (2'd0),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (),
    .m_axis_tid     (),
    .m_axis_tlast   (),
    .decision_valid (),
    .decision_pass  (),
    .irq            (),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .ahb_hrdata     (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    failures = 0;
    cycles = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), given_parity)) begin
        $display("SCAN no length or parity given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      parity[chain] = given_parity;
      if (length[chain] + MARGIN > cycles) begin
        cycles = length[chain] + MARGIN;
      end
    end
    if (cycles > LIMIT) begin
      $display("SCAN chains longer than %0d cycles", LIMIT - MARGIN);
      $finish;
    end

    // pick the pattern
    seed = 20240;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      sent[cycle] = $random(seed);
    end

    // shift
    $display("SCAN shifting %0d cycles", cycles);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
      @(posedge clk);
      @(negedge clk);
      if (cycle % 500 == 499) begin
        $display("SCAN %0d cycles shifted", cycle + 1);
      end
    end

    // find the delay of each chain
    for (chain = 0; chain < 8; chain = chain + 1) begin
      found = -1;
      for (delay = 0; delay <= cycles - MARGIN && found < 0; delay = delay + 1) begin
        matching = 1;
        for (cycle = delay; cycle < cycles && matching; cycle = cycle + 1) begin
          if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ parity[chain][0])) begin
            matching = 0;
          end
        end
        if (matching) begin
          found = delay;
        end
      end
      if (found == length[chain]) begin
        $display("SCAN chain %0d: pattern out after %0d cycles, length %0d, ok", chain, found, length[chain]);
      end else if (found < 0) begin
        $display("SCAN chain %0d: pattern never came out, length %0d, bad", chain, length[chain]);
        failures = failures + 1;
      end else begin
        $display("SCAN chain %0d: pattern out after %0d cycles, length %0d, bad", chain, found, length[chain]);
        failures = failures + 1;
      end
    end
    $display("SCAN chains failing: %0d", failures);
    $finish;
  end
endmodule
EOF

# Build and run the simulation
echo "scan_shift: compiling $netlist with the kit's cell and memory models"
timeout 1200 iverilog -g2012 -DFUNCTIONAL -s scan_tb -o $work/sim $work/tb.v $netlist $work/cells.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_sram/verilog/$sram.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $work/compile.log 2>&1 ||
  fail "iverilog stopped, see $work/compile.log"
echo "scan_shift: simulating"
progress='^SCAN (shifting|[0-9]+ cycles shifted)'
timeout 3600 vvp -n $work/sim $plusargs 2>&1 | tee $work/sim.log | grep --line-buffered -E "$progress"
status=${PIPESTATUS[0]}
grep '^SCAN shifting' $work/sim.log >> $report
grep '^SCAN' $work/sim.log | grep -v -E "$progress" | tee -a $report
test $status -eq 0 || fail "vvp stopped with status $status, see $work/sim.log"

# Judge the run
failing=$(sed -n 's/^SCAN chains failing: \([0-9]*\)$/\1/p' $work/sim.log)
test -n "$failing" || fail "the simulation did not finish, see $work/sim.log"
test "$(grep -c '^SCAN chain .*, ok$' $work/sim.log)" -eq 8 || fail "$failing of 8 chains did not shift their pattern"
say "scan_shift: PASS"
