# ============================================================================
# clock_report.tcl : insertion delay and skew of every clock domain
# ============================================================================

# Usage: openroad -exit -no_init scripts/clock_report.tcl, with DB a database
# after the tree, CORNER SS or FF, FLOW_DIR, LIB_DIR and SDC_FILE as for the
# flow, PARASITICS placement (default) or extracted. INSERTION_MAX_PS and
# SKEW_MAX_PS replace the specification's limits. Ends with
# "CLOCK REPORT <corner> PASS" or "CLOCK REPORT <corner> FAIL".

source [file join [file dirname [info script]] report_common.tcl]

# Limits of the specification, section 11.2
set insertion_max [limit_ps INSERTION_MAX_PS 350]
set skew_max      [limit_ps SKEW_MAX_PS 80]

set domains {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7 reg_clk}
set failures 0

# Macro clock pins, which all_registers leaves out
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

puts [format "%-9s %-3s %6s %6s %12s %12s %10s  %s" clock corner flops macros \
  "insertion" "earliest" "skew" verdict]
foreach domain $domains {
  set clock [get_clocks -quiet $domain]
  if {[llength $clock] == 0} {
    puts [format "%-9s %-3s clock not defined  FAIL" $domain $report_corner]
    incr failures
    continue
  }

  # Sinks: flop clock pins and macro clock pins that this clock reaches
  set flops  [all_registers -clock_pins -clock $clock]
  set macros {}
  foreach pin $macro_clock_pins {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq $domain} {
        lappend macros $pin
      }
    }
  }

  set latest   -1e9
  set earliest 1e9
  set unreached {}
  foreach pin [concat $flops $macros] {
    set arrival [arrival_ps $pin arrival_max_rise]
    if {$arrival eq ""} {
      lappend unreached [get_full_name $pin]
      continue
    }
    set latest   [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }

  set count [expr {[llength $flops] + [llength $macros]}]
  if {$count == 0 || [llength $unreached] > 0} {
    puts [format "%-9s %-3s %6d %6d  %d sinks without an arrival, first %s  FAIL" $domain \
      $report_corner [llength $flops] [llength $macros] [llength $unreached] [lindex $unreached 0]]
    incr failures
    continue
  }
  set skew [expr {$latest - $earliest}]
  set verdict PASS
  if {$latest > $insertion_max || $skew > $skew_max} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-9s %-3s %6d %6d %9.1f ps %9.1f ps %7.1f ps  %s" $domain $report_corner \
    [llength $flops] [llength $macros] $latest $earliest $skew $verdict]
}

puts "limits: insertion at most $insertion_max ps, skew at most $skew_max ps, late arrivals of rising edges"
puts "database $::env(DB), parasitics $parasitics"
if {$failures == 0} {
  puts "CLOCK REPORT $report_corner PASS"
} else {
  puts "CLOCK REPORT $report_corner FAIL ($failures domains)"
  exit 1
}
