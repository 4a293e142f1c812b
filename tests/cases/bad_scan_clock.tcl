# ============================================================================
# bad_scan_clock.tcl : a database with scan_clk slowed ahead of core_clk's mux
# ============================================================================

# Input for the clock report's failure test in shift mode: the buffer that
# drives the scan input of core_clk's clock mux takes the kit's smallest
# buffer, which delays every core_clk sink under scan_clk, the latest sinks of
# shift mode. Pins and nets stay as they were, so the SPEF of the original
# database still annotates every net.
source $::env(FLOW_DIR)/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(DB)

# The mux's scan gate, found by name; the database escapes the brackets of
# instance names, and this one has none
set gate ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_core_clk_mux.clk_scan_*} [$inst getName]]} {
    set gate $inst
  }
}
if {$gate eq ""} {
  error "bad_scan_clock: no scan gate of u_core_clk_mux"
}
set driver ""
foreach iterm [[[$gate findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
  error "bad_scan_clock: the scan input of u_core_clk_mux is not driven by a buffer"
}
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
if {$weak eq "NULL"} {
  error "bad_scan_clock: HB1xp67_ASAP7_75t_L not found"
}
puts "bad_scan_clock: [$driver getName] ([[$driver getMaster] getName]) becomes HB1xp67_ASAP7_75t_L"
$driver swapMaster $weak
write_db $::env(BAD_DB)
