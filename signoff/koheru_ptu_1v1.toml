# ----------------------------------------------------------------------------
# koheru_ptu_1v1.toml -- sign-off of revision 1.1, the ECO on release 1.0
# ----------------------------------------------------------------------------

include = "signoff/koheru_ptu.limits.toml"
name    = "koheru_ptu_1v1"
design  = "$eco/src/design.json"

related_clocks = [["clk", "aclk"]]

# The ECO's build and the release 1.0 build that it starts from
[vars]
eco  = "build/eco"
base = "build/flow"

[files]
synth = "$eco/synth/koheru_ptu.v"
def   = "$eco/final/koheru_ptu.def"
gds   = "$eco/final/koheru_ptu.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.0
# ----------------------------------------------------------------------------

[frozen]
start  = "$base/final/koheru_ptu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_sample_path.copy_*", "u_csr.cfg_iq_commit_*"]
reason = "the copy and commit registers of revision 1.1 are new sinks of the clk and aclk trees"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/koheru_ptu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/koheru_ptu_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the ECO's new flops join the chains"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface description states"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# The plan estimates about 500 cells with enables and hold buffers, 216 of
# them flops. This library's flops have only an inverted output, so each
# copy's enable takes an inverter besides its gate, and every new scan link
# and aclk-to-clk copy path may need hold buffers: added cells are bounded at
# three times the estimate. Sweeping removes only gates that fed the moved
# loads alone, and no cell of release 1.0 may move or change size. About six
# nets are touched for each added cell, with the clock and scan enable leaf
# nets that take new sinks.
[[goal]]
figure = "cells_added"
max    = 1500

[[goal]]
figure = "cells_removed"
max    = 50

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3000
