# ============================================================================
# cts.tcl : clock trees, macro clock leaves, timing repair at SS and FF
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_trunk.tcl

read_stage_corners $build_dir/place.odb $timing_corners
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set report_file $report_dir/cts.txt
file delete $report_file

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro clock groups
# The tree builder puts macro clock pins on a tree of their own and clocks
# them about 150 ps before the flops. The pins leave their nets here and
# return after the tree, each group on one leaf buffer of the register tree:
# a lane's two rclk pins, a lane's two wclk pins, the two single-port macros'
# clk pins. The specification's one leaf a lane pair gave the four rclk pins
# 80 to 95 ps of slew at SS from BUFx16f and BUFx24 in run cts-1.
set macro_nets {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_cap_(lo|hi)\.u_ram$} [$inst getName] -> lane half]} {
      set group "${pin}_lane$lane"
    } else {
      set group "clk_[string map {. _ [ _ ] _ \\ {}} [$net getName]]"
    }
    dict set     macro_nets $group [$net getName]
    dict lappend macro_pins $group $iterm
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_pins] macro clock groups taken off their nets"

# Trees of the lane and register clocks from their clock mux outputs
# core_clk leaves its mux for this run, so that the tree builder finds
# no sink of it. No non-default rule: repair after the tree can stop with
# ODB-0445 on clock nets that carry one.
set core_mux_output [output_iterm [clock_mux core_clk]]
set core_root_net   [$core_mux_output getNet]
$core_mux_output disconnect
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
$core_mux_output connect $core_root_net

# Lane clock mux buffers
# Each lane's clock mux, an AO21x1, stands by its rx_clk pin, and the tree
# builder puts its trees' root buffers near their sinks: in run
# make-signoff-6 lane 3's mux drove 16.2 fF of wire to a root 70 um away at
# 236.7 ps of slew at SS (limit 200 ps), and the eight lane muxes drove
# their nets at 52 to 237 ps. A root buffer beside each mux now drives that
# net, and the mux drives the buffer alone. It comes before the macro
# leaves, which balance against the lane's flops with it in place.
set mux_buffers 0
foreach port [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^rx_clk[0-9]+$} $port]} {
    continue
  }
  set mux_output [output_iterm [clock_mux $port]]
  set mux_net    [$mux_output getNet]
  set loads      [input_loads $mux_net]
  set buffer     [place_buffer ${port}_mux_buffer $clock_root_buffer [iterm_centre $mux_output]]
  set below      [clock_net ${port}_mux_buffer_net]
  [$buffer findITerm Y] connect $below
  move_loads $loads $below
  [$buffer findITerm A] connect $mux_net
  incr mux_buffers
}
puts "cts: $mux_buffers lane clock muxes buffered"

# scan_clk trunk from its port to the scan inputs of the ten clock muxes
set functional_clock_ports [lsearch -all -inline -not -exact $clock_ports scan_clk]
set scan_trunk [build_scan_trunk scan_clk $functional_clock_ports]

# core_clk trunk, then trees below its taps and its large clock gates only.
# Listed nets get trees; the trunk above them is kept as placed. A second
# run of the tree builder in one session keeps the first run's wire unit,
# which stops its characterisation (CTS-0065), and crashes while placing
# dummy loads, so the unit is reset and this run places none.
lassign [build_core_trunk core_clk] core_tree_nets core_taps core_small_gates gate_taps trunk_report
lassign [buffer_small_gates $core_small_gates] gate_leaves far_leaves
cts::reset_wire_segment_distance_unit
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -clk_nets [join $core_tree_nets " "]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scan_trunk_report [size_scan_trunk $scan_trunk]
# Small-gate taps and sub-taps, sub-taps first, since they load their tap
set gate_taps_unmet {}
foreach driver $gate_taps {
  set slew [size_driver $driver [list $clock_tap_buffer $clock_trunk_buffer] $clock_gate_slew_max]
  if {$slew > $clock_gate_slew_max} {
    lappend gate_taps_unmet [format "%s %.1f ps" [$driver getName] $slew]
  }
}
lassign [size_gate_leaves $gate_leaves $far_leaves $clock_gate_leaf_buffers $clock_gate_sizes \
  $clock_gate_slew_max $clock_gate_sink_slew_max] gate_sizes leaves_unmet gate_splits far_moved small_gates_unmet

