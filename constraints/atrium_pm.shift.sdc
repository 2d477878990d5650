# Atrium-PM, scan shift mode

# Clocks
# The tester runs both clock ports at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Scan enabled, reset synchronizers bypassed and both resets held inactive, so that the chains shift undisturbed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fab_rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules of the kit
set_max_fanout 8 [current_design]
set_max_transition 2.507 [current_design]

# Drivers and loads
set clock_ports [get_ports {core_clk fab_clk}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set data_inputs [get_ports {core_rst_n fab_rst_n adc_data[*] strobe scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ahb_inputs
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge [at_mean_arrival fab_clk]

# Core clock ports: ADC, strobe, streams and chains 0 to 6
set core_inputs [get_ports {adc_data[*] strobe scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pos_tvalid[*] pos_tdata[*] pos_tuser[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Fabric clock ports: AHB-Lite, interrupt and chain 7
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] scan_in[7]}]
set fab_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[7]}]
set_input_delay {*}$fab_edge -max 10.0 $fab_inputs
set_input_delay {*}$fab_edge -min 0.0 $fab_inputs
set_output_delay {*}$fab_edge -max 10.0 $fab_outputs
set_output_delay {*}$fab_edge -min 0.0 $fab_outputs

# Crossings between fab_clk and core_clk
# No chain crosses a domain, but functional paths between the domains remain wherever scan_en does not cut them (the
# clock gates and the flops before scan insertion). They stay bounded as in functional mode and are not timed for hold,
# because their capture is never used while shifting.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
