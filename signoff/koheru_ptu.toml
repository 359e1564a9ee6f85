# ----------------------------------------------------------------------------
# koheru_ptu.toml -- sign-off configuration of the block
# ----------------------------------------------------------------------------

include = "signoff/koheru_ptu.limits.toml"
design  = "design.json"

related_clocks = [["clk", "aclk"]]

# The layout under judgement; -D flow=FOLDER points at a frozen copy.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/koheru_ptu.v"
def   = "$flow/final/koheru_ptu.def"
gds   = "$flow/final/koheru_ptu.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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
