include = "signoff/tps_bank.limits.toml"
design = "designs/tps_bank.json"

[files]
synth = "build/tps_bank/synth.v"
odb = "build/tps_bank/final.odb"
gds = "build/tps_bank/final.gds"

# PORT BUDGETS
# The top registers both ends of every partition port, and its flop and wire
# get 60% of the period in each mode.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MODES
[[mode]]
name = "func"
sdc = ["flow/tps_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tps_bank.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into four chains on the placed database"
