// ============================================================================
// weq_trellis_slice.sv  Nearest point of every subset for one state
// ============================================================================

module weq_trellis_slice (
  input  logic               clk,
  input  logic               enable,
  input  logic               clear,
  input  logic               last_left,
  input  logic [1:0]         burst_modulation,
  input  logic signed [15:0] combined_i,
  input  logic signed [15:0] combined_q,
  input  logic [7:0]         burst_gain,
  input  logic [9:0]         burst_gain_3,
  input  logic [13:0]        energy_gain [5],
  output logic signed [20:0] term [4],
  output logic               term_carry [4],
  output logic [5:0]         point [4],
  output logic [2:0]         index [4],
  output logic [3:0]         margin [4]
);

  // term[t] is the branch metric less the residual energy. GMSK and 8PSK
  // leave out G, which their energy already holds, and the 8PSK diagonal
  // terms -2|R| are kept inverted with their carry in term_carry[t].

  localparam logic [1:0] GMSK  = 2'd0;
  localparam logic [1:0] PSK8  = 2'd1;
  localparam logic [1:0] QAM16 = 2'd2;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // min(|x| >> 4, 15), with -x >> 4 taken as (~x >> 4) plus a carry
  function automatic logic [3:0] code(input logic signed [16:0] x);
    logic [16:0] magnitude;
    logic [4:0]  coarse;
    magnitude = x[16] ? ~x : x;
    coarse    = {1'b0, magnitude[7:4]};
    if (x[16] && magnitude[3:0] == 4'hF) begin
      coarse = coarse + 5'd1;
    end
    if (magnitude[16:8] != 9'd0 || coarse[4]) begin
      return 4'd15;
    end
    return coarse[3:0];
  endfunction

  function automatic logic [3:0] smaller(input logic [3:0] x, input logic [3:0] y);
    return (x <= y) ? x : y;
  endfunction

  // --------------------------------------------------------------------------
  // Burst constants
  // --------------------------------------------------------------------------

  // Each state holds its own copies of G, 3G and the modulation, which are
  // constant for a burst, so that their fanout stays inside the state. The
  // keep attribute stops synthesis from merging the four copies.
  logic [1:0] modulation;
  logic [7:0] gain;
  logic [9:0] gain_3;

  (* keep *) always_ff @(posedge clk) begin
    modulation <= burst_modulation;
    gain       <= burst_gain;
    gain_3     <= burst_gain_3;
  end

  // --------------------------------------------------------------------------
  // Threshold distances w - G*m for m = -3, -1, 1, 3
  // --------------------------------------------------------------------------

  logic signed [15:0] w [2];
  logic signed [16:0] distance [2][4];
  logic               above [2][4];

  assign w[0] = combined_i;
  assign w[1] = combined_q;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      distance[a][0] = 17'(w[a]) + 17'(gain_3);
      distance[a][1] = 17'(w[a]) + 17'(gain);
      distance[a][2] = 17'(w[a]) - 17'(gain);
      distance[a][3] = 17'(w[a]) - 17'(gain_3);
      for (int m = 0; m < 4; m++) begin
        above[a][m] = !distance[a][m][16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Axis decisions per parity: value index j and axis margin code
  // --------------------------------------------------------------------------

  logic [1:0] level [2][2];
  logic [3:0] axis_margin [2][2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int p = 0; p < 2; p++) begin
        if (modulation == QAM16) begin
          // values 2p - 3 and 2p + 1, threshold 2p - 1
          level[a][p]       = {1'b0, above[a][p + 1]};
          axis_margin[a][p] = code(distance[a][p + 1]);
        end else begin
          // values 2p - 5, 2p - 1, 2p + 3, thresholds 2p - 3 and 2p + 1
          if (above[a][p + 2]) begin
            level[a][p]       = 2'd2;
            axis_margin[a][p] = code(distance[a][p + 2]);
          end else if (above[a][p]) begin
            level[a][p]       = 2'd1;
            axis_margin[a][p] = smaller(code(distance[a][p]), code(distance[a][p + 2]));
          end else begin
            level[a][p]       = 2'd0;
            axis_margin[a][p] = code(distance[a][p]);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sums of the two parts: the 32QAM corner move, and R of the 8PSK diagonals
  // --------------------------------------------------------------------------

  logic signed [16:0] part_sum;
  logic signed [16:0] part_difference;

  assign part_sum        = 17'(w[0]) + 17'(w[1]);
  assign part_difference = 17'(w[0]) - 17'(w[1]);

  // 8PSK: R1 = wcI + wcQ and R3 = wcQ - wcI, with wc = mulc(w, 181).
  // These have adders of their own, because a path through the QAM adders
  // would be timed as if the decisions of both constellations met.
  logic signed [23:0] scaled_sum [2];
  logic signed [15:0] scaled [2];
  logic signed [16:0] diagonal_sum;
  logic signed [16:0] diagonal_difference;

  // 181*w + 128 = w<<7 + w<<5 + w<<4 + w<<2 + w + 128
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      scaled_sum[a] = (24'(w[a]) <<< 7) + (24'(w[a]) <<< 5) + (24'(w[a]) <<< 4) + (24'(w[a]) <<< 2)
                    + 24'(w[a]) + 24'sd128;
      scaled[a]     = 16'(scaled_sum[a] >>> 8);
    end
  end

  assign diagonal_sum        = 17'(scaled[0]) + 17'(scaled[1]);
  assign diagonal_difference = 17'(scaled[1]) - 17'(scaled[0]);

  // --------------------------------------------------------------------------
  // Chosen point of each subset
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [13:0] constant;
    logic        negate_i;
    logic [1:0]  size_i;
    logic        negate_q;
    logic [1:0]  size_q;
  } operands_t;

  operands_t [3:0]    operands;
  logic [5:0]         lattice_point [4];
  logic [2:0]         lattice_index [4];
  logic [3:0]         lattice_margin [4];

  // -2*a*w = -2w - (|a| - 1)*2w, with a size code of 1, 2 or 3 for |a| of 1, 3, 5
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      int         parity_i;
      int         parity_q;
      logic [1:0] level_i;
      logic [1:0] level_q;
      logic       corner;
      logic       move_i;
      logic [3:0] position;
      logic [3:0] excluded;
      logic [1:0] size_i;
      logic [1:0] size_q;
      logic       negative_i;
      logic       negative_q;
      operands_t  entry;

      parity_i = t & 1;
      parity_q = t >> 1;
      level_i  = level[0][parity_i];
      level_q  = level[1][parity_q];

      // 32QAM: the corner of subset t is the outer value on both axes
      corner = (level_i == 2'(2 * parity_i)) && (level_q == 2'(2 * parity_q));
      case (t)
        0:       move_i = !part_difference[16];
        1:       move_i = part_sum[16] || (part_sum == 17'sd0);
        2:       move_i = !part_sum[16];
        default: move_i = part_difference[16] || (part_difference == 17'sd0);
      endcase
      if (modulation != QAM16 && corner) begin
        if (move_i) begin
          level_i = 2'd1;
        end else begin
          level_q = 2'd1;
        end
      end

      // value 2p - 5 + 4j (32QAM) or 2p - 3 + 4j (16QAM)
      if (modulation == QAM16) begin
        negative_i = (level_i == 2'd0);
        size_i     = (parity_i == 0) == (level_i == 2'd0) ? 2'd2 : 2'd1;
        negative_q = (level_q == 2'd0);
        size_q     = (parity_q == 0) == (level_q == 2'd0) ? 2'd2 : 2'd1;
      end else begin
        negative_i = (level_i == 2'd0) || (level_i == 2'd1 && parity_i == 0);
        negative_q = (level_q == 2'd0) || (level_q == 2'd1 && parity_q == 0);
        case ({level_i, 1'(parity_i)})
          3'b000:  size_i = 2'd3;
          3'b001:  size_i = 2'd2;
          3'b010:  size_i = 2'd1;
          3'b011:  size_i = 2'd1;
          3'b100:  size_i = 2'd2;
          default: size_i = 2'd3;
        endcase
        case ({level_q, 1'(parity_q)})
          3'b000:  size_q = 2'd3;
          3'b001:  size_q = 2'd2;
          3'b010:  size_q = 2'd1;
          3'b011:  size_q = 2'd1;
          3'b100:  size_q = 2'd2;
          default: size_q = 2'd3;
        endcase
      end

      // G*|A|^2 by the sizes: (1,1) 2, (1,3) 10, (3,3) 18, (1,5) 26, (3,5) 34
      entry          = '0;
      entry.negate_i = !negative_i;
      entry.size_i   = size_i;
      entry.negate_q = !negative_q;
      entry.size_q   = size_q;
      case ({size_i, size_q})
        4'b0101:          entry.constant = energy_gain[0];
        4'b0110, 4'b1001: entry.constant = energy_gain[1];
        4'b1010:          entry.constant = energy_gain[2];
        4'b0111, 4'b1101: entry.constant = energy_gain[3];
        default:          entry.constant = energy_gain[4];
      endcase

      lattice_point[t] = {negative_i, size_i, negative_q, size_q};
      if (modulation == QAM16) begin
        lattice_index[t]  = {1'b0, level_q[0], level_i[0]};
        lattice_margin[t] = smaller(axis_margin[0][parity_i], axis_margin[1][parity_q]);
      end else begin
        position       = 4'(level_i) + 4'(3 * level_q);
        excluded       = 4'(2 * parity_i + 6 * parity_q);
        lattice_index[t]  = (position > excluded) ? 3'(position - 4'd1) : position[2:0];
        lattice_margin[t] = corner ? 4'd0 : smaller(axis_margin[0][parity_i], axis_margin[1][parity_q]);
      end

      // GMSK: A = +1 into an even state, -1 into an odd one
      if (modulation == GMSK) begin
        entry                = '0;
        entry.negate_i       = (t & 1) == 0;
        entry.size_i         = 2'd1;
        lattice_point[t]        = {1'(t & 1), 2'd1, 3'd0};
        lattice_index[t]        = 3'd0;
        lattice_margin[t]       = 4'd0;
      end
      operands[t] = entry;
    end
  end

  // --------------------------------------------------------------------------
  // Distance adders
  // --------------------------------------------------------------------------

  logic signed [20:0] row [4][5];
  logic signed [20:0] product [4];
  logic [3:0]         row_carry [4];

  function automatic logic signed [20:0] times(input logic signed [15:0] x, input int shift,
                                               input logic negate);
    logic signed [20:0] value;
    value = 21'(x) <<< shift;
    return negate ? ~value : value;
  endfunction

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      operands_t  entry;
      logic [1:0] size_i;
      logic [1:0] size_q;
      entry  = operands[t];
      size_i = entry.size_i;
      size_q = entry.size_q;

      row[t][0]    = 21'(entry.constant);
      row[t][1]    = (size_i != 2'd0) ? times(w[0], 1, entry.negate_i) : 21'sd0;
      row[t][2]    = (size_i == 2'd2) ? times(w[0], 2, entry.negate_i)
                   : (size_i == 2'd3) ? times(w[0], 3, entry.negate_i) : 21'sd0;
      row[t][3]    = (size_q != 2'd0) ? times(w[1], 1, entry.negate_q) : 21'sd0;
      row[t][4]    = (size_q == 2'd2) ? times(w[1], 2, entry.negate_q)
                   : (size_q == 2'd3) ? times(w[1], 3, entry.negate_q) : 21'sd0;
      row_carry[t] = {entry.negate_q && size_q[1], entry.negate_q && size_q != 2'd0,
                      entry.negate_i && size_i[1], entry.negate_i && size_i != 2'd0};

      if (modulation == PSK8) begin
        row_carry[t] = '0;
        row[t][0]    = 21'sd0;
        row[t][2]    = 21'sd0;
        row[t][4]    = 21'sd0;
        // -2|wI| into subset 0 and -2|wQ| into subset 2; 1 and 3 are set below
        row[t][1]    = (t == 0) ? times(w[0], 1, !w[0][15]) : 21'sd0;
        row[t][3]    = (t == 2) ? times(w[1], 1, !w[1][15]) : 21'sd0;
        row_carry[t] = {2'b00, (t == 2) && !w[1][15], (t == 0) && !w[0][15]};
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      product[t] = row[t][0] + row[t][1] + row[t][2] + row[t][3] + row[t][4]
                 + 21'(row_carry[t][0]) + 21'(row_carry[t][1]) + 21'(row_carry[t][2])
                 + 21'(row_carry[t][3]);
    end
  end

  // --------------------------------------------------------------------------
  // 8PSK subsets
  // --------------------------------------------------------------------------

  logic signed [20:0] next_term [4];
  logic               next_carry [4];
  logic [5:0]         next_point [4];
  logic [2:0]         next_index [4];
  logic [3:0]         next_margin [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      next_term[t]   = product[t];
      next_carry[t]  = 1'b0;
      next_point[t]  = lattice_point[t];
      next_index[t]  = lattice_index[t];
      next_margin[t] = lattice_margin[t];
    end

    if (modulation == PSK8) begin
      // 0: A = (1, 0) or (-1, 0); 2: (0, 1) or (0, -1)
      next_point[0]  = {w[0][15], 2'd1, 3'd0};
      next_index[0]  = {2'b00, w[0][15]};
      next_margin[0] = code(17'(w[0]));
      next_point[2]  = {3'd0, w[1][15], 2'd1};
      next_index[2]  = {2'b00, w[1][15]};
      next_margin[2] = code(17'(w[1]));

      // 1: (c, c) or (-c, -c); 3: (-c, c) or (c, -c)
      next_point[1]  = {diagonal_sum[16], 2'd3, diagonal_sum[16], 2'd3};
      next_index[1]  = {2'b00, diagonal_sum[16]};
      next_margin[1] = code(diagonal_sum);
      next_point[3]  = {!diagonal_difference[16], 2'd3, diagonal_difference[16], 2'd3};
      next_index[3]  = {2'b00, diagonal_difference[16]};
      next_margin[3] = code(diagonal_difference);

      // -2|R|
      next_term[1]  = diagonal_sum[16] ? (21'(diagonal_sum) <<< 1) : ~(21'(diagonal_sum) <<< 1);
      next_carry[1] = !diagonal_sum[16];
      next_term[3]  = diagonal_difference[16] ? (21'(diagonal_difference) <<< 1)
                                          : ~(21'(diagonal_difference) <<< 1);
      next_carry[3] = !diagonal_difference[16];
    end
  end

  // the terms are read only in cycle 3, so they are loaded every cycle
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      term[t]       <= next_term[t];
      term_carry[t] <= next_carry[t];
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int t = 0; t < 4; t++) begin
        index[t]  <= next_index[t];
        margin[t] <= next_margin[t];
      end
    end
  end

  // the points feed only the next step's feedback, which takes none at the
  // start of a half
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (clear) begin
        point[t] <= '0;
      end else if (enable) begin
        point[t] <= last_left ? 6'd0 : next_point[t];
      end
    end
  end

endmodule