# Tap and root merge
# A merged tap or gate takes the smallest size that keeps the slew at its
# new loads within the limit
set merged_taps [merge_tree_roots $core_tree_nets]
estimate_parasitics -placement
set taps_unmet {}
foreach tap $merged_taps {
  if {[string match ICG* [[$tap getMaster] getName]]} {
    set sizes $clock_gate_sizes
  } else {
    set sizes [list $clock_tap_buffer $clock_trunk_buffer]
  }
  set slew [size_driver $tap $sizes $clock_gate_slew_max]
  if {$slew > $clock_gate_slew_max} {
    lappend taps_unmet [format "%s %.1f ps" [$tap getName] $slew]
  }
}

set balance_report [balance_taps $core_taps]
estimate_parasitics -placement
set out [open $report_file a]
foreach line [concat $trunk_report $balance_report] {
  puts $out "trunk $line"
}
puts $out "small clock gates and their leaf buffers: $gate_sizes; $gate_splits leaf splits in halves"
puts $out "gate leaf buffers beside a gate over $clock_gate_far_um um from its flops: [dict size $far_leaves], $far_moved of them moved towards their flops"
puts $out "small-gate taps and sub-taps: [llength $gate_taps], over $clock_gate_slew_max ps at their loads with the largest size: [llength $gate_taps_unmet] [join $gate_taps_unmet {, }]"
foreach line $scan_trunk_report {
  puts $out $line
}
puts $out "taps and gates that took their tree's root buffer: [llength $merged_taps]"
foreach tap $merged_taps {
  puts $out "  [$tap getName] [[$tap getMaster] getName]"
}
if {[llength $taps_unmet] > 0} {
  puts $out "taps and gates over $clock_gate_slew_max ps at their loads with the largest size: [join $taps_unmet {, }]"
}
if {[llength $leaves_unmet] > 0} {
  puts $out "gate leaf buffers over $clock_gate_sink_slew_max ps at their sinks with the largest size: [llength $leaves_unmet], first [lindex $leaves_unmet 0]"
}
if {[llength $small_gates_unmet] > 0} {
  puts $out "small gates over $clock_gate_slew_max ps at their leaf inputs with the largest size: [llength $small_gates_unmet], first [lrange $small_gates_unmet 0 4]"
}
close $out

# A clock pin of a flop or a macro; dummy loads have none, and a clock gate
# sits a level above the flops that it feeds
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[regexp {^(BUF|ICG)} [$master getName]]} {
    return 0
  }
  return [expr {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}]
}

