# ----------------------------------------------------------------------------
# kit.tcl -- design, kit and constraint settings for every stage
# ----------------------------------------------------------------------------

set design_top            koheru_ptu
set flow_dir              [file dirname [file dirname [file normalize [info script]]]]
set repo_dir              [file dirname $flow_dir]
set build_dir             [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$repo_dir/build/flow"}]
set thread_count          [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir          [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir               $platform_dir/lib/NLDM
set tech_lef              $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs             [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                                $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                                $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master          fakeram7_2048x39
set macro_lef             $platform_dir/lef/$macro_master.lef
set macro_lib             $lib_dir/$macro_master.lib
set vt_flavours           {RVT LVT SLVT}
set slow_libs             {}
foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
    }
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs         $macro_lib
set site                  asap7sc7p5t
set row_height            0.27
set site_width            0.054
set tap_master            TAPCELL_ASAP7_75t_R
set physical_cells        {TAPCELL_ASAP7_75t_R}
set m8_resistance         8.4e-3
set m9_resistance         8.9e-3

# Flops without a scan twin, flops with an asynchronous reset, negative-edge
# flops and latches are barred, as are the kit's narrow cells.
set dont_use_cells        {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_func              $flow_dir/sdc/koheru_ptu_func.sdc
set sdc_shift             $flow_dir/sdc/koheru_ptu_shift.sdc

# ----------------------------------------------------------------------------
# Revision settings
# ----------------------------------------------------------------------------

# A respin names its own folder of settings in FLOW_REVISION. Each stage reads
# the release's file and then the respin's file of the same name, which holds
# only what the respin changes.
set revision_dir          [expr {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) ne "" ? \
                                 "$flow_dir/settings/$::env(FLOW_REVISION)" : ""}]
if {$revision_dir ne "" && ![file isdirectory $revision_dir]} {
    error "FLOW_REVISION names no settings folder: $revision_dir"
}

proc source_settings {name} {
    uplevel #0 [list source $::flow_dir/settings/$name.tcl]
    if {$::revision_dir ne "" && [file exists $::revision_dir/$name.tcl]} {
        uplevel #0 [list source $::revision_dir/$name.tcl]
    }
}

if {$revision_dir ne "" && [file exists $revision_dir/kit.tcl]} { source $revision_dir/kit.tcl }
