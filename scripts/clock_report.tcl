# ============================================================================
# clock_report.tcl : insertion delay and skew of every clock domain
# ============================================================================

# Usage: openroad -exit -no_init scripts/clock_report.tcl, with DB a database
# after the tree, CORNER SS or FF, FLOW_DIR, LIB_DIR and SDC_FILE as for the
# flow, PARASITICS placement (default) or extracted with SPEF the extracted
# file. INSERTION_MAX_PS and SKEW_MAX_PS replace the specification's limits.
# MODE func (default) measures the ten functional clocks with SDC_FILE the
# functional constraints, and ends with "CLOCK REPORT <corner> PASS" or
# "CLOCK REPORT <corner> FAIL". MODE shift measures scan_clk, which every clock
# root selects in shift mode, with SDC_FILE the shift mode's constraints, and
# ends with "CLOCK REPORT <corner> shift PASS" or "... shift FAIL".

source [file join [file dirname [info script]] report_common.tcl]

# Limits of the specification, section 11.2
set insertion_max [limit_ps INSERTION_MAX_PS 350]
set skew_max      [limit_ps SKEW_MAX_PS 80]

# The specification, section 11.2, sets both limits for every domain, and
# scan_clk is the one clock of shift mode
set report_mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set report_mode $::env(MODE)
}
switch -- $report_mode {
  func {
    set domains {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7 reg_clk}
    set verdict_tag $report_corner
  }
  shift {
    set domains {scan_clk}
    set verdict_tag "$report_corner shift"
    # The shift constraints hold scan_en at 1, and OpenSTA passes no rising
    # edge through a clock gate whose SE is held at 1, which left 8,466 of the
    # 15,635 flops without an arrival on the tree stage of run final-11. The
    # gates' clock arcs do not depend on SE, so the case analysis is taken off
    # for this measure alone.
    unset_case_analysis [get_ports scan_en]
  }
  default {
    error "clock report: MODE is func or shift, not $report_mode"
  }
}
set failures 0

# Clock nets without wires
set bare {}
foreach pin [unannotated_drivers] {
  if {[sta::is_clock $pin]} {
    lappend bare [get_full_name $pin]
  }
}
if {[llength $bare] > 0} {
  puts "[llength $bare] clock tree drivers without parasitics, first [lindex $bare 0]  FAIL"
  incr failures
}

# Macro clock pins. all_registers names one clock pin of each macro, so the
# macros are taken from the database and left out of the flop list.
set macro_clock_pins {}
set macro_masters    {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict set macro_masters [[$inst getMaster] getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

puts [format "%-9s %-3s %6s %6s %12s %12s %12s %10s %12s  %s" clock corner flops macros \
  insertion mean earliest skew "mean arrival" verdict]
foreach domain $domains {
  set clock [get_clocks -quiet $domain]
  if {[llength $clock] == 0} {
    puts [format "%-9s %-3s clock not defined  FAIL" $domain $report_corner]
    incr failures
    continue
  }

  # Sinks: flop clock pins and macro clock pins that this clock reaches
  set flops {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops $pin
    }
  }
  set macros {}
  foreach pin $macro_clock_pins {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq $domain} {
        lappend macros $pin
      }
    }
  }

  # Insertion: late arrival of the rising edge. Mean arrival: midway between
  # the early and the late arrival, over the flops, as port budgets count it.
  set latest   -1e9
  set earliest 1e9
  set total    0.0
  set middle   0.0
  set unreached {}
  foreach kind {flop macro} pins [list $flops $macros] {
    foreach pin $pins {
      set late  [arrival_ps $pin arrival_max_rise]
      set early [arrival_ps $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} {
        lappend unreached [get_full_name $pin]
        continue
      }
      set latest   [expr {max($latest, $late)}]
      set earliest [expr {min($earliest, $late)}]
      set total    [expr {$total + $late}]
      if {$kind eq "flop"} {
        set middle [expr {$middle + ($late + $early) / 2.0}]
      }
    }
  }

  set count [expr {[llength $flops] + [llength $macros]}]
  if {[llength $flops] == 0 || [llength $unreached] > 0} {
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
  puts [format "%-9s %-3s %6d %6d %9.1f ps %9.1f ps %9.1f ps %7.1f ps %9.1f ps  %s" $domain \
    $report_corner [llength $flops] [llength $macros] $latest [expr {$total / $count}] \
    $earliest $skew [expr {$middle / [llength $flops]}] $verdict]
}

puts "limits: insertion at most $insertion_max ps, skew at most $skew_max ps"
puts "insertion, mean, earliest and skew: late arrivals of the rising edge with the SDC's derates,\
from the clock port and its driver, over flop and macro clock pins"
puts "mean arrival: midway between early and late arrival, over flop clock pins"
puts "mode $report_mode, constraints $::env(SDC_FILE)"
puts "database $::env(DB), parasitics $parasitics_source"
if {$failures == 0} {
  puts "CLOCK REPORT $verdict_tag PASS"
} else {
  puts "CLOCK REPORT $verdict_tag FAIL ($failures failures)"
  exit 1
}
