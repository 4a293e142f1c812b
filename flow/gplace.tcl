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

# Port buffers
# Every data port meets logic through one buffer, so that the block's pins
# see one known load and drive. buffer_ports leaves the clocks of the SDC on
# their trees and skips ports under case analysis, so scan_en and test_mode
# are freed for it. scan_clk is a clock only in the shift mode's SDC: its
# buffer is taken out again so that the port stays on the clock mux.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -buffer_cell $port_buffer_in
buffer_ports -outputs -buffer_cell $port_buffer_out
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set block [ord::get_db_block]
set clock_port_buffers {}
foreach port_name $clock_ports {
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer_in} {
      lappend clock_port_buffers [$inst getName]
    }
  }
}
if {[llength $clock_port_buffers]} {
  remove_buffers {*}[get_cells $clock_port_buffers]
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in [list $port_buffer_in $port_buffer_out]} {
      dict set port_buffers [[$iterm getInst] getName] $bterm
    }
  }
}
puts "gplace: [dict size $port_buffers] port buffers"

# Global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# Port buffers at their pins
# Each buffer moves to the row nearest its pin inside the core; the placement
# stage legalises it there.
# The list holds every buffer of the port buffers' kinds on a port net, and the
# timing-driven placement can remove one that synthesis put on a port that
# buffer_ports skips (run make-signoff-3 at c496dc8 stopped here on a missing
# instance), so a buffer that is gone is named and left out. The sign-off
# electrical check still holds every switching port to a buffer.
set core [$block getCoreArea]
dict for {name bterm} $port_buffers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "gplace: buffer $name on port [$bterm getName] was removed by the placement's repair"
    continue
  }
  set pin  [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
}

# Macros must stay where the floorplan put them: fixed, inside the core, apart from each
# other. Standard cells are not legal yet, so check_placement waits for place.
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
