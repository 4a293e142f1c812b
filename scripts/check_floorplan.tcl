# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl, with DB set to a placed
# database and FLOW_DIR to flow. Prints one line a check and ends with
# "FLOORPLAN PASS" or "FLOORPLAN FAIL".

source $::env(FLOW_DIR)/config.tcl
set utilisation_target $utilisation

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(DB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline
set core   [$block getCoreArea]
set width  [um [$core dx]]
set height [um [$core dy]]
set ratio  [expr {$height / $width}]
verdict aspect [expr {$ratio >= 1.0 && $ratio <= $aspect_max}] \
  [format "core %.1f x %.1f um, height over width %.3f, limit %.2f with the west edge long" $width $height $ratio $aspect_max]

# Utilisation of cells and macros over the core, taps included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
verdict utilisation_setting [expr {abs($utilisation_target - 0.53) < 1e-6}] \
  [format "floorplan sized for %.0f%%, specification 53%%" [expr {100 * $utilisation_target}]]
puts [format "info  %-22s %.1f%% placed (cells %.0f um2, macros %.0f um2)" utilisation $utilisation $cell_area $macro_area]

# Pin sides and lane order
set core_y0 [um [$core yMin]]
set slice   [expr {$height / $lanes}]
set die     [$block getDieArea]
set misplaced {}
set out_of_slice {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side ""
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  }
  set lane -1
  if {[regexp {^(pipe([0-7])_|rx_clk([0-7])$|rx_rst_n([0-7])$)} $name -> - a b c]} {
    set want west
    set lane [expr {$a ne "" ? $a : ($b ne "" ? $b : $c)}]
  } elseif {[regexp {^(os_|creq_)} $name]} {
    set want east
  } elseif {[regexp {^(core_clk|core_rst_n|trn_|reg_clk|reg_rst_n|rp_)} $name]} {
    set want north
  } elseif {[regexp {^(scan_|test_mode)} $name]} {
    set want south
  } else {
    set want unknown
  }
  if {$side ne $want} {
    lappend misplaced "$name ($side, wants $want)"
  }
  if {$lane >= 0} {
    set low  [expr {$core_y0 + $lane * $slice - 1.0}]
    set high [expr {$core_y0 + ($lane + 1) * $slice + 1.0}]
    if {$y < $low || $y > $high} {
      lappend out_of_slice [format "%s at y %.1f um" $name $y]
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
verdict lane_order [expr {[llength $out_of_slice] == 0}] \
  "[llength $out_of_slice] lane pins outside their lane's slice [lrange $out_of_slice 0 4]"

# Capture macros: orientation, rows, pin channel
set bad_orient {}
set bad_row {}
set channels {}
foreach inst [$block getInsts] {
  if {![regexp {^g_lane\\?\[([0-7])\\?\]\.u_cap_(lo|hi)\.u_ram$} [$inst getName] -> lane half]} {
    continue
  }
  set orient [$inst getOrient]
  if {($half eq "lo" && $orient ne "MY") || ($half eq "hi" && $orient ne "R0")} {
    lappend bad_orient "[$inst getName] $orient"
  }
  set box [$inst getBBox]
  set row [expr {$lane / 2}]
  set y_mid [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set row_low  [expr {$core_y0 + 2 * $row * $slice}]
  set row_high [expr {$row_low + 2 * $slice}]
  if {$y_mid < $row_low || $y_mid > $row_high} {
    lappend bad_row "[$inst getName] at y [format %.1f $y_mid] um"
  }
  if {$half eq "lo"} {
    set high [[$block findInst [string map {u_cap_lo u_cap_hi} [$inst getName]]] getBBox]
    lappend channels [list [$box xMax] [$box yMin] [$high xMin] [$box yMax]]
    set gap [um [expr {[$high xMin] - [$box xMax]}]]
    if {abs($gap - $lane_channel) > 0.5} {
      lappend bad_row "lane $lane pin channel [format %.2f $gap] um"
    }
  }
}
verdict macro_orientation [expr {[llength $bad_orient] == 0}] \
  "low macros MY with pins east, high macros R0 with pins west; off: [lrange $bad_orient 0 3]"
verdict macro_rows [expr {[llength $bad_row] == 0 && [llength $channels] == $lanes}] \
  "row r holds lanes 2r and 2r+1, [format %.1f $lane_channel] um pin channels; off: [lrange $bad_row 0 3]"

# Keep-outs: no hard blockage in a pin channel
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend blocked [format "hard blockage at %.1f %.1f um" [um [$box xMin]] [um [$box yMin]]]
    }
  }
}
verdict keep_outs [expr {[llength $blocked] == 0}] "pin channels free of hard blockages [lrange $blocked 0 3]"

# Routing layers
set top_signal [lindex $signal_layers end]
verdict routing_layers [expr {$top_signal eq "M7"}] "signals up to $top_signal, specification M1 to M7"

# Scan chains, traced in the database from each scan_in port to its scan_out port
proc clock_domain {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    if {[string match *clk_mux* [$driver getName]]} {
      return [$driver getName]
    }
    set pin [$driver findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$driver findITerm A]
    }
    if {$pin eq "NULL"} {
      return "[$driver getName]"
    }
  }
  return loop
}

# Repair may put buffers between a flop's QN and the next SI, so follow buffers and inverters.
# Returns the next scan flop and the net that reaches its SI.
proc next_scan_flop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI"} {
        return [list $inst $net]
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return [list "" $net]
}

proc reaches_port {net name} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return 0
}

set chains 0
set problems {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set from $net
    lassign [next_scan_flop $net] next net
    if {$next eq "" || $length > 20000} {
      set net $from
      break
    }
    incr length
    dict set domains [clock_domain $next] 1
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[dict size $domains] != 1} {
    lappend problems "chain $chain mixes [dict keys $domains]"
  }
  if {$last ne "" && [regexp {sync.*\.stage[12]} [$last getName]]} {
    lappend problems "chain $chain ends on synchroniser [$last getName]"
  }
  if {$length > 0} {
    incr chains
    lappend lengths $length
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched [expr {[tcl::mathop::+ 0 {*}$lengths]}]
verdict scan_chains [expr {$chains == $scan_chains && [llength $problems] == 0 && $stitched == $scan_flops}] \
  "$chains chains, $stitched of $scan_flops scan flops, lengths [lsort -integer $lengths]; [lrange $problems 0 3]"

if {$failures} {
  puts "FLOORPLAN FAIL ($failures checks)"
  exit 1
}
puts "FLOORPLAN PASS"
