# ============================================================================
# gray_report.tcl : data-path delay and bit spread of the Gray pointer buses
# ============================================================================

# Usage: openroad -exit -no_init scripts/gray_report.tcl, with DB, CORNER,
# PARASITICS and the flow's variables as for clock_report.tcl.
# GRAY_DELAY_MAX_PS and GRAY_SPREAD_MAX_PS replace the specification's
# limits. Ends with "GRAY REPORT <corner> PASS" or "GRAY REPORT <corner> FAIL".

source [file join [file dirname [info script]] report_common.tcl]

# Limits of the specification, section 9.2
set delay_max  [limit_ps GRAY_DELAY_MAX_PS 700]
set spread_max [limit_ps GRAY_SPREAD_MAX_PS 150]

set width    5
set failures 0
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}

# Delay: late arrival at the first stage's D pin less the late clock arrival
# at the launching register, as set_max_delay -ignore_clock_latency counts it.
# Spread: over the bus's bits, rise and fall, the latest arrival less the
# earliest, each a launching register's late clock arrival plus its data path
# at late or early derate. Taking every clock at its late arrival removes the
# pessimism of the clock path that the registers share; the spread with early
# clocks as well is printed beside it.
puts [format "%-26s %-3s %10s %10s %13s  %s" bus corner delay spread "early clocks" verdict]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach pointer {wr rd} {
    set bus    "g_lane\[$lane\].u_ebuf.${pointer}_gray"
    set source [expr {$pointer eq "wr" ? "rx_clk$lane" : "core_clk"}]
    set stages {}
    foreach cell [get_cells -quiet "g_lane\[$lane\].u_ebuf.u_${pointer}_gray_sync.stage1*"] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend stages $cell
      }
    }
    if {[llength $stages] != $width} {
      puts [format "%-26s %-3s found %d first-stage registers, expected %d  FAIL" \
        $bus $report_corner [llength $stages] $width]
      incr failures
      continue
    }

    set delay       -1e9
    set latest      -1e9
    set earliest    1e9
    set pessimistic 1e9
    set problems    {}
    set merged      {}
    foreach stage $stages {
      set data_pin [get_pins [get_full_name $stage]/D]
      set path [find_timing_paths -to $data_pin -path_delay max -group_path_count 1]
      if {[llength $path] != 1} {
        lappend problems "no path to [get_full_name $data_pin]"
        continue
      }
      # A register of this buffer in the source domain, then only buffers and
      # inverters, so that no bit can glitch. Synthesis may merge a Gray bit
      # with an equal register (the top bit equals the binary count's).
      set start [get_property $path startpoint]
      set start_cell [get_full_name [get_cells -of_objects $start]]
      if {[string first "g_lane\[$lane\].u_ebuf." $start_cell] != 0} {
        lappend problems "[get_full_name $data_pin] starts at $start_cell"
        continue
      }
      if {[string first $bus $start_cell] != 0} {
        lappend merged $start_cell
      }
      foreach point [lrange [get_property $path points] 1 end-1] {
        set cell [get_cells -of_objects [get_property $point pin]]
        if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          lappend problems "[get_full_name $data_pin] passes [get_full_name $cell] ([get_property $cell ref_name])"
        }
      }
      if {[get_name [get_property $path startpoint_clock]] ne $source} {
        lappend problems "[get_full_name $data_pin] starts on [get_name [get_property $path startpoint_clock]]"
        continue
      }
      set late_rise  [arrival_ps $data_pin arrival_max_rise]
      set late_fall  [arrival_ps $data_pin arrival_max_fall]
      set early_rise [arrival_ps $data_pin arrival_min_rise]
      set early_fall [arrival_ps $data_pin arrival_min_fall]
      set launch       [arrival_ps $start arrival_max_rise]
      set launch_early [arrival_ps $start arrival_min_rise]
      if {"" in [list $late_rise $late_fall $early_rise $early_fall $launch $launch_early]} {
        lappend problems "[get_full_name $data_pin] has no arrival"
        continue
      }
      set late       [expr {max($late_rise, $late_fall)}]
      set early      [expr {min($early_rise, $early_fall)}]
      set delay      [expr {max($delay, $late - $launch)}]
      set latest     [expr {max($latest, $late)}]
      set earliest   [expr {min($earliest, $launch + $early - $launch_early)}]
      set pessimistic [expr {min($pessimistic, $early)}]
    }
    if {[llength $problems] > 0} {
      puts [format "%-26s %-3s %s  FAIL" $bus $report_corner [lindex $problems 0]]
      incr failures
      continue
    }
    set spread  [expr {$latest - $earliest}]
    set verdict PASS
    if {$delay > $delay_max || $spread > $spread_max} {
      set verdict FAIL
      incr failures
    }
    puts [format "%-26s %-3s %7.1f ps %7.1f ps %10.1f ps  %s" $bus $report_corner $delay $spread \
      [expr {$latest - $pessimistic}] $verdict]
    foreach cell $merged {
      puts "    one bit launches from $cell, which synthesis merged with the Gray register"
    }
  }
}

puts "limits: data path at most $delay_max ps, spread at most $spread_max ps"
puts "database $::env(DB), parasitics $parasitics"
if {$failures == 0} {
  puts "GRAY REPORT $report_corner PASS"
} else {
  puts "GRAY REPORT $report_corner FAIL ($failures buses)"
  exit 1
}
