include = "signoff/lock_tile.limits.toml"
design = "designs/lock_tile.json"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each reaching only its own two-register synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan shift holds both resets inactive and shifts through the synchronizers as plain chain stages"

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
# Bumps sit on a 50 um pitch for each rail, VDD from (25, 25) and VSS from (50, 50) um. Each bump
# feeds its rail's M9 strap at three points across its 16 um pad.
[power]
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0], ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0], ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0], ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0], ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0], ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0], ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0], ["M9", 375.0, 19.0], ["M9", 375.0, 25.0], ["M9", 375.0, 31.0], ["M9", 425.0, 19.0], ["M9", 425.0, 25.0], ["M9", 425.0, 31.0], ["M9", 475.0, 19.0], ["M9", 475.0, 25.0], ["M9", 475.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0], ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0], ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0], ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0], ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0], ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0], ["M9", 325.0, 69.0], ["M9", 325.0, 75.0], ["M9", 325.0, 81.0], ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0], ["M9", 425.0, 69.0], ["M9", 425.0, 75.0], ["M9", 425.0, 81.0], ["M9", 475.0, 69.0], ["M9", 475.0, 75.0], ["M9", 475.0, 81.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0], ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0], ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0], ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0], ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0], ["M9", 275.0, 119.0], ["M9", 275.0, 125.0], ["M9", 275.0, 131.0], ["M9", 325.0, 119.0], ["M9", 325.0, 125.0], ["M9", 325.0, 131.0], ["M9", 375.0, 119.0], ["M9", 375.0, 125.0], ["M9", 375.0, 131.0], ["M9", 425.0, 119.0], ["M9", 425.0, 125.0], ["M9", 425.0, 131.0], ["M9", 475.0, 119.0], ["M9", 475.0, 125.0], ["M9", 475.0, 131.0],
  ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0], ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0], ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0], ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0], ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0], ["M9", 275.0, 169.0], ["M9", 275.0, 175.0], ["M9", 275.0, 181.0], ["M9", 325.0, 169.0], ["M9", 325.0, 175.0], ["M9", 325.0, 181.0], ["M9", 375.0, 169.0], ["M9", 375.0, 175.0], ["M9", 375.0, 181.0], ["M9", 425.0, 169.0], ["M9", 425.0, 175.0], ["M9", 425.0, 181.0], ["M9", 475.0, 169.0], ["M9", 475.0, 175.0], ["M9", 475.0, 181.0],
  ["M9", 25.0, 219.0], ["M9", 25.0, 225.0], ["M9", 25.0, 231.0], ["M9", 75.0, 219.0], ["M9", 75.0, 225.0], ["M9", 75.0, 231.0], ["M9", 125.0, 219.0], ["M9", 125.0, 225.0], ["M9", 125.0, 231.0], ["M9", 175.0, 219.0], ["M9", 175.0, 225.0], ["M9", 175.0, 231.0], ["M9", 225.0, 219.0], ["M9", 225.0, 225.0], ["M9", 225.0, 231.0], ["M9", 275.0, 219.0], ["M9", 275.0, 225.0], ["M9", 275.0, 231.0], ["M9", 325.0, 219.0], ["M9", 325.0, 225.0], ["M9", 325.0, 231.0], ["M9", 375.0, 219.0], ["M9", 375.0, 225.0], ["M9", 375.0, 231.0], ["M9", 425.0, 219.0], ["M9", 425.0, 225.0], ["M9", 425.0, 231.0], ["M9", 475.0, 219.0], ["M9", 475.0, 225.0], ["M9", 475.0, 231.0],
  ["M9", 25.0, 269.0], ["M9", 25.0, 275.0], ["M9", 25.0, 281.0], ["M9", 75.0, 269.0], ["M9", 75.0, 275.0], ["M9", 75.0, 281.0], ["M9", 125.0, 269.0], ["M9", 125.0, 275.0], ["M9", 125.0, 281.0], ["M9", 175.0, 269.0], ["M9", 175.0, 275.0], ["M9", 175.0, 281.0], ["M9", 225.0, 269.0], ["M9", 225.0, 275.0], ["M9", 225.0, 281.0], ["M9", 275.0, 269.0], ["M9", 275.0, 275.0], ["M9", 275.0, 281.0], ["M9", 325.0, 269.0], ["M9", 325.0, 275.0], ["M9", 325.0, 281.0], ["M9", 375.0, 269.0], ["M9", 375.0, 275.0], ["M9", 375.0, 281.0], ["M9", 425.0, 269.0], ["M9", 425.0, 275.0], ["M9", 425.0, 281.0], ["M9", 475.0, 269.0], ["M9", 475.0, 275.0], ["M9", 475.0, 281.0]]
