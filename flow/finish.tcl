# ----------------------------------------------------------------------------
# finish.tcl -- fill, final database, DEF and netlists
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] late_common.tcl]
source_settings route

set final_dir $build_dir/final
foreach suffix {odb def v power.v} { file delete $final_dir/$design_top.$suffix }

read_stage_corners route_detail
set report_dir [stage_dir final]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_legal $report_dir

check_fill

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros
check_supplies 1
write_stage final
write_verilog -remove_cells [concat $physical_cells $fill_cells] $final_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells [concat $physical_cells $fill_cells] $final_dir/$design_top.power.v
