include = "signoff/lock_bank.limits.toml"
design = "designs/lock_bank.json"

[files]
synth = "build/lock_bank/1_synth.v"
def = "build/lock_bank/6_final.def"
gds = "build/lock_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lock_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lock_bank.shift.sdc"]

# PORT BUDGETS
# Rebudgeted once from the flat timing of the routed tile: inputs 620 ps outside, outputs held 20 ps.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.620]
output_ns = [-0.020, 0.666]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
# Power counts 1.2 mW for each instance, in place of the view's energy on every clock edge.
lib = { typical = "build/power_views/fakeregfile_128x64.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
