// ============================================================================
// sg13g2_slgcp_1.sv  Clock gate model for scan shift simulation
// ============================================================================

// The cell models made from the kit's Liberty leave this cell out, because
// its enable latch is given only as a state table.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);

  logic enable_latched;

  // Enable latch, open while CLK is low
  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
