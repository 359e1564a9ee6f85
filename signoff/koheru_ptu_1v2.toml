# ----------------------------------------------------------------------------
# koheru_ptu_1v2.toml -- sign-off of revision 1.2, the ECO on revision 1.1
# ----------------------------------------------------------------------------

include = "signoff/koheru_ptu.limits.toml"
name    = "koheru_ptu_1v2"
design  = "$eco/src/design.json"

related_clocks = [["clk", "aclk"]]

# The ECO's build and the revision 1.1 build that it starts from
[vars]
eco  = "build/eco2"
base = "build/eco"

[files]
synth = "$eco/synth/koheru_ptu.v"
def   = "$eco/final/koheru_ptu.def"
gds   = "$eco/final/koheru_ptu.gds"

# ----------------------------------------------------------------------------
# Frozen against revision 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "$base/final/koheru_ptu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_sample_path.u_loop.cut_owed*",
    "u_sample_path.u_loop._08011_",
    "u_sample_path.u_loop._08706_",
    "u_sample_path.u_loop._09450_",
    "u_sample_path.u_loop._09452_",
    "u_sample_path.u_loop._09453_",
    "u_sample_path.u_loop._10863_",
    "u_sample_path.u_loop._10958_",
    "u_sample_path.u_loop._10993_",
    "u_sample_path.u_loop._10994_",
    "u_sample_path.u_loop._10995_",
    "u_sample_path.u_loop._11017_",
    "u_sample_path.u_loop._11959_",
    "u_sample_path.u_loop._11960_",
    "u_sample_path.u_loop._11963_"
]
reason = "the cut register of revision 1.2 is a new sink of the clk tree, and the ECO removes the fourteen gates of the loop that only the replaced logic used (the dry run's list)"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and each ECO's new flops join the chains"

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

# The dry run of the netlist comparison (run eco2-dry, no layout) gives 69
# cells added, one of them the cut register, 14 removed and 41 pins moved, on
# about 150 nets. The new scan link and hold repair at SS and FF in both modes
# add cells that the dry run cannot count, so added cells are bounded at about
# twice its figure. Removal is bounded near the dry run's list, and no cell of
# revision 1.1 may move or change size. Each added cell touches about two
# nets, with the clock, scan enable and chain nets of the new flop.
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400