# Leaf buffers of a tree: clock buffers whose output reaches a sink
proc tree_leaves {root_name} {
  set block  [ord::get_db_block]
  set leaves {}
  set nets   [list [$block findNet $root_name]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set below [[$inst findITerm Y] getNet]
      if {$below eq "NULL"} {
        continue
      }
      foreach load [$below getITerms] {
        if {[is_sink $load]} {
          lappend leaves $inst
          break
        }
      }
      lappend nets $below
    }
  }
  return $leaves
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Sink pins on a net, as timing pins
proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[is_sink $iterm]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Macro leaves
# Each group hangs on a new buffer beside the nearest leaf buffer of its tree,
# fed from that leaf's input net or the net one level up. The feed and size
# are the ones whose late arrival at the macro pins comes nearest the mean
# late arrival at the flops of that clock, among those that keep the slew at
# the pins within the limit. All groups change feed together,
# so that the parasitics are estimated once a feed and not once a group;
# each size tried has the wires of its leaf's nets estimated again.
proc max_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Flop clock pins of a clock; clock gates sit higher in the tree
proc clock_flops {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc try_sizes {groups_name feed_key} {
  upvar $groups_name groups
  global macro_leaf_buffers clock_slew_max clock_leaf_slew_max
  set slew_max [expr {min($clock_slew_max, $clock_leaf_slew_max)}]
  dict for {group fields} $groups {
    if {![dict exists $fields $feed_key]} {
      continue
    }
    foreach name $macro_leaf_buffers {
      resize_clock_cell [dict get $fields leaf] $name
      set offset [expr {[mean_arrival [dict get $fields sinks]] - [dict get $fields reference]}]
      set slew   [max_slew [dict get $fields sinks]]
      if {$slew > $slew_max} {
        continue
      }
      if {![dict exists $fields offset] || abs($offset) < abs([dict get $fields offset])} {
        dict set fields offset $offset
        dict set fields slew   $slew
        dict set fields master $name
        dict set fields feed   [dict get $fields $feed_key]
      }
    }
    dict set groups $group $fields
  }
}

proc connect_feeds {groups feed_key} {
  dict for {group fields} $groups {
    if {[dict exists $fields $feed_key]} {
      set input [[dict get $fields leaf] findITerm A]
      $input disconnect
      $input connect [dict get $fields $feed_key]
    }
  }
  estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
set leaves {}
dict for {group iterms} $macro_pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre_of $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  set nearest  ""
  set distance 1e18
  foreach leaf [tree_leaves [dict get $macro_nets $group]] {
    set box [$leaf getBBox]
    set d   [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest  $leaf
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer found on the tree of [dict get $macro_nets $group] for $group"
  }

  set master [[ord::get_db] findMaster [lindex $macro_leaf_buffers 0]]
  set leaf   [odb::dbInst_create $block $master "clkleaf_$group"]
  set net    [odb::dbNet_create $block "clkleaf_${group}_net"]
  $net setSigType CLOCK
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  [$leaf findITerm Y] connect $net
  set sinks {}
  foreach iterm $iterms {
    $iterm connect $net
    lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }

  set leaf_feed [[$nearest findITerm A] getNet]
  dict set leaves $group leaf    $leaf
  dict set leaves $group nearest $nearest
  dict set leaves $group sinks   $sinks
  dict set leaves $group beside  $leaf_feed
  set parent [[$leaf_feed getFirstOutput] getInst]
  if {[string match BUF* [[$parent getMaster] getName]]} {
    dict set leaves $group above [[$parent findITerm A] getNet]
  }
}

connect_feeds $leaves beside
set clock_means {}
dict for {group fields} $leaves {
  set flops [sink_pins [[[dict get $fields nearest] findITerm Y] getNet]]
  set clock [get_name [lindex [get_property [lindex $flops 0] clocks] 0]]
  if {![dict exists $clock_means $clock]} {
    dict set clock_means $clock [mean_arrival [clock_flops $clock]]
  }
  dict set leaves $group clock     $clock
  dict set leaves $group reference [dict get $clock_means $clock]
}
try_sizes leaves beside
connect_feeds $leaves above
try_sizes leaves above
dict for {group fields} $leaves {
  if {![dict exists $fields feed]} {
    error "cts: no leaf buffer size keeps the clock slew of $group within [expr {min($clock_slew_max, $clock_leaf_slew_max)}] ps"
  }
}
connect_feeds $leaves feed

set leaf_count [dict size $leaves]
set out [open $report_file a]
dict for {group fields} $leaves {
  resize_clock_cell [dict get $fields leaf] [dict get $fields master]
  puts $out [format "macro leaf %-18s %-20s fed from %-44s %+6.1f ps from the mean of %s, slew %.1f ps" \
    $group [dict get $fields master] [[dict get $fields feed] getName] [dict get $fields offset] \
    [dict get $fields clock] [dict get $fields slew]]
}
close $out
puts "cts: $leaf_count macro leaf buffers"
detailed_placement
estimate_parasitics -placement

# Scan order by clock leaf
# The chains were stitched in placement order before the tree existed, so
# a chain steps from one leaf net to another at almost every flop, and each
# step between clocks that arrive apart wants hold buffers on the scan
# input. Within each chain the flops of one leaf net now follow each other.
# The chain keeps its flops and its first and last flops.

# Scan inputs and the scan-out port that a net reaches through buffers
proc chain_loads {net port} {
  set found {}
  set nets  [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set port  "scan_out\[$chain\]"
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set loads [chain_loads $net $port]
    set next  [lsearch -inline -all -not -exact $loads [$block findBTerm $port]]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] != 1 || [llength $flops] > 100000} {
      error "cts: scan chain $chain branches after [llength $flops] flops"
    }
    set flop [[lindex $next 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength [chain_loads $net $port]] != 1} {
    error "cts: scan chain $chain does not end on $port"
  }
  return $flops
}

proc leaf_steps {flops} {
  set steps 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr steps
    }
    set previous $leaf
  }
  return $steps
}

