include = "signoff/lock_tile.limits.toml"
design = "designs/lock_tile.json"
# The tile's routing rules ran past 30 minutes on a loaded machine.
patience = 3

[files]
synth = "build/lock_tile/1_synth.v"
def = "build/lock_tile/6_final.def"
gds = "build/lock_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lock_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lock_tile.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lock_bank"
lef = "build/lock_bank/lock_bank.lef"
gds = "build/lock_bank/6_final.gds"
lib = { slow = "build/lock_bank/lock_bank_ss.lib", typical = "build/lock_bank/lock_bank_tt.lib", fast = "build/lock_bank/lock_bank_ff.lib" }

[[macro]]
name = "txn_table"
lef = "build/txn_table/txn_table.lef"
gds = "build/txn_table/6_final.gds"
lib = { slow = "build/txn_table/txn_table_ss.lib", typical = "build/txn_table/txn_table_tt.lib", fast = "build/txn_table/txn_table_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_bank_*/scan_in[0]" = 0, "u_bank_*/scan_in[2]" = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement. The tile's chains then reach the banks' first and third scan inputs through tile flops, where the RTL ties them to the tile's scan_in ports. With scan_en at 0 no bank register reads a scan input: the bank's own equiv and rtl checks prove its final netlist equal to its RTL, which reads none, with scan_en at 0. So those bank pins are held at 0 for the comparison here"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each reaching only its own two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.snapshot_request"]
reason = "ring requests, each a level held until the core acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.config_ack", "u_counters.snapshot_ack", "u_core_config.arrived", "u_core_config.sweeps_done", "u_core_reset.reset_top_n"]
reason = "core acknowledges and status levels into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_data"]
reason = "configuration word held stable while the request is open, taken in the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
reason = "counter snapshot held stable while acknowledged, taken in the ring after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_txn.rsp0_data[16]", "u_txn.rsp1_data[16]"]
reason = "transaction bit 0 of the response word is constant on each lane (even numbers on lane 0, odd on lane 1), so the partition ties these pins and its timing view has no arc for them"

# RESERVED BITS
[[allow]]
what = "constant_output"
names = [
  "rsp0_data[45]", "rsp0_data[46]", "rsp0_data[47]", "rsp0_data[48]", "rsp0_data[49]", "rsp0_data[50]", "rsp0_data[51]", "rsp0_data[52]",
  "rsp0_data[53]", "rsp0_data[54]", "rsp0_data[55]", "rsp0_data[56]", "rsp0_data[57]", "rsp0_data[58]", "rsp0_data[59]", "rsp0_data[60]",
  "rsp0_data[61]", "rsp0_data[62]", "rsp0_data[63]", "rsp1_data[45]", "rsp1_data[46]", "rsp1_data[47]", "rsp1_data[48]", "rsp1_data[49]",
  "rsp1_data[50]", "rsp1_data[51]", "rsp1_data[52]", "rsp1_data[53]", "rsp1_data[54]", "rsp1_data[55]", "rsp1_data[56]", "rsp1_data[57]",
  "rsp1_data[58]", "rsp1_data[59]", "rsp1_data[60]", "rsp1_data[61]", "rsp1_data[62]", "rsp1_data[63]"]
reason = "reserved response bits are zero"

[[allow]]
what = "unread_input"
names = [
  "req0_data[119]", "req0_data[120]", "req0_data[121]", "req0_data[122]", "req0_data[123]", "req0_data[124]", "req0_data[125]", "req0_data[126]",
  "req0_data[127]", "req1_data[119]", "req1_data[120]", "req1_data[121]", "req1_data[122]", "req1_data[123]", "req1_data[124]", "req1_data[125]",
  "req1_data[126]", "req1_data[127]"]
reason = "reserved request bits are ignored"

