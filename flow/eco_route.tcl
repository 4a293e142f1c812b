# ============================================================================
# eco_route.tcl : detailed route of an ECO pass, fillers, reports
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/fill.tcl

# The ECO pass (eco.tcl) writes its repaired and globally routed database as
# ECO_OUT_pre, with the nets whose wires it removed. This session routes them.
# When the router stops with DRT-1231 (a pin without an access point in the
# router's window), the nets of the pins that it names are written to the
# open list and the session fails; the Makefile then runs it again from the
# same database with those nets' wires removed as well. An attempt in the
# session that stopped is not used: in run final-8's first ECO the router
# went on in the same session after two such stops and left 612 violations
# (shorts of unchanged nets) that 27 further passes did not reduce, while the
# attempt after the last stop, with the three named nets opened, ran through.
set eco_out $::env(ECO_OUT)
read_stage $build_dir/${eco_out}_pre.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block       [ord::get_db_block]
set report_file $report_dir/$eco_out.txt
set change_file $report_dir/${eco_out}_changes.txt
set open_file   $report_dir/${eco_out}_open.txt

# Last pass of the router, as in the route stage; it stops earlier when no
# violation is left
set eco_route_passes 30

proc report_line {text} {
  global report_file
  set out [open $report_file a]
  puts $out $text
  close $out
}

# Net names, one a line as the database spells them
proc read_names {file} {
  set names {}
  if {![file exists $file]} {
    return $names
  }
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $in
  return $names
}

# Net of an instance pin or a port, as the detailed router names it
proc pin_net {name} {
  set block [ord::get_db_block]
  if {[regexp {^PIN/(.+)$} $name -> port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      return NULL
    }
    return [$bterm getNet]
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set rerouted {}
foreach name [read_names $report_dir/${eco_out}_rerouted.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: rerouted net $name is not in the database"
  }
  dict set rerouted $name $net
}
if {[dict size $rerouted] == 0} {
  set in [open $report_file]
  set report [read $in]
  close $in
  if {![regexp -line {^no repair} $report]} {
    error "eco_route: no rerouted nets, and the ECO pass did not report 'no repair'"
  }
  write_stage $eco_out
  exit
}

# Nets opened after earlier sessions' DRT-1231 stops
set opened {}
foreach name [read_names $open_file] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name of the open list is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set rerouted $name $net
  lappend opened $name
}
set attempt [expr {[llength [read_names $report_dir/${eco_out}_attempts.txt]] + 1}]

# Wires of the nets that stay
# The detailed router also rips up and reroutes nets that were not changed,
# clock leaves among them, where the routed database holds violations. A
# wire's length and number of entries show which nets it changed.
set kept {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} {
    continue
  }
  dict set kept [$net getName] [list $net [$wire count] [$wire length]]
}

# Detailed route
# As many passes as the route stage allows: the route stage converges on the
# new deskew select (runs route-7 and r3), so the router stops as soon as the
# new nets are clean.
set_thread_count $route_threads
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -verbose 1 -droute_end_iter $eco_route_passes
} result]
set messages [utl::teeStringEnd]
set out [open $report_dir/${eco_out}_attempts.txt a]
puts $out "attempt $attempt: [expr {$failed ? $result : {routed}}], [llength $opened] nets opened before it"
close $out
if {$failed} {
  if {$result ne "DRT-1231"} {
    error "eco_route: detailed route attempt $attempt stopped with $result"
  }
  set named 0
  set out [open $open_file a]
  foreach {match pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $messages] {
    set net [pin_net $pin]
    if {$net eq "NULL"} {
      close $out
      error "eco_route: DRT-1231 names $pin, which has no net"
    }
    puts $out [$net getName]
    report_line "route attempt $attempt stopped with DRT-1231 at $pin; net [$net getName] to be opened"
    incr named
  }
  close $out
  if {$named == 0} {
    error "eco_route: DRT-1231 without a pin name in the router's messages"
  }
  # The Makefile reads this line to start the session again
  puts "ECO_ROUTE_RESTART DRT-1231"
  exit 3
}
set_thread_count $threads
set violations [drt::detailed_route_num_drvs]

# A net with one terminal left needs no wire; run final-3's first ECO stopped
# on 51 nets without wires before this count left them out
set unrouted {}
set single   0
dict for {name net} $rerouted {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr single
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
report_line "single pins    $single rerouted nets with one terminal"
if {[llength $unrouted] > 0} {
  error "eco_route: [llength $unrouted] of the rerouted nets have no wire after detailed route: [lrange $unrouted 0 4]"
}

set touched       0
set touched_clock 0
set out [open $change_file a]
dict for {name entry} $kept {
  lassign $entry net count length
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire count] != $count || [$wire length] != $length} {
    incr touched
    if {[$net getSigType] eq "CLOCK"} {
      incr touched_clock
      puts $out "rewired  $name clock net"
    }
  }
}
close $out

# Changed cells, as the ECO pass listed them
set changed {}
set in [open $change_file]
while {[gets $in line] >= 0} {
  if {[regexp {^(added|resized)\s+(\S+)\s} $line -> kind name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_route: changed cell $name is not in the database"
    }
    lappend changed $inst
  }
}
close $in

# Filler cells, then the supply pins of new cells and fillers
place_fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco_route: supply pin [$iterm getName] of a changed cell is not connected"
    }
  }
}
check_placement -verbose

report_line "nets rerouted  [dict size $rerouted], [llength $opened] of them opened after router stops"
report_line "detailed route $attempt attempts, $violations violations left by the router"
report_line "nets rewired   $touched unchanged nets whose wires the router changed, $touched_clock of them clock nets"

# The final stage extracts and reports the repaired layout
write_stage $eco_out
