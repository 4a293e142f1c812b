# ============================================================================
# repair.tcl : ECO 1 repair of the touched nets, one pass
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# Two passes, as in the release's ECO stage. The first repairs the patched
# database (ECO_IN patch), the second the first pass's routed layout
# (ECO_IN eco), extracted in a session of its own, so that what the reroute
# took is repaired too. The detailed route of each pass is the release's
# eco_route.tcl, in sessions of its own.
set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_stage_corners $build_dir/$eco_in.odb $timing_corners
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/$eco_in.spef
}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set report_file $report_dir/$eco_out.txt
set change_file $report_dir/${eco_out}_changes.txt
file delete $report_file $change_file $report_dir/${eco_out}_drc.rpt

# Margins of the release's ECO stage: 15 ps of setup for new nets timed
# without wires, 5% of slew for wires the router changes
set eco_setup_margin 15
set eco_slew_margin  5

proc report_line {text} {
  global report_file
  set out [open $report_file a]
  puts $out $text
  close $out
}

# Released cells and the released wires, as the patch stage listed them
set released_insts {}
set in [open $report_dir/patch_released_insts.txt]
while {[gets $in name] >= 0} {
  dict set released_insts $name 1
}
close $in
set released_wires {}
set in [open $report_dir/patch_released_wires.txt]
while {[gets $in line] >= 0} {
  lassign $line name count length
  dict set released_wires $name [list $count $length]
}
close $in

# Touched nets: new nets, and released nets whose wire differs from the
# release's (the patch removed it, or a route of this ECO changed it)
proc touched_net {net} {
  global released_wires
  set name [$net getName]
  if {![dict exists $released_wires $name]} {
    return 1
  }
  lassign [dict get $released_wires $name] count length
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [expr {$count > 0}]
  }
  return [expr {[$wire count] != $count || [$wire length] != $length}]
}

# Fillers go first: the first pass's route sessions placed them again under
# the release's names, and a dont-touch filler cannot be removed (ODB-0362)
remove_fillers

# Only touched nets may change: every released cell and every untouched net is
# dont-touch during the repair, so no path of the release is rebuilt
set touched 0
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[touched_net $net]} {
    incr touched
  } elseif {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $released_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
report_line "touched nets   $touched; [llength $held_nets] nets and [llength $held_insts] released cells held"

report_corner_slack $report_file "start"
set slew_violations [sta::max_slew_violation_count]
report_line "slew           $slew_violations pins over their limit"

# Cells before the repair
set masters   {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters   [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# Repair, electrical first, then setup, then hold
# scan_en and test_mode are free, as in the release's repairs, so that scan
# paths through the new flops are repaired too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_corner_slack $report_file "repaired"
report_line "repaired: the resizer's figures, new nets without wire load"

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}

# Changed cells of this pass, and every cell that the release lacks for the
# route sessions' supply check
set changed {}
set added   0
set resized 0
set out [open $change_file w]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $released_insts $name]} {
    puts $out "added    $name $master"
  } elseif {[dict get $masters $name] ne $master} {
    puts $out "resized  $name [dict get $masters $name] $master"
  }
  if {![dict exists $masters $name]} {
    lappend changed $inst
    incr added
  } elseif {[dict get $masters $name] ne $master} {
    lappend changed $inst
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
close $out

# Global route of the changed nets alone, then legalisation of the new and
# resized cells with every other cell locked
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
set route_args {-resistance_aware -critical_nets_percentage 10 -congestion_iterations 30}
global_route -start_incremental {*}$route_args
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  error "repair: $moved unchanged cells moved in legalisation"
}

# Nets to route: every net on a changed cell, and every net of two or more
# terminals without a wire (the patch's new nets and the released nets whose
# pins it changed)
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set rerouted [$net getName] $net
  }
}
global_route -end_incremental {*}$route_args

# Nets made before the incremental global route began have no guides, and
# the detailed router would leave them unrouted: a global route of every net
# then gives them guides, and nets that keep their wires keep them.
set unguided 0
dict for {name net} $rerouted {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
report_line "unguided       $unguided rerouted nets without guides after the incremental global route"
if {$unguided > 0} {
  global_route -allow_congestion {*}$route_args
}

report_line "changed cells  [llength $changed]: $added added, $resized resized"
if {[dict size $rerouted] == 0} {
  report_line "no repair: no cell changed and every net has its wire"
}
set out [open $report_dir/${eco_out}_rerouted.txt w]
dict for {name net} $rerouted {
  puts $out $name
}
close $out
report_line "rerouted nets  [dict size $rerouted]"
write_stage ${eco_out}_pre
