# CLOCKS
create_clock -name clk -period 952 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has only a typical view, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# The flow leaves the scan enable free (SDC_SCAN_FREE=1), so that hold repair also sees the shift paths.
if {![info exists ::env(SDC_SCAN_FREE)] || $::env(SDC_SCAN_FREE) != 1} {
  # Functional mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without the driver, which would count into every arc (SDC_VIEWS=1).
if {![info exists ::env(SDC_VIEWS)] || $::env(SDC_VIEWS) != 1} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# NETWORK PORTS
# The budgets count from the mean clock arrival at the tile's registers, and the network's own
# registers are assumed to be clocked at that mean arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set network_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*] rsp0_ready rsp1_ready}]
set network_outputs [get_ports {req0_ready req1_ready rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}]
set_input_delay {*}$core -max 620 $network_inputs
set_input_delay {*}$core -min 0 $network_inputs
set_output_delay {*}$core -max 620 $network_outputs
set_output_delay {*}$core -min 0 $network_outputs

# RING PORTS
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN PORTS
set_input_delay {*}$core -max 620 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 620 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$ring -max 620 [get_ports scan_ring_in]
set_input_delay {*}$ring -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring -max 620 [get_ports scan_ring_out]
set_output_delay {*}$ring -min 0 [get_ports scan_ring_out]

# RESETS
# Both resets are asynchronous and enter through two-register synchronizers, so only their
# setup is bounded, to one period of the clock that samples them.
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# RING AND CORE CROSSING
# clk and ring_clk have no phase relation. Every crossing is a synchronized request or acknowledge,
# or data held stable until the synchronized handshake, so each path is bounded to one core period
# and its hold check dropped.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
