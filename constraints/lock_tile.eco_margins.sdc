# RESPONSE READY INPUTS, HOLD
# Flat timing of the routed tile counts the network budgets from a register in the south-east bank, which
# the response ports' ready registers follow by about 50 ps at FF, and it reads hold at rsp0_ready and
# rsp1_ready 30 ps worse than the tile on its partitions' views (-1.4 and -1.8 ps against 28.8 and 28.2 ps).
# The ECO stage repairs these two inputs on the flat reading; its repair touches only endpoints that miss.
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports {rsp0_ready rsp1_ready}]
