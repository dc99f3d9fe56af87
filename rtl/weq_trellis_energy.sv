// ============================================================================
// weq_trellis_energy.sv  Residual energy of one trellis state
// ============================================================================

module weq_trellis_energy (
  input  logic               clk,
  input  logic               cycle_next,
  input  logic signed [12:0] residual [4],
  input  logic [3:0]         shift,
  output logic [20:0]        energy
);

  // Each square is formed from the magnitude bits m of r, with m = ~r for a
  // negative r and r^2 = m^2 + 2m + 1, and each cross product of m is taken
  // once at double weight. The squares of each antenna are summed in cycle
  // 3 and the two antennas' sums in cycle 1, with the shift and clamp.

  logic [25:0] antenna_sum [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      antenna_sum[a] = '0;
      for (int r = 2 * a; r < 2 * a + 2; r++) begin
        logic [11:0] magnitude;
        logic        negative;
        negative  = residual[r][12];
        magnitude = negative ? ~residual[r][11:0] : residual[r][11:0];
        for (int i = 0; i < 12; i++) begin
          antenna_sum[a] = antenna_sum[a] + (26'(magnitude[i]) << (2 * i));
          for (int j = 0; j < 12; j++) begin
            if (j > i) begin
              antenna_sum[a] = antenna_sum[a] + (26'(magnitude[i] & magnitude[j]) << (i + j + 1));
            end
          end
          antenna_sum[a] = antenna_sum[a] + (26'(magnitude[i] & negative) << (i + 1));
        end
        antenna_sum[a] = antenna_sum[a] + 26'(negative);
      end
    end
  end

  // square sums of cycle 3, read in cycle 1
  logic [25:0] square_sum [2];

  always_ff @(posedge clk) begin
    square_sum[0] <= antenna_sum[0];
    square_sum[1] <= antenna_sum[1];
  end

  // Each state keeps its own copy of ZN and of the cycle flag, so that their
  // fanout stays inside the state. The keep attribute stops synthesis from
  // merging the four copies. ZN is constant for a burst.
  logic [3:0] state_shift;
  logic       state_1;

  (* keep *) always_ff @(posedge clk) begin
    state_shift <= shift;
    state_1     <= cycle_next;
  end

  // E, summed, shifted and clamped in cycle 1 and read in cycle 2
  logic [26:0] total;
  logic [26:0] shifted;

  assign total   = 27'(square_sum[0]) + 27'(square_sum[1]);
  assign shifted = total >> state_shift;

  always_ff @(posedge clk) begin
    if (state_1) begin
      energy <= (shifted[26:21] != 6'd0) ? 21'h1FFFFF : shifted[20:0];
    end
  end

endmodule
