# rcs_top functional mode

# Clocks
create_clock -name core_clk -period 8.138 [get_ports core_clk]
create_clock -name fab_clk -period 20.833 [get_ports fab_clk]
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
# test_mode is static and low whenever the block runs its function.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan shift and capture.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# FFT stream, west edge
set_input_delay {*}$core_outside -max 3.3 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
set_output_delay {*}$core_outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Decoder stream, east edge
set_input_delay {*}$core_outside -max 3.7 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 3.7 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tid[*] m_axis_tlast}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tid[*] m_axis_tlast}]

# Decisions and interrupt, north edge
set_output_delay {*}$core_outside -max 4.4 [get_ports {decision_valid[*] decision_pass[*] irq}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {decision_valid[*] decision_pass[*] irq}]

# AHB-Lite slave, north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max 10.4 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 10.4 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# Scan chains, south edge
# Chains 0 to 6 run on core_clk and chain 7 on fab_clk. Budgets are 30% of each period.
set_input_delay {*}$core_outside -max 2.45 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 2.45 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fab_outside -max 6.25 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_outside -max 6.25 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Each raw reset reaches only the clear pins of reset synchronizers, in both domains. Bound it by
# one core_clk period and drop the removal check, because the release is resynchronized.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# Removal of the raw resets is resynchronized in every domain that they reach.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Crossings between core_clk and fab_clk
# Held data and toggles cross through two-stage synchronizers. Bound every crossing by one
# core_clk period so that held data settles before the toggle that qualifies it.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The receiving synchronizer absorbs any skew, so no hold check applies across the clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Acknowledges and read data return under the same bound.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The receiving synchronizer absorbs any skew, so no hold check applies across the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
