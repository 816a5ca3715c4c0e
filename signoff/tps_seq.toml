include = "signoff/tps_seq.limits.toml"
design = "designs/tps_seq.json"

[files]
synth = "build/tps_seq/synth.v"
odb = "build/tps_seq/final.odb"
gds = "build/tps_seq/final.gds"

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
sdc = ["flow/tps_seq.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tps_seq.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into four chains on the placed database"
