# ============================================================================
# report_units.tcl : worst setup slack of each unit's endpoints
# ============================================================================

# Usage: openroad -exit -no_init scripts/report_units.tcl with FLOW_DIR, BUILD_DIR, LIB_DIR,
# SDC_FILE and DB set. Placement parasitics, ideal clocks, SS corner.
source $::env(FLOW_DIR)/common.tcl

read_stage $::env(DB)
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Unit of a register by its instance path
proc unit_of {name} {
  if {[regexp {^(g_engine\[[0-9]+\]|g_lane\[[0-9]+\])\.(u_[a-z_]+)} $name -> group unit]} {
    if {[string match g_engine* $group]} {
      return rxeq_engine
    }
    return "lane [string map {u_ rxeq_} $unit]"
  }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return [string map {u_ rxeq_} $unit]
  }
  return top
}

set worst {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input"] {
  set name [get_full_name $pin]
  if {![regexp {/(D|SI)$} $name]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set unit [unit_of $name]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
}

set out [open $::env(UNITS_REPORT) w]
puts $out [format "%-28s %10s  %s" unit "slack ps" "worst endpoint"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack name
  puts $out [format "%-28s %10.1f  %s" $unit $slack $name]
}
close $out
