# ============================================================================
# rxeq_shift.sdc : scan shift mode constraints
# ============================================================================

# Times in ps and capacitances in fF, the units of the kit's Liberty

# Clocks
# Every clock root selects scan_clk, so it is the only clock of this mode
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold  8 [get_clocks scan_clk]

# Shift mode holds test_mode at 1, which puts scan_clk on all ten clock roots
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en at 1, which selects the scan inputs and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Drivers, loads, derates and limits
source [file join [file dirname [info script]] rxeq_common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Tester budget
# The tester drives and strobes every data port on scan_clk with 4 ns each way, 40% of the
# period, which leaves 6 ns for the chain's first and last cells and the wire to the pins.
set outside [at_mean_arrival scan_clk]
set data_inputs  [get_ports {pipe* trn_* creq_ready rp_* scan_in*} -filter "direction == input"]
set data_outputs [get_ports {os_* creq_valid creq_data* rp_* scan_out*} -filter "direction == output"]
set_input_delay  {*}$outside -max 4000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs

# Reset inputs
# Each reset is asserted asynchronously. Its synchronisers run on scan_clk in this mode.
set reset_ports [get_ports {core_rst_n reg_rst_n rx_rst_n*}]
set reset_cells [registers_only [get_cells {*rst_sync.* *_rst_in_*.stage1*}]]

# Asynchronous resets, bounded by one scan_clk period
set_max_delay 10000 -ignore_clock_latency -from $reset_ports -to $reset_cells
# Reset release is timed by the synchronisers, so no hold check applies
set_false_path -hold -from $reset_ports -to $reset_cells
