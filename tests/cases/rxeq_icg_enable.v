// ============================================================================
// rxeq_icg_enable.v : clock gates as enable flops, for the deskew proof
// ============================================================================

// Techmap input of the deskew proof. yosys sat steps every flop at every time
// step and reads no clock, so a flop on a gated clock has to carry its gate's
// enable. The kit's gate passes a rising clk edge when ENA or SE was high in
// the low phase before it; the model samples that enable at the edge.

// The gate: its output carries the enable of the flops that it clocks
(* techmap_celltype = "rxeq_icg" *)
module rxeq_icg_enable (
  input  clk,
  input  en,
  input  scan_en,
  output gclk
);

  assign gclk = en | scan_en;

endmodule

// A flop on a gate's output: a flop of the proof's clock that loads when
// CLK, now the enable, is high. A falling-edge flop is left unmapped, and the
// proof script fails on it.
(* techmap_celltype = "$dff" *)
module rxeq_icg_enable_flop #(
  parameter WIDTH        = 1,
  parameter CLK_POLARITY = 1
) (
  input              CLK,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (CLK ? D : Q),
    .Q (Q)
  );

endmodule
