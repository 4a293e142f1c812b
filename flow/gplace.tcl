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

# Macros must stay where the floorplan put them: fixed, inside the core, apart from each
# other. Standard cells are not legal yet, so check_placement waits for place.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ?*]
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$macro getName] outside the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "[$macro getName] not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
if {[llength $illegal] || [llength $macros] != 18} {
  error "gplace: [llength $macros] macros, illegal: [lrange $illegal 0 5]"
}
report_worst_slack -max -digits 1 > $report_dir/gplace.txt
write_stage gplace
