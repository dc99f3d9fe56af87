// ============================================================================
// weq_trellis_residual.sv  Residuals of one new trellis state
// ============================================================================

module weq_trellis_residual #(
  parameter int STATE = 0
) (
  input  logic               clk,
  input  logic               cycle_next,
  input  logic               cycle_1,
  input  logic               cycle_2,
  input  logic               clear,
  input  logic               restart,
  input  logic [1:0]         burst_modulation,
  input  logic [3:0]         winner,
  input  logic [5:0]         point [4],
  input  logic signed [17:0] difference [4][2],
  input  logic signed [26:0] difference_sum [4][2],
  input  logic [20:0]        energy [4],
  input  logic signed [18:0] cross_multiple [4][2][3],
  input  logic signed [16:0] combined_multiple [2][3],
  input  logic signed [24:0] sum_table [2][3],
  input  logic [7:0]         burst_gain,
  input  logic [9:0]         burst_gain_3,
  input  logic [18:0]        first_gain [6],
  output logic signed [15:0] combined [2],
  output logic               above [2][4],
  output logic signed [19:0] part [2],
  output logic [17:0]        residual_energy
);

  // point code: {I sign, I size, Q sign, Q size}, size 0, 1, 3 or 5 (v for 8PSK)

  localparam logic [1:0] PSK8 = 2'd1;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // a multiple by the size code, inverted when asked; the caller adds the
  // invert flag as a carry, which gives the negated multiple
  // multiples packs x, 3x and 5x (or v) from bit 0 up
  function automatic logic signed [19:0] pick(input logic [50:0] multiples, input logic [1:0] size,
                                              input logic invert);
    logic signed [19:0] value;
    case (size)
      2'd1:    value = 20'($signed(multiples[16:0]));
      2'd2:    value = 20'($signed(multiples[33:17]));
      2'd3:    value = 20'($signed(multiples[50:34]));
      default: value = 20'sd0;
    endcase
    return invert ? ~value : value;
  endfunction

  function automatic logic signed [27:0] pick_wide(input logic [74:0] multiples, input logic [1:0] size,
                                                   input logic invert);
    logic signed [27:0] value;
    case (size)
      2'd1:    value = 28'($signed(multiples[24:0]));
      2'd2:    value = 28'($signed(multiples[49:25]));
      2'd3:    value = 28'($signed(multiples[74:50]));
      default: value = 28'sd0;
    endcase
    return invert ? ~value : value;
  endfunction

  function automatic logic signed [22:0] pick_double(input logic [56:0] multiples, input logic [1:0] size,
                                                     input logic invert);
    logic signed [22:0] value;
    case (size)
      2'd1:    value = 23'($signed(multiples[18:0])) <<< 1;
      2'd2:    value = 23'($signed(multiples[37:19])) <<< 1;
      2'd3:    value = 23'($signed(multiples[56:38])) <<< 1;
      default: value = 23'sd0;
    endcase
    return invert ? ~value : value;
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [19:0] x);
    if (x[19:15] == 5'b00000 || x[19:15] == 5'b11111) begin
      return x[15:0];
    end
    return x[19] ? 16'h8000 : 16'h7FFF;
  endfunction

  // --------------------------------------------------------------------------
  // Burst constants and flags
  // --------------------------------------------------------------------------

  // Each new state holds its own copies, so that their fanout stays inside
  // the state. The keep attribute stops synthesis from merging them.
  logic [1:0] modulation;
  logic [7:0] gain;
  logic [9:0] gain_3;
  logic       state_1;
  logic       state_2;
  logic       state_3;
  logic       state_clear;
  logic       state_restart;

  (* keep *) always_ff @(posedge clk) begin
    modulation    <= burst_modulation;
    gain          <= burst_gain;
    gain_3        <= burst_gain_3;
    state_1       <= cycle_next;
    state_2       <= cycle_1;
    state_3       <= cycle_2;
    state_clear   <= clear;
    state_restart <= restart;
  end

  // --------------------------------------------------------------------------
  // Predecessor and point
  // --------------------------------------------------------------------------

  // The selects of cycle 1 and of cycle 2 each have their own copy of the
  // winner, so that each copy drives about half the state's operands
  logic [3:0] steer;
  logic [3:0] late_steer;
  logic [5:0] chosen;
  logic [5:0] into;

  (* keep *) always_ff @(posedge clk) begin
    if (state_clear || (state_3 && state_restart)) begin
      steer      <= 4'(1 << STATE);
      late_steer <= 4'(1 << STATE);
    end else if (state_3) begin
      steer      <= winner;
      late_steer <= winner;
    end
  end

  always_comb begin
    chosen = '0;
    for (int s = 0; s < 4; s++) begin
      if (steer[s]) begin
        chosen = chosen | point[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_clear) begin
      into <= '0;
    end else if (state_1) begin
      into <= chosen;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 1: x = o - Q[1]*A, w, threshold distances and sums of the parts
  // --------------------------------------------------------------------------

  logic signed [17:0] own [2];
  logic signed [26:0] own_sum [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      own[p]     = '0;
      own_sum[p] = '0;
      for (int s = 0; s < 4; s++) begin
        if (steer[s]) begin
          own[p]     = own[p] | difference[s][p];
          own_sum[p] = own_sum[p] | difference_sum[s][p];
        end
      end
    end
  end

  logic       negative_i;
  logic       negative_q;
  logic [1:0] size_i;
  logic [1:0] size_q;

  assign negative_i = chosen[5];
  assign size_i     = chosen[4:3];
  assign negative_q = chosen[2];
  assign size_q     = chosen[1:0];

  // xI = oI - aI*Q1I + aQ*Q1Q and xQ = oQ - aQ*Q1I - aI*Q1Q
  logic signed [19:0] term_i [2];
  logic               carry_i [2];
  logic signed [19:0] term_q [2];
  logic               carry_q [2];

  logic [50:0] taps_i;
  logic [50:0] taps_q;
  logic [74:0] sums;
  logic [74:0] differences;
  logic [56:0] cross_i;
  logic [56:0] cross_q;

  assign taps_i      = {combined_multiple[0][2], combined_multiple[0][1], combined_multiple[0][0]};
  assign taps_q      = {combined_multiple[1][2], combined_multiple[1][1], combined_multiple[1][0]};
  assign sums        = {sum_table[0][2], sum_table[0][1], sum_table[0][0]};
  assign differences = {sum_table[1][2], sum_table[1][1], sum_table[1][0]};

  assign term_i[0]  = pick(taps_i, size_i, !negative_i);
  assign carry_i[0] = !negative_i;
  assign term_i[1]  = pick(taps_q, size_q, negative_q);
  assign carry_i[1] = negative_q;
  assign term_q[0]  = pick(taps_i, size_q, !negative_q);
  assign carry_q[0] = !negative_q;
  assign term_q[1]  = pick(taps_q, size_i, !negative_i);
  assign carry_q[1] = !negative_i;

  logic signed [19:0] base_i;
  logic signed [19:0] base_q;
  logic signed [19:0] next_x [2];
  logic signed [19:0] next_distance [2][4];
  logic signed [19:0] threshold [4];

  assign base_i = 20'(own[0]) + term_i[0] + term_i[1] + 20'(carry_i[0]) + 20'(carry_i[1]);
  assign base_q = 20'(own[1]) + term_q[0] + term_q[1] + 20'(carry_q[0]) + 20'(carry_q[1]);

  // -G*m for m = -3, -1, 1, 3
  assign threshold[0] = 20'(gain_3);
  assign threshold[1] = 20'(gain);
  assign threshold[2] = -20'(gain);
  assign threshold[3] = -20'(gain_3);

  always_comb begin
    next_x[0] = base_i;
    next_x[1] = base_q;
    for (int m = 0; m < 4; m++) begin
      next_distance[0][m] = 20'(own[0]) + term_i[0] + term_i[1] + 20'(carry_i[0]) + 20'(carry_i[1]) + threshold[m];
      next_distance[1][m] = 20'(own[1]) + term_q[0] + term_q[1] + 20'(carry_q[0]) + 20'(carry_q[1]) + threshold[m];
    end
  end

  // x+ = o+ - aI*S - aQ*D and x- = o- + aI*D - aQ*S, with S = Q1I + Q1Q and
  // D = Q1I - Q1Q; for 8PSK the sums and the table are scaled by 181, and
  // the shift by 8 completes mulc
  logic signed [27:0] part_wide [2];

  assign part_wide[0] = 28'(own_sum[0]) + pick_wide(sums, size_i, !negative_i)
                      + pick_wide(differences, size_q, !negative_q)
                      + 28'(!negative_i) + 28'(!negative_q);
  assign part_wide[1] = 28'(own_sum[1]) + pick_wide(differences, size_i, negative_i)
                      + pick_wide(sums, size_q, !negative_q)
                      + 28'(negative_i) + 28'(!negative_q);

  // Only the signs of the distances are kept: the decisions need no more,
  // and the slicer's margins are taken from w
  always_ff @(posedge clk) begin
    if (state_1) begin
      for (int p = 0; p < 2; p++) begin
        combined[p] <= saturate_16(next_x[p]);
        for (int m = 0; m < 4; m++) begin
          above[p][m] <= !next_distance[p][m][19];
        end
        if (modulation == PSK8) begin
          part[p] <= 20'(part_wide[p] >>> 8);
        end else begin
          part[p] <= 20'(part_wide[p]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 2: Z = E + |A|^2*H - 2*Re(conj(A)*c) of the predecessor
  // --------------------------------------------------------------------------

  logic [20:0]        own_energy;
  logic signed [18:0] own_cross [2][3];

  always_comb begin
    own_energy = '0;
    for (int s = 0; s < 4; s++) begin
      if (late_steer[s]) begin
        own_energy = own_energy | energy[s];
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 3; k++) begin
        own_cross[p][k] = '0;
        for (int s = 0; s < 4; s++) begin
          if (late_steer[s]) begin
            own_cross[p][k] = own_cross[p][k] | cross_multiple[s][p][k];
          end
        end
      end
    end
  end

  // H*|A|^2 by the sizes: (1,1) 2, (1,3) 10, (3,3) 18, (1,5) 26, (3,5) 34;
  // 1 for GMSK and 8PSK, 0 for the empty point of a half's first step
  logic [18:0] point_gain;

  always_comb begin
    if (into[4:3] == 2'd0 && into[1:0] == 2'd0) begin
      point_gain = '0;
    end else if (!modulation[1]) begin
      point_gain = first_gain[0];
    end else begin
      case ({into[4:3], into[1:0]})
        4'b0101:          point_gain = first_gain[1];
        4'b0110, 4'b1001: point_gain = first_gain[2];
        4'b1010:          point_gain = first_gain[3];
        4'b0111, 4'b1101: point_gain = first_gain[4];
        default:          point_gain = first_gain[5];
      endcase
    end
  end

  assign cross_i = {own_cross[0][2], own_cross[0][1], own_cross[0][0]};
  assign cross_q = {own_cross[1][2], own_cross[1][1], own_cross[1][0]};

  logic signed [22:0] energy_sum;

  assign energy_sum = 23'(own_energy) + 23'(point_gain)
                    + pick_double(cross_i, into[4:3], !into[5])
                    + pick_double(cross_q, into[1:0], !into[2])
                    + 23'(!into[5]) + 23'(!into[2]);

  always_ff @(posedge clk) begin
    if (state_2) begin
      if (energy_sum[22]) begin
        residual_energy <= '0;
      end else if (energy_sum[21:18] != 4'd0) begin
        residual_energy <= 18'h3FFFF;
      end else begin
        residual_energy <= energy_sum[17:0];
      end
    end
  end

endmodule