proc flop_point {flop} {
  set box [$flop getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaf groups in a walk from the first flop's group to the nearest group
# not yet taken; within a group each flop goes to the nearest one left.
# Groups in the order of their first flop left steps of 100 um and more
# between groups, and setup on the scan inputs failed by 164 ps at SS.
proc walk_order {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ordered {}
  set here [flop_point [lindex $flops 0]]
  set group [[[[lindex $flops 0] findITerm CLK] getNet] getName]
  while {1} {
    set left [dict get $groups $group]
    dict unset groups $group
    if {[llength $ordered] == 0} {
      lappend ordered [lindex $left 0]
      set left [lrange $left 1 end]
    }
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e18
      for {set i 0} {$i < [llength $left]} {incr i} {
        set d [distance $here [flop_point [lindex $left $i]]]
        if {$d < $best_distance} {
          set best_distance $d
          set best $i
        }
      }
      set flop [lindex $left $best]
      lappend ordered $flop
      set here [flop_point $flop]
      set left [lreplace $left $best $best]
    }
    if {[dict size $groups] == 0} {
      break
    }
    set best_distance 1e18
    dict for {name members} $groups {
      foreach flop $members {
        set d [distance $here [flop_point $flop]]
        if {$d < $best_distance} {
          set best_distance $d
          set group $name
        }
      }
    }
  }
  return $ordered
}

proc reorder_chain {chain} {
  set flops [chain_flops $chain]
  if {[llength $flops] < 3} {
    return [list [llength $flops] [leaf_steps $flops] [leaf_steps $flops]]
  }
  # The last flop stays last, so that the scan-out port and its buffer
  # keep their net; it is not a synchroniser's first stage.
  set ordered [walk_order [lrange $flops 0 end-1]]
  lappend ordered [lindex $flops end]

  # The first flop keeps its scan input. A buffer that drives only the scan
  # input it feeds moves with that input, so that no cell is left driving
  # nothing and none is removed in this session.
  set previous [[[lindex $ordered 0] findITerm QN] getNet]
  foreach flop [lrange $ordered 1 end] {
    set input [$flop findITerm SI]
    while {1} {
      set net    [$input getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
          [llength [input_loads $net]] != 1} {
        break
      }
      set input [[$driver getInst] findITerm A]
    }
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  return [list [llength $flops] [leaf_steps $flops] [leaf_steps $ordered]]
}

set out [open $report_file a]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [reorder_chain $chain] flops before after
  puts $out [format "scan chain %2d  %5d flops  %5d steps between leaf nets before, %4d after" \
    $chain $flops $before $after]
}
close $out
estimate_parasitics -placement

# Port budgets follow the tree
# With the tree built, the SDC's port delays count from each tree's mean
# arrival at its registers, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corner_slack $report_file "tree"

# Electrical repair
# Case analysis hides scan_en and test_mode from repair, and both reach cells
# by the thousand; test_mode also selects the clock at every clock mux.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Timing repair at both corners
# Hold at FF includes the capture macros' 50 ps hold on their write and read inputs.
repair_timing -setup -setup_margin $setup_margin_cts -skip_pin_swap
set before [count_instances *]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[count_instances *] - $before}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_corner_slack $report_file "repaired"
set clock_cells 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_cells
  }
}
set out [open $report_file a]
puts $out "hold buffers   $hold_buffers"
puts $out "clock cells    $clock_cells driving clock nets, $leaf_count of them macro leaves"
close $out
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

write_stage cts
