// ============================================================================
// rxeq_engines_tb.sv : top-level bench at other engine counts
// ============================================================================
module rxeq_engines_tb #(
  parameter int NUM_ENGINES = 5
);

  `include "rxeq_bench.svh"

  rxeq_top #(
    .NUM_ENGINES(NUM_ENGINES)
  ) dut (
    `include "rxeq_dut_ports.svh"
  );

endmodule
