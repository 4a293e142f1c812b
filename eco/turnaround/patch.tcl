# ============================================================================
# patch.tcl : ECO 1 netlist patch on release 1.2's final database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# The release's final database and its extracted parasitics: the leaves for
# the new flops are chosen on the release's own timing
set release_dir $::env(RELEASE_DIR)
read_stage_corners $release_dir/final.odb $timing_corners
foreach corner $timing_corners {
  read_spef -corner $corner $release_dir/final.spef
}
set ::clock_tree_built 1
read_constraints

set block       [ord::get_db_block]
set db          [ord::get_db]
set report_file $report_dir/patch.txt
file delete $report_file

proc report_line {text} {
  global report_file
  set out [open $report_file a]
  puts $out $text
  close $out
}

# Leaf choice
# A new flop joins a leaf of the free-flop core_clk tree whose latest arrival
# lies at least leaf_early_ps below the domain's latest at SS, and whose flops
# keep setup and hold slack above the release's worst by leaf_slack_ps, more
# than the few ps that two to four more pins add to the leaf.
set leaf_early_ps      20
set leaf_slack_ps      10
set release_setup_ps   15.2
set release_hold_ps    5.0
set leaf_pins_max      4
# Scan chains of core_clk, as the scan stage numbers them
set core_chains        {9 10 11 12 13 14 15}

# Released cells and wires, for the repair passes' touched nets
set released {}
set out [open $report_dir/patch_released_insts.txt w]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
  puts $out [$inst getName]
}
close $out
set out [open $report_dir/patch_released_wires.txt w]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $out [list [$net getName] 0 0]
  } else {
    puts $out [list [$net getName] [$wire count] [$wire length]]
  }
}
close $out

# --------------------------------------------------------------------------
# Patch cells
# --------------------------------------------------------------------------
set new_insts {}
set new_nets  {}
set touched   {}
set new_flops {}

proc cell_name {name} {
  global block
  if {[$block findInst $name] eq "NULL"} {
    return $name
  }
  return ${name}_eco1
}

# Net of a patch reference: net:CELL/PIN is a new net, pin:INST/PIN the net on
# a released register's pin, port:NAME the net after the port's input buffer
proc patch_net {ref} {
  global block new_nets touched
  lassign [split $ref :] kind name
  set name [join [lrange [split $ref :] 1 end] :]
  switch $kind {
    net {
      set key [string map {/ _} $name]
      if {![dict exists $new_nets $key]} {
        set net_name $key
        if {[$block findNet $net_name] ne "NULL"} {
          set net_name ${key}_eco1
        }
        set net [odb::dbNet_create $block $net_name]
        if {$net eq "NULL"} {
          error "patch: net $net_name could not be made"
        }
        dict set new_nets $key $net
      }
      return [dict get $new_nets $key]
    }
    pin {
      set slash [string last / $name]
      set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "patch: released register [string range $name 0 [expr {$slash - 1}]] not found"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      dict set touched [$net getName] $net
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      set net   [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      dict set touched [$net getName] $net
      return $net
    }
    default {
      error "patch: reference $ref has no net"
    }
  }
}

proc connect_pins {inst pins} {
  foreach {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: [$inst getName] has no pin $pin"
    }
    $iterm connect [patch_net $ref]
  }
}

proc patch_cell {name master pins} {
  global block db new_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] [cell_name $name]]
  connect_pins $inst $pins
  lappend new_insts $inst
}

# New registers keep the resynthesised netlist's names, as scan flops
proc patch_flop {name master pins} {
  global block db new_insts new_flops scan_flop_map
  if {[$block findInst $name] ne "NULL"} {
    error "patch: register $name is already in the database"
  }
  regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} $master -> flop vt
  set twin [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $twin $name]
  connect_pins $inst $pins
  lappend new_insts $inst
  lappend new_flops $inst
}

# A released register's D input through a new OR cell: the old cone on A
proc patch_join {register pin name master ref} {
  global block db new_insts new_nets touched
  set flop [$block findInst $register]
  if {$flop eq "NULL"} {
    error "patch: released register $register not found"
  }
  set input [$flop findITerm $pin]
  set old   [$input getNet]
  set gate  [odb::dbInst_create $block [$db findMaster $master] [cell_name $name]]
  set net   [odb::dbNet_create $block ${name}_Y]
  dict set new_nets ${name}_Y $net
  $input disconnect
  $input connect $net
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect [patch_net $ref]
  [$gate findITerm Y] connect $net
  dict set touched [$old getName] $old
  lappend new_insts $gate
}

