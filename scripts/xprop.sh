#!/bin/sh
# Control outputs after reset
# To see it fail, take the resets off the egress registers in a copy of the synthesized netlist
# and run the check on that copy:
#   sed "/^module .rcs_egress/,/^endmodule/s/RESET_B([^)]*)/RESET_B(1'b1)/" build/flow/1_synth.v > build/checks/xprop_fault.v
#   scripts/xprop.sh build/checks/xprop_fault.v
# Run it from the project root as scripts/xprop.sh [DB or NETLIST], default build/flow/final.odb.

set -u
input=${1:-build/flow/final.odb}
work=build/checks/xprop
report=build/checks/xprop.rpt
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x64_c2_bm_bist

mkdir -p $work
: > $report

say() {
  echo "$1" | tee -a $report
}

fail() {
  say "xprop: FAIL ($1)"
  exit 1
}

say "xprop: netlist from $input"
test -f "$input" || fail "$input not found"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT not set"
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $kit/sg13g2_sram/verilog/$sram.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  test -f $file || fail "$file not found"
done

# Clear the last run
rm -f $work/sim $work/sim.log

# Write the netlist of a database
case "$input" in
  *.odb)
    echo "xprop: writing the netlist"
    rm -f $work/netlist.v
    echo "read_db $input" > $work/write_netlist.tcl
    echo "write_verilog $work/netlist.v" >> $work/write_netlist.tcl
    timeout 600 openroad -exit -no_init -no_splash -threads 2 $work/write_netlist.tcl > $work/write_netlist.log 2>&1 ||
      fail "openroad could not write the netlist, see $work/write_netlist.log"
    netlist=$work/netlist.v
    ;;
  *)
    netlist=$input
    ;;
esac

# Delay the flop and latch outputs in a copy of the kit models
# Clock-tree buffers have no delay in these models, so a flop deep in the tree would take the new
# value of a flop early in it. A clock-to-output delay of 0.1 ns keeps every capture on the old value.
sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $work/cells.v
delayed=$(grep -c 'buf #(0.1) (Q' $work/cells.v)
test "$delayed" -ge 20 || fail "only $delayed flop outputs delayed in the cell models"

# Write the testbench
# Both resets are applied together after 100 ns of running clocks with every flop unknown, held
# for 16 core_clk cycles and released off the clock edges. The control outputs are sampled at every
# falling core_clk edge from 10 ns into the reset to 400 cycles after its release.
cat > $work/tb.v << 'EOF'
`timescale 1ns/1ps
module xprop_tb;
  reg         core_clk = 1'b0;
  reg         fab_clk = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         fab_rst_n = 1'b1;
  reg         checking = 1'b0;
  integer     samples = 0;
  integer     unknown_samples = 0;
  integer     unknown_before = 0;
  integer     index;

  wire        s_axis_tready;
  wire        m_axis_tvalid;
  wire [31:0] m_axis_tdata;
  wire [1:0]  m_axis_tid;
  wire        m_axis_tlast;
  wire [3:0]  decision_valid;
  wire [3:0]  decision_pass;
  wire        irq;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [7:0]  scan_out;
  wire [13:0] control;

  always #4.069 core_clk = ~core_clk;
  always #10.4165 fab_clk = ~fab_clk;

  rcs_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (32'd0),
    .s_axis_tuser   (2'd0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tlast   (m_axis_tlast),
    .decision_valid (decision_valid),
    .decision_pass  (decision_pass),
    .irq            (irq),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  assign control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, decision_valid, decision_pass, irq, ahb_hreadyout, ahb_hresp};

  // sample the control outputs
  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      if ((^control) === 1'bx) begin
        unknown_samples = unknown_samples + 1;
        if (unknown_samples <= 10) begin
          $display("XPROP unknown at %0t: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b decision_valid=%b decision_pass=%b irq=%b ahb_hreadyout=%b ahb_hresp=%b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, decision_valid, decision_pass, irq, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("XPROP running clocks with every flop unknown");
    #100;
    for (index = 0; index < 14; index = index + 1) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        unknown_before = unknown_before + 1;
      end
    end
    $display("XPROP before reset: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b decision_valid=%b decision_pass=%b irq=%b ahb_hreadyout=%b ahb_hresp=%b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, decision_valid, decision_pass, irq, ahb_hreadyout, ahb_hresp);
    $display("XPROP unknown before reset: %0d", unknown_before);

    $display("XPROP applying both resets at %0t", $realtime);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #10;
    checking = 1'b1;
    #120.3;
    $display("XPROP releasing core_rst_n at %0t", $realtime);
    core_rst_n = 1'b1;
    #7.1;
    $display("XPROP releasing fab_rst_n at %0t", $realtime);
    fab_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    $display("XPROP samples %0d, with an unknown %0d", samples, unknown_samples);
    $display("XPROP done at %0t", $realtime);
    $finish;
  end
endmodule
EOF

# Build and run the simulation
echo "xprop: compiling $netlist with the kit's cell and memory models"
timeout 1200 iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o $work/sim $work/tb.v $netlist $work/cells.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_sram/verilog/$sram.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $work/compile.log 2>&1 ||
  fail "iverilog stopped, see $work/compile.log"
echo "xprop: simulating"
timeout 1200 vvp -n $work/sim > $work/sim.log 2>&1
status=$?
grep '^XPROP' $work/sim.log | tee -a $report
test $status -eq 0 || fail "vvp stopped with status $status, see $work/sim.log"

# Judge the run
grep -q '^XPROP done' $work/sim.log || fail "the simulation did not finish, see $work/sim.log"
before=$(sed -n 's/^XPROP unknown before reset: \([0-9]*\)$/\1/p' $work/sim.log)
samples=$(sed -n 's/^XPROP samples \([0-9]*\), with an unknown \([0-9]*\)$/\1/p' $work/sim.log)
unknown=$(sed -n 's/^XPROP samples \([0-9]*\), with an unknown \([0-9]*\)$/\2/p' $work/sim.log)
test -n "$before" && test -n "$samples" && test -n "$unknown" || fail "summary lines missing from $work/sim.log"
test "$before" -gt 0 || fail "no control output was unknown before reset, so the start was not all X"
test "$samples" -ge 400 || fail "only $samples samples taken"
test "$unknown" -eq 0 || fail "a control output was X or Z in $unknown of $samples samples after reset"
say "xprop: PASS"
