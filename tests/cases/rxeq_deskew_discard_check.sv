// ============================================================================
// rxeq_deskew_discard_check.sv : discard and partial never set together
// ============================================================================

// Property of the deskew proof, bound into rxeq_deskew. abandon is read only
// under partial, so its ~discard term matters only if both flags can be 1.
module rxeq_deskew_discard_check
  import rxeq_pkg::*;
(
  input logic [NUM_LANES-1:0] discard,
  input logic [NUM_LANES-1:0] partial
);

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    always_comb begin
      a_exclusive: assert (!(discard[lane] && partial[lane]));
    end
  end

endmodule

bind rxeq_deskew rxeq_deskew_discard_check u_discard_check (
  .discard (discard),
  .partial (partial)
);
