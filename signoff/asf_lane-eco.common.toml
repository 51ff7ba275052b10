# Settings that both speed grades of the ECO'd lane share: the changed
# layout's files, the frozen base, the ECO's own targets, memories, scan,
# clock and shift-mode ports, and structure. Each grade's configuration
# includes the locked limits and this file.

[files]
synth = "build/eco/synth-asf_lane/netlist.v"
def = "build/eco/asf_lane/final.def"
gds = "build/eco/asf_lane/final.gds"

[frozen]
start = "build/asf_lane/final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
reason = "a metal-only change reconnects placed spare cells and reroutes the touched nets alone"

# ----------------------------------------------------------------------------
#  ECO targets
# ----------------------------------------------------------------------------
# The change reconnects one spare AO22 and the stall register's data pin,
# which touches five nets: the old next state, the enable behind its hold
# cell, the new next state and the group's two tie nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The new case reads CNT_STALLS after a table load with ENABLE clear, so
# the 1.5 count breaks it.
[[fault]]
patch = "eco/faults/stall_ungated.patch"
fails = "bench"

[[goal]]
figure = "nets_rerouted"
max = 5

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# The bench simulates the whole slice, so it needs every memory's model.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
#  Ports alike in both grades
# ----------------------------------------------------------------------------
# Scan ports carry no data while scan_en is low.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The clock pin is held to the same driver as the data pins.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
#  Scan and structure
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "unread_input"
names = ["beat_data[40]", "beat_data[41]", "beat_data[42]", "beat_data[43]"]
reason = "position[3:0] of a lane beat is always zero, because the top drops any beat whose position is not a multiple of 16"
