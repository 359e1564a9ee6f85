# ----------------------------------------------------------------------------
# koheru_ptu_1v5.toml -- sign-off of revision 1.5, the function respin
# ----------------------------------------------------------------------------

include = "signoff/koheru_ptu.limits.toml"
name    = "koheru_ptu_1v5"
design  = "$respin/src/design.json"

related_clocks = [["clk", "aclk"]]

# The respin's build and the revision 1.2 build whose abstract it keeps
[vars]
respin = "build/v15"
base   = "build/eco2"

[files]
synth = "$respin/synth/koheru_ptu.v"
def   = "$respin/final/koheru_ptu.def"
gds   = "$respin/final/koheru_ptu.gds"

# ----------------------------------------------------------------------------
# Frozen against revision 1.2
# ----------------------------------------------------------------------------

[frozen]
start  = "$base/final/koheru_ptu.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the integrator keeps the revision 1.2 abstract; revision 1.5 is built again from synthesis as revisions 1.3 and 1.4 were, so placement and the clock tree are new"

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

# ----------------------------------------------------------------------------
# Goals of the respin, those of revisions 1.3 and 1.4
# ----------------------------------------------------------------------------

# From the breakdown of run rel12 (runs/power_1v3.rst). The eight SRAM clock
# pins draw 25.9 mW whatever ce_in does, and ce_in is high 9.5% of the
# workload, so gating them saves 23.4 mW. The new gates and the changed tree
# cost about 0.3 mW, which gives 68.5 mW. The flop gates, whose duty is not
# known before synthesis, are left out of the bound, which is rounded up to
# 70 mW. Leakage may not exceed rel12's 1.328 mW.
[[goal]]
figure = "power_mw"
max    = 70.0

[[goal]]
figure = "leakage_power_mw"
max    = 1.328
