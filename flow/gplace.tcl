# ============================================================================
# gplace.tcl : scan stitch and timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

read_stage $build_dir/scan.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5

foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}

# Chains follow a first, quadratic placement of every cell
global_placement -skip_nesterov_place -density $place_density
stitch_scan_chains $report_dir/scan_chains.txt

# Global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# Macros must stay where the floorplan put them, on the grid and apart
check_placement -verbose
report_worst_slack -max -digits 1 > $report_dir/gplace.txt
write_stage gplace