# POWER
# Bumps sit on a 50 um grid for each rail: VDD in columns from x = 33.2 and rows from y = 25 um,
# VSS in columns from x = 55.0 and rows from y = 50 um. Each column lies on one of its rail's M9
# straps (25 um pitch), and each bump feeds that strap at three points across its 16 um pad.
[power]
sources.VDD = [
  ["M9", 33.2, 19.0], ["M9", 33.2, 25.0], ["M9", 33.2, 31.0], ["M9", 83.2, 19.0], ["M9", 83.2, 25.0], ["M9", 83.2, 31.0], ["M9", 133.2, 19.0], ["M9", 133.2, 25.0], ["M9", 133.2, 31.0], ["M9", 183.2, 19.0], ["M9", 183.2, 25.0], ["M9", 183.2, 31.0], ["M9", 233.2, 19.0], ["M9", 233.2, 25.0], ["M9", 233.2, 31.0], ["M9", 283.2, 19.0], ["M9", 283.2, 25.0], ["M9", 283.2, 31.0], ["M9", 333.2, 19.0], ["M9", 333.2, 25.0], ["M9", 333.2, 31.0], ["M9", 383.2, 19.0], ["M9", 383.2, 25.0], ["M9", 383.2, 31.0], ["M9", 433.2, 19.0], ["M9", 433.2, 25.0], ["M9", 433.2, 31.0],
  ["M9", 33.2, 69.0], ["M9", 33.2, 75.0], ["M9", 33.2, 81.0], ["M9", 83.2, 69.0], ["M9", 83.2, 75.0], ["M9", 83.2, 81.0], ["M9", 133.2, 69.0], ["M9", 133.2, 75.0], ["M9", 133.2, 81.0], ["M9", 183.2, 69.0], ["M9", 183.2, 75.0], ["M9", 183.2, 81.0], ["M9", 233.2, 69.0], ["M9", 233.2, 75.0], ["M9", 233.2, 81.0], ["M9", 283.2, 69.0], ["M9", 283.2, 75.0], ["M9", 283.2, 81.0], ["M9", 333.2, 69.0], ["M9", 333.2, 75.0], ["M9", 333.2, 81.0], ["M9", 383.2, 69.0], ["M9", 383.2, 75.0], ["M9", 383.2, 81.0], ["M9", 433.2, 69.0], ["M9", 433.2, 75.0], ["M9", 433.2, 81.0],
  ["M9", 33.2, 119.0], ["M9", 33.2, 125.0], ["M9", 33.2, 131.0], ["M9", 83.2, 119.0], ["M9", 83.2, 125.0], ["M9", 83.2, 131.0], ["M9", 133.2, 119.0], ["M9", 133.2, 125.0], ["M9", 133.2, 131.0], ["M9", 183.2, 119.0], ["M9", 183.2, 125.0], ["M9", 183.2, 131.0], ["M9", 233.2, 119.0], ["M9", 233.2, 125.0], ["M9", 233.2, 131.0], ["M9", 283.2, 119.0], ["M9", 283.2, 125.0], ["M9", 283.2, 131.0], ["M9", 333.2, 119.0], ["M9", 333.2, 125.0], ["M9", 333.2, 131.0], ["M9", 383.2, 119.0], ["M9", 383.2, 125.0], ["M9", 383.2, 131.0], ["M9", 433.2, 119.0], ["M9", 433.2, 125.0], ["M9", 433.2, 131.0],
  ["M9", 33.2, 169.0], ["M9", 33.2, 175.0], ["M9", 33.2, 181.0], ["M9", 83.2, 169.0], ["M9", 83.2, 175.0], ["M9", 83.2, 181.0], ["M9", 133.2, 169.0], ["M9", 133.2, 175.0], ["M9", 133.2, 181.0], ["M9", 183.2, 169.0], ["M9", 183.2, 175.0], ["M9", 183.2, 181.0], ["M9", 233.2, 169.0], ["M9", 233.2, 175.0], ["M9", 233.2, 181.0], ["M9", 283.2, 169.0], ["M9", 283.2, 175.0], ["M9", 283.2, 181.0], ["M9", 333.2, 169.0], ["M9", 333.2, 175.0], ["M9", 333.2, 181.0], ["M9", 383.2, 169.0], ["M9", 383.2, 175.0], ["M9", 383.2, 181.0], ["M9", 433.2, 169.0], ["M9", 433.2, 175.0], ["M9", 433.2, 181.0],
  ["M9", 33.2, 219.0], ["M9", 33.2, 225.0], ["M9", 33.2, 231.0], ["M9", 83.2, 219.0], ["M9", 83.2, 225.0], ["M9", 83.2, 231.0], ["M9", 133.2, 219.0], ["M9", 133.2, 225.0], ["M9", 133.2, 231.0], ["M9", 183.2, 219.0], ["M9", 183.2, 225.0], ["M9", 183.2, 231.0], ["M9", 233.2, 219.0], ["M9", 233.2, 225.0], ["M9", 233.2, 231.0], ["M9", 283.2, 219.0], ["M9", 283.2, 225.0], ["M9", 283.2, 231.0], ["M9", 333.2, 219.0], ["M9", 333.2, 225.0], ["M9", 333.2, 231.0], ["M9", 383.2, 219.0], ["M9", 383.2, 225.0], ["M9", 383.2, 231.0], ["M9", 433.2, 219.0], ["M9", 433.2, 225.0], ["M9", 433.2, 231.0],
  ["M9", 33.2, 269.0], ["M9", 33.2, 275.0], ["M9", 33.2, 281.0], ["M9", 83.2, 269.0], ["M9", 83.2, 275.0], ["M9", 83.2, 281.0], ["M9", 133.2, 269.0], ["M9", 133.2, 275.0], ["M9", 133.2, 281.0], ["M9", 183.2, 269.0], ["M9", 183.2, 275.0], ["M9", 183.2, 281.0], ["M9", 233.2, 269.0], ["M9", 233.2, 275.0], ["M9", 233.2, 281.0], ["M9", 283.2, 269.0], ["M9", 283.2, 275.0], ["M9", 283.2, 281.0], ["M9", 333.2, 269.0], ["M9", 333.2, 275.0], ["M9", 333.2, 281.0], ["M9", 383.2, 269.0], ["M9", 383.2, 275.0], ["M9", 383.2, 281.0], ["M9", 433.2, 269.0], ["M9", 433.2, 275.0], ["M9", 433.2, 281.0]]
