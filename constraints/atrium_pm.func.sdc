# Atrium-PM, functional mode

# Clocks
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Scan is off and the reset synchronizers are in circuit.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# ADC bank and strobe
set_input_delay {*}$core_edge -max 2.7 [get_ports adc_data[*]]
set_input_delay {*}$core_edge -min 0.0 [get_ports adc_data[*]]
set_input_delay {*}$core_edge -max 4.1 [get_ports strobe]
set_input_delay {*}$core_edge -min 0.0 [get_ports strobe]

# Position streams
set_output_delay {*}$core_edge -max 3.4 [get_ports {pos_tvalid[*] pos_tdata[*] pos_tuser[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {pos_tvalid[*] pos_tdata[*] pos_tuser[*]}]

# AHB-Lite and interrupt
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fab_edge -max 9.0 $ahb_inputs
set_input_delay {*}$fab_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fab_edge -max 9.0 $ahb_outputs
set_output_delay {*}$fab_edge -min 0.0 $ahb_outputs

# Scan ports
# They have no budget in this mode. Each scan input and scan output passes an AND with scan_en, so both are constant
# here.

# Resets
# Both resets are asserted asynchronously and reach only reset synchronizers: each its own domain's, the core reset
# also the fabric's view of it, and both together, through an OR gate, the power-on synchronizers of both domains.
# We bound the wire to those pins instead of timing it against a clock, and drop hold because every release is
# resynchronized.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Crossings between fab_clk and core_clk
# The clocks are asynchronous. Every crossing is a toggle or sticky level into a two-flop synchronizer, or held data
# that the far side samples only after such a toggle, so one core period bounds the skew that the handshake tolerates.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The same bound back to the fabric, which samples after at least two of its own cycles.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
