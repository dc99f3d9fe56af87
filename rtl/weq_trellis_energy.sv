// ============================================================================
// weq_trellis_energy.sv  Residual energy of one trellis state
// ============================================================================

module weq_trellis_energy (
  input  logic               clk,
  input  logic signed [11:0] residual [4],
  input  logic [15:0]        offset,
  input  logic [3:0]         shift,
  output logic [17:0]        energy
);

  // Each square is formed from the magnitude bits m of z, with m = ~z for a
  // negative z and z^2 = m^2 + 2m + 1, and each cross product of m is taken
  // once at double weight. The offset is G << ZN for GMSK and 8PSK, which
  // adds G to the energy after its shift.

  logic [24:0] sum;

  always_comb begin
    sum = 25'(offset);
    for (int r = 0; r < 4; r++) begin
      logic [10:0] magnitude;
      logic        negative;
      negative  = residual[r][11];
      magnitude = negative ? ~residual[r][10:0] : residual[r][10:0];
      for (int i = 0; i < 11; i++) begin
        sum = sum + (25'(magnitude[i]) << (2 * i));
        for (int j = 0; j < 11; j++) begin
          if (j > i) begin
            sum = sum + (25'(magnitude[i] & magnitude[j]) << (i + j + 1));
          end
        end
        sum = sum + (25'(magnitude[i] & negative) << (i + 1));
      end
      sum = sum + 25'(negative);
    end
  end

  // Each state keeps its own copy of ZN, so that the shift's fanout stays
  // inside the state. The keep attribute stops synthesis from merging the
  // four copies. ZN is constant for a burst and settles during setup, as the
  // offset does one register after it.
  logic [3:0] state_shift;

  (* keep *) always_ff @(posedge clk) begin
    state_shift <= shift;
  end

  // Z, shifted and clamped
  logic [24:0] shifted;

  assign shifted = sum >> state_shift;

  // loaded every cycle and read only in cycle 3, after the residuals of cycle 2
  always_ff @(posedge clk) begin
    energy <= (shifted[24:18] != 7'd0) ? 18'h3FFFF : shifted[17:0];
  end

endmodule