sources.VSS = [
  ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0], ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0], ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0], ["M9", 200.0, 44.0], ["M9", 200.0, 50.0], ["M9", 200.0, 56.0], ["M9", 250.0, 44.0], ["M9", 250.0, 50.0], ["M9", 250.0, 56.0], ["M9", 300.0, 44.0], ["M9", 300.0, 50.0], ["M9", 300.0, 56.0], ["M9", 350.0, 44.0], ["M9", 350.0, 50.0], ["M9", 350.0, 56.0], ["M9", 400.0, 44.0], ["M9", 400.0, 50.0], ["M9", 400.0, 56.0], ["M9", 450.0, 44.0], ["M9", 450.0, 50.0], ["M9", 450.0, 56.0],
  ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0], ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0], ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0], ["M9", 200.0, 94.0], ["M9", 200.0, 100.0], ["M9", 200.0, 106.0], ["M9", 250.0, 94.0], ["M9", 250.0, 100.0], ["M9", 250.0, 106.0], ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0], ["M9", 350.0, 94.0], ["M9", 350.0, 100.0], ["M9", 350.0, 106.0], ["M9", 400.0, 94.0], ["M9", 400.0, 100.0], ["M9", 400.0, 106.0], ["M9", 450.0, 94.0], ["M9", 450.0, 100.0], ["M9", 450.0, 106.0],
  ["M9", 50.0, 144.0], ["M9", 50.0, 150.0], ["M9", 50.0, 156.0], ["M9", 100.0, 144.0], ["M9", 100.0, 150.0], ["M9", 100.0, 156.0], ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0], ["M9", 200.0, 144.0], ["M9", 200.0, 150.0], ["M9", 200.0, 156.0], ["M9", 250.0, 144.0], ["M9", 250.0, 150.0], ["M9", 250.0, 156.0], ["M9", 300.0, 144.0], ["M9", 300.0, 150.0], ["M9", 300.0, 156.0], ["M9", 350.0, 144.0], ["M9", 350.0, 150.0], ["M9", 350.0, 156.0], ["M9", 400.0, 144.0], ["M9", 400.0, 150.0], ["M9", 400.0, 156.0], ["M9", 450.0, 144.0], ["M9", 450.0, 150.0], ["M9", 450.0, 156.0],
  ["M9", 50.0, 194.0], ["M9", 50.0, 200.0], ["M9", 50.0, 206.0], ["M9", 100.0, 194.0], ["M9", 100.0, 200.0], ["M9", 100.0, 206.0], ["M9", 150.0, 194.0], ["M9", 150.0, 200.0], ["M9", 150.0, 206.0], ["M9", 200.0, 194.0], ["M9", 200.0, 200.0], ["M9", 200.0, 206.0], ["M9", 250.0, 194.0], ["M9", 250.0, 200.0], ["M9", 250.0, 206.0], ["M9", 300.0, 194.0], ["M9", 300.0, 200.0], ["M9", 300.0, 206.0], ["M9", 350.0, 194.0], ["M9", 350.0, 200.0], ["M9", 350.0, 206.0], ["M9", 400.0, 194.0], ["M9", 400.0, 200.0], ["M9", 400.0, 206.0], ["M9", 450.0, 194.0], ["M9", 450.0, 200.0], ["M9", 450.0, 206.0],
  ["M9", 50.0, 244.0], ["M9", 50.0, 250.0], ["M9", 50.0, 256.0], ["M9", 100.0, 244.0], ["M9", 100.0, 250.0], ["M9", 100.0, 256.0], ["M9", 150.0, 244.0], ["M9", 150.0, 250.0], ["M9", 150.0, 256.0], ["M9", 200.0, 244.0], ["M9", 200.0, 250.0], ["M9", 200.0, 256.0], ["M9", 250.0, 244.0], ["M9", 250.0, 250.0], ["M9", 250.0, 256.0], ["M9", 300.0, 244.0], ["M9", 300.0, 250.0], ["M9", 300.0, 256.0], ["M9", 350.0, 244.0], ["M9", 350.0, 250.0], ["M9", 350.0, 256.0], ["M9", 400.0, 244.0], ["M9", 400.0, 250.0], ["M9", 400.0, 256.0], ["M9", 450.0, 244.0], ["M9", 450.0, 250.0], ["M9", 450.0, 256.0]]
