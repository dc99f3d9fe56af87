// ============================================================================
// weq_trellis_acs.sv  Trellis compare and select, metrics and records
// ============================================================================

module weq_trellis_acs (
  input  logic               clk,
  input  logic               cycle_next,
  input  logic               cycle_1,
  input  logic               cycle_2,
  input  logic               first_round,
  input  logic [1:0]         modulation,
  input  logic [17:0]        energy [4],
  input  logic signed [21:0] term [4][4],
  input  logic [2:0]         index [4][4],
  input  logic [3:0]         margin [4][4],
  output logic [3:0]         winner [4],
  output logic [15:0]        record [4]
);

  // pair p compares states pair_low(p) < pair_high(p)
  function automatic int pair_low(input int p);
    return (p < 3) ? 0 : (p < 5) ? 1 : 2;
  endfunction

  function automatic int pair_high(input int p);
    return (p < 3) ? p + 1 : (p < 5) ? p - 1 : 3;
  endfunction

  function automatic int pair_of(input int x, input int y);
    int low;
    int high;
    low  = (x < y) ? x : y;
    high = (x < y) ? y : x;
    if (low == 0) begin
      return high - 1;
    end
    return low + high;
  endfunction

  function automatic logic branch_exists(input logic [1:0] mode, input int s, input int t);
    return (mode != 2'd0) || ((t >> 1) == (s & 1));
  endfunction

  // --------------------------------------------------------------------------
  // Flags
  // --------------------------------------------------------------------------

  logic phase_1;
  logic phase_2;
  logic phase_3;
  logic first;

  (* keep *) always_ff @(posedge clk) begin
    phase_1 <= cycle_next;
    phase_2 <= cycle_1;
    phase_3 <= cycle_2;
    first   <= first_round;
  end

  // --------------------------------------------------------------------------
  // Cycle 3: pair compares
  // --------------------------------------------------------------------------

  // The candidate of state s for new state t is M_s + Z_s + term[s][t]
  // modulo 2^23. Each compare adds the difference of the metrics, formed in
  // cycle 2, to those of Z and of the terms, so that no branch metric is
  // summed on its own. The metrics spread by less than 2^22, so each
  // difference is exact as a 23-bit signed value and the compares are
  // consistent: the winner below is the least candidate, the lowest s on a
  // tie.
  logic [3:0]         predecessor [4];
  logic signed [22:0] difference [6];
  logic signed [22:0] spread [4][6];
  logic               later_less [4][6];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 6; p++) begin
        spread[t][p] = difference[p] + 23'(energy[pair_high(p)]) - 23'(energy[pair_low(p)])
                     + 23'(term[pair_high(p)][t]) - 23'(term[pair_low(p)][t]);
        later_less[t][p] = spread[t][p][22];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 4; s++) begin
        winner[t][s] = branch_exists(modulation, s, t);
        for (int j = 0; j < 4; j++) begin
          if (j != s && branch_exists(modulation, j, t)) begin
            if (j < s) begin
              winner[t][s] = winner[t][s] & later_less[t][pair_of(j, s)];
            end else begin
              winner[t][s] = winner[t][s] & !later_less[t][pair_of(s, j)];
            end
          end
        end
      end
    end
  end

  // Loser spreads as min(|spread| >> 4, 31): the loser's candidate less the
  // winner's is the magnitude of the pair's spread. A negative spread's
  // magnitude is taken as its complement plus a carry into bit 4, so that no
  // negation follows the compare.
  logic [4:0] field [4][6];

  function automatic logic [4:0] spread_field(input logic signed [22:0] value);
    logic [22:0] magnitude;
    logic [5:0]  coarse;
    magnitude = value[22] ? ~value : value;
    coarse    = {1'b0, magnitude[8:4]};
    if (value[22] && magnitude[3:0] == 4'hF) begin
      coarse = coarse + 6'd1;
    end
    if (magnitude[22:9] != 14'd0 || coarse >= 6'd31) begin
      return 5'd31;
    end
    return coarse[4:0];
  endfunction

  always_ff @(posedge clk) begin
    if (phase_3) begin
      for (int t = 0; t < 4; t++) begin
        predecessor[t] <= winner[t];
        for (int p = 0; p < 6; p++) begin
          field[t][p] <= spread_field(spread[t][p]);
        end
      end
    end
  end

  // M + Z of each state, for the metrics of the next cycle 1; a half's first
  // step starts from equal metrics
  logic [22:0] metric [4];
  logic [22:0] base [4];

  always_ff @(posedge clk) begin
    if (phase_3) begin
      for (int s = 0; s < 4; s++) begin
        base[s] <= (first ? 23'd0 : metric[s]) + 23'(energy[s]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 1: metrics of the new states
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (phase_1) begin
      for (int t = 0; t < 4; t++) begin
        logic [22:0] steered;
        logic [21:0] added;
        steered = '0;
        added   = '0;
        for (int s = 0; s < 4; s++) begin
          if (predecessor[t][s]) begin
            steered = steered | base[s];
            added   = added | term[s][t];
          end
        end
        metric[t] <= steered + 23'($signed(added));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 2: differences, best state and records
  // --------------------------------------------------------------------------

  logic signed [22:0] next_difference [6];
  logic [3:0]         best;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      next_difference[p] = metric[pair_high(p)] - metric[pair_low(p)];
    end
    for (int t = 0; t < 4; t++) begin
      best[t] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < t) begin
          best[t] = best[t] & next_difference[pair_of(j, t)][22];
        end else if (j > t) begin
          best[t] = best[t] & !next_difference[pair_of(t, j)][22];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_2) begin
      for (int p = 0; p < 6; p++) begin
        difference[p] <= first ? 23'sd0 : next_difference[p];
      end
    end
  end

  // Records of the step whose compare ended the round before: predecessor,
  // runner-up by the least loser field (lowest s on a tie), compare code,
  // point index, slicer code and the best state of the new metrics
  logic [1:0] won [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      won[t] = {predecessor[t][2] || predecessor[t][3], predecessor[t][1] || predecessor[t][3]};
    end
  end

  always_ff @(posedge clk) begin
    if (phase_2) begin
      for (int t = 0; t < 4; t++) begin
        logic [1:0] runner;
        logic [4:0] least;
        logic [4:0] loser_field;
        logic       found;
        int         l;
        runner = 2'd0;
        least  = 5'd31;
        found  = 1'b0;
        for (int j = 0; j < 3; j++) begin
          l           = (j < int'(won[t])) ? j : j + 1;
          loser_field = field[t][pair_of(l, int'(won[t]))];
          if (branch_exists(modulation, l, t) && (!found || loser_field < least)) begin
            least  = loser_field;
            runner = 2'(l);
            found  = 1'b1;
          end
        end
        record[t] <= {best[t], margin[won[t]][t], least[4:1], index[won[t]][t], runner, won[t]};
      end
    end
  end

endmodule
