# FLOORPLAN
# Repair buffers nets over the partitions against crosstalk only where this is 1. No limit asks for it,
# and at the tile it put 14,000 buffers into the channel mouths and overflowed the channels.
set ::env(CROSSTALK_REPAIR) 0
set ::env(PLACE_GROWTH) 1.15
set ::env(HOLD_BUFFER_CELL) BUFx2_ASAP7_75t_R
set ::env(TILE_ASPECT) 1.6
set ::env(CHANNEL_WIDTH) 12.0
set ::env(CHANNEL_MAX) 12.0
set ::env(ROW_MIN_SEGMENT) 15.0
# The channels beside the transaction partition are too narrow for rows.
set ::env(ROW_COVERAGE_MIN) 0.85
set ::env(MACRO_ROWS_HALO_X) 0.54
set ::env(MACRO_ROWS_HALO_Y) 0.54
set ::env(MACRO_PLACEMENT_TCL) floorplan_lock_tile.tcl
set ::env(RESPONSE_PIN_DEPTH) 12.0         ;# um of the central column above the south edge, for the response pin registers
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAP_DISTANCE) 25

# PINS
# The network, clock, reset and core scan ports sit on the south edge under the central column; the
# ring and its scan chain enter the west channel at mid-height.
set ::env(PIN_SIDES) {ring_* left scan_ring_* left * bottom}
set ::env(IO_PLACER_H) M4
set ::env(IO_PLACER_V) M5
set ::env(PIN_PITCH_TRACKS) 4

# ROUTING LAYERS
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7

# POWER GRID
set ::env(PDN_TOP_LAYER) M9
set ::env(PDN_M5_WIDTH) 0.12
set ::env(PDN_M5_PITCH) 5.4
set ::env(PDN_M6_WIDTH) 0.288
set ::env(PDN_M6_PITCH) 5.4
set ::env(PDN_M7_WIDTH) 0.544
set ::env(PDN_M7_PITCH) 10.8
set ::env(PDN_M8_WIDTH) 1.6
set ::env(PDN_M8_PITCH) 25.0
set ::env(PDN_M9_WIDTH) 1.6
set ::env(PDN_M9_PITCH) 25.0

# SCAN
set ::env(SCAN_CHAINS) 8
set ::env(SCAN_RING_CHAIN) 1
set ::env(SCAN_SYNC_FIRST_STAGE) {*.meta*}

# SPARE CELLS
set ::env(SPARE_PITCH) 28.0              ;# um, largest grid cell side
set ::env(SPARE_REACH) 32.0              ;# um, Manhattan, from any cell to the nearest group
set ::env(SPARE_GROUPS) 44

# PLACEMENT
set ::env(PLACE_DENSITY) 0.50
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(TNS_END_PERCENT) 100

# REPORTS
# label, start points, end points
set ::env(REPORT_PATHS) {
  network_in {get_ports {req0_valid req0_data[*] req1_valid req1_data[*] rsp0_ready rsp1_ready}} {all_registers}
  network_out {all_registers} {get_ports {req0_ready req1_ready rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}}
}

# CLOCK TREE
# The tree balances the partition pins against the insertion that their timing views give.
set ::env(PORT_BUFFER_CELL) BUFx4_ASAP7_75t_R
set ::env(CTS_BUFFERS) BUFx12_ASAP7_75t_R
set ::env(CTS_ROOT_BUFFER) BUFx12_ASAP7_75t_R
set ::env(CTS_CLUSTER_SIZE) 24
set ::env(CTS_CLUSTER_DIAMETER) 40
set ::env(CTS_MAX_SKEW) 40
set ::env(CTS_SETUP_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 8

# ROUTING
set ::env(ROUTE_SETUP_MARGIN) 5
set ::env(ROUTE_EFFORT) high
set ::env(ROUTE_REPAIR_ROUNDS) 5
set ::env(ROUTE_GATE_SLACK) 10            ;# ps of setup or hold miss that detailed routing may start from
set ::env(MACRO_PIN_CELLS) fakeregfile_128x64
set ::env(MACRO_PIN_BAND) 0.05
set ::env(MACRO_GAP_MIN) 0.1
set ::env(ROUTE_LAYER_ADJUST) {M2-M7 0.1}

# FINAL
set ::env(FILL_CELLS) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
set ::env(ECO_ROUTE_ROUNDS) 4
# On the same parasitics as sign-off, the flow's timer still read the worst request input 3.3 ps better
# (another register as the clock's mean-arrival reference, and the clock port's driver), so the ECO keeps
# 10 ps of setup slack where the flow's own constraints leave less.
set ::env(ECO_SETUP_MARGIN) 10
