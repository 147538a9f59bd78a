# FLOORPLAN
set ::env(CORE_UTILIZATION) 62
set ::env(DIE_AREA_MAX) 24460               ;# um2, the partition's locked limit
set ::env(PLACE_GROWTH) 1.15                ;# repair and clock tree, from the scan netlist to routing
set ::env(HOLD_BUFFER_CELL) BUFx2_ASAP7_75t_R
set ::env(FLOORPLAN_BAND) 3.0               ;# rows above the macro columns, um
set ::env(UTILIZATION_TOLERANCE) 2
set ::env(ROW_MIN_SEGMENT) 15.0
set ::env(ROW_COVERAGE_MIN) 0.95          ;# share of the core outside macro halos that holds rows
# The pin edges take every escape of a 16-way bank, which leaves on M4 beside the M5 blockage. At
# 1.08 um the repair on global routes still overflowed there (54 edges, 46 of them on M4).
set ::env(MACRO_ROWS_HALO_X) 1.62
set ::env(MACRO_ROWS_HALO_Y) 0.54
set ::env(MACRO_PLACEMENT_TCL) floorplan_lock_bank.tcl
set ::env(MACRO_COLUMN_KEY) {g_way\\?\[([0-9]+)\\?\]}
set ::env(MACRO_COLUMN_WAYS) 2
set ::env(MACRO_COLUMN_HEIGHT) 4
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAP_DISTANCE) 25

# PINS
set ::env(PIN_SIDES) {* right}
set ::env(IO_PLACER_H) M4
set ::env(IO_PLACER_V) M5
set ::env(PIN_PITCH_TRACKS) 4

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
set ::env(SPARE_GROUPS) 31

# PLACEMENT
# The cells fill about a third of the strips, so a lower density keeps the way logic and its hold
# buffers from packing against the pin edges (0.68 overflowed there after repair).
set ::env(PLACE_DENSITY) 0.55
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(TNS_END_PERCENT) 100

# REPORTS
# label, start points, end points
set ::env(REPORT_PATHS) {
  resolve_loop {get_cells loop_head_q*} {get_cells loop_head_q*}
  candidate {get_cells candidate_q*} {all_registers}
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
set ::env(ROUTE_GATE_SLACK) 50            ;# ps; the free-list search misses by this much on global routes, and the ECO stage repairs it on extracted wires
set ::env(MACRO_PIN_CELLS) fakeregfile_128x64
set ::env(MACRO_PIN_BAND) 0.08            ;# um of M5 blocked on each side of a register file pin edge
set ::env(MACRO_GAP_MIN) 0.1              ;# um; macros closer than this are abutted
set ::env(ROUTE_LAYER_ADJUST) {}         ;# none: holding M6 back overflowed at the pin edges

# FINAL
set ::env(FILL_CELLS) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
set ::env(ECO_ROUTE_ROUNDS) 4
