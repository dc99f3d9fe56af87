// ============================================================================
// weq_trellis_acs.sv  Trellis branch metrics, compare and select, records
// ============================================================================

module weq_trellis_acs (
  input  logic               clk,
  input  logic               cycle_next,
  input  logic               cycle_1,
  input  logic               cycle_2,
  input  logic               cycle_3,
  input  logic               first_round,
  input  logic [1:0]         modulation,
  input  logic [17:0]        energy [4],
  input  logic signed [20:0] term [4][4],
  input  logic               term_carry [4][4],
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
  // Cycle 3: branch metrics and pair compares
  // --------------------------------------------------------------------------

  logic [3:0]         predecessor [4];
  logic [15:0]        next_branch [4][4];
  logic [15:0]        branch [4][4];
  logic signed [18:0] difference [6];
  logic               later_less [4][6];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        logic signed [21:0] sum;
        sum = 22'(energy[s]) + 22'(term[s][t]) + 22'(term_carry[s][t]);
        if (sum[21]) begin
          next_branch[s][t] = 16'd0;
        end else if (sum[20:16] != 5'd0) begin
          next_branch[s][t] = 16'hFFFF;
        end else begin
          next_branch[s][t] = sum[15:0];
        end
      end
    end
  end

  // later_less[t][p]: the candidate of pair_high(p) is less than that of
  // pair_low(p). The metrics spread by less than 2^17, so each difference is
  // exact as a 19-bit signed value and the compares are consistent: the
  // winner below is the least candidate, the lowest s on a tie.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 6; p++) begin
        logic signed [18:0] spread;
        spread = difference[p] + 19'(next_branch[pair_high(p)][t])
               - 19'(next_branch[pair_low(p)][t]);
        later_less[t][p] = spread < 19'sd0;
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

  // datapath registers in this file are written before any reader uses them
  always_ff @(posedge clk) begin
    if (cycle_3) begin
      for (int t = 0; t < 4; t++) begin
        predecessor[t] <= winner[t];
        for (int s = 0; s < 4; s++) begin
          branch[s][t] <= next_branch[s][t];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 1: metrics of the new states
  // --------------------------------------------------------------------------

  logic [18:0] metric [4];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (cycle_1) begin
        logic [18:0] base;
        logic [15:0] added;
        base  = '0;
        added = '0;
        for (int s = 0; s < 4; s++) begin
          if (predecessor[t][s]) begin
            base  = base | metric[s];
            added = added | branch[s][t];
          end
        end
        metric[t] <= base + 19'(added);
      end else if (cycle_3 && first_round) begin
        metric[t] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 2: differences, best state and records
  // --------------------------------------------------------------------------

  logic signed [18:0] next_difference [6];
  logic [3:0]         best;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      next_difference[p] = metric[pair_high(p)] - metric[pair_low(p)];
    end
    for (int t = 0; t < 4; t++) begin
      best[t] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < t) begin
          best[t] = best[t] & next_difference[pair_of(j, t)][18];
        end else if (j > t) begin
          best[t] = best[t] & !next_difference[pair_of(t, j)][18];
        end
      end
    end
  end

  // the first step of a half starts from equal metrics
  always_ff @(posedge clk) begin
    if (cycle_2) begin
      for (int p = 0; p < 6; p++) begin
        difference[p] <= first_round ? 19'sd0 : next_difference[p];
      end
    end
  end

  // Loser spreads, cand_l - cand_w, as min(spread >> 4, 31): new states 0
  // and 1 in cycle 1, 2 and 3 in cycle 2, on the same six adders
  logic [1:0] won [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      won[t] = {predecessor[t][2] || predecessor[t][3], predecessor[t][1] || predecessor[t][3]};
    end
  end

  logic [4:0] field [2][3];
  logic [4:0] early_field [2][3];
  logic       early;

  // a cycle 1 flag of its own, because it selects wide operands
  always_ff @(posedge clk) begin
    early <= cycle_next;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 3; j++) begin
        logic [1:0]         t;
        int                 w;
        int                 l;
        logic signed [18:0] base;
        logic [18:0]        spread;
        logic               below;
        t     = early ? 2'(k) : 2'(k + 2);
        w     = int'(won[t]);
        l     = (j < w) ? j : j + 1;
        below = (l < w);
        base  = difference[pair_of(l, w)];
        if (below) begin
          base = ~base;
        end
        spread = base + 19'(branch[l][t]) + ~19'(branch[w][t]) + 19'(below) + 19'd1;
        field[k][j] = (spread >= 19'd512) ? 5'd31 : 5'(spread >> 4);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cycle_1) begin
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 3; j++) begin
          early_field[k][j] <= field[k][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cycle_2) begin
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
          loser_field = (t < 2) ? early_field[t][j] : field[t - 2][j];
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
