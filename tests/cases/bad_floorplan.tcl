# ============================================================================
# bad_floorplan.tcl : a placed database with one macro turned the wrong way
# ============================================================================

# Input for the floorplan check's failure test: the low capture macro of lane 0 loses its
# mirror, so its pins face the west strip instead of the pin channel.
source $::env(FLOW_DIR)/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(DB)

set macro [[ord::get_db_block] findInst {g_lane\[0\].u_cap_lo.u_ram}]
if {$macro eq "NULL"} {
  error "bad_floorplan: lane 0 low macro not found"
}
$macro setPlacementStatus PLACED
$macro setOrient R0
write_db $::env(BAD_DB)
