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
  output logic [107:0]       distance,
  output logic [19:0]        margin_field
);

  // distance is G*|A|^2 - 2*Re(conj(A) * w) of the chosen point of each
  // subset, packed per subset t at [t * 27 +: 27]. The axis decisions and their terms depend only on the axis
  // parity, so they are formed once per parity and shared by two subsets.

  function automatic logic [22:0] magnitude(input logic signed [23:0] x);
    magnitude = x[23] ? 23'(-x) : 23'(x);
  endfunction

  function automatic logic [22:0] smaller(input logic [22:0] x, input logic [22:0] y);
    smaller = (x <= y) ? x : y;
  endfunction

  function automatic logic [15:0] coarse(input logic [22:0] x);
    coarse = 16'(x >> 7);
  endfunction

  // --------------------------------------------------------------------------
  // Axis decisions per parity: index 0 is I, 1 is Q
  // --------------------------------------------------------------------------

  logic signed [21:0] sample [2];
  logic signed [24:0] sample_2 [2];
  logic signed [24:0] sample_6 [2];
  logic signed [24:0] sample_10 [2];

  assign sample[0] = sample_i;
  assign sample[1] = sample_q;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      sample_2[x]  = 25'(sample[x]) <<< 1;
      sample_6[x]  = (25'(sample[x]) <<< 2) + (25'(sample[x]) <<< 1);
      sample_10[x] = (25'(sample[x]) <<< 3) + (25'(sample[x]) <<< 1);
    end
  end

  logic [1:0]         choice [2][2];
  logic signed [3:0]  value [2][2];
  logic [22:0]        axis_margin [2][2];
  logic signed [26:0] axis_distance [2][2];

  always_comb begin
    logic signed [23:0] low;
    logic signed [23:0] high;
    logic signed [23:0] level;
    logic signed [26:0] energy_term;
    logic signed [26:0] sample_term;

    for (int x = 0; x < 2; x++) begin
      for (int p = 0; p < 2; p++) begin
        low   = '0;
        high  = '0;
        level = '0;
        if (modulation == 2'd2) begin
          // 16QAM: values 2p - 3 and 2p + 1, threshold G * (2p - 1)
          level             = (p == 1) ? 24'(gain) : -24'(gain);
          choice[x][p]      = {1'b0, 24'(sample[x]) >= level};
          axis_margin[x][p] = magnitude(24'(sample[x]) - level);
          value[x][p]       = 4'(2 * p - 3) + (choice[x][p][0] ? 4'sd4 : 4'sd0);
        end else begin
          // 32QAM: values 2p - 5, 2p - 1, 2p + 3, thresholds G * (2p - 3) and G * (2p + 1)
          low  = (p == 1) ? -24'(gain) : -24'(gain_3);
          high = (p == 1) ? 24'(gain_3) : 24'(gain);
          if (24'(sample[x]) >= high) begin
            choice[x][p] = 2'd2;
          end else if (24'(sample[x]) >= low) begin
            choice[x][p] = 2'd1;
          end else begin
            choice[x][p] = 2'd0;
          end
          axis_margin[x][p] = smaller(magnitude(24'(sample[x]) - low), magnitude(24'(sample[x]) - high));
          value[x][p]       = 4'(2 * p - 5) + 4'({choice[x][p], 2'b00});
        end

        // G * a^2 - 2 * a * w for the chosen value a
        case (value[x][p])
          4'sd1, -4'sd1: energy_term = 27'(gain);
          4'sd3, -4'sd3: energy_term = 27'(gain_9);
          default:       energy_term = 27'(gain_25);
        endcase
        case (value[x][p])
          4'sd1, -4'sd1: sample_term = 27'(sample_2[x]);
          4'sd3, -4'sd3: sample_term = 27'(sample_6[x]);
          default:       sample_term = 27'(sample_10[x]);
        endcase
        if (value[x][p][3]) begin
          axis_distance[x][p] = energy_term + sample_term;
        end else begin
          axis_distance[x][p] = energy_term - sample_term;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // 8PSK projections Re(conj(A_t) * w)
  // --------------------------------------------------------------------------

  logic signed [23:0] projection [4];

  assign projection[0] = 24'(sample_i);
  assign projection[1] = 24'(scaled_i) + 24'(scaled_q);
  assign projection[2] = 24'(sample_q);
  assign projection[3] = 24'(scaled_q) - 24'(scaled_i);

  // --------------------------------------------------------------------------
  // Chosen point of each subset
  // --------------------------------------------------------------------------

  logic               subset_diagonal [4];
  logic signed [3:0]  subset_point_i [4];
  logic signed [3:0]  subset_point_q [4];
  logic [2:0]         subset_index [4];
  logic signed [26:0] subset_distance [4];
  logic [4:0]         subset_margin [4];

  always_comb begin
    int          pi;
    int          pq;
    logic        corner;
    logic [1:0]  final_i;
    logic [1:0]  final_q;
    logic [3:0]  position;
    logic [3:0]  corner_position;
    logic [22:0] margin;
    logic [22:0] least;
    logic [15:0] margin_coarse;

    for (int t = 0; t < 4; t++) begin
      pi              = t & 1;
      pq              = t >> 1;
      subset_diagonal[t]     = 1'b0;
      subset_point_i[t]      = 4'sd0;
      subset_point_q[t]      = 4'sd0;
      subset_index[t]  = 3'd0;
      subset_distance[t]     = '0;
      margin          = '0;
      corner          = 1'b0;
      final_i         = choice[0][pi];
      final_q         = choice[1][pq];
      corner_position = 4'(2 * pi) + 4'(6 * pq);
      least           = smaller(axis_margin[0][pi], axis_margin[1][pq]);
      position        = '0;

      case (modulation)
        2'd0: begin
          // GMSK: A = +1 for an even state, -1 for an odd one
          subset_point_i[t] = pi[0] ? -4'sd1 : 4'sd1;
          if (pi[0]) begin
            subset_distance[t] = 27'(gain) + 27'(sample_2[0]);
          end else begin
            subset_distance[t] = 27'(gain) - 27'(sample_2[0]);
          end
        end

        2'd1: begin
          // 8PSK: A_t or its opposite, the sign of the projection
          subset_diagonal[t] = pi[0];
          case (t)
            0: begin
              subset_point_i[t] = 4'sd1;
              subset_point_q[t] = 4'sd0;
            end
            1: begin
              subset_point_i[t] = 4'sd1;
              subset_point_q[t] = 4'sd1;
            end
            2: begin
              subset_point_i[t] = 4'sd0;
              subset_point_q[t] = 4'sd1;
            end
            default: begin
              subset_point_i[t] = -4'sd1;
              subset_point_q[t] = 4'sd1;
            end
          endcase
          if (projection[t][23]) begin
            subset_point_i[t]     = -subset_point_i[t];
            subset_point_q[t]     = -subset_point_q[t];
            subset_index[t] = 3'd1;
          end
          margin      = magnitude(projection[t]);
          subset_distance[t] = 27'(gain) - (27'(margin) <<< 1);
        end

        2'd2: begin
          subset_point_i[t]     = value[0][pi];
          subset_point_q[t]     = value[1][pq];
          subset_index[t] = {1'b0, choice[1][pq][0], choice[0][pi][0]};
          margin         = least;
          subset_distance[t]    = axis_distance[0][pi] + axis_distance[1][pq];
        end

        default: begin
          // 32QAM: at the excluded corner the axis with the smaller margin
          // moves one value inward, which adds 8 times that margin
          corner = (choice[0][pi] == 2'(2 * pi)) && (choice[1][pq] == 2'(2 * pq));
          if (corner) begin
            if (axis_margin[0][pi] <= axis_margin[1][pq]) begin
              final_i = 2'd1;
            end else begin
              final_q = 2'd1;
            end
          end
          position       = 4'(final_i) + 4'(3 * int'(final_q));
          subset_point_i[t]     = 4'(2 * pi - 5) + 4'({final_i, 2'b00});
          subset_point_q[t]     = 4'(2 * pq - 5) + 4'({final_q, 2'b00});
          subset_index[t] = (position > corner_position) ? 3'(position - 4'd1) : position[2:0];
          margin         = corner ? 23'd0 : least;
          subset_distance[t]    = axis_distance[0][pi] + axis_distance[1][pq]
                           + (corner ? (27'(least) <<< 3) : 27'sd0);
        end
      endcase

      margin_coarse   = coarse(margin);
      subset_margin[t] = (margin_coarse > 16'd31) ? 5'd31 : margin_coarse[4:0];
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      diagonal[t]              = subset_diagonal[t];
      point_i[4 * t +: 4]      = subset_point_i[t];
      point_q[4 * t +: 4]      = subset_point_q[t];
      point_index[3 * t +: 3]  = subset_index[t];
      distance[27 * t +: 27]   = subset_distance[t];
      margin_field[5 * t +: 5] = subset_margin[t];
    end
  end

endmodule