sources.VSS = [
  ["M9", 55.0, 44.0], ["M9", 55.0, 50.0], ["M9", 55.0, 56.0], ["M9", 105.0, 44.0], ["M9", 105.0, 50.0], ["M9", 105.0, 56.0], ["M9", 155.0, 44.0], ["M9", 155.0, 50.0], ["M9", 155.0, 56.0], ["M9", 205.0, 44.0], ["M9", 205.0, 50.0], ["M9", 205.0, 56.0], ["M9", 255.0, 44.0], ["M9", 255.0, 50.0], ["M9", 255.0, 56.0], ["M9", 305.0, 44.0], ["M9", 305.0, 50.0], ["M9", 305.0, 56.0], ["M9", 355.0, 44.0], ["M9", 355.0, 50.0], ["M9", 355.0, 56.0], ["M9", 405.0, 44.0], ["M9", 405.0, 50.0], ["M9", 405.0, 56.0],
  ["M9", 55.0, 94.0], ["M9", 55.0, 100.0], ["M9", 55.0, 106.0], ["M9", 105.0, 94.0], ["M9", 105.0, 100.0], ["M9", 105.0, 106.0], ["M9", 155.0, 94.0], ["M9", 155.0, 100.0], ["M9", 155.0, 106.0], ["M9", 205.0, 94.0], ["M9", 205.0, 100.0], ["M9", 205.0, 106.0], ["M9", 255.0, 94.0], ["M9", 255.0, 100.0], ["M9", 255.0, 106.0], ["M9", 305.0, 94.0], ["M9", 305.0, 100.0], ["M9", 305.0, 106.0], ["M9", 355.0, 94.0], ["M9", 355.0, 100.0], ["M9", 355.0, 106.0], ["M9", 405.0, 94.0], ["M9", 405.0, 100.0], ["M9", 405.0, 106.0],
  ["M9", 55.0, 144.0], ["M9", 55.0, 150.0], ["M9", 55.0, 156.0], ["M9", 105.0, 144.0], ["M9", 105.0, 150.0], ["M9", 105.0, 156.0], ["M9", 155.0, 144.0], ["M9", 155.0, 150.0], ["M9", 155.0, 156.0], ["M9", 205.0, 144.0], ["M9", 205.0, 150.0], ["M9", 205.0, 156.0], ["M9", 255.0, 144.0], ["M9", 255.0, 150.0], ["M9", 255.0, 156.0], ["M9", 305.0, 144.0], ["M9", 305.0, 150.0], ["M9", 305.0, 156.0], ["M9", 355.0, 144.0], ["M9", 355.0, 150.0], ["M9", 355.0, 156.0], ["M9", 405.0, 144.0], ["M9", 405.0, 150.0], ["M9", 405.0, 156.0],
  ["M9", 55.0, 194.0], ["M9", 55.0, 200.0], ["M9", 55.0, 206.0], ["M9", 105.0, 194.0], ["M9", 105.0, 200.0], ["M9", 105.0, 206.0], ["M9", 155.0, 194.0], ["M9", 155.0, 200.0], ["M9", 155.0, 206.0], ["M9", 205.0, 194.0], ["M9", 205.0, 200.0], ["M9", 205.0, 206.0], ["M9", 255.0, 194.0], ["M9", 255.0, 200.0], ["M9", 255.0, 206.0], ["M9", 305.0, 194.0], ["M9", 305.0, 200.0], ["M9", 305.0, 206.0], ["M9", 355.0, 194.0], ["M9", 355.0, 200.0], ["M9", 355.0, 206.0], ["M9", 405.0, 194.0], ["M9", 405.0, 200.0], ["M9", 405.0, 206.0],
  ["M9", 55.0, 244.0], ["M9", 55.0, 250.0], ["M9", 55.0, 256.0], ["M9", 105.0, 244.0], ["M9", 105.0, 250.0], ["M9", 105.0, 256.0], ["M9", 155.0, 244.0], ["M9", 155.0, 250.0], ["M9", 155.0, 256.0], ["M9", 205.0, 244.0], ["M9", 205.0, 250.0], ["M9", 205.0, 256.0], ["M9", 255.0, 244.0], ["M9", 255.0, 250.0], ["M9", 255.0, 256.0], ["M9", 305.0, 244.0], ["M9", 305.0, 250.0], ["M9", 305.0, 256.0], ["M9", 355.0, 244.0], ["M9", 355.0, 250.0], ["M9", 355.0, 256.0], ["M9", 405.0, 244.0], ["M9", 405.0, 250.0], ["M9", 405.0, 256.0]]
