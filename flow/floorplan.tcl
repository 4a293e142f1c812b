# ============================================================================
# floorplan.tcl : core outline, capture macro array, taps and pins
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_kit_lefs
read_kit_libs SS
read_verilog $build_dir/synth.v
link_design $top_module

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc um {dbu_value} {
  global dbu
  return [expr {double($dbu_value) / $dbu}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Synthesis buffers
# ABC buffers fanouts for a netlist without placement. The placement stage
# buffers again for placed loads, so these are taken out before the area count.
remove_buffers

# Area of cells and macros
# Flops are counted at the size of their scan twin, which the scan stage puts in
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core outline, fixed at RTL freeze, west edge the long one
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set site_width  [um [$site_object getWidth]]
set row_height  [um [$site_object getHeight]]
set die_width   [lindex $die_size 0]
set die_height  [lindex $die_size 1]
set core_width  [snap [expr {$die_width - 2 * $core_margin}] $site_width]
set core_height [snap [expr {$die_height - 2 * $core_margin}] [expr {8 * $row_height}]]
set floorplan_utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $floorplan_utilisation}]]
if {$core_height / $core_width > $aspect_max || $core_height < $core_width} {
  error "floorplan: height to width [expr {$core_height / $core_width}] is outside 1 to $aspect_max"
}
# The outline is the locked one, so a design that has grown since the outline was
# fixed can fill more than the specification's 53%. The floorplan then goes on in the
# locked outline, and the miss stands in the report, where the sign-off part
# check-utilisation fails on it.
set utilisation_state met
if {$floorplan_utilisation > $utilisation} {
  set utilisation_state MISSED
  puts [format "floorplan: MISSED: cells and macros fill %.1f%% of the core, above %.0f%%" \
    [expr {100 * $floorplan_utilisation}] [expr {100 * $utilisation}]]
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_margin + $core_width}]
set core_y1     [expr {$core_margin + $core_height}]
set slice       [expr {$core_height / $lanes}]

# Capture macro array
# Row r holds lanes 2r and 2r+1. Each lane is low macro (mirrored, pins east),
# pin channel, high macro (pins west); the two lanes of a row abut back to back.
set cap_master  [$db findMaster fakeregfile_128x64]
set cap_width   [um [$cap_master getWidth]]
set cap_height  [um [$cap_master getHeight]]
set lane_width  [expr {2 * $cap_width + $lane_channel}]
set array_x0    [expr {$core_x0 + $west_strip}]
set array_x1    [expr {$array_x0 + 2 * $lane_width}]
set row_pitch   [expr {2 * $slice}]
if {$row_pitch < $cap_height + 2 * [lindex $macro_halo 1]} {
  error "floorplan: a macro row of [format %.2f $row_pitch] um cannot hold a $cap_height um macro"
}

# Macro y on the M4 track pitch keeps every macro pin on a track, mirrored or not
set m4_pitch [um [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]]
set placed_caps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  # The netlist escapes the generate brackets
  if {![regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_cap_(lo|hi)\.u_ram$} $name -> lane half]} {
    error "floorplan: capture macro $name is not named by lane"
  }
  set row  [expr {$lane / 2}]
  set low  [snap $array_x0 $site_width]
  set high [snap [expr {$low + $cap_width + $lane_channel}] $site_width]
  # The odd lane's low macro abuts the even lane's high macro exactly, off the site grid
  if {$lane % 2 == 1} {
    set low  [expr {$high + $cap_width}]
    set high [snap [expr {$low + $cap_width + $lane_channel}] $site_width]
  }
  set x      $low
  set orient MY
  if {$half eq "hi"} {
    set x      $high
    set orient R0
  }
  set y [snap [expr {$core_y0 + $row * $row_pitch + ($row_pitch - $cap_height) / 2}] $m4_pitch]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  incr placed_caps
}
if {$placed_caps != 2 * $lanes} {
  error "floorplan: found $placed_caps capture macros, expected [expr {2 * $lanes}]"
}

