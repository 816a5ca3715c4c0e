include = ["signoff/tps_top.limits.toml", "signoff/tps_top.power.toml"]
design = "designs/tps_top.json"
# The top is read flat with all five partitions, about 230,000 cells.
patience = 4

[files]
synth = "build/tps_top/synth.v"
odb = "build/tps_top/final.odb"
gds = "build/tps_top/final.gds"

# PORT BUDGETS IN FUNC
# Shift budgets and the functional interfaces come from the limits. In func
# the scan ports carry no data and get 20% of their clock's period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk", "hclk", "rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# MODES
[[mode]]
name = "func"
sdc = ["flow/tps_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tps_top.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "tps_seq"
lef = "build/tps_seq/tps_seq.lef"
gds = "build/tps_seq/final.gds"
lib = { slow = "build/tps_seq/tps_seq_slow.lib", typical = "build/tps_seq/tps_seq_typical.lib", fast = "build/tps_seq/tps_seq_fast.lib" }

[[macro]]
name = "tps_bank"
lef = "build/tps_bank/tps_bank.lef"
gds = "build/tps_bank/final.gds"
lib = { slow = "build/tps_bank/tps_bank_slow.lib", typical = "build/tps_bank/tps_bank_typical.lib", fast = "build/tps_bank/tps_bank_fast.lib" }

# MEMORIES INSIDE THE BANKS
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
reason = "scan flops replace the plain flops and are stitched into three top chains on the placed database"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the AHB-Lite slave never signals an error, so HRESP stays OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only HTRANS[1] decides whether a transfer is valid"

# CROSSINGS
# The final netlist names the launching registers with a _reg suffix.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n clears and presets the two-flop reset synchronizer asynchronously and is released through it on clk; through the preset it also reaches the synchronous reset of every clk flop, fill_ready, and the reset gates on quad_ready, res_valid and l2req_valid, so these four outputs fall with it asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["cmd_req*"]
reason = "the command request from the hclk side enters the clk domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cmd_ack*"]
reason = "the command acknowledge from the clk side enters the hclk domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["descriptors*", "cmd_inv*"]
reason = "descriptors and the command bit are held while the request is up, and the clk side samples them only while its synchronized request is high"
