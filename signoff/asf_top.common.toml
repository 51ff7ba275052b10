# Settings that both speed grades of the slice share: the layout's files,
# memories, ports beyond the specification's, structure, scan and crossings.
# Each grade's configuration includes the locked limits and this file.

[files]
synth = "build/synth-asf_top/netlist.v"
def = "build/asf_top/final.def"
gds = "build/asf_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
#  Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports idle in functional mode and are timed like the other core ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test controls take the same driver as the data pins.
[[timing.port]]
name = ["clk", "hclk", "rst_n", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In shift mode every other port is held to the shift budget of the scan ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
#  Structure
# ----------------------------------------------------------------------------
[[allow]]
what = "constant_output"
names = ["rec_data[62]", "rec_data[63]"]
reason = "the record's two top bits are reserved and zero"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only htrans[1], which tells a transfer from IDLE and BUSY, is read"

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's two chains are stitched after placement"

# ----------------------------------------------------------------------------
#  Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_request.acknowledge", "u_cdc_request.request", "u_core_config.irq_flags", "u_merge.flush_busy"]
reason = "the four-phase request and acknowledge, the sticky interrupt flags and the flush-busy level each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_rst_sync.stage1", "u_reset.u_rst_sync.stage2"]
modes = ["func"]
reason = "the slice reset asserts asynchronously and is released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.assert_stage1"]
modes = ["func"]
reason = "the synchronizer's output falls with the raw reset at any point of the cycle, and one two-flop stage pair, assert_stage1 then assert_stage2, samples that assertion for every reset pipeline"

[[crossing]]
scheme = "reset"
from = ["u_reset.fabric_rst_n", "u_reset.top_stage3"]
reason = "the fabric reset state crosses to clk, and the core reset state to hclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.request_index", "u_csr.request_data", "u_csr.request_kind"]
reason = "the configuration payload is held stable from before the request rises until the acknowledge returns, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_data"]
to = ["u_cdc_snapshot.counters"]
reason = "the counter snapshot is held while the acknowledge crosses, and the fabric copies load on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_verify.engine_count"]
to = ["hrdata"]
reason = "verify drives the engine count as a constant"
