// ============================================================================
// weq_trellis_lanes.sv  Trellis decision-feedback terms of the four states
// ============================================================================

module weq_trellis_lanes (
  input  logic               clk,
  input  logic               cycle_1,
  input  logic               cycle_2,
  input  logic               cycle_3,
  input  logic               clear,
  input  logic               first_round,
  input  logic               right_first,
  input  logic               right_second,
  input  logic               load_right,
  input  logic [3:0]         predecessor [4],
  input  logic [5:0]         point [4][4],
  input  logic signed [15:0] multiple [4][3][2][3],
  input  logic signed [14:0] right_start [4][6],
  input  logic               cross_limit,
  input  logic signed [12:0] derotated_i [2],
  input  logic signed [12:0] derotated_q [2],
  input  logic signed [13:0] combined_i,
  input  logic signed [13:0] combined_q,
  input  logic [2:0]         residual_shift,
  output logic signed [11:0] residual [4][4],
  output logic signed [13:0] combined [4][2]
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // point code: {I sign, I size, Q sign, Q size}, size 0, 1, 3 or 5 (v for 8PSK);
  // multiples packs x, 3x and 5x from bit 0 up
  function automatic logic signed [15:0] scaled(input logic [47:0] multiples, input logic [1:0] size);
    case (size)
      2'd1:    return multiples[15:0];
      2'd2:    return multiples[31:16];
      2'd3:    return multiples[47:32];
      default: return 16'sd0;
    endcase
  endfunction

  // saturation: the bits above the result width must all equal its sign
  function automatic logic signed [14:0] saturate_15(input logic signed [16:0] x);
    if (x[16:14] == 3'b000 || x[16:14] == 3'b111) begin
      return x[14:0];
    end
    return x[16] ? 15'h4000 : 15'h3FFF;
  endfunction

  function automatic logic signed [13:0] saturate_14(input logic signed [16:0] x);
    if (x[16:13] == 4'b0000 || x[16:13] == 4'b1111) begin
      return x[13:0];
    end
    return x[16] ? 14'h2000 : 14'h1FFF;
  endfunction

  function automatic logic signed [11:0] saturate_12(input logic signed [13:0] x);
    if (x[13:11] == 3'b000 || x[13:11] == 3'b111) begin
      return x[11:0];
    end
    return x[13] ? 12'h800 : 12'h7FF;
  endfunction

  // --------------------------------------------------------------------------
  // Tap multiples of the cycle, shared by the states
  // --------------------------------------------------------------------------

  logic signed [15:0] current [3][2][3];

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 3; k++) begin
          if (cycle_1) begin
            current[d][p][k] = multiple[0][d][p][k];
          end else if (cycle_2) begin
            current[d][p][k] = multiple[1][d][p][k];
          end else begin
            current[d][p][k] = multiple[2][d][p][k];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  // F[2] and F[3] of each state, and the points into it and into its
  // predecessor. The points stand in for F[4] = u[4] * A, which never
  // saturates in an antenna domain.
  logic signed [14:0] second [4][6];
  logic signed [14:0] third [4][6];
  logic [5:0]         into [4];
  logic [5:0]         earlier [4];

  logic [3:0] steer [4];
  logic [5:0] chosen [4];

  // The first step of a half reads each state's own terms, and no point
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      steer[t]  = first_round ? 4'(1 << t) : predecessor[t];
      chosen[t] = '0;
      for (int s = 0; s < 4; s++) begin
        if (steer[t][s] && !first_round) begin
          chosen[t] = chosen[t] | point[s][t];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < 4; t++) begin : g_state
    logic [5:0] now;
    logic [5:0] previous_point;

    assign now = cycle_1 ? chosen[t] : into[t];

    always_comb begin
      previous_point = '0;
      for (int s = 0; s < 4; s++) begin
        if (steer[t][s]) begin
          previous_point = previous_point | into[s];
        end
      end
    end

    // Lane: domain antenna 0, antenna 1 or combined, then part I or Q. Its
    // adder forms y' - F_s[2] - u[1]*A in cycle 1, F_s[3] + u[2]*A in cycle 2
    // and u[4]*A_s + u[3]*A in cycle 3, for predecessor s and point A. The
    // first is y' - F[1] without the saturation of F[1], which cannot change
    // z or w because y' and W lie well inside the 14-bit range that follows.
    for (genvar lane = 0; lane < 6; lane++) begin : g_lane
      localparam int DOMAIN = lane / 2;
      localparam int PART   = lane % 2;

      logic signed [14:0] second_steered;
      logic signed [14:0] third_steered;
      logic signed [15:0] product_a;
      logic signed [15:0] product_b;
      logic               negate_a;
      logic               negate_b;
      logic signed [15:0] far_a;
      logic signed [15:0] far_b;
      logic               far_negate_a;
      logic               far_negate_b;
      logic signed [16:0] slot [4];
      logic [3:0]         slot_carry;
      logic signed [16:0] sum;
      logic               limit;

      always_comb begin
        second_steered = '0;
        third_steered  = '0;
        for (int s = 0; s < 4; s++) begin
          if (steer[t][s]) begin
            second_steered = second_steered | second[s][lane];
            third_steered  = third_steered | third[s][lane];
          end
        end
      end

      // multiples of the cycle's tap and of tap 4, parts I and Q
      logic [47:0] near_i;
      logic [47:0] near_q;
      logic [47:0] far_i;
      logic [47:0] far_q;

      assign near_i = {current[DOMAIN][0][2], current[DOMAIN][0][1], current[DOMAIN][0][0]};
      assign near_q = {current[DOMAIN][1][2], current[DOMAIN][1][1], current[DOMAIN][1][0]};
      assign far_i  = {multiple[3][DOMAIN][0][2], multiple[3][DOMAIN][0][1], multiple[3][DOMAIN][0][0]};
      assign far_q  = {multiple[3][DOMAIN][1][2], multiple[3][DOMAIN][1][1], multiple[3][DOMAIN][1][0]};

      // Re(x * A) = xI*aI - xQ*aQ and Im(x * A) = xI*aQ + xQ*aI
      always_comb begin
        if (PART == 0) begin
          product_a    = scaled(near_i, now[4:3]);
          negate_a     = now[5];
          product_b    = scaled(near_q, now[1:0]);
          negate_b     = !now[2];
          far_a        = scaled(far_i, earlier[t][4:3]);
          far_negate_a = earlier[t][5];
          far_b        = scaled(far_q, earlier[t][1:0]);
          far_negate_b = !earlier[t][2];
        end else begin
          product_a    = scaled(near_i, now[1:0]);
          negate_a     = now[2];
          product_b    = scaled(near_q, now[4:3]);
          negate_b     = now[5];
          far_a        = scaled(far_i, earlier[t][1:0]);
          far_negate_a = earlier[t][2];
          far_b        = scaled(far_q, earlier[t][4:3]);
          far_negate_b = earlier[t][5];
        end
        // the product is subtracted in cycle 1
        if (cycle_1) begin
          negate_a = !negate_a;
          negate_b = !negate_b;
        end
      end

      // Q[4] * A reaches 2^14 only for Q[4] = (-2048, -2048) and the 32QAM
      // points (-5, 3) and (-3, 5) in the real part, (-5, -3) and (-3, -5)
      // in the imaginary part. F[4] saturates there, one below, so the carry
      // of the negated second product is dropped; it is set in all four.
      if (DOMAIN < 2) begin : g_antenna
        assign limit = 1'b0;
      end else if (PART == 0) begin : g_real
        assign limit = cross_limit && ((earlier[t] == 6'b111_010) || (earlier[t] == 6'b110_011));
      end else begin : g_imaginary
        assign limit = cross_limit && ((earlier[t] == 6'b111_110) || (earlier[t] == 6'b110_111));
      end

      always_comb begin
        slot_carry = '0;
        if (cycle_1) begin
          if (DOMAIN == 0) begin
            slot[0] = 17'((PART == 0) ? derotated_i[0] : derotated_q[0]);
          end else if (DOMAIN == 1) begin
            slot[0] = 17'((PART == 0) ? derotated_i[1] : derotated_q[1]);
          end else begin
            slot[0] = 17'((PART == 0) ? combined_i : combined_q);
          end
          slot[1]       = ~17'(second_steered);
          slot_carry[1] = 1'b1;
        end else if (cycle_2) begin
          slot[0] = 17'(third_steered);
          slot[1] = 17'sd0;
        end else if (right_first) begin
          slot[0] = 17'(right_start[2][lane]);
          slot[1] = 17'sd0;
        end else if (right_second) begin
          slot[0] = 17'(right_start[3][lane]);
          slot[1] = 17'sd0;
        end else begin
          slot[0]       = far_negate_a ? ~17'(far_a) : 17'(far_a);
          slot[1]       = far_negate_b ? ~17'(far_b) : 17'(far_b);
          slot_carry[0] = far_negate_a;
          slot_carry[1] = far_negate_b && !limit;
        end
        slot[2]       = negate_a ? ~17'(product_a) : 17'(product_a);
        slot[3]       = negate_b ? ~17'(product_b) : 17'(product_b);
        slot_carry[2] = negate_a;
        slot_carry[3] = negate_b;
      end

      assign sum = slot[0] + slot[1] + slot[2] + slot[3]
                 + 17'(slot_carry[0]) + 17'(slot_carry[1]) + 17'(slot_carry[2]) + 17'(slot_carry[3]);

      always_ff @(posedge clk) begin
        if (clear) begin
          second[t][lane] <= '0;
          third[t][lane]  <= '0;
        end else if (load_right) begin
          second[t][lane] <= right_start[0][lane];
          third[t][lane]  <= right_start[1][lane];
        end else if (cycle_2) begin
          second[t][lane] <= saturate_15(sum);
        end else if (cycle_3) begin
          third[t][lane] <= saturate_15(sum);
        end
      end

      // z = sat(sat(y' - F[1], 14) >>> ZS, 12) and w = sat(W - Fw[1], 14)
      if (DOMAIN < 2) begin : g_residual
        always_ff @(posedge clk) begin
          if (cycle_1) begin
            residual[t][lane] <= saturate_12(saturate_14(sum) >>> residual_shift);
          end
        end
      end else begin : g_combined
        always_ff @(posedge clk) begin
          if (cycle_1) begin
            combined[t][PART] <= saturate_14(sum);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        into[t]   <= '0;
        earlier[t] <= '0;
      end else if (cycle_1) begin
        into[t]   <= chosen[t];
        earlier[t] <= previous_point;
      end
    end
  end

endmodule
