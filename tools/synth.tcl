# ----------------------------------------------------------------------------
# synth.tcl -- gatesyn synthesis of koheru_ptu at SS
# ----------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl OUT_DIR SOURCE...

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings kit.tcl]
file mkdir $out_dir/stages

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty $slow_libs
set_dont_use $dont_use_cells
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the layout and the sign-off checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n aresetn}

# Units stay as groups of cells under their instance path, for the counts by
# unit and the placement regions, with logic optimized across their borders.
set_keep_hierarchy -all -across

read_rtl -top $design_top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_func

# ----------------------------------------------------------------------------
# Build and results
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
write_netlist -flat -paths $out_dir/$design_top.v