# Settings and result macros stacked at the north-east corner, pins west toward the logic
set sp_master [$db findMaster fakeram7_256x32]
set sp_width  [um [$sp_master getWidth]]
set sp_height [um [$sp_master getHeight]]
set sp_x      [expr {floor(($core_x1 - $sp_width) / $site_width) * $site_width}]
set sp_top    $core_y1
# The two macros stand apart by both halos: abutted, the detailed router left one
# M4 spacing marker where a pin wire of the upper macro passed the lower macro's
# corner (runs route-7 and r3, after 30 passes)
set sp_gap    [expr {2 * [lindex $macro_halo 1]}]
foreach name {u_settings_ram.u_ram u_result_ram.u_ram} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fakeram7_256x32"} {
    error "floorplan: single-port macro $name not found"
  }
  set y [expr {floor(($sp_top - $sp_height) / $m4_pitch) * $m4_pitch}]
  place_macro -macro_name $name -location [list $sp_x $y] -orientation R0 -exact
  set sp_top [expr {$y - $sp_gap}]
}
set sp_bottom [expr {$sp_top + $sp_gap}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows, taps and end caps
# The halo cuts rows 2 um from each macro side, so an 11 um channel keeps 7 um of rows
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Soft blockages over the gaps between macro rows, where no macro pin faces
for {set row 0} {$row <= $lanes / 2} {incr row} {
  set y0 [expr {$core_y0 + $row * $row_pitch - ($row_pitch - $cap_height) / 2}]
  set y1 [expr {$y0 + $row_pitch - $cap_height}]
  set y0 [expr {max($y0, $core_y0)}]
  set y1 [expr {min($y1, $core_y1)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($array_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($array_x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Pins
# place_pin moves each pin inward onto its track and reports it every time
suppress_message PPL 70

proc track {value layer axis} {
  global block
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "y"} {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step   [lindex [$grid getGridPatternY 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step   [lindex [$grid getGridPatternX 0] 2]
  }
  return [um [expr {$origin + round(($value * $::dbu - $origin) / double($step)) * $step}]]
}

proc pin_size {layer along_x} {
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  if {$along_x} {
    return [list 0.192 $width]
  }
  return [list $width 0.192]
}

# Pins spread evenly over a span of a vertical edge, layers taken in turn
proc place_edge_pins {names x y0 y1 layers} {
  set count [llength $names]
  set step  [expr {($y1 - $y0) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set y     [track [expr {$y0 + ($index + 0.5) * $step}] $layer y]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [pin_size $layer 1] -force_to_die_boundary
    incr index
  }
}

# Same along a horizontal edge
proc place_edge_pins_x {names y x0 x1 layers} {
  set count [llength $names]
  set step  [expr {($x1 - $x0) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set x     [track [expr {$x0 + ($index + 0.5) * $step}] $layer x]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [pin_size $layer 0] -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West edge: each lane's pins inside its slice, the clock in the middle
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [concat rx_rst_n$lane pipe${lane}_valid pipe${lane}_sblk [bus pipe${lane}_sync 2] \
    [bus pipe${lane}_data 16] [bus pipe${lane}_adc 96]]
  set names [linsert $names [expr {[llength $names] / 2}] rx_clk$lane]
  set y0 [expr {$core_y0 + $lane * $slice}]
  place_edge_pins $names 0 $y0 [expr {$y0 + $slice}] $pin_layers_h
}

# East edge: ordered-set stream at mid height, coefficient requests below the macros
set os_names [concat os_valid os_last [bus os_lane 3] [bus os_nsym 5] [bus os_data 128]]
set creq_names [concat creq_valid creq_ready [bus creq_data 32]]
set east_top [expr {$sp_bottom - [lindex $macro_halo 1]}]
set east_names [concat $os_names $creq_names]
place_edge_pins $east_names $die_width [expr {$core_y0 + 0.1 * $core_height}] $east_top $pin_layers_h

# North edge: core_clk at the centre, the core and register inputs east of it
set centre [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer [lindex $pin_layers_v 0] \
  -location [list [track $centre [lindex $pin_layers_v 0] x] $die_height] \
  -pin_size [pin_size [lindex $pin_layers_v 0] 0] -force_to_die_boundary
set north_names [concat core_rst_n trn_cap_req [bus trn_eq_phase 2] trn_rate [bus trn_lane_en 8] \
  reg_clk reg_rst_n rp_req rp_we [bus rp_addr 16] [bus rp_wdata 32] rp_ack [bus rp_rdata 32]]
place_edge_pins_x $north_names $die_height [expr {$centre + 1.0}] $core_x1 $pin_layers_v

# South edge: scan ports, chain 0 in the west to chain 15 in the east, clock and modes central
set south_names {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == $scan_chains / 2 - 1} {
    lappend south_names scan_clk test_mode scan_en
  }
}
place_edge_pins_x $south_names 0 $core_x0 $core_x1 $pin_layers_v

# Every port must now be placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || !([[lindex [$bterm getBPins] 0] getPlacementStatus] in {PLACED FIRM LOCKED})} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports unplaced: [lrange $unplaced 0 9]"
}

# Reports
set report [open $report_dir/floorplan.txt w]
puts $report [format "core            %.3f x %.3f um" $core_width $core_height]
puts $report [format "die             %.3f x %.3f um" $die_width $die_height]
puts $report [format "cell area       %.1f um2 (flops at scan size)" $cell_area]
puts $report [format "macro area      %.1f um2" $macro_area]
puts $report [format "utilisation     %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "limit           %.3f %s" $utilisation $utilisation_state]
puts $report [format "lane slice      %.3f um" $slice]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro %-28s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
puts $report "taps            [count_instances TAPCELL*]"
close $report

write_stage floorplan
