// ============================================================================
// weq_trellis_slice.sv  Nearest point of every subset for one state
// ============================================================================

module weq_trellis_slice (
  input  logic [1:0]         modulation,
  input  logic signed [21:0] sample_i,
  input  logic signed [21:0] sample_q,
  input  logic signed [21:0] scaled_i,
  input  logic signed [21:0] scaled_q,
  input  logic        [16:0] gain,
  input  logic        [18:0] gain_3,
  input  logic        [20:0] gain_9,
  input  logic        [21:0] gain_25,
  output logic [3:0]         diagonal,
  output logic [15:0]        point_i,
  output logic [15:0]        point_q,
  output logic [11:0]        point_index,
  output logic [107:0]       level_i,
  output logic [107:0]       level_q,
  output logic [19:0]        margin_field
);

  // The distance G*|A|^2 - 2*Re(conj(A) * w) of the chosen point of subset
  // t is the sum of level_i and level_q at [t * 27 +: 27], added with the
  // residual energy in the loop. Axis decisions depend only on the axis
  // parity, so they are formed once per parity and shared by two subsets.
  // For 8PSK the outer levels of the I axis form the diagonal distances and
  // the corner sums form the diagonal projections.

  // Kogge-Stone sum of two words and a carry, modulo 2^32. ABC maps a plain
  // + to a ripple carry, which the three-cycle loop cannot afford.
  function automatic logic [31:0] prefix_add(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic        carry_in
  );
    logic [31:0] propagate_bits;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    propagate_bits     = a ^ b;
    group_generate     = a & b;
    group_generate[0]  = group_generate[0] | (propagate_bits[0] & carry_in);
    group_propagate    = propagate_bits;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    prefix_add = propagate_bits ^ {group_generate[30:0], carry_in};
  endfunction

  // carry-save sum of three words: {sum, carry}, carry bit 0 left free
  function automatic logic [63:0] carry_save(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c
  );
    logic [30:0] majority;
    majority   = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    carry_save = {a ^ b ^ c, majority, 1'b0};
  endfunction

  // min(|x| >> 7, 31), with -x >> 7 taken as (~x >> 7) plus a carry
  function automatic logic [4:0] coarse_magnitude(input logic signed [23:0] x);
    logic [16:0] high;
    logic        carry;
    high  = x[23] ? ~x[23:7] : x[23:7];
    carry = x[23] && (x[6:0] == 7'd0);
    if (high > 17'd30) begin
      coarse_magnitude = 5'd31;
    end else begin
      coarse_magnitude = 5'(high) + 5'(carry);
    end
  endfunction

  function automatic logic [4:0] smaller(input logic [4:0] x, input logic [4:0] y);
    smaller = (x <= y) ? x : y;
  endfunction

  // --------------------------------------------------------------------------
  // Distances to the four thresholds per axis: index l is level 2*l - 3
  // --------------------------------------------------------------------------

  logic signed [21:0] sample [2];
  logic signed [23:0] offset [2][4];
  logic               above [2][4];
  logic [4:0]         offset_coarse [2][4];

  assign sample[0] = sample_i;
  assign sample[1] = sample_q;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      offset[x][0] = 24'(prefix_add(32'(sample[x]), 32'(gain_3), 1'b0));
      offset[x][1] = 24'(prefix_add(32'(sample[x]), 32'(gain), 1'b0));
      offset[x][2] = 24'(prefix_add(32'(sample[x]), ~32'(gain), 1'b1));
      offset[x][3] = 24'(prefix_add(32'(sample[x]), ~32'(gain_3), 1'b1));
      for (int l = 0; l < 4; l++) begin
        above[x][l]         = !offset[x][l][23];
        offset_coarse[x][l] = coarse_magnitude(offset[x][l]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Axis decisions per parity p
  // --------------------------------------------------------------------------

  logic [1:0]         choice [2][2];
  logic signed [3:0]  value [2][2];
  logic [4:0]         axis_margin [2][2];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int p = 0; p < 2; p++) begin
        if (modulation == 2'd2) begin
          // 16QAM: values 2p - 3 and 2p + 1, threshold level 2p - 1
          choice[x][p]      = {1'b0, above[x][p + 1]};
          axis_margin[x][p] = offset_coarse[x][p + 1];
        end else begin
          // 32QAM: values 2p - 5, 2p - 1, 2p + 3, threshold levels 2p - 3 and 2p + 1
          if (above[x][p + 2]) begin
            choice[x][p] = 2'd2;
          end else if (above[x][p]) begin
            choice[x][p] = 2'd1;
          end else begin
            choice[x][p] = 2'd0;
          end
          axis_margin[x][p] = smaller(offset_coarse[x][p], offset_coarse[x][p + 2]);
        end

        if (modulation == 2'd2) begin
          value[x][p] = 4'(2 * p - 3) + (choice[x][p][0] ? 4'sd4 : 4'sd0);
        end else begin
          value[x][p] = 4'(2 * p - 5) + 4'({choice[x][p], 2'b00});
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Axis distances G*a^2 - 2*a*w of every level a = 2*v - 5, formed while
  // the thresholds are compared
  // --------------------------------------------------------------------------

  logic [26:0] axis_distance [2][6];

  logic psk;

  assign psk = (modulation == 2'd1);

  always_comb begin
    logic [31:0] double;
    logic [31:0] quadruple;
    logic [31:0] octuple;
    logic [31:0] double_i;
    logic [31:0] double_q;
    logic [63:0] terms;

    double_i = 32'(scaled_i) << 1;
    double_q = 32'(scaled_q) << 1;

    for (int x = 0; x < 2; x++) begin
      double    = 32'(sample[x]) << 1;
      quadruple = 32'(sample[x]) << 2;
      octuple   = 32'(sample[x]) << 3;

      if (psk && x == 0) begin
        // G + 2R and G - 2R of both diagonal subsets
        terms               = carry_save(32'(gain), double_i, double_q);
        axis_distance[x][0] = 27'(prefix_add(terms[63:32], terms[31:0], 1'b0));
        terms               = carry_save(32'(gain), double_i, ~double_q);
        axis_distance[x][1] = 27'(prefix_add(terms[63:32], terms[31:0], 1'b1));
        terms               = carry_save(32'(gain), ~double_i, ~double_q);
        axis_distance[x][4] = 27'(prefix_add(terms[63:32], terms[31:0] | 32'd1, 1'b1));
        terms               = carry_save(32'(gain), ~double_i, double_q);
        axis_distance[x][5] = 27'(prefix_add(terms[63:32], terms[31:0], 1'b1));
      end else begin
        terms               = carry_save(32'(gain_25), octuple, double);
        axis_distance[x][0] = 27'(prefix_add(terms[63:32], terms[31:0], 1'b0));
        terms               = carry_save(32'(gain_9), quadruple, double);
        axis_distance[x][1] = 27'(prefix_add(terms[63:32], terms[31:0], 1'b0));
        terms               = carry_save(32'(gain_9), ~quadruple, ~double);
        axis_distance[x][4] = 27'(prefix_add(terms[63:32], terms[31:0] | 32'd1, 1'b1));
        terms               = carry_save(32'(gain_25), ~octuple, ~double);
        axis_distance[x][5] = 27'(prefix_add(terms[63:32], terms[31:0] | 32'd1, 1'b1));
      end
      axis_distance[x][2] = 27'(prefix_add(32'(gain), double, 1'b0));
      axis_distance[x][3] = 27'(prefix_add(32'(gain), ~double, 1'b1));
    end
  end

  // --------------------------------------------------------------------------
  // 32QAM corner: which axis has the smaller margin
  // --------------------------------------------------------------------------

  // At the excluded corner both axes lie outside their outer thresholds, so
  // the margin compare reduces to a compare of w_i with +-w_q.
  logic signed [22:0] sample_sum;
  logic signed [22:0] sample_difference;
  logic               move_i [4];

  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;

  assign sum_i             = psk ? scaled_i : sample_i;
  assign sum_q             = psk ? scaled_q : sample_q;
  assign sample_sum        = 23'(prefix_add(32'(sum_i), 32'(sum_q), 1'b0));
  assign sample_difference = 23'(prefix_add(32'(sum_i), ~32'(sum_q), 1'b1));

  assign move_i[0] = !sample_difference[22];
  assign move_i[1] = sample_sum[22] || (sample_sum == 23'sd0);
  assign move_i[2] = !sample_sum[22];
  assign move_i[3] = sample_difference[22] || (sample_difference == 23'sd0);

  // --------------------------------------------------------------------------
  // 8PSK projections Re(conj(A_t) * w); projection 3 is the negated
  // difference, and its magnitude is the same
  // --------------------------------------------------------------------------

  logic [3:0]  projection_negative;
  logic [23:0] projection_magnitude [4];

  assign projection_negative[0] = sample_i[21];
  assign projection_negative[1] = sample_sum[22];
  assign projection_negative[2] = sample_q[21];
  assign projection_negative[3] = !sample_difference[22] && (sample_difference != 23'sd0);

  assign projection_magnitude[0] = 24'(sample_i);
  assign projection_magnitude[1] = 24'(sample_sum);
  assign projection_magnitude[2] = 24'(sample_q);
  assign projection_magnitude[3] = 24'(sample_difference);

  // --------------------------------------------------------------------------
  // Chosen point of each subset
  // --------------------------------------------------------------------------

  always_comb begin
    int                 pi;
    int                 pq;
    logic               corner;
    logic               move_q;
    logic [1:0]         final_i;
    logic [1:0]         final_q;
    logic [3:0]         position;
    logic [3:0]         corner_position;
    logic [4:0]         margin;
    logic [26:0]        chosen_i;
    logic [26:0]        chosen_q;
    logic [5:0]         select_i;
    logic [5:0]         select_q;
    logic signed [3:0]  subset_i;
    logic signed [3:0]  subset_q;
    logic [2:0]         subset_index;

    for (int t = 0; t < 4; t++) begin
      pi              = t & 1;
      pq              = t >> 1;
      diagonal[t]     = 1'b0;
      subset_i        = 4'sd0;
      subset_q        = 4'sd0;
      subset_index    = 3'd0;
      margin          = 5'd0;
      corner          = 1'b0;
      move_q          = 1'b0;
      final_i         = choice[0][pi];
      final_q         = choice[1][pq];
      corner_position = 4'(2 * pi) + 4'(6 * pq);
      position        = '0;
      select_i        = '0;
      select_q        = '0;

      case (modulation)
        2'd0: begin
          // GMSK: A = +1 for an even subset, -1 for an odd one
          subset_i = pi[0] ? -4'sd1 : 4'sd1;
          select_i = pi[0] ? 6'b000100 : 6'b001000;
        end

        2'd1: begin
          // 8PSK: A_t or its opposite, by the sign of the projection
          diagonal[t] = pi[0];
          case (t)
            0: begin
              subset_i = 4'sd1;
              subset_q = 4'sd0;
            end
            1: begin
              subset_i = 4'sd1;
              subset_q = 4'sd1;
            end
            2: begin
              subset_i = 4'sd0;
              subset_q = 4'sd1;
            end
            default: begin
              subset_i = -4'sd1;
              subset_q = 4'sd1;
            end
          endcase
          if (t == 0) begin
            select_i = projection_negative[0] ? 6'b000100 : 6'b001000;
          end
          if (t == 2) begin
            select_q = projection_negative[2] ? 6'b000100 : 6'b001000;
          end
          if (t == 1) begin
            select_i = projection_negative[1] ? 6'b000001 : 6'b010000;
          end
          if (t == 3) begin
            select_i = projection_negative[3] ? 6'b100000 : 6'b000010;
          end
          if (projection_negative[t]) begin
            subset_i     = -subset_i;
            subset_q     = -subset_q;
            subset_index = 3'd1;
          end
          margin = coarse_magnitude(projection_magnitude[t]);
        end

        2'd2: begin
          subset_i     = value[0][pi];
          subset_q     = value[1][pq];
          subset_index = {1'b0, choice[1][pq][0], choice[0][pi][0]};
          margin       = smaller(axis_margin[0][pi], axis_margin[1][pq]);
          select_i[pi + 1 + 2 * int'(above[0][pi + 1])] = 1'b1;
          select_q[pq + 1 + 2 * int'(above[1][pq + 1])] = 1'b1;
        end

        default: begin
          // 32QAM: at the excluded corner the axis with the smaller margin
          // moves one value inward
          corner = (choice[0][pi] == 2'(2 * pi)) && (choice[1][pq] == 2'(2 * pq));
          move_q = corner && !move_i[t];
          if (corner && move_i[t]) begin
            final_i = 2'd1;
          end
          if (move_q) begin
            final_q = 2'd1;
          end
          select_i[pi + 2 * int'(final_i)] = 1'b1;
          select_q[pq + 2 * int'(final_q)] = 1'b1;
          position     = 4'(final_i) + 4'(3 * int'(final_q));
          subset_i     = 4'(2 * pi - 5) + 4'({final_i, 2'b00});
          subset_q     = 4'(2 * pq - 5) + 4'({final_q, 2'b00});
          subset_index = (position > corner_position) ? 3'(position - 4'd1) : position[2:0];
          margin       = corner ? 5'd0 : smaller(axis_margin[0][pi], axis_margin[1][pq]);
        end
      endcase

      point_i[4 * t +: 4]      = subset_i;
      point_q[4 * t +: 4]      = subset_q;
      point_index[3 * t +: 3]  = subset_index;
      // axis distances picked by one-hot selects formed straight from the
      // threshold compares, a zero coordinate picking none
      chosen_i = '0;
      chosen_q = '0;
      for (int v = 0; v < 6; v++) begin
        chosen_i = chosen_i | (axis_distance[0][v] & {27{select_i[v]}});
        chosen_q = chosen_q | (axis_distance[1][v] & {27{select_q[v]}});
      end
      level_i[27 * t +: 27] = chosen_i;
      level_q[27 * t +: 27] = chosen_q;
      margin_field[5 * t +: 5] = margin;
    end
  end

endmodule
