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

# MEMORIES IN THE BENCH
# The sequencer is tested where it stands in the top's bench, which holds the
# banks and their SRAMs.
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["in_data[306]", "in_data[316]", "in_data[317]", "in_data[318]", "in_data[319]", "in_data[320]", "in_data[321]", "in_data[322]", "in_data[323]"]
reason = "descriptor bits 63:56 are reserved, and bit 46 is bit 0 of max_aniso, which cannot change the ratio because the ratio is rounded down to a power of two"
