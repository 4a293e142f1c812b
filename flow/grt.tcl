# ============================================================================
# grt.tcl : global routing and repair on its wires
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_stage_corners $build_dir/cts.odb $timing_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Wires before the constraints
# The port budgets count from the register nearest the mean clock arrival,
# chosen when the SDC is read; chosen on a tree without wires, it hid a hold
# miss of 13.6 ps at a scan input in run final-3. The placement estimate
# stands in for wires until the global route exists.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set report_file $report_dir/grt.txt
file delete $report_file

# Global route
# The kit's usual quarter of each layer is held back for the detailed router.
# Without -allow_congestion an overflow stops the stage here.
# Leaf clock nets and the deskew unit's long output nets went to M2 and M3 with
# detours through the deskew area (46 ohm/um there against 12 to 19 on M5 to
# M7): a leaf wire took 100 ps and hold missed by 88 ps at FF. Resistance-aware
# routing with the worst tenth of nets routed first took setup at SS from
# -96.9 to -18.1 ps and hold at FF from -88.1 to -9.4 ps on the same tree.
# Both settings hold for every call below, so each call repeats them.
set route_args {-resistance_aware -critical_nets_percentage 10 -congestion_iterations 30}
set start [clock seconds]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -guide_file $build_dir/route.guide -congestion_report_file $report_dir/route_congestion.rpt \
  -verbose {*}$route_args
estimate_parasitics -global_routing
report_corner_slack $report_file "global route"
set out [open $report_file a]
puts $out "global route   [expr {[clock seconds] - $start}] s, no overflow"
close $out

# Repair at global route
# Slew and capacitance first, with scan_en and test_mode free as in the tree
# stage: the tree stage's repair left output ports over the 200 ps transition
# limit. Then setup and hold; only a miss is repaired, and the changed cells
# are rerouted incrementally with the same router settings.
set setup_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set hold_ff  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
global_route -start_incremental {*}$route_args
# The resizer's reroute of a net into a capture macro's data pin stopped the
# router with GRT-0183 (heap underflow in 3D maze routing), in and outside
# an incremental route: on cap_wdata[94] with the tree of run final-5, on
# cap_wdata[40] with the three-root tree. Every net into a capture macro's
# wdata_in pin is left as routed here; the ECO clears the marks and repairs
# those nets on the routed wires.
set macro_data_pins 0
set macro_data_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match wdata_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    incr macro_data_pins
    dict set macro_data_nets [$net getName] $net
  }
}
dict for {name net} $macro_data_nets {
  $net setDoNotTouch 1
}
set out [open $report_file a]
puts $out "left as routed [dict size $macro_data_nets] nets into $macro_data_pins capture macro data pins"
close $out
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
if {$setup_ss < 0} {
  repair_timing -setup -skip_pin_swap
}
set before [count_instances *]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[count_instances *] - $before}]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_eco.rpt {*}$route_args
estimate_parasitics -global_routing
report_corner_slack $report_file "repaired"
set out [open $report_file a]
puts $out "hold buffers   $hold_buffers at global route"
close $out
report_checks -path_delay max -group_path_count 3 -format end -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -format end -digits 1 >> $report_file

# Detailed route only from a global route that nearly meets timing; a miss
# here costs an hour of detailed routing for a layout that cannot be used
set setup_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set hold_ff  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
if {$setup_ss < $route_setup_floor || $hold_ff < $route_hold_floor} {
  error [format "grt: at global route setup at SS is %.1f ps and hold at FF %.1f ps, below %s and %s ps" \
    $setup_ss $hold_ff $route_setup_floor $route_hold_floor]
}

write_stage grt
