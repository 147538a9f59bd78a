# FLOORPLAN
set ::env(CORE_UTILIZATION) 64
set ::env(UTILIZATION_TOLERANCE) 2
set ::env(PLACE_GROWTH) 1.10                ;# repair and clock tree, from the scan netlist to routing (1.095 measured)
set ::env(HOLD_BUFFER_CELL) BUFx2_ASAP7_75t_R
set ::env(TILE_ASPECT) 1.6
set ::env(CHANNEL_WIDTH) 12.0
set ::env(ROW_MIN_SEGMENT) 15.0
set ::env(ROW_COVERAGE_MIN) 0.95          ;# share of the core outside macro halos that holds rows
set ::env(MACRO_ROWS_HALO_X) 0.54
set ::env(MACRO_ROWS_HALO_Y) 0.54
set ::env(MACRO_PLACEMENT_TCL) floorplan_txn_table.tcl
set ::env(MACRO_PAIR_KEY) {g_bank\\?\[([0-9]+)\\?\]}
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAP_DISTANCE) 25

# PINS
# Events of the west banks (nw, sw) enter on the west edge and of the east banks on the east edge, each
# bank's at the end of the edge that faces its relays; responses, configuration, clock and scan leave on
# the south edge toward the network logic.
set ::env(PIN_SIDES) {evt0_* left:high evt1_* left:low evt2_* right:high evt3_* right:low * bottom}
set ::env(IO_PLACER_H) M4
set ::env(IO_PLACER_V) M5
set ::env(PIN_PITCH_TRACKS) 3
# The south edge beside the register files is 23.1 um long and the 146 pins need 22.1 at their pitch.
set ::env(PIN_SPAN_SLACK) 1.05
set ::env(PIN_END_MARGIN) 2.0            ;# um; the top's ties and relays crowd the corners of the partition
set ::env(PIN_LENGTH) 0.2                ;# um; the placer's shortest pins left a wire of the partition beside them

# ROUTING LAYERS
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M6

# POWER GRID
set ::env(PDN_TOP_LAYER) M6
set ::env(PDN_M5_WIDTH) 0.12
set ::env(PDN_M5_PITCH) 5.4
set ::env(PDN_M6_WIDTH) 0.288
set ::env(PDN_M6_PITCH) 5.4

# SCAN
set ::env(SCAN_CHAINS) 4
set ::env(SCAN_RING_CHAIN) 0
set ::env(SCAN_SYNC_FIRST_STAGE) {*.meta*}

# SPARE CELLS
set ::env(SPARE_PITCH) 28.0              ;# um, largest grid cell side
set ::env(SPARE_REACH) 32.0              ;# um, Manhattan, from any cell to the nearest group
set ::env(SPARE_GROUPS) 14

# PLACEMENT
set ::env(PLACE_DENSITY) 0.70
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(TNS_END_PERCENT) 100

# REPORTS
# label, start points, end points
set ::env(REPORT_PATHS) {
  events {all_inputs} {all_registers}
  responses {all_registers} {all_outputs}
}

# CLOCK TREE
set ::env(PORT_BUFFER_CELL) BUFx4_ASAP7_75t_R
set ::env(CTS_BUFFERS) BUFx12_ASAP7_75t_R
set ::env(CTS_ROOT_BUFFER) BUFx12_ASAP7_75t_R
set ::env(CTS_CLUSTER_SIZE) 24
set ::env(CTS_CLUSTER_DIAMETER) 40
set ::env(CTS_MAX_SKEW) 40
set ::env(CTS_SETUP_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 8              ;# flat timing reads hold inside a partition a few ps worse

# ROUTING
set ::env(ROUTE_SETUP_MARGIN) 5
set ::env(ROUTE_EFFORT) high
set ::env(ROUTE_REPAIR_ROUNDS) 5
set ::env(ROUTE_GATE_SLACK) 10            ;# ps of setup or hold miss that detailed routing may start from
set ::env(MACRO_PIN_CELLS) fakeregfile_128x64
set ::env(MACRO_PIN_BAND) 0.08            ;# um of M5 blocked on each side of a register file pin edge
set ::env(MACRO_GAP_MIN) 0.1              ;# um; macros closer than this are abutted
set ::env(ROUTE_LAYER_ADJUST) {}         ;# none: holding M6 back overflowed at the pin edges

# FINAL
set ::env(FILL_CELLS) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
set ::env(ECO_ROUTE_ROUNDS) 4
