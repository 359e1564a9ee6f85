# ----------------------------------------------------------------------------
# floorplan.tcl -- outline, macro row, regions and pins
# ----------------------------------------------------------------------------

set outline_file          $flow_dir/outline.cfg
set utilization_target    0.54
set core_aspect           1.5
set core_margin_x         1.62
set core_margin_y         1.08

set west_strip_width      75.0
set east_strip_min_width 37.0
set macro_channel         10.0
set macro_pair_gap        2.0
set macro_halo_x          1.0
set macro_halo_y          1.08

set rf_instance           u_estimator.u_pilot_rf
set rf_region_density     0.60
set rf_region_origin      {25.0 30.0}

set tap_distance          25
set pin_hor_layer         M4
set pin_ver_layer         M5
set pin_corner_room       4.0
set east_pin_pitch        0.5

# A file of place_pin commands that replaces the placement by interface
set pin_file              ""
