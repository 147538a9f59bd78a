# CLOCK
create_clock -name clk -period 952 [get_ports clk]
# The top's tree reaches the partition pin at about 300 ps. One value serves all four placements.
set_clock_latency -source 300 [get_clocks clk]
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
set inputs [all_inputs]
if {![info exists ::env(SDC_VIEWS)] || $::env(SDC_VIEWS) != 1} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Rebudgeted once from the flat timing of the routed tile (Bank port budgets in the flat tile). The
# tile's request and policy paths arrived up to 583 ps after the reference in u_bank_sw against 571,
# so inputs get 620 ps outside and 303 ps inside after uncertainty, and a bank input goes straight to
# a register. A tile register in u_bank_nw needed evt_data held until 13 ps against 8, so outputs
# hold 20 ps longer. Outputs keep 30% of the cycle inside, since they come straight from flops.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [delete_from_list $inputs [get_ports {clk scan_en}]]
set_input_delay {*}$outside -max 620 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 666 [all_outputs]
set_output_delay {*}$outside -min -20 [all_outputs]
