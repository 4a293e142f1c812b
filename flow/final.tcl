# ============================================================================
# final.tcl : final database and DEF, then extracted timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_stage_corners $build_dir/eco2.odb $timing_corners

set report_file $report_dir/final.txt
set spef_file   $build_dir/final.spef
file delete $report_file $spef_file

# The database and the DEF are written first: extract_parasitics drops the
# detailed router's patches from the database it works on.
write_def $build_dir/final.def
write_stage final

# Timing on wires extracted with the kit's pattern rules, which hold one RC corner
# The extraction does not annotate the timing graph by itself: without the SPEF
# read back, run final-1 reported setup at SS of +68.7 ps where sign-off read
# -141.6 ps on the same layout. The SPEF is read for each corner, as in the ECO
# stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $timing_corners {
  read_spef -corner $corner $spef_file
}

# Constraints after the parasitics, as sign-off reads them: the port budgets
# count from the register nearest the mean clock arrival, chosen when the SDC
# is read (run final-3 read them before and saw hold at FF 13.6 ps too good on
# scan_in[13])
set ::clock_tree_built 1
read_constraints
report_corner_slack $report_file "extracted"
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
