# ============================================================================
# eco.tcl : timing repair on the routed database with extracted wires
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/fill.tcl

# The stage runs twice. The first pass (eco) repairs the routed database of
# the route stage. Its repair times the nets that it changes without wires,
# and their new routes can take back what it gained: in run final-7a the
# first pass repaired hold at FF to +5.0 ps, and its rerouted nets left
# -1.4 ps at a capture macro's data pin. The second pass (eco2) extracts the
# first pass's layout in a session of its own and repairs what its reroute
# took, on those few nets; where nothing misses it writes the layout as it
# stands. ECO_IN names the stage read and ECO_OUT the stage written.
set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_stage_corners $build_dir/$eco_in.odb $timing_corners

# Extracted parasitics, then the constraints
# Extracted in a session of their own and read here for each corner: a single
# read in a session of several corners left hold at FF 6 ps away from the
# sign-off figure. The SDC comes after them because its port budgets count
# from the register whose clock arrival lies nearest the mean, and that
# register is chosen when the SDC is read: read before the parasitics, it was
# chosen on a tree without wires, and the stage saw hold from scan_in[13] met
# by 4.2 ps where sign-off, which reads its parasitics first, found -9.4 ps
# (run final-3).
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

# Nets that the global route stage left untouched by its repair
# The mark works round the router's GRT-0183 stop in that stage's incremental
# reroute and is kept in the database. This stage reroutes after its repair,
# so it repairs those nets too: in run final-5 the mark left one pin on net
# cap_wdata[94] at 205.2 ps, over the 200 ps transition limit.
set untouched {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend untouched [$net getName]
  }
}
file delete $report_file $change_file $report_dir/${eco_out}_drc.rpt

# Setup margin of the repair on extracted wires, in ps. The repair sees its
# new nets without wires: in run final-3 a path repaired to +5.4 ps at SS
# ended at -3.0 ps once they were routed.
set eco_setup_margin   15
# Slew margin of the electrical repair, in percent of the limit. Wires that
# the detailed router changes are timed with their old parasitics: in run
# final-3 three pins repaired under 200 ps ended at 200.8 ps.
set eco_slew_margin    5

# Margin in ps inside sign-off's limit on a port register's distance from its
# clock's mean arrival, and the most pad buffers one clock pin may take
set eco_port_margin    8
set eco_port_pads_max  3

# Load pins over their slew limit, from the timer's report: a list of
# {pin limit slew}. A line that the parse does not know stops the stage.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set found {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "eco: slew report line not understood: $line"
    }
    lappend found [list $pin $limit $slew]
  }
  if {[llength $found] != [sta::max_slew_violation_count]} {
    error "eco: the slew report lists [llength $found] pins, the timer counts [sta::max_slew_violation_count]"
  }
  return $found
}

# Larger sizes of a cell in its own family and threshold voltage, by area,
# with the same pins. The flow's excluded cells stay out, except where a
# pattern excludes the cell's whole family: the scan flops (SDF*) and clock
# gates (ICG*) are kept from the resizer, and a scan flop that drives a load
# over its limit may still take a larger scan flop. In a first pass on
# make-signoff-10's routed database two such nets, each from an SDFHx1,
# kept 6 pins over the limit (probe e6).
proc larger_sizes {cell_name} {
  global dont_use
  if {![regexp {^(.*?)x(p?[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $cell_name -> family size suffix]} {
    return {}
  }
  set current [lindex [get_lib_cells */$cell_name] 0]
  set area    [get_property $current area]
  set pins    [lsort [lmap pin [get_lib_pins -of_objects $current] {get_name $pin}]]
  set sizes   {}
  foreach cell [get_lib_cells */${family}x*_$suffix] {
    set name [get_name $cell]
    if {![regexp "^${family}x(p?\[0-9\]+f?)_$suffix\$" $name]} {
      continue
    }
    set excluded 0
    foreach pattern $dont_use {
      if {[string match $pattern $name] && ![string match $pattern ${family}x]} {
        set excluded 1
      }
    }
    if {$excluded || [get_property $cell area] <= $area
        || [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]] ne $pins} {
      continue
    }
    dict set sizes $name [get_property $cell area]
  }
  return [lmap item [lsort -real -index 1 [lmap {name area} $sizes {list $name $area}]] {lindex $item 0}]
}

# Drivers of loads still over their slew limit take larger sizes
# repair_design judges each net without wires in this session (EST-0027:
# no estimated parasitics, wire load models), while the timer reads the
# routed wires from the SPEF. In run make-signoff-10 the second pass saw
# place13779/A at 207.6 ps at SS against 200 ps, on 27.7 fF of wire from a
# BUFx2 of the first pass; its repair left that net as it was, and sign-off
# failed on that pin. On that database the BUFx2 as a BUFx4 gave 133.3 ps
# with the same wires (probe q5). Each such driver takes the smallest
# larger size of its cell that brings every load of its net within the
# limit less the margin, or the largest. Returns report lines.
proc upsize_slew_drivers {margin_percent} {
  set lines {}
  set done  {}
  foreach entry [slew_violators] {
    lassign $entry pin_name limit slew
    set pin    [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports $pin_name]
    }
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      lappend lines [format "slew %s %.1f ps: no single driving cell pin" $pin_name $slew]
      continue
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[dict exists $done $cell_name]} {
      continue
    }
    dict set done $cell_name 1
    set loads  [concat [get_pins -of_objects $net -filter "direction == input"] [list $pin]]
    set target [expr {$limit * (1.0 - $margin_percent / 100.0)}]
    set before [get_property $cell ref_name]
    set worst  $slew
    foreach size [larger_sizes $before] {
      replace_cell $cell [lindex [get_lib_cells */$size] 0]
      set worst 0.0
      foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst <= $target} {
        break
      }
    }
    lappend lines [format "slew %s %.1f ps: driver %s %s to %s, worst load now %.1f ps (target %.1f ps)" \
      $pin_name $slew $cell_name $before [get_property $cell ref_name] $worst $target]
  }
  return $lines
}

