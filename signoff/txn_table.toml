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
# Power counts 1.2 mW for each instance, in place of the view's energy on every clock edge.
lib = { typical = "build/power_views/fakeregfile_128x64.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# RESERVED BITS
[[allow]]
what = "constant_output"
names = [
  "rsp0_data[16]", "rsp1_data[16]", "rsp0_data[45]", "rsp0_data[46]", "rsp0_data[47]", "rsp0_data[48]", "rsp0_data[49]", "rsp0_data[50]",
  "rsp0_data[51]", "rsp0_data[52]", "rsp0_data[53]", "rsp0_data[54]", "rsp0_data[55]", "rsp0_data[56]", "rsp0_data[57]", "rsp0_data[58]",
  "rsp0_data[59]", "rsp0_data[60]", "rsp0_data[61]", "rsp0_data[62]", "rsp0_data[63]", "rsp1_data[45]", "rsp1_data[46]", "rsp1_data[47]",
  "rsp1_data[48]", "rsp1_data[49]", "rsp1_data[50]", "rsp1_data[51]", "rsp1_data[52]", "rsp1_data[53]", "rsp1_data[54]", "rsp1_data[55]",
  "rsp1_data[56]", "rsp1_data[57]", "rsp1_data[58]", "rsp1_data[59]", "rsp1_data[60]", "rsp1_data[61]", "rsp1_data[62]", "rsp1_data[63]"]
reason = "reserved response bits are zero, and transaction bit 0 is fixed by the lane (even numbers on lane 0, odd on lane 1)"

[[allow]]
what = "unread_input"
names = [
  "evt0_data[65]", "evt0_data[66]", "evt0_data[67]", "evt0_data[68]", "evt0_data[69]", "evt0_data[70]", "evt0_data[71]", "evt0_data[72]",
  "evt0_data[73]", "evt0_data[74]", "evt0_data[75]", "evt0_data[76]", "evt0_data[77]", "evt0_data[78]", "evt0_data[79]", "evt0_data[80]",
  "evt0_data[81]", "evt0_data[82]", "evt0_data[83]", "evt0_data[84]", "evt0_data[85]", "evt0_data[86]", "evt0_data[87]", "evt0_data[88]",
  "evt0_data[89]", "evt0_data[90]", "evt0_data[91]", "evt0_data[92]", "evt0_data[93]", "evt0_data[94]", "evt0_data[95]", "evt1_data[65]",
  "evt1_data[66]", "evt1_data[67]", "evt1_data[68]", "evt1_data[69]", "evt1_data[70]", "evt1_data[71]", "evt1_data[72]", "evt1_data[73]",
  "evt1_data[74]", "evt1_data[75]", "evt1_data[76]", "evt1_data[77]", "evt1_data[78]", "evt1_data[79]", "evt1_data[80]", "evt1_data[81]",
  "evt1_data[82]", "evt1_data[83]", "evt1_data[84]", "evt1_data[85]", "evt1_data[86]", "evt1_data[87]", "evt1_data[88]", "evt1_data[89]",
  "evt1_data[90]", "evt1_data[91]", "evt1_data[92]", "evt1_data[93]", "evt1_data[94]", "evt1_data[95]", "evt2_data[65]", "evt2_data[66]",
  "evt2_data[67]", "evt2_data[68]", "evt2_data[69]", "evt2_data[70]", "evt2_data[71]", "evt2_data[72]", "evt2_data[73]", "evt2_data[74]",
  "evt2_data[75]", "evt2_data[76]", "evt2_data[77]", "evt2_data[78]", "evt2_data[79]", "evt2_data[80]", "evt2_data[81]", "evt2_data[82]",
  "evt2_data[83]", "evt2_data[84]", "evt2_data[85]", "evt2_data[86]", "evt2_data[87]", "evt2_data[88]", "evt2_data[89]", "evt2_data[90]",
  "evt2_data[91]", "evt2_data[92]", "evt2_data[93]", "evt2_data[94]", "evt2_data[95]", "evt3_data[65]", "evt3_data[66]", "evt3_data[67]",
  "evt3_data[68]", "evt3_data[69]", "evt3_data[70]", "evt3_data[71]", "evt3_data[72]", "evt3_data[73]", "evt3_data[74]", "evt3_data[75]",
  "evt3_data[76]", "evt3_data[77]", "evt3_data[78]", "evt3_data[79]", "evt3_data[80]", "evt3_data[81]", "evt3_data[82]", "evt3_data[83]",
  "evt3_data[84]", "evt3_data[85]", "evt3_data[86]", "evt3_data[87]", "evt3_data[88]", "evt3_data[89]", "evt3_data[90]", "evt3_data[91]",
  "evt3_data[92]", "evt3_data[93]", "evt3_data[94]", "evt3_data[95]"]
reason = "reserved event bits are ignored"
