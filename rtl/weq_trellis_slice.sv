// ============================================================================
// weq_trellis_slice.sv  Nearest point of every subset for one state
// ============================================================================

module weq_trellis_slice (
  input  logic               clk,
  input  logic               enable,
  input  logic               clear,
  input  logic               last_left,
  input  logic [1:0]         burst_modulation,
  input  logic signed [15:0] combined [2],
  input  logic               above [2][4],
  input  logic signed [19:0] part [2],
  input  logic [7:0]         burst_gain,
  input  logic [9:0]         burst_gain_3,
  input  logic [13:0]        energy_gain [5],
  output logic signed [21:0] term [4],
  output logic [5:0]         point [4],
  output logic [2:0]         index [4],
  output logic [3:0]         margin [4]
);

  // term[t] is the branch metric less the residual energy Z,
  // G*|A|^2 - 2*Re(conj(A)*w), with |A|^2 = 1 for GMSK and 8PSK.

  localparam logic [1:0] GMSK  = 2'd0;
  localparam logic [1:0] PSK8  = 2'd1;
  localparam logic [1:0] QAM16 = 2'd2;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // min(|x| >> 4, 15), with -x >> 4 taken as (~x >> 4) plus a carry
  function automatic logic [3:0] code(input logic signed [19:0] x);
    logic [19:0] magnitude;
    logic [4:0]  coarse;
    magnitude = x[19] ? ~x : x;
    coarse    = {1'b0, magnitude[7:4]};
    if (x[19] && magnitude[3:0] == 4'hF) begin
      coarse = coarse + 5'd1;
    end
    if (magnitude[19:8] != 12'd0 || coarse[4]) begin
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
  // modulation is held decoded, with a copy for each axis decision and each
  // subset, because it selects every operand of the branch terms. The keep
  // attribute stops synthesis from merging the copies.
  logic [3:0] axis_qam16;
  logic [3:0] subset_qam16;
  logic [3:0] subset_gmsk;
  logic [3:0] subset_psk8;
  logic       psk8;
  logic [7:0] gain;
  logic [9:0] gain_3;

  (* keep *) always_ff @(posedge clk) begin
    gain   <= burst_gain;
    gain_3 <= burst_gain_3;
    psk8   <= (burst_modulation == PSK8);
  end

  // one block for each copy, because synthesis merges equal registers that
  // one block assigns in a loop
  for (genvar k = 0; k < 4; k++) begin : g_axis_flags
    (* keep *) always_ff @(posedge clk) begin
      axis_qam16[k] <= (burst_modulation == QAM16);
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_subset_flags
    (* keep *) always_ff @(posedge clk) begin
      subset_qam16[t] <= (burst_modulation == QAM16);
      subset_gmsk[t]  <= (burst_modulation == GMSK);
      subset_psk8[t]  <= (burst_modulation == PSK8);
    end
  end

  // --------------------------------------------------------------------------
  // Threshold distances w - G*m for m = -3, -1, 1, 3, for the margins
  // --------------------------------------------------------------------------

  // The decisions come with the signs of x - G*m from cycle 1. The margins
  // are taken from w, which gives the same codes: where x saturates, both
  // distances exceed the code's range.
  logic signed [15:0] w [2];
  logic signed [19:0] distance [2][4];

  assign w[0] = combined[0];
  assign w[1] = combined[1];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      distance[a][0] = 20'(w[a]) + 20'(gain_3);
      distance[a][1] = 20'(w[a]) + 20'(gain);
      distance[a][2] = 20'(w[a]) - 20'(gain);
      distance[a][3] = 20'(w[a]) - 20'(gain_3);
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
        if (axis_qam16[2 * a + p]) begin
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
  // Sums of the two parts, formed in cycle 1: x+ = xI + xQ and x- = xQ - xI
  // for the 32QAM corner move, R1 and R3 of the 8PSK diagonals
  // --------------------------------------------------------------------------

  logic signed [19:0] part_sum;
  logic signed [19:0] part_difference;

  assign part_sum        = part[0];
  assign part_difference = part[1];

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
      position = '0;
      excluded = '0;
      level_i  = level[0][parity_i];
      level_q  = level[1][parity_q];

      // 32QAM: the corner of subset t is the outer value on both axes, and
      // the axis of the smaller margin, I on a tie, moves inward
      corner = (level_i == 2'(2 * parity_i)) && (level_q == 2'(2 * parity_q));
      case (t)
        0:       move_i = part_difference[19] || (part_difference == 20'sd0);
        1:       move_i = part_sum[19] || (part_sum == 20'sd0);
        2:       move_i = !part_sum[19];
        default: move_i = !part_difference[19];
      endcase
      if (!subset_qam16[t] && corner) begin
        if (move_i) begin
          level_i = 2'd1;
        end else begin
          level_q = 2'd1;
        end
      end

      // value 2p - 5 + 4j (32QAM) or 2p - 3 + 4j (16QAM)
      if (subset_qam16[t]) begin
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
      if (subset_qam16[t]) begin
        lattice_index[t]  = {1'b0, level_q[0], level_i[0]};
        lattice_margin[t] = smaller(axis_margin[0][parity_i], axis_margin[1][parity_q]);
      end else begin
        position       = 4'(level_i) + 4'(3 * level_q);
        excluded       = 4'(2 * parity_i + 6 * parity_q);
        lattice_index[t]  = (position > excluded) ? 3'(position - 4'd1) : position[2:0];
        lattice_margin[t] = corner ? 4'd0 : smaller(axis_margin[0][parity_i], axis_margin[1][parity_q]);
      end

      // GMSK: A = +1 into an even state, -1 into an odd one
      if (subset_gmsk[t]) begin
        entry                = '0;
        entry.constant       = 14'(gain);
        entry.negate_i       = (t & 1) == 0;
        entry.size_i         = 2'd1;
        lattice_point[t]     = {1'(t & 1), 2'd1, 3'd0};
        lattice_index[t]     = 3'd0;
        lattice_margin[t]    = 4'd0;
      end
      operands[t] = entry;
    end
  end

  // --------------------------------------------------------------------------
  // Distance adders
  // --------------------------------------------------------------------------

  logic signed [21:0] row [4][5];
  logic signed [21:0] product [4];
  logic [3:0]         row_carry [4];

  function automatic logic signed [21:0] times(input logic signed [19:0] x, input int shift,
                                               input logic negate);
    logic signed [21:0] value;
    value = 22'(x) <<< shift;
    return negate ? ~value : value;
  endfunction

  // 8PSK: R of subsets 0 and 2 is wI and wQ, of 1 and 3 the diagonal sums
  logic signed [19:0] correlation [4];

  assign correlation[0] = 20'(w[0]);
  assign correlation[1] = part_sum;
  assign correlation[2] = 20'(w[1]);
  assign correlation[3] = part_difference;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      operands_t  entry;
      logic [1:0] size_i;
      logic [1:0] size_q;
      entry  = operands[t];
      size_i = entry.size_i;
      size_q = entry.size_q;

      row[t][0]    = 22'(entry.constant);
      row[t][1]    = (size_i != 2'd0) ? times(20'(w[0]), 1, entry.negate_i) : 22'sd0;
      row[t][2]    = (size_i == 2'd2) ? times(20'(w[0]), 2, entry.negate_i)
                   : (size_i == 2'd3) ? times(20'(w[0]), 3, entry.negate_i) : 22'sd0;
      row[t][3]    = (size_q != 2'd0) ? times(20'(w[1]), 1, entry.negate_q) : 22'sd0;
      row[t][4]    = (size_q == 2'd2) ? times(20'(w[1]), 2, entry.negate_q)
                   : (size_q == 2'd3) ? times(20'(w[1]), 3, entry.negate_q) : 22'sd0;
      row_carry[t] = {entry.negate_q && size_q[1], entry.negate_q && size_q != 2'd0,
                      entry.negate_i && size_i[1], entry.negate_i && size_i != 2'd0};

      // 8PSK: G - 2|R|
      if (subset_psk8[t]) begin
        row[t][0]    = 22'(gain);
        row[t][1]    = times(correlation[t], 1, !correlation[t][19]);
        row[t][2]    = 22'sd0;
        row[t][3]    = 22'sd0;
        row[t][4]    = 22'sd0;
        row_carry[t] = {3'b000, !correlation[t][19]};
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      product[t] = row[t][0] + row[t][1] + row[t][2] + row[t][3] + row[t][4]
                 + 22'(row_carry[t][0]) + 22'(row_carry[t][1]) + 22'(row_carry[t][2])
                 + 22'(row_carry[t][3]);
    end
  end

  // --------------------------------------------------------------------------
  // 8PSK subsets
  // --------------------------------------------------------------------------

  logic [5:0]         next_point [4];
  logic [2:0]         next_index [4];
  logic [3:0]         next_margin [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      next_point[t]  = lattice_point[t];
      next_index[t]  = lattice_index[t];
      next_margin[t] = lattice_margin[t];
    end

    if (psk8) begin
      // 0: A = (1, 0) or (-1, 0); 2: (0, 1) or (0, -1)
      next_point[0]  = {w[0][15], 2'd1, 3'd0};
      next_index[0]  = {2'b00, w[0][15]};
      next_margin[0] = code(20'(w[0]));
      next_point[2]  = {3'd0, w[1][15], 2'd1};
      next_index[2]  = {2'b00, w[1][15]};
      next_margin[2] = code(20'(w[1]));

      // 1: (c, c) or (-c, -c); 3: (-c, c) or (c, -c)
      next_point[1]  = {part_sum[19], 2'd3, part_sum[19], 2'd3};
      next_index[1]  = {2'b00, part_sum[19]};
      next_margin[1] = code(part_sum);
      next_point[3]  = {!part_difference[19], 2'd3, part_difference[19], 2'd3};
      next_index[3]  = {2'b00, part_difference[19]};
      next_margin[3] = code(part_difference);
    end
  end

  // the terms, indices and margins are formed in cycle 2 and held for the
  // compare of cycle 3, the metrics of cycle 1 and the records
  always_ff @(posedge clk) begin
    if (enable) begin
      for (int t = 0; t < 4; t++) begin
        term[t]   <= product[t];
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
