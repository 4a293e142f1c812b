# ============================================================================
# prove_deskew_discard.tcl : induction proof of the deskew's discard flag
# ============================================================================

# Run by tests/prove_deskew_discard.sh with yosys -c. PROOF_SRC holds copies
# of the package, the deskew, its select and the clock gate wrapper;
# PROOF_CASES holds the model and the property; PROOF_LANES is NUM_LANES read
# from the copied package; PROOF_SAT_TIMEOUT is the limit of one solve in s.
yosys -import

set src    $::env(PROOF_SRC)
set cases  $::env(PROOF_CASES)
set lanes  $::env(PROOF_LANES)

# Number of objects in a selection; select -count gives "N objects."
proc count {selection} {
  set text [tee -q -s result.string select -count $selection]
  if {![regexp {^([0-9]+) objects\.} $text -> number]} {
    error "select -count $selection gave '$text'"
  }
  return $number
}

# The wrapper gives the gate's ports only; its kit cell is not read
read_verilog -sv -lib $src/rxeq_icg.sv
read_slang $src/rxeq_pkg.sv $src/rxeq_deskew_select.sv $src/rxeq_deskew.sv \
  $cases/rxeq_deskew_discard_check.sv --top rxeq_deskew
hierarchy -check -top rxeq_deskew
yosys proc
flatten

# Every flop is on clk or on a gate's output, and a gate clocks flops only
select -set gates t:rxeq_icg
select -set gated @gates %co:+\[gclk\] %co:+\[CLK\] t:\$dff %i
select -set on_clk w:clk %co:+\[CLK\] t:\$dff %i
select -assert-min 1 @gates
select -assert-min 1 @gated
select -assert-none t:\$dff @gated %d @on_clk %d
select -assert-none @gates %co:+\[gclk\] w:* %i %co c:* %i @gated %d
puts "PROOF gates [count @gates]"
puts "PROOF gated_flops [count @gated]"
puts "PROOF clk_flops [count @on_clk]"

# Gates and their flops become enable flops; nothing else may be left on a gate
techmap -map $cases/rxeq_icg_enable.v @gates @gated
opt_clean
select -assert-none t:rxeq_icg
select -assert-none t:\$dff @on_clk %d

# One assertion a lane, bound by name to the deskew's discard and partial
chformal -lower
select -assert-count $lanes t:\$assert
puts "PROOF asserts [count t:\$assert]"

# Base case: a reset cycle from any state, then the property at step 2.
# Induction: the property at any one step, with rst free, holds at the next.
# -maxsteps 1 keeps it to a 1-step induction; -verify stops with an error when
# either half fails or a solve times out.
sat -tempinduct -prove-asserts -seq 1 -set-at 1 rst 1 -maxsteps 1 \
  -timeout $::env(PROOF_SAT_TIMEOUT) -verify