remove_fillers
source $build_dir/patch_cells.tcl
report_line "added cells    [llength $new_insts], [llength $new_flops] of them scan flops"

# --------------------------------------------------------------------------
# Clock leaves
# --------------------------------------------------------------------------

# Leaf nets of the free-flop tree: driven by a buffer whose path up to the
# clock port passes no clock gate, loading only flops
proc free_leaf {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  # The clock mux at the root of each tree has no pin A; the walk ends there.
  # A leaf of another clock fails the core_clk latency lookup below.
  set seen 0
  while {$seen < 32} {
    incr seen
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set up [$input getNet]
    if {$up eq "NULL"} {
      return 0
    }
    if {[llength [$up getBTerms]] > 0} {
      return 1
    }
    set driver [$up getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# Latency of every core_clk register at SS, in ps, by the database's name
lassign [::clock_arrival::measure core_clk] clock_name clock_pins clock_means
set latency {}
set latest  0.0
dict for {pin corners} $clock_pins {
  set ps [sta::time_sta_ui [dict get $corners SS]]
  dict set latency [[sta::sta_to_db_inst [$pin instance]] getName] $ps
  set latest [expr {max($latest, $ps)}]
}
report_line [format "core_clk       latest register arrival at SS %.1f ps" $latest]

# Next flop on a scan chain: the SI pin reached from a net through buffers,
# which hold repair put on the scan paths
proc next_scan_flop {net} {
  set pending [list $net]
  set visited 0
  while {[llength $pending] > 0 && $visited < 64} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr visited
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# Chain and position of each flop: every core chain walked from its port
proc chain_of_flops {} {
  global block core_chains
  set chain_of {}
  foreach chain $core_chains {
    set flop  [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set order 0
    while {$flop ne "NULL" && ![dict exists $chain_of [$flop getName]]} {
      dict set chain_of [$flop getName] [list $chain $order]
      incr order
      set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
  }
  return $chain_of
}
set chain_of [chain_of_flops]
report_line "core chains    [dict size $chain_of] flops traced on chains $core_chains"

# Worst slack of the paths through a flop: setup of those it launches, hold of
# those it captures, with scan_en free so that scan paths count too
unset_case_analysis [get_ports scan_en]
set sta_registers {}
foreach cell [all_registers -cells] {
  dict set sta_registers [[sta::sta_to_db_inst $cell] getName] $cell
}
proc flop_slack {inst} {
  global sta_registers
  set setup 1e9
  set hold  1e9
  foreach pin [get_pins -of_objects [dict get $sta_registers [$inst getName]]] {
    switch [get_property $pin lib_pin_name] {
      QN {
        set setup [get_property $pin slack_max]
      }
      D - SI {
        set value [get_property $pin slack_min]
        if {$value ne "" && $value ne "INF"} {
          set hold [expr {min($hold, $value)}]
        }
      }
    }
  }
  if {$setup eq "" || $setup eq "INF"} {
    set setup 1e9
  }
  # get_property gives slack in the session's unit, ps
  return [list $setup $hold]
}

# Candidate leaves: every free core_clk leaf, with its latest arrival, its
# flops' worst slacks, its location and its adjacent flop pairs on one chain
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![free_leaf $net]} {
    continue
  }
  set flops {}
  set ok 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      set ok 0
      break
    }
    lappend flops $inst
  }
  if {!$ok || [llength $flops] == 0} {
    continue
  }
  set arrival 0.0
  set setup   1e9
  set hold    1e9
  set x 0
  set y 0
  foreach flop $flops {
    if {![dict exists $latency [$flop getName]]} {
      set ok 0
      break
    }
    set arrival [expr {max($arrival, [dict get $latency [$flop getName]])}]
    lassign [flop_slack $flop] flop_setup flop_hold
    set setup [expr {min($setup, $flop_setup)}]
    set hold  [expr {min($hold, $flop_hold)}]
    lassign [$flop getLocation] fx fy
    incr x $fx
    incr y $fy
  }
  if {!$ok} {
    continue
  }
  # Adjacent pairs on one core chain, by chain position
  set positions {}
  foreach flop $flops {
    if {[dict exists $chain_of [$flop getName]]} {
      lassign [dict get $chain_of [$flop getName]] chain order
      dict set positions "$chain $order" $flop
    }
  }
  set pairs {}
  dict for {key flop} $positions {
    lassign $key chain order
    set next "$chain [expr {$order + 1}]"
    if {[dict exists $positions $next]} {
      lappend pairs [list $chain $flop [dict get $positions $next]]
    }
  }
  set count [llength $flops]
  lappend candidates [dict create net $net arrival $arrival setup $setup hold $hold \
    x [expr {$x / $count}] y [expr {$y / $count}] pairs $pairs flops $count]
}
set_case_analysis 0 [get_ports scan_en]

# Placement target of every new cell
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Each new cell not in fixed moves to the mean of its placed neighbours' pins,
# six times over, so that cells among new cells follow their neighbours
proc follow_neighbours {fixed} {
  global new_insts target released
  foreach pass {1 2 3 4 5 6} {
    foreach inst $new_insts {
      if {[dict exists $fixed [$inst getName]]} {
        continue
      }
      set sx 0
      set sy 0
      set n  0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $target [$neighbour getName]]} {
            lassign [dict get $target [$neighbour getName]] px py
          } elseif {[$neighbour isPlaced] && [dict exists $released [$neighbour getName]]} {
            lassign [inst_center $neighbour] px py
          } else {
            continue
          }
          incr sx $px
          incr sy $py
          incr n
        }
      }
      if {$n > 0} {
        dict set target [$inst getName] [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
}
set target {}
follow_neighbours {}

# The chain: the core chain with the most usable pairs near the new flops
set fx 0
set fy 0
foreach flop $new_flops {
  lassign [dict get $target [$flop getName]] px py
  incr fx $px
  incr fy $py
}
set fx [expr {$fx / [llength $new_flops]}]
set fy [expr {$fy / [llength $new_flops]}]
set dbu [$block getDbUnitsPerMicron]
report_line [format "new flops      centre (%.1f, %.1f) um" [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}]]

set usable {}
foreach leaf $candidates {
  if {[dict get $leaf arrival] > $latest - $leaf_early_ps} {
    continue
  }
  if {[dict get $leaf setup] < $release_setup_ps + $leaf_slack_ps ||
      [dict get $leaf hold] < $release_hold_ps + $leaf_slack_ps} {
    continue
  }
  if {[llength [dict get $leaf pairs]] == 0} {
    continue
  }
  set distance [expr {abs([dict get $leaf x] - $fx) + abs([dict get $leaf y] - $fy)}]
  dict set leaf distance $distance
  lappend usable $leaf
}
set usable [lsort -real -command {apply {{a b} {
  expr {[dict get $a distance] < [dict get $b distance] ? -1 : ([dict get $a distance] > [dict get $b distance] ? 1 : 0)}
}}} $usable]
report_line "leaves         [llength $candidates] free core_clk leaves, [llength $usable] usable"

set chain_votes {}
foreach leaf [lrange $usable 0 19] {
  foreach pair [dict get $leaf pairs] {
    dict incr chain_votes [lindex $pair 0]
  }
}
set chain [lindex [lsort -stride 2 -index 1 -integer -decreasing $chain_votes] 0]
report_line "chain          $chain"

# Each new flop takes the nearest usable leaf of that chain with room, in
# order of the flops' distance from the centre
set leaf_load {}
set assignment {}
foreach flop $new_flops {
  lassign [dict get $target [$flop getName]] px py
  set best ""
  set best_distance 1e18
  foreach leaf $usable {
    set pairs [lmap pair [dict get $leaf pairs] {expr {[lindex $pair 0] == $chain ? $pair : [continue]}}]
    if {[llength $pairs] == 0} {
      continue
    }
    set name [[dict get $leaf net] getName]
    if {[dict exists $leaf_load $name] && [dict get $leaf_load $name] >= $leaf_pins_max} {
      continue
    }
    set distance [expr {abs([dict get $leaf x] - $px) + abs([dict get $leaf y] - $py)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no usable core_clk leaf left for [$flop getName]"
  }
  set name [[dict get $best net] getName]
  dict incr leaf_load $name
  dict lappend assignment $name $flop
  dict set leaf_of $name $best
}

# Clock pins and scan order
# On each leaf the new flops go between the first adjacent pair of that leaf
# on the chain: first -> new flops -> second, so the chain stays within the
# leaf and its hold paths stay short.
# Buffer of the new flops' scan enable, as the release's scan_en tree uses
set scan_enable_buffer BUFx2_ASAP7_75t_R
set scan_buffers {}
set out [open $report_dir/patch_leaves.txt w]
dict for {name flops} $assignment {
  set leaf  [dict get $leaf_of $name]
  set net   [dict get $leaf net]
  set pair  [lindex [lmap pair [dict get $leaf pairs] {expr {[lindex $pair 0] == $chain ? $pair : [continue]}}] 0]
  lassign $pair pair_chain first second
  set scan_input [$second findITerm SI]
  set previous   [$scan_input getNet]
  set enable     [[$first findITerm SE] getNet]
  dict set touched [$previous getName] $previous
  dict set touched [$enable getName] $enable
  dict set touched [$net getName] $net

  # The new flops take scan_en through a buffer of their own: on the released
  # buffer's net, four more pins left its capacitance to a repair that could
  # only buffer the released flops, which are held (run turn-1, RSZ-3006)
  set buffer_name [cell_name "turn_scan_en_[dict size $scan_buffers]"]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] $buffer_name]
  set local  [odb::dbNet_create $block ${buffer_name}_Y]
  [$buffer findITerm A] connect $enable
  [$buffer findITerm Y] connect $local
  dict set new_nets ${buffer_name}_Y $local
  lappend new_insts $buffer
  dict set scan_buffers $buffer_name 1
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
    [$flop findITerm SE] connect $local
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $scan_input disconnect
  $scan_input connect $previous
  set far 0.0
  foreach flop $flops {
    lassign [dict get $target [$flop getName]] px py
    set far [expr {max($far, (abs([dict get $leaf x] - $px) + abs([dict get $leaf y] - $py)) / double($dbu))}]
  }
  puts $out [format "%-40s arrival %6.1f ps  setup %7.1f ps  hold %7.1f ps  flops %3d  new %d  %5.1f um away  between %s and %s" \
    $name [dict get $leaf arrival] [dict get $leaf setup] [dict get $leaf hold] [dict get $leaf flops] \
    [llength $flops] $far [$first getName] [$second getName]]
}
close $out
report_line "clock leaves   [dict size $assignment] leaves take [llength $new_flops] flops"
report_line "scan enable    [dict size $scan_buffers] buffers, one a leaf"
report_line "added cells    [llength $new_insts] in all"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
# A new flop stands among the flops of its leaf, so that the leaf's wire
# grows little and its other flops keep their arrival; the data wires to the
# flop are repaired for timing. The other new cells then follow their
# neighbours again, with the flops fixed.
set flop_names {}
dict for {name flops} $assignment {
  set leaf [dict get $leaf_of $name]
  foreach flop $flops {
    dict set target [$flop getName] [list [dict get $leaf x] [dict get $leaf y]]
    dict set flop_names [$flop getName] 1
  }
}
follow_neighbours $flop_names

foreach inst $new_insts {
  lassign [dict get $target [$inst getName]] px py
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set locations {}
foreach inst $locked {
  dict set locations [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  if {[dict get $locations [$inst getName]] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  error "patch: $moved released cells moved in legalisation"
}
set displacement 0.0
foreach inst $new_insts {
  lassign [dict get $target [$inst getName]] px py
  lassign [$inst getLocation] lx ly
  set displacement [expr {max($displacement, (abs($lx - $px) + abs($ly - $py)) / double($dbu))}]
}
report_line [format "placement      largest move from the target %.1f um" $displacement]

# Released nets whose pins changed lose their wires, so the ECO's route makes
# them again; new nets have none yet
set out [open $report_dir/patch_touched.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $out $name
}
close $out
report_line "touched nets   [dict size $touched] released nets with new pins, [dict size $new_nets] new nets"

global_connect
write_stage patch
