# ============================================================================
# picture.tcl : instance outlines of a database for the layout picture
# ============================================================================

# Writes one line an instance: name, master, x0 y0 x1 y1 in um; the die first.
source $::env(FLOW_DIR)/common.tcl

read_kit_lefs
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out [format "die - %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
