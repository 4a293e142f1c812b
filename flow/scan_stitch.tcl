# ============================================================================
# scan_stitch.tcl : scan chains stitched in placement order
# ============================================================================

# Clock of a flop: the functional clock port found upstream through buffers,
# clock gates (their CLK pin only) and the scan clock mux
proc clock_root {inst} {
  set clocks  {core_clk reg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7}
  set found   {}
  set visited {}
  set pending [list [[$inst findITerm CLK] getNet]]
  while {[llength $pending] > 0 && [llength $visited] < 64} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clocks} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set inputs {}
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set inputs [list [$driver findITerm CLK]]
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs $input
          }
        }
      }
      foreach input $inputs {
        lappend pending [$input getNet]
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "scan: [$inst getName] has clock ports {$found}, expected one"
  }
  return $found
}

# Chain of a clock: lane i is chain i, reg_clk chain 8, core_clk chains 9 to 15
proc chain_group {clock} {
  if {[regexp {^rx_clk([0-7])$} $clock -> lane]} {
    return lane$lane
  }
  if {$clock eq "reg_clk"} {
    return reg
  }
  return core
}

# Serpentine order over bands of placement rows
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    set box   [$inst getBBox]
    set row   [expr {int([$box yMin] / $band)}]
    set x     [$box xMin]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc is_sync_first_stage {inst} {
  return [string match *.stage1* [$inst getName]]
}

# The chain with its last flop that is no synchroniser first stage moved to its end
proc move_to_end {flops} {
  set last [llength $flops]
  while {$last > 0 && [is_sync_first_stage [lindex $flops [expr {$last - 1}]]]} {
    incr last -1
  }
  if {$last == 0} {
    error "scan stitch: a chain holds synchroniser first stages only"
  }
  if {$last == [llength $flops]} {
    return $flops
  }
  set index [expr {$last - 1}]
  return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

# The chain with its first flop that is no synchroniser first stage moved to its start
proc move_to_start {flops} {
  set first 0
  while {$first < [llength $flops] && [is_sync_first_stage [lindex $flops $first]]} {
    incr first
  }
  if {$first == [llength $flops]} {
    error "scan stitch: a chain holds synchroniser first stages only"
  }
  if {$first == 0} {
    return $flops
  }
  return [concat [list [lindex $flops $first]] [lreplace $flops $first $first]]
}

proc stitch_scan_chains {report_file} {
  global scan_chains
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend groups [chain_group [clock_root $inst]] $inst
    }
  }

  set chains {}
  for {set lane 0} {$lane < 8} {incr lane} {
    dict set chains $lane [serpentine [dict get $groups lane$lane] [expr {5 * $dbu}]]
  }
  dict set chains 8 [serpentine [dict get $groups reg] [expr {5 * $dbu}]]
  set core  [serpentine [dict get $groups core] [expr {5 * $dbu}]]
  set parts [expr {$scan_chains - 9}]
  set size  [expr {int(ceil([llength $core] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    dict set chains [expr {9 + $part}] [lrange $core [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }

  set report [open $report_file w]
  dict for {chain flops} $chains {
    # A chain neither starts nor ends on a synchroniser's first stage. At the
    # end, the stage's output would reach scan_out. At the start, the stage's
    # scan input comes from scan_in, whose input delay counts from the lane's
    # clock, so the crossing's max delay to the stage's cells times it too: in
    # run make-signoff-8 lane 5's chain started on u_rd_gray_sync.stage1[1]
    # in placement order, and its scan input missed the Gray limit of 700 ps by
    # 105.2 ps at SS after global route, and hold by 22.0 ps. The nearest
    # flop that is no such stage takes the end's or the start's place, so the
    # chain's wires stay short.
    set flops [move_to_end   $flops]
    set flops [move_to_start $flops]
    if {[is_sync_first_stage [lindex $flops 0]] || [is_sync_first_stage [lindex $flops end]]} {
      error "scan stitch: chain $chain starts or ends on a synchroniser first stage"
    }
    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
        [$flop findITerm QN] connect $previous
      }
    }
    # The output port leaves its tie cell for the last flop's net
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    puts $report [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  close $report
}