proc worst_slack {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

proc report_line {text} {
  global report_file
  set out [open $report_file a]
  puts $out $text
  close $out
}

# Registers on port paths, by instance name: their clock pins. They end
# paths from the data inputs or start paths to the outputs, in the mode's
# case analysis.
proc port_register_pins {} {
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  set found {}
  set ends   [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled]
  set starts [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]
  foreach pin [concat $ends $starts] {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      continue
    }
    set name [get_full_name $inst]
    if {[dict exists $clock_pins $name]} {
      dict set found $name [dict get $clock_pins $name]
    }
  }
  return $found
}

# Signed distance in ps of a clock pin's arrival from its clock's mean, at
# the corner where it lies furthest, by the measure of the SDC's port budgets
proc mean_offset {pin clock means} {
  sta::worst_slack_cmd max
  set vertex   [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
  set worst 0.0
  dict for {corner time} [dict get $arrivals $clock] {
    set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Port registers further from their clock's mean than the limit less the
# margin: a list of {clock pin offset target}
proc port_registers_off {} {
  global eco_port_margin
  set registers [port_register_pins]
  set off {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name arrivals means
    if {![dict size $means]} {
      continue
    }
    set period [get_property $clock period]
    set target [expr {max(0.05 * $period, 30.0) - $eco_port_margin}]
    dict for {inst_name pin} $registers {
      if {![dict exists $arrivals $pin]} {
        continue
      }
      set offset [mean_offset $pin $name $means]
      if {abs($offset) > $target} {
        lappend off [list $name $pin $offset $target $means]
      }
    }
  }
  return $off
}

report_corner_slack $report_file "routed"

# Electrical, setup and hold repair
# On the routed database of the final stage of run final-2, repair_design and
# repair_timing -setup ran outside an incremental global route without a crash
# (probe r5: setup at SS from -15.8 to +5.4 ps with 21 cells). Inside an
# incremental global route the resizer stopped on a deskew net (RSZ-0074), so
# the global route starts only after the repair.
set slew_violations [sta::max_slew_violation_count]
report_line "slew           $slew_violations pins over their limit on the routed wires"
report_line "untouched nets [llength $untouched] marked by the global route stage, repaired here, first [join [lrange $untouched 0 4] {, }]"
set ports_off [port_registers_off]
report_line "port registers [llength $ports_off] further from their clock's mean than the limit less $eco_port_margin ps"
if {[worst_slack SS max] >= 0 && [worst_slack FF min] >= 0 && [worst_slack SS min] >= 0
    && $slew_violations == 0 && [llength $ports_off] == 0} {
  report_line "no repair: timing and slew met on the routed wires"
  close [open $report_dir/${eco_out}_rerouted.txt w]
  write_stage ${eco_out}_pre
} else {
  # Cells before the repair
  # Only new and resized cells may move; the rest are locked while the new
  # buffers are legalised, and their wires stay as routed.
  set masters   {}
  set locations {}
  foreach inst [$block getInsts] {
    dict set masters   [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }

  # Repair, electrical first, then setup, then hold
  # The new nets have no extracted wires in this session, so the resizer sees
  # them without wire load; the final stage times them extracted. scan_en and
  # test_mode are free during the repair, as in the tree stage: sign-off times
  # the scan inputs in the functional mode too, and final-2 missed hold by
  # 9.2 ps at FF from scan_in[13] to a scan input that this stage had not seen.
  remove_fillers

  # Port registers near their clock's mean arrival
  # Sign-off holds each register on a port path within 5% of its clock's
  # period, or 30 ps, of the clock's mean register arrival at every corner.
  # The ECO's own reroute moved a lane reset synchroniser's first stage from
  # 43.2 to 46.0 ps early at SS, over the 44.4 ps of core_clk (runs final-3
  # and final-4). An early register takes pad buffers at its clock pin, one
  # at a time, before the repair, so that hold is repaired against the new
  # arrival; a late one cannot be helped here and is reported.
  set pads 0
  foreach entry $ports_off {
    lassign $entry clock pin offset target means
    set pin_name [get_full_name $pin]
    if {$offset > 0} {
      report_line [format "port register %s %.1f ps after the mean of %s, over %.1f ps" $pin_name $offset $clock $target]
      continue
    }
    set flop [sta::sta_to_db_inst [$pin instance]]
    set clock_input [$flop findITerm [get_name [$pin port]]]
    set count 0
    while {$offset < -$target && $count < $eco_port_pads_max} {
      set name  eco_clkpad_[$flop getId]_$count
      set pad   [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pad_buffer] $name]
      lassign [$flop getLocation] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$pad findITerm A] connect [$clock_input getNet]
      [$pad findITerm Y] connect $net
      $clock_input disconnect
      $clock_input connect $net
      incr count
      incr pads
      set offset [mean_offset [get_pins $pin_name] $clock $means]
    }
    report_line [format "port register %s %d pads, now %.1f ps from the mean of %s" $pin_name $count $offset $clock]
  }
  report_line "port pads      $pads"

  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $eco_slew_margin
  foreach line [upsize_slew_drivers $eco_slew_margin] {
    report_line $line
  }
  report_line "slew           [sta::max_slew_violation_count] pins over their limit after the electrical repair"
  # Setup repair only where setup misses at SS. In run m7 the second pass met
  # setup at +9.8 ps and missed hold by 0.4 ps at FF; its setup repair, run
  # for the margin alone, stopped OpenROAD with signal 11 at its first cell
  # swap (GlobalRouter::addDirtyNet from dbInst::swapMaster), with and without
  # the Vt swap moves. The same database repaired hold alone to +5.0 ps
  # (probe cE). A second pass that does miss setup still runs this repair.
  if {[worst_slack SS max] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  }
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  report_corner_slack $report_file "repaired"
  report_line "repaired: the resizer's figures, new nets without wire load"

  # Changed cells
  set changed {}
  set added   0
  set resized 0
  set out [open $change_file w]
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      lappend changed $inst
      incr added
      puts $out "added    $name $master"
    } elseif {[dict get $masters $name] ne $master} {
      lappend changed $inst
      incr resized
      puts $out "resized  $name [dict get $masters $name] $master"
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  close $out

  # Global route of the changed nets alone
  # Started after the repair: inside an incremental global route the resizer
  # stopped on a deskew net whose global route reached one of its two pins
  # (RSZ-0074). The router loads the guides in the database, and routes again
  # the nets whose cells it sees move or whose wires are removed from here on.
  set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
  set route_args {-resistance_aware -critical_nets_percentage 10 -congestion_iterations 30}
  global_route -start_incremental {*}$route_args

  # Legalisation of the changed cells alone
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
    error "eco: $moved unchanged cells moved in legalisation"
  }

  # Wires of every net on a new or resized cell are routed again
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
  global_route -end_incremental {*}$route_args

  # Nets that the repair made before the incremental global route began have
  # no guides, and the detailed router leaves them unrouted (51 nets in run
  # final-3's second ECO). A global route of every net then gives them guides;
  # nets that keep their wires keep them in the detailed route.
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

  # Guides of the rerouted nets
  # A changed cell that legalisation left in place moves nothing that the
  # router sees, so each pin of a rerouted net must lie in one of its guides.
  set uncovered 0
  dict for {name net} $rerouted {
    set guides [lmap guide [$net getGuides] {$guide getBox}]
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set covered 0
      foreach box $guides {
        if {[$pin xMin] <= [$box xMax] && [$box xMin] <= [$pin xMax]
            && [$pin yMin] <= [$box yMax] && [$box yMin] <= [$pin yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr uncovered
      }
    }
  }
  # A pin just outside its guides is reached by the detailed router, which
  # extends the guide; run r3 had two. The count is reported, and a rerouted
  # net left without wires fails the stage below.
  report_line "guides         $uncovered pins of rerouted nets outside their global route guides"

  report_line "changed cells  [llength $changed]: $added added, $resized resized"

  # The detailed route runs in sessions of its own (eco_route.tcl) from the
  # database written here, so that a router stop can start again from it
  set out [open $report_dir/${eco_out}_rerouted.txt w]
  dict for {name net} $rerouted {
    puts $out $name
  }
  close $out
  write_stage ${eco_out}_pre
}
