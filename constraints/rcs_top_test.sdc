# rcs_top scan shift and capture

# The mode file sets test_phase to shift or capture before it reads this one.

# Clocks
# The tester drives both clock ports at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fab_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Test pins
# test_mode stays high through every test, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
if {$test_phase eq "shift"} {
  # scan_en is high for the whole shift. Capture times it from the tester instead.
  set_case_analysis 1 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Tester timing on core_clk ports
# Every budget is 30% of the 40 ns period.
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] m_axis_tready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tid[*] m_axis_tlast
  decision_valid[*] decision_pass[*] irq scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 12.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 12.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Tester timing on fab_clk ports
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
  ahb_hready scan_in[7]}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[7]}]
set_input_delay {*}$fab_outside -max 12.0 $fab_inputs
set_input_delay {*}$fab_outside -min 0.0 $fab_inputs
set_output_delay {*}$fab_outside -max 12.0 $fab_outputs
set_output_delay {*}$fab_outside -min 0.0 $fab_outputs

# Resets and scan enable from the tester
# With the synchronizers bypassed, each reset clears flops in both domains, and scan_en reaches
# flops and clock gates in both.
set both_clocks [get_ports {core_rst_n fab_rst_n}]
if {$test_phase eq "capture"} {
  set both_clocks [get_ports {core_rst_n fab_rst_n scan_en}]
}
set_input_delay {*}$core_outside -max 12.0 $both_clocks
set_input_delay {*}$core_outside -min 0.0 $both_clocks
set_input_delay {*}$fab_outside -max 12.0 -add_delay $both_clocks
set_input_delay {*}$fab_outside -min 0.0 -add_delay $both_clocks

# Crossings between core_clk and fab_clk
# The clocks stay asynchronous under test. Crossings between registers keep the functional bound
# of one core_clk period, so that held data settles before the toggle that qualifies it. The bound
# names registers, not clocks, so that the tester's inputs, which carry delays from both clocks,
# keep their 40 ns budget instead of the crossing bound.
set_max_delay 8.138 -ignore_clock_latency -from [all_registers -clock fab_clk] \
  -to [all_registers -clock core_clk]
# The receiving synchronizer absorbs any skew, so no hold check applies across the clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Acknowledges, read data and the other domain's reset return under the same bound.
set_max_delay 8.138 -ignore_clock_latency -from [all_registers -clock core_clk] \
  -to [all_registers -clock fab_clk]
# The receiving synchronizer absorbs any skew, so no hold check applies across the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
