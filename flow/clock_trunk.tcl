# ============================================================================
# clock_trunk.tcl : placed core_clk trunk and clock gate branches
# ============================================================================

proc trunk_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock trunk: cell $name not found"
  }
  return $master
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Scan clock mux at a clock root: the first cell after the port that is not a buffer
proc clock_mux {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock trunk: port $port has no net"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
      error "clock trunk: $port reaches [llength $loads] inputs before its clock mux, expected one"
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[output_iterm $inst] getNet]
  }
}

# A point outside every macro and its halo, moved to the nearest free edge
proc free_point {x y} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo_x [expr {int([lindex $macro_halo 0] * $dbu) + 1}]
  set halo_y [expr {int([lindex $macro_halo 1] * $dbu) + 1}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc place_buffer {name master_name point} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [trunk_master $master_name] $name]
  lassign [free_point {*}$point] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer placed at a point, driving a new net, fed from a net
proc trunk_buffer {name master_name point feed} {
  set inst [place_buffer $name $master_name $point]
  set net  [clock_net ${name}_net]
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  return $inst
}

# A clock cell takes another size, and the wires of its nets are estimated
# again. replace_cell leaves the nets of the cell that it resizes without
# parasitics, so a size judged after it alone was judged as if those nets
# had no wire: on run cts-5C's database lane 2's rclk pins read 358.6 ps
# after replace_cell on their leaf buffer and 380.8 ps with the wires
# estimated again. Run cts-5G estimated them again for every size tried.
proc estimate_cell_nets {inst} {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}

