# ----------------------------------------------------------------------------
# check_shift.tcl -- shift mode constraints on the stitched design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_stage scan_stitch
read_sdc $sdc_shift
set_wire_parasitics
estimate_parasitics -placement
check_constraints [stage_dir scan_stitch]/check_setup_shift.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
