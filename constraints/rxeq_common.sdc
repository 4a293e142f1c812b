# ============================================================================
# rxeq_common.sdc : drivers, loads, derates and limits of both modes
# ============================================================================

# Times in ps and capacitances in fF, the units of the kit's Liberty

# Electrical limits
# The macro tables end at 227 ps and the cell tables at 320 ps; 200 ps stays inside both
set_max_transition 200 [current_design]
set_max_fanout     32  [current_design]

# Drivers
# A drive-4 buffer stands for the neighbouring block's output, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Loads
# About 40 um of wire and one input of the receiving block
set_load 10 [all_outputs]

# Register query
# Synthesis names a flop's output inverter after the flop, so name patterns meet both; the
# exceptions below must end on the registers alone.
proc registers_only {cells} {
  set register_names {}
  foreach register [all_registers -cells] {
    dict set register_names [get_full_name $register] 1
  }
  set found {}
  foreach cell $cells {
    if {[dict exists $register_names [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take 10% at every corner
foreach macro {fakeregfile_128x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
