# ============================================================================
# recheck.tcl : ECO 1 second pass, repair only where it is needed
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# The second pass times the first pass's routed and extracted layout. Where
# setup, hold and slew are met it writes the layout as it stands, fillers and
# wires included, as the release's ECO stage does; else it exits with status 4
# and the repair runs. In run turn-2 the repair session stopped with signal 11
# on a layout that met every limit (setup at SS +10.9 ps, hold at FF +5.0 ps,
# no slew over), and its cause was not traced.
set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_stage_corners $build_dir/$eco_in.odb $timing_corners
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/$eco_in.spef
}
set ::clock_tree_built 1
read_constraints

set report_file $report_dir/$eco_out.txt
file delete $report_file $report_dir/${eco_out}_changes.txt $report_dir/${eco_out}_rerouted.txt
report_corner_slack $report_file "routed"

proc worst_slack {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

set slew_violations [sta::max_slew_violation_count]
set out [open $report_file a]
puts $out "slew           $slew_violations pins over their limit on the routed wires"
if {[worst_slack SS max] >= 0 && [worst_slack FF min] >= 0 && [worst_slack SS min] >= 0
    && $slew_violations == 0} {
  puts $out "no repair: timing and slew met on the routed wires"
  puts $out "changed cells  0: 0 added, 0 resized"
  close $out
  close [open $report_dir/${eco_out}_rerouted.txt w]
  close [open $report_dir/${eco_out}_changes.txt w]
  write_stage ${eco_out}_pre
  exit 0
}
puts $out "repair: a limit is missed on the routed wires"
close $out
exit 4
