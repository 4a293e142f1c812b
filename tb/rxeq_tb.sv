// ============================================================================
// rxeq_tb.sv : self-checking top-level testbench
// ============================================================================
module rxeq_tb;

  `include "rxeq_bench.svh"

  rxeq_top dut (
    `include "rxeq_dut_ports.svh"
  );

endmodule
