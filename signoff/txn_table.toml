include = "signoff/txn_table.limits.toml"
design = "designs/txn_table.json"

[files]
synth = "build/txn_table/1_synth.v"
def = "build/txn_table/6_final.def"
gds = "build/txn_table/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txn_table.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txn_table.shift.sdc"]

# PORT BUDGETS
# Inputs get 40% of the cycle inside, outputs 30%, since every port is registered inside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.571]
output_ns = [0.0, 0.666]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