proc resize_clock_cell {inst master_name} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
  estimate_cell_nets $inst
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Loads of a clock gate's output
proc gate_sinks {icg} {
  set net [[$icg findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [input_loads $net]
}

# Repeaters on the way from a trunk net to a tap, one every hop along the
# line between them, so that no trunk wire is longer than a hop and the
# tree builder's wire repair, which takes any threshold voltage, finds none
proc trunk_path {name feed from to} {
  global clock_trunk_buffer clock_trunk_hop_um
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set hops   [expr {int(ceil($length / $clock_trunk_hop_um))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    set point [list [expr {int($x0 + ($x1 - $x0) * $hop / double($hops))}] \
                    [expr {int($y0 + ($y1 - $y0) * $hop / double($hops))}]]
    set repeater [trunk_buffer ${name}_r$hop $clock_trunk_buffer $point $feed]
    set feed [[$repeater findITerm Y] getNet]
  }
  return $feed
}

# Core trunk
# The scan clock mux moves beside the north-edge pin and drives three root
# buffers there, one for each kind of sink: free flops, small gates and
# large gates. Each root feeds one tap a quadrant over the die on M5 and M6
# through repeaters; a centre buffer between cost 48 ps at SS. With one root
# for both kinds of gate, that root drove five legs and the small-gate legs'
# first repeater saw 115.8 ps of slew at SS; with three roots 63.0 ps, and
# insertion fell by 16.5 ps at SS (tree-stage runs cts-5C and cts-5E). Nine
# roots, one a leg, loaded the mux with 20 fF and cost more at the mux than
# they gained below it (run cts-5A). The tree builder
# never balances a gate's clock pin against flops, whose flops come a gate
# and a leaf buffer later, so gates and flops have taps of their own. Gates
# with many sinks have a tap of their own a quadrant and a tree below each
# gate. Returns the nets for the tree builder, the points to balance, the
# small gates, the small-gate taps and sub-taps (sub-taps first) and report
# lines.
proc build_core_trunk {port} {
  global clock_trunk_buffer clock_tap_buffer clock_gate_direct_max
  set block [ord::get_db_block]

  set mux  [clock_mux $port]
  set root [[output_iterm $mux] getNet]
  set loads [input_loads $root]
  if {[llength $loads] == 0} {
    error "clock trunk: the clock mux of $port drives no sinks"
  }

  # Mux and root buffers at the pin
  # The mux drives only the root buffers beside it, at double drive
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set row   [[$mux getMaster] getHeight]
  set top   [expr {[[$block getCoreArea] yMax] - 2 * $row}]
  set stronger [regsub {x1_} [[$mux getMaster] getName] {x2_}]
  if {[[ord::get_db] findMaster $stronger] ne "NULL"} {
    replace_cell [get_cells [$mux getName]] [lindex [get_lib_cells */$stronger] 0]
  }
  lassign [free_point $pin_x $top] mux_x mux_y
  $mux setLocation $mux_x $mux_y
  set roots {}
  foreach side {flops gates large_gates} offset {-4 0 4} {
    set point  [list [expr {$pin_x + $offset * $row}] [expr {$top - 2 * $row}]]
    set buffer [place_buffer core_trunk_root_$side $clock_trunk_buffer $point]
    set net    [clock_net core_trunk_root_${side}_net]
    [$buffer findITerm Y] connect $net
    dict set roots $side [list $buffer $point]
  }

  # Sinks by kind and quadrant about the centroid of all sinks
  lassign [centroid $loads] centre_x centre_y
  set quadrants {}
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![string match ICG* [$master getName]]} {
      set kind flops
    } elseif {[llength [gate_sinks [$iterm getInst]]] > $clock_gate_direct_max} {
      set kind large_gates
    } else {
      set kind gates
    }
    lassign [iterm_centre $iterm] x y
    set quadrant [expr {($x >= $centre_x ? 1 : 0) + ($y >= $centre_y ? 2 : 0)}]
    dict lappend quadrants $quadrant $kind $iterm
  }

  set tree_nets   {}
  set taps        {}
  set small_gates {}
  set gate_drivers {}
  set report      {}
  foreach quadrant [lsort [dict keys $quadrants]] {
    set members {}
    foreach {kind iterm} [dict get $quadrants $quadrant] {
      dict lappend members $kind $iterm
    }
    foreach kind {flops gates large_gates} {
      if {![dict exists $members $kind]} {
        continue
      }
      set iterms [dict get $members $kind]
      lassign [dict get $roots $kind] root_buffer root_point
      set name  core_tap_${kind}_q$quadrant
      set point [centroid $iterms]
      set feed  [trunk_path $name [[$root_buffer findITerm Y] getNet] $root_point $point]
      set tap   [trunk_buffer $name $clock_tap_buffer $point $feed]
      set tap_net [[$tap findITerm Y] getNet]
      move_loads $iterms $tap_net
      switch -- $kind {
        flops {
          lappend tree_nets [$tap_net getName]
          lappend taps [list $tap A]
        }
        gates {
          set gate_drivers [concat $gate_drivers [cluster_gates $name $iterms $tap_net] [list $tap]]
          lappend taps [list $tap A]
          foreach iterm $iterms {
            lappend small_gates [$iterm getInst]
          }
        }
        large_gates {
          # Each large gate is balanced on its own: their trees differ in depth
          foreach iterm $iterms {
            lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
            lappend taps [list [$iterm getInst] CLK]
          }
        }
      }
      lappend report [format "quadrant %d %-11s %5d sinks on %s" $quadrant $kind [llength $iterms] [$tap getName]]
    }
  }

  # The mux output now feeds only the root buffers
  dict for {side fields} $roots {
    [[lindex $fields 0] findITerm A] connect $root
  }
  return [list $tree_nets $taps $small_gates $gate_drivers $report]
}

# Tap and tree root in one
# The tree builder puts its root buffer at the start of each listed net, so
# each flop tap and each large gate drove that one buffer and cost two
# levels: tap 21 to 30 ps and root 28 to 34 ps, or gate 21 to 50 ps and
# root 28 to 50 ps (run final-3's tree at SS). The root buffer's loads
# move to the tap or gate, and the root buffer goes. Returns the drivers.
proc merge_tree_roots {tree_nets} {
  set block  [ord::get_db_block]
  set merged {}
  foreach name $tree_nets {
    set net    [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} {
      continue
    }
    set below [[$root findITerm Y] getNet]
    move_loads [input_loads $below] $net
    [$root findITerm A] disconnect
    [$root findITerm Y] disconnect
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    lappend merged [$driver getInst]
  }
  return $merged
}

# Gate clusters
# The clock pins of small gates split in halves across the longer side of
# their box until a half holds at most clock_gate_cluster_max; one buffer
# at each cluster's centroid drives it from the tap. Two levels where the
# tree builder made three for 243 deskew gates (probe runs before run cts-3).
proc split_cluster {iterms {most ""}} {
  global clock_gate_cluster_max
  if {$most eq ""} {
    set most $clock_gate_cluster_max
  }
  if {[llength $iterms] <= $most} {
    return [list $iterms]
  }
  lassign [split_halves $iterms] first second
  return [concat [split_cluster $first $most] [split_cluster $second $most]]
}

# A tap with more than clock_gate_tap_fanout_max clusters drives sub-taps
# instead: its gates split in halves until a half holds at most that many
# clusters' worth, and a sub-tap at each half's centroid drives the half's
# clusters. In run make-signoff-10 quadrant 1's gate tap drove 32 cluster
# buffers at 120.6 ps of slew at SS and took 75 ps, and its branch (3,556
# clock pins, tree-stage mean 386.7 ps) set the arrival that every other
# tap was padded to; with sub-taps that branch's tree-stage mean was
# 370.1 ps (tree-stage run x2 on the same placement). Returns the sub-taps.
proc cluster_gates {name iterms tap_net} {
  global clock_tap_buffer clock_gate_cluster_max clock_gate_tap_fanout_max
  set groups [list $iterms]
  if {[llength [split_cluster $iterms]] > $clock_gate_tap_fanout_max} {
    set groups [split_cluster $iterms [expr {$clock_gate_cluster_max * $clock_gate_tap_fanout_max}]]
  }
  set subtaps {}
  set count 0
  foreach group $groups {
    set feed $tap_net
    if {[llength $groups] > 1} {
      set subtap [trunk_buffer ${name}_t[llength $subtaps] $clock_tap_buffer [centroid $group] $tap_net]
      lappend subtaps $subtap
      set feed [[$subtap findITerm Y] getNet]
    }
    foreach cluster [split_cluster $group] {
      set buffer [trunk_buffer ${name}_c$count $clock_tap_buffer [centroid $cluster] $feed]
      move_loads $cluster [[$buffer findITerm Y] getNet]
      incr count
    }
  }
  return $subtaps
}

# Small gates
# A gate with few sinks drives one leaf buffer at their centroid; a gate
# cell cannot drive a spread group itself within the slew limit (ICGx5 left
# 115 to 188 ps on 16 deskew flops at SS). A gate that stands further than
# clock_gate_far_um from that centroid has its leaf beside it instead, so
# that the leaf and not the gate drives the long wire; the sizing below
# moves such a leaf halfway to the centroid, then to it, where the leaf
# cannot meet the slew limit at its sinks beside the gate (run cts-5C).
# Returns the leaves and, for each leaf beside its gate, its sinks' centroid.
proc buffer_small_gates {gates} {
  global clock_gate_leaf_buffers clock_gate_far_um
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves {}
  set far    {}
  foreach inst $gates {
    set sinks [gate_sinks $inst]
    if {[llength $sinks] == 0} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set name "clkgate_leaf_[$inst getId]"
    set centre [centroid $sinks]
    set point  $centre
    set gate_point [iterm_centre [$inst findITerm GCLK]]
    set distance [expr {(abs([lindex $gate_point 0] - [lindex $centre 0]) +
                         abs([lindex $gate_point 1] - [lindex $centre 1])) / double($dbu)}]
    if {$distance > $clock_gate_far_um} {
      set point $gate_point
    }
    set leaf [place_buffer $name [lindex $clock_gate_leaf_buffers end] $point]
    if {$distance > $clock_gate_far_um} {
      dict set far [$leaf getName] [list $gate_point $centre]
    }
    set net  [clock_net ${name}_net]
    [$leaf findITerm Y] connect $net
    move_loads $sinks $net
    [$leaf findITerm A] connect $gclk
    lappend leaves $leaf
  }
  return [list $leaves $far]
}

# A far gate's leaf moves to a point, and its nets' wires are estimated again
proc move_leaf {leaf point} {
  lassign [free_point {*}$point] x y
  $leaf setLocation $x $y
  estimate_cell_nets $leaf
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc size_gate_leaves {leaves far sizes gate_sizes slew_max sink_slew_max} {
  # A far gate's leaf that the largest size cannot make meet the sink limit
  # beside its gate moves halfway to its sinks' centroid, then to it. A leaf
  # that the largest size cannot make meet the sink limit at the centroid
  # splits its sinks in two halves, each with a leaf of its own at its
  # half's centroid, and both halves are tried again, down to
  # clock_gate_leaf_min_sinks sinks; all are sized again once the new wires
  # are estimated. The gate's own limit, at its leaves' inputs, is slew_max.
  global clock_gate_leaf_min_sinks
  set split 0
  set moved 0
  set queue $leaves
  while {[llength $queue] > 0} {
    set leaf  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set gate [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    size_gate $gate [list $leaf] $gate_sizes $slew_max
    set met [size_leaf $leaf $sizes $sink_slew_max 0]
    if {!$met && [dict exists $far [$leaf getName]]} {
      lassign [dict get $far [$leaf getName]] gate_point centre
      set halfway [list [expr {([lindex $gate_point 0] + [lindex $centre 0]) / 2}] \
                        [expr {([lindex $gate_point 1] + [lindex $centre 1]) / 2}]]
      foreach point [list $halfway $centre] {
        move_leaf $leaf $point
        size_gate $gate [list $leaf] $gate_sizes $slew_max
        set met [size_leaf $leaf $sizes $sink_slew_max 0]
        if {$met} {
          break
        }
      }
      incr moved
    }
    set sinks [input_loads [[$leaf findITerm Y] getNet]]
    if {!$met && [llength $sinks] >= 2 * $clock_gate_leaf_min_sinks} {
      set halves [split_halves $sinks]
      set name   [$leaf getName]_s$split
      set other  [place_buffer $name [lindex $sizes end] [centroid [lindex $halves 1]]]
      set net    [clock_net ${name}_net]
      [$other findITerm Y] connect $net
      move_loads [lindex $halves 1] $net
      [$other findITerm A] connect [[$leaf findITerm A] getNet]
      move_leaf $leaf [centroid [lindex $halves 0]]
      estimate_cell_nets $other
      dict unset far [$leaf getName]
      lappend queue $leaf $other
      incr split
    }
  }
  estimate_parasitics -placement

  # Each leaf takes the size with the earliest latest arrival at its sinks
  # among those that meet the limit, not the smallest: the latest leaf of run
  # cts-5G, a BUFx8, became a BUFx16f and insertion fell by 6.1 ps at SS
  # (run cts-5J). The gate is sized for its leaves before and again after,
  # since larger leaves load it more: sized only before, 13 of 296 leaf
  # inputs of cts-5J exceeded the limit.
  set sized {}
  set unmet {}
  set gates {}
  set gates_unmet {}
  foreach leaf $leaves {
    set gate_net [[$leaf findITerm A] getNet]
    set gate     [[$gate_net getFirstOutput] getInst]
    if {[dict exists $gates [$gate getName]]} {
      continue
    }
    set group    [lmap iterm [input_loads $gate_net] {$iterm getInst}]
    size_gate $gate $group $gate_sizes $slew_max
    foreach member $group {
      if {![size_leaf $member $sizes $sink_slew_max 1]} {
        lappend unmet [$member getName]
      }
      dict incr sized [[$member getMaster] getName]
    }
    if {![size_gate $gate $group $gate_sizes $slew_max]} {
      lappend gates_unmet [$gate getName]
    }
    dict set gates [$gate getName] [[$gate getMaster] getName]
  }
  foreach master [dict values $gates] {
    dict incr sized $master
  }
  return [list $sized $unmet $split $moved $gates_unmet]
}

# Halves of a group of pins across the longer side of their box
proc split_halves {iterms} {
  set xs [lmap iterm $iterms {lindex [iterm_centre $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_centre $iterm] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 0 : 1}]
  set keyed  [lmap iterm $iterms {list [lindex [iterm_centre $iterm] $index] $iterm}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half   [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# The gate takes the smallest size that keeps the slew at its leaf buffers'
# inputs within the limit: the placer leaves gates up to 70 um from their
# flops, near their enable logic. Returns 0 when even the largest does not.
proc size_gate {gate leaves gate_sizes slew_max} {
  set inputs [lmap leaf $leaves {get_pins [$leaf getName]/A}]
  foreach size $gate_sizes {
    resize_clock_cell $gate $size
    if {[worst_slew $inputs] <= $slew_max} {
      return 1
    }
  }
  return 0
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# A leaf takes the smallest size that keeps the slew at its sinks within
# the limit, or with fastest set the one of those whose latest arrival at
# its sinks is earliest; returns 0, with the largest size, when none does
proc size_leaf {leaf sizes slew_max fastest} {
  set sinks [input_loads [[$leaf findITerm Y] getNet]]
  set pins  [lmap sink $sinks {get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]}]
  set best  ""
  set best_arrival 0.0
  foreach size $sizes {
    resize_clock_cell $leaf $size
    if {[worst_slew $pins] > $slew_max} {
      continue
    }
    if {!$fastest} {
      return 1
    }
    set arrival [latest_arrival $pins]
    if {$best eq "" || $arrival < $best_arrival} {
      set best $size
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    return 0
  }
  resize_clock_cell $leaf $best
  return 1
}

# A buffer or gate takes the smallest size that keeps the slew at its loads
# within the limit; returns that slew, or the largest size's when none does
proc size_driver {inst sizes slew_max} {
  set loads [input_loads [[output_iterm $inst] getNet]]
  set pins  [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
  foreach size $sizes {
    resize_clock_cell $inst $size
    set slew [worst_slew $pins]
    if {$slew <= $slew_max} {
      break
    }
  }
  return $slew
}

# Flop and macro clock pins below a clock cell, through buffers and gates
proc pins_below {inst} {
  set pins {}
  set nets [list [[output_iterm $inst] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [input_loads $net] {
      set load   [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match BUF* $master] || ([string match ICG* $master] && $pin eq "CLK")} {
        lappend nets [[output_iterm $load] getNet]
      } elseif {[$iterm getSigType] eq "CLOCK" || $pin eq "CLK"} {
        lappend pins [get_pins [$load getName]/$pin]
      }
    }
  }
  return $pins
}

proc pins_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Tap balance
# Each tap, and each gate with a tree of its own, is a point of balance. A
# point whose flops' mean late arrival lies more than the tolerance before
# the latest point's takes pad buffers at its clock input. Every point short
# of the target takes one pad a round, and the wires are estimated once a
# round: a pad's new net has no parasitics until then, and branches that
# took six pads so measured came out 40 to 50 ps past the target by the end
# of the stage (tree-stage runs on run final-3's placement).
# A pad that leaves its point further past the target than it was short of
# it comes out again.
proc balance_taps {points} {
  global clock_pad_buffer clock_balance_tolerance
  set means {}
  set pins  {}
  set pads  {}
  foreach point $points {
    set inst [lindex $point 0]
    dict set pins  $point [pins_below $inst]
    dict set means $point [pins_mean [dict get $pins $point]]
    dict set pads  $point 0
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set before $means
  set open   $points
  while {[llength $open] > 0} {
    set added {}
    foreach point $open {
      lassign $point inst input_name
      set gap [expr {$target - [dict get $means $point]}]
      if {$gap <= $clock_balance_tolerance || [dict get $pads $point] >= 8} {
        continue
      }
      set input [$inst findITerm $input_name]
      set feed  [$input getNet]
      set name  clkpad_[$inst getId]_[dict get $pads $point]
      set pad   [place_buffer $name $clock_pad_buffer [iterm_centre $input]]
      set net   [clock_net ${name}_net]
      [$pad findITerm A] connect $feed
      [$pad findITerm Y] connect $net
      $input disconnect
      $input connect $net
      lappend added [list $point $pad $feed $net $gap]
    }
    if {[llength $added] == 0} {
      break
    }
    estimate_parasitics -placement

    set open    {}
    set removed 0
    foreach item $added {
      lassign $item point pad feed net gap
      set mean [pins_mean [dict get $pins $point]]
      if {$mean - $target > $gap} {
        set input [[lindex $point 0] findITerm [lindex $point 1]]
        $input disconnect
        $input connect $feed
        [$pad findITerm A] disconnect
        [$pad findITerm Y] disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        incr removed
        continue
      }
      dict incr pads $point
      dict set means $point $mean
      lappend open $point
    }
    if {$removed > 0} {
      estimate_parasitics -placement
    }
  }

  set report {}
  foreach point $points {
    set inst [lindex $point 0]
    lappend report [format "balance %-44s %5d pins  mean %6.1f ps, %d pads, then %6.1f ps" \
      [$inst getName] [llength [dict get $pins $point]] [dict get $before $point] [dict get $pads $point] \
      [pins_mean [dict get $pins $point]]]
  }
  return $report
}

# scan_clk trunk
# scan_clk reaches each clock root through the scan input of its clock mux,
# an AND of scan_clk and test_mode. It is a clock of shift mode only, so the
# placement stage's electrical repair buffered it as a data net: in run
# make-signoff-10 the south-edge port drove a BUFx16f in the south-west
# corner, and two BUFx2 up the west edge fed the core and register muxes
# 313 um of wire from the port, 329.5 ps after it at SS, while lane 1's mux
# saw the edge at 68.7 ps. Shift mode's insertion (727.8 ps) and skew
# (391.2 ps) come from that gap and the core tree below it. The repair's
# buffers go, and a root beside the port feeds one leg a group of scan
# inputs: the inputs of muxes whose functional clock port lies on one die
# edge form a group, split in halves across its longer side until no group
# spans more than a trunk hop. Each leg has repeaters one a hop, as the core
# trunk, and ends on a buffer at its group's centroid. On that run's
# placement the tree stage's shift-mode figures at SS fell from 808.0 to
# 621.8 ps of insertion and from 436.0 to 261.3 ps of skew (tree-stage run
# x1, placement wires). Returns report lines.
proc port_edge {port} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set box   [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [list [list [expr {$x - [$die xMin]}] west] [list [expr {[$die xMax] - $x}] east] \
                  [list [expr {$y - [$die yMin]}] south] [list [expr {[$die yMax] - $y}] north]]
  return [lindex [lsort -integer -index 0 $edges] 0 1]
}

proc split_span {iterms span_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap iterm $iterms {lindex [iterm_centre $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_centre $iterm] 1}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $iterms] < 2 || $span <= $span_um} {
    return [list $iterms]
  }
  lassign [split_halves $iterms] first second
  return [concat [split_span $first $span_um] [split_span $second $span_um]]
}

proc build_scan_trunk {port functional_ports} {
  global clock_trunk_buffer clock_tap_buffer clock_trunk_hop_um clock_gate_slew_max
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port] getNet]

  # Scan inputs of the clock muxes, by the functional port of each mux
  set owner {}
  foreach functional $functional_ports {
    set mux [clock_mux $functional]
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set owner [[$iterm getNet] getName] $functional
      }
    }
  }

  # The buffers between the port and the scan inputs, and the scan inputs
  set buffers {}
  set inputs  {}
  set nets    [list $port_net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[output_iterm $inst] getNet]
        continue
      }
      set and_net [[output_iterm $inst] getNet]
      if {![dict exists $owner [$and_net getName]]} {
        error "scan trunk: $port reaches [$inst getName], which feeds no clock mux"
      }
      lappend inputs [list $iterm [dict get $owner [$and_net getName]]]
    }
  }
  if {[llength $inputs] != [llength $functional_ports]} {
    error "scan trunk: $port reaches [llength $inputs] clock mux scan inputs, expected [llength $functional_ports]"
  }
  foreach entry $inputs {
    [lindex $entry 0] disconnect
  }
  foreach inst $buffers {
    set below [[output_iterm $inst] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    if {[llength [$below getITerms]] == 0 && [llength [$below getBTerms]] == 0} {
      odb::dbNet_destroy $below
    }
  }

  # Root beside the port, two rows inside the core
  set core  [$block getCoreArea]
  set row   [[[lindex [$block getRows] 0] getSite] getHeight]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + 2 * $row), [$core xMax] - 2 * $row)}]
  set y [expr {min(max($y, [$core yMin] + 2 * $row), [$core yMax] - 2 * $row)}]
  set root_point [list $x $y]
  set root [trunk_buffer scan_trunk_root $clock_trunk_buffer $root_point $port_net]
  set root_net [[$root findITerm Y] getNet]

  # Groups by die edge of the functional port, then by span
  set edges {}
  foreach entry $inputs {
    lassign $entry iterm functional
    dict lappend edges [port_edge $functional] $iterm
  }
  set report [list [format "scan trunk: %d buffers of the placement repair removed, root at %.1f %.1f um" \
    [llength $buffers] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set count 0
  foreach edge [lsort [dict keys $edges]] {
    foreach group [split_span [dict get $edges $edge] $clock_trunk_hop_um] {
      set name  scan_trunk_leg$count
      set point [centroid $group]
      set feed  [trunk_path $name $root_net $root_point $point]
      set end   [trunk_buffer $name $clock_tap_buffer $point $feed]
      move_loads $group [[$end findITerm Y] getNet]
      lappend report [list $end $edge [lmap iterm $group {[$iterm getInst] getName}]]
      incr count
    }
  }
  return $report
}

# Sizes the ends of the scan_clk legs once their wires are estimated;
# returns report lines
proc size_scan_trunk {report} {
  global clock_tap_buffer clock_trunk_buffer clock_gate_slew_max
  set lines [list [lindex $report 0]]
  foreach entry [lrange $report 1 end] {
    lassign $entry end edge loads
    set slew [size_driver $end [list $clock_tap_buffer $clock_trunk_buffer] $clock_gate_slew_max]
    lappend lines [format "scan trunk: %s %s, %s edge, %d scan inputs, slew %.1f ps at them: %s" \
      [$end getName] [[$end getMaster] getName] $edge [llength $loads] $slew [join $loads {, }]]
  }
  return $lines
}
