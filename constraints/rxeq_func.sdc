# ============================================================================
# rxeq_func.sdc : functional mode constraints
# ============================================================================

# Times in ps and capacitances in fF, the units of the kit's Liberty

# Clocks
# rx_clk runs at its fastest period, 1,000 MHz plus 300 ppm
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk$lane -period 999.7 [get_ports rx_clk$lane]
}

# Uncertainty
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks rx_clk*]
set_clock_uncertainty -hold  8  [get_clocks rx_clk*]
set_clock_uncertainty -setup 20 [get_clocks reg_clk]
set_clock_uncertainty -hold  8  [get_clocks reg_clk]

# Functional mode holds both scan controls at 0, which selects the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en at 0, so scan pins and clock gate test pins are idle
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads, derates and limits
source [file join [file dirname [info script]] rxeq_common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Lane inputs
foreach lane {0 1 2 3 4 5 6 7} {
  set outside [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$outside -max 420 [get_ports pipe${lane}_*]
  set_input_delay {*}$outside -min 60  [get_ports pipe${lane}_*]
}

# Core clock ports
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 440 [get_ports trn_*]
set_input_delay  {*}$outside -min 0   [get_ports trn_*]
set_input_delay  {*}$outside -max 400 [get_ports creq_ready]
set_input_delay  {*}$outside -min 0   [get_ports creq_ready]
set_output_delay {*}$outside -max 400 [get_ports {creq_valid creq_data*}]
set_output_delay {*}$outside -min 0   [get_ports {creq_valid creq_data*}]
set_output_delay {*}$outside -max 360 [get_ports os_*]
set_output_delay {*}$outside -min 0   [get_ports os_*]

# Register port
set outside [at_mean_arrival reg_clk]
set_input_delay  {*}$outside -max 4000 [get_ports rp_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0    [get_ports rp_* -filter "direction == input"]
set_output_delay {*}$outside -max 4000 [get_ports rp_* -filter "direction == output"]
set_output_delay {*}$outside -min 0    [get_ports rp_* -filter "direction == output"]

# Scan chain ends, each on its chain's clock
# Chains 0 to 7 carry lanes 0 to 7, chain 8 the register port and chains 9 to 15 the core.
# They reach only scan pins, so half a period each way leaves no path unconstrained, and a
# chain that leaves its domain shows as an unbounded crossing.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 8} {
    set clock rx_clk$chain
  } elseif {$chain == 8} {
    set clock reg_clk
  } else {
    set clock core_clk
  }
  set half    [expr {[get_property [get_clocks $clock] period] / 2}]
  set outside [at_mean_arrival $clock]
  set_input_delay  {*}$outside -max $half [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$outside -min 0     [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $half [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0     [get_ports "scan_out\[$chain\]"]
}

# Reset inputs
# Each reset is asserted asynchronously. It reaches its own domain's reset synchroniser and a
# two-stage synchroniser in every partner domain, each bounded by one period of that domain.
set reset_ports [get_ports {core_rst_n reg_rst_n rx_rst_n*}]
set core_reset_cells [registers_only [get_cells {u_core_rst_sync.* u_reg_rst_in_core.stage1* g_lane*.u_lane_rst_in_core.stage1*}]]
set reg_reset_cells  [registers_only [get_cells {u_reg_rst_sync.* u_core_rst_in_reg.stage1*}]]

# Asynchronous resets into the core domain, bounded by one core period
set_max_delay 888.9 -ignore_clock_latency -from $reset_ports -to $core_reset_cells
# Reset release is timed by the synchronisers, so no hold check applies
set_false_path -hold -from $reset_ports -to $core_reset_cells

# Asynchronous resets into the register domain, bounded by one reg_clk period
set_max_delay 10000 -ignore_clock_latency -from $reset_ports -to $reg_reset_cells
# Reset release is timed by the synchronisers, so no hold check applies
set_false_path -hold -from $reset_ports -to $reg_reset_cells

foreach lane {0 1 2 3 4 5 6 7} {
  set lane_reset_cells [registers_only [get_cells "g_lane\[$lane\].u_rx_rst_sync.* g_lane\[$lane\].u_core_rst_in_lane.stage1*"]]
  # Asynchronous resets into a lane, bounded by one rx_clk period
  set_max_delay 999.7 -ignore_clock_latency -from $reset_ports -to $lane_reset_cells
  # Reset release is timed by the synchronisers, so no hold check applies
  set_false_path -hold -from $reset_ports -to $lane_reset_cells
}

# Clock domain crossings
# Toggles, levels and held fields between asynchronous clocks are bounded by one period of the
# destination clock; their hold checks have no meaning between asynchronous clocks.
foreach lane {0 1 2 3 4 5 6 7} {
  # Lane to core: write pointer, done and TS1 toggles, TS1 fields, lane_alive, buffer entries
  set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # Asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]

  # Core to lane: read pointer, capture start, slot, TS1 acknowledge and core_alive
  set_max_delay 999.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  # Asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# Register request toggle with held address and data, bounded by one core period
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Register acknowledge toggle with held read data, bounded by one reg_clk period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Gray pointers
# The first stages of the elastic buffers' pointer synchronisers: 8 lanes, 2 pointers, 5 bits.
# The count fails loudly if synthesis renamed the registers or the buffer changed.
set gray_first_stages [registers_only [get_cells -hierarchical {g_lane*.u_ebuf.u_wr_gray_sync.stage1* g_lane*.u_ebuf.u_rd_gray_sync.stage1*}]]
if {[llength $gray_first_stages] != 80} {
  error "rxeq_func.sdc: found [llength $gray_first_stages] Gray pointer first stages, expected 80; synthesis must keep register names"
}
# The specification bounds every Gray pointer bus to 700 ps of data path
set_max_delay 700 -ignore_clock_latency -from [get_clocks {core_clk rx_clk*}] -to $gray_first_stages
