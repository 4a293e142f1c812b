# ============================================================================
# bad_scan_clock.tcl : a database with scan_clk slowed ahead of core_clk's mux
# ============================================================================

# Input for the clock report's failure test in shift mode: every buffer on the
# way from the scan_clk port to the scan input of core_clk's clock mux takes
# the kit's smallest buffer, which delays every core_clk sink under scan_clk,
# the latest sinks of shift mode. With the scan_clk trunk, the last of those
# buffers drives two gate inputs beside it, and slowing it alone moved
# scan_clk's insertion by 5.8 ps at SS, under the test's 10 ps margin (run
# make-signoff-12); the trunk's repeaters drive its long wires. Pins and nets
# stay as they were, so the SPEF of the original database still annotates
# every net.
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
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
if {$weak eq "NULL"} {
  error "bad_scan_clock: HB1xp67_ASAP7_75t_L not found"
}

# The buffers from the scan gate's input back to the port
set buffers {}
set net [[$gate findITerm A] getNet]
while {[llength [$net getBTerms]] == 0} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "bad_scan_clock: [$net getName] on the way to u_core_clk_mux is not driven by a buffer"
  }
  lappend buffers $driver
  set net [[$driver findITerm A] getNet]
}
if {[llength $buffers] == 0} {
  error "bad_scan_clock: the scan input of u_core_clk_mux is not driven by a buffer"
}
foreach driver $buffers {
  puts "bad_scan_clock: [$driver getName] ([[$driver getMaster] getName]) becomes HB1xp67_ASAP7_75t_L"
  $driver swapMaster $weak
}
write_db $::env(BAD_DB)
