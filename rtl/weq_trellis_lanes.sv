// ============================================================================
// weq_trellis_lanes.sv  Trellis decision-feedback terms of the four states
// ============================================================================

module weq_trellis_lanes (
  input  logic               clk,
  input  logic               cycle_next,
  input  logic               cycle_1,
  input  logic               cycle_2,
  input  logic               clear,
  input  logic               right_first,
  input  logic               right_second,
  input  logic               last_left,
  input  logic [3:0]         winner [4],
  input  logic [5:0]         point [4][4],
  input  logic signed [16:0] multiple [4][3][2][3],
  input  logic signed [14:0] right_start [4][6],
  input  logic signed [12:0] derotated_i [2],
  input  logic signed [12:0] derotated_q [2],
  input  logic signed [15:0] combined_i,
  input  logic signed [15:0] combined_q,
  input  logic [2:0]         residual_shift,
  output logic signed [11:0] residual [4][4],
  output logic signed [15:0] combined [4][2]
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // point code: {I sign, I size, Q sign, Q size}, size 0, 1, 3 or 5 (v for 8PSK);
  // multiples packs x, 3x and 5x from bit 0 up
  function automatic logic signed [16:0] scaled(input logic [50:0] multiples, input logic [1:0] size);
    case (size)
      2'd1:    return multiples[16:0];
      2'd2:    return multiples[33:17];
      2'd3:    return multiples[50:34];
      default: return 17'sd0;
    endcase
  endfunction

  // saturation: the bits above the result width must all equal its sign
  function automatic logic signed [14:0] saturate_15(input logic signed [17:0] x);
    if (x[17:14] == 4'b0000 || x[17:14] == 4'b1111) begin
      return x[14:0];
    end
    return x[17] ? 15'h4000 : 15'h3FFF;
  endfunction

  function automatic logic signed [13:0] saturate_14(input logic signed [17:0] x);
    if (x[17:13] == 5'b00000 || x[17:13] == 5'b11111) begin
      return x[13:0];
    end
    return x[17] ? 14'h2000 : 14'h1FFF;
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [17:0] x);
    if (x[17:15] == 3'b000 || x[17:15] == 3'b111) begin
      return x[15:0];
    end
    return x[17] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic signed [11:0] saturate_12(input logic signed [13:0] x);
    if (x[13:11] == 3'b000 || x[13:11] == 3'b111) begin
      return x[11:0];
    end
    return x[13] ? 12'h800 : 12'h7FF;
  endfunction

  // --------------------------------------------------------------------------
  // Step phases
  // --------------------------------------------------------------------------

  // The lanes decode their own phase flags a cycle ahead, so that no decode
  // sits in front of the operand selects. Each state and each lane below
  // holds its own copies, because one flag would drive about two thousand
  // select inputs across the loop. The keep attribute stops synthesis from
  // merging the copies.

  // --------------------------------------------------------------------------
  // Tap multiples of the cycle, shared by the states
  // --------------------------------------------------------------------------

  // Selected a cycle ahead into registers, because the multiples are
  // constant for a burst and their select would otherwise drive 306 muxes
  // at the start of every cycle of the loop
  logic signed [16:0] current [3][2][3];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 3; d++) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 3; k++) begin
          if (cycle_next) begin
            current[d][p][k] <= multiple[0][d][p][k];
          end else if (cycle_1) begin
            current[d][p][k] <= multiple[1][d][p][k];
          end else begin
            current[d][p][k] <= multiple[2][d][p][k];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  // F[2] and F[3] of each state, and the points into it and into its
  // predecessor. The points stand in for F[4] = u[4] * A.
  logic signed [14:0] second [4][6];
  logic signed [14:0] third [4][6];
  logic [5:0]         into [4];
  logic [5:0]         earlier [4];

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Each state keeps its predecessor. The first step of a half needs no
  // steering, because every state then holds the same terms, and its points
  // are zero.
  for (genvar t = 0; t < 4; t++) begin : g_state
    logic       state_1;
    logic       state_3;
    logic       state_clear;
    logic [3:0] steer;
    logic [5:0] chosen;
    logic [5:0] now;
    logic [5:0] previous_point;

    // state flags
    (* keep *) always_ff @(posedge clk) begin
      state_1     <= cycle_next;
      state_3     <= cycle_2;
      state_clear <= clear;
    end

    always_ff @(posedge clk) begin
      if (state_clear) begin
        steer <= 4'(1 << t);
      end else if (state_3) begin
        steer <= winner[t];
      end
    end

    always_comb begin
      chosen         = '0;
      previous_point = '0;
      for (int s = 0; s < 4; s++) begin
        if (steer[s]) begin
          chosen         = chosen | point[s][t];
          previous_point = previous_point | into[s];
        end
      end
    end

    assign now = state_1 ? chosen : into[t];

    // Lane: domain antenna 0, antenna 1 or combined, then part I or Q. In
    // cycle 1 an antenna lane forms y' - F_s[2] - u[1]*A, and the combined
    // lane F_s[2] + Q[1]*A, for predecessor s and point A. Cycle 2 forms
    // F_s[3] + u[2]*A and cycle 3 F_s[4] + u[3]*A. The antenna lanes leave
    // F[1] unsaturated, which cannot change z because y' lies well inside the
    // 14-bit range that follows. W does not, so the combined lane takes the
    // saturation of F[1] into account.
    for (genvar lane = 0; lane < 6; lane++) begin : g_lane
      localparam int DOMAIN  = lane / 2;
      localparam int PART    = lane % 2;
      localparam int WIDTH   = (DOMAIN < 2) ? 16 : 18;
      localparam int PRODUCT = (DOMAIN < 2) ? 15 : 17;

      logic signed [14:0]        second_steered;
      logic signed [14:0]        third_steered;
      logic [50:0]               near_i;
      logic [50:0]               near_q;
      logic [50:0]               far_i;
      logic [50:0]               far_q;
      logic signed [PRODUCT-1:0] product_a;
      logic signed [PRODUCT-1:0] product_b;
      logic                      negate_a;
      logic                      negate_b;
      logic signed [PRODUCT-1:0] far_a;
      logic signed [PRODUCT-1:0] far_b;
      logic                      far_negate_a;
      logic                      far_negate_b;
      logic signed [WIDTH-1:0]   far_slot [2];
      logic signed [14:0]        fourth;
      logic signed [WIDTH-1:0]   sample_term;
      logic signed [WIDTH-1:0]   far_term;
      logic signed [WIDTH-1:0]   second_term;
      logic signed [WIDTH-1:0]   slot [4];
      logic [3:0]                slot_carry;
      logic signed [WIDTH-1:0]   sum;
      logic                      lane_1;
      logic                      lane_2;
      logic                      lane_3;
      logic                      lane_far;
      logic                      lane_first;
      logic                      lane_second;
      logic                      lane_load;
      logic                      lane_clear;
      logic [2:0]                lane_shift;

      // lane flags and ZS
      (* keep *) always_ff @(posedge clk) begin
        lane_1      <= cycle_next;
        lane_2      <= cycle_1;
        lane_3      <= cycle_2;
        lane_far    <= cycle_2 && !right_first && !right_second;
        lane_first  <= cycle_2 && right_first;
        lane_second <= cycle_2 && right_second;
        lane_load   <= cycle_2 && last_left;
        lane_clear  <= clear;
        lane_shift  <= residual_shift;
      end

      always_comb begin
        second_steered = '0;
        third_steered  = '0;
        for (int s = 0; s < 4; s++) begin
          if (steer[s]) begin
            second_steered = second_steered | second[s][lane];
            third_steered  = third_steered | third[s][lane];
          end
        end
      end

      // multiples of the cycle's tap and of tap 4, parts I and Q
      assign near_i = {current[DOMAIN][0][2], current[DOMAIN][0][1], current[DOMAIN][0][0]};
      assign near_q = {current[DOMAIN][1][2], current[DOMAIN][1][1], current[DOMAIN][1][0]};
      assign far_i  = {multiple[3][DOMAIN][0][2], multiple[3][DOMAIN][0][1], multiple[3][DOMAIN][0][0]};
      assign far_q  = {multiple[3][DOMAIN][1][2], multiple[3][DOMAIN][1][1], multiple[3][DOMAIN][1][0]};

      // Re(x * A) = xI*aI - xQ*aQ and Im(x * A) = xI*aQ + xQ*aI
      always_comb begin
        if (PART == 0) begin
          product_a    = PRODUCT'(scaled(near_i, now[4:3]));
          negate_a     = now[5];
          product_b    = PRODUCT'(scaled(near_q, now[1:0]));
          negate_b     = !now[2];
          far_a        = PRODUCT'(scaled(far_i, earlier[t][4:3]));
          far_negate_a = earlier[t][5];
          far_b        = PRODUCT'(scaled(far_q, earlier[t][1:0]));
          far_negate_b = !earlier[t][2];
        end else begin
          product_a    = PRODUCT'(scaled(near_i, now[1:0]));
          negate_a     = now[2];
          product_b    = PRODUCT'(scaled(near_q, now[4:3]));
          negate_b     = now[5];
          far_a        = PRODUCT'(scaled(far_i, earlier[t][1:0]));
          far_negate_a = earlier[t][2];
          far_b        = PRODUCT'(scaled(far_q, earlier[t][4:3]));
          far_negate_b = earlier[t][5];
        end
        // the antenna lanes subtract the product in cycle 1
        if (lane_1 && DOMAIN < 2) begin
          negate_a = !negate_a;
          negate_b = !negate_b;
        end
      end

      assign far_slot[0] = far_negate_a ? ~WIDTH'(far_a) : WIDTH'(far_a);
      assign far_slot[1] = far_negate_b ? ~WIDTH'(far_b) : WIDTH'(far_b);

      // F[4] = sat(u[4] * A, 15), where A is the point into the predecessor.
      // It saturates in the combined domain only, so that lane forms it on an
      // adder of its own. It is loaded every cycle and read in cycle 3, two
      // cycles after the point.
      if (DOMAIN < 2) begin : g_antenna_far
        assign fourth = '0;
      end else begin : g_combined_far
        always_ff @(posedge clk) begin
          fourth <= saturate_15(18'(far_slot[0] + far_slot[1] + WIDTH'(far_negate_a) + WIDTH'(far_negate_b)));
        end
      end

      // operands of the step phases, on one-hot selects
      if (DOMAIN == 0) begin : g_antenna_0
        assign sample_term = WIDTH'((PART == 0) ? derotated_i[0] : derotated_q[0]);
      end else if (DOMAIN == 1) begin : g_antenna_1
        assign sample_term = WIDTH'((PART == 0) ? derotated_i[1] : derotated_q[1]);
      end else begin : g_combined_sample
        assign sample_term = '0;
      end

      assign far_term    = (DOMAIN == 2) ? WIDTH'(fourth) : far_slot[0];
      assign second_term = (DOMAIN == 2) ? WIDTH'(second_steered) : ~WIDTH'(second_steered);

      always_comb begin
        slot[0] = ({WIDTH{lane_1}} & sample_term)
                | ({WIDTH{lane_2}} & WIDTH'(third_steered))
                | ({WIDTH{lane_first}} & WIDTH'(right_start[2][lane]))
                | ({WIDTH{lane_second}} & WIDTH'(right_start[3][lane]))
                | ({WIDTH{lane_far}} & far_term);
        slot[1] = ({WIDTH{lane_1}} & second_term)
                | ({WIDTH{lane_far && DOMAIN < 2}} & far_slot[1]);
        slot_carry[0] = lane_far && DOMAIN < 2 && far_negate_a;
        slot_carry[1] = (lane_1 && DOMAIN < 2) || (lane_far && DOMAIN < 2 && far_negate_b);
        slot[2]       = negate_a ? ~WIDTH'(product_a) : WIDTH'(product_a);
        slot[3]       = negate_b ? ~WIDTH'(product_b) : WIDTH'(product_b);
        slot_carry[2] = negate_a;
        slot_carry[3] = negate_b;
      end

      assign sum = slot[0] + slot[1] + slot[2] + slot[3]
                 + WIDTH'(slot_carry[0]) + WIDTH'(slot_carry[1]) + WIDTH'(slot_carry[2]) + WIDTH'(slot_carry[3]);

      always_ff @(posedge clk) begin
        if (lane_clear) begin
          second[t][lane] <= '0;
          third[t][lane]  <= '0;
        end else if (lane_load) begin
          second[t][lane] <= right_start[0][lane];
          third[t][lane]  <= right_start[1][lane];
        end else if (lane_2) begin
          second[t][lane] <= saturate_15(18'(sum));
        end else if (lane_3) begin
          third[t][lane] <= saturate_15(18'(sum));
        end
      end

      // z = sat(sat(y' - F[1], 14) >>> ZS, 12) and w = sat(W - sat(F[1], 15), 16),
      // loaded every cycle and read only in cycle 2
      if (DOMAIN < 2) begin : g_residual
        always_ff @(posedge clk) begin
          residual[t][lane] <= saturate_12(saturate_14(18'(sum)) >>> lane_shift);
        end
      end else begin : g_combined
        logic signed [17:0] difference;

        assign difference = 18'(PART == 0 ? combined_i : combined_q) - 18'(saturate_15(18'(sum)));

        always_ff @(posedge clk) begin
          combined[t][PART] <= saturate_16(difference);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (state_clear) begin
        into[t]    <= '0;
        earlier[t] <= '0;
      end else if (state_1) begin
        into[t]    <= chosen;
        earlier[t] <= previous_point;
      end
    end
  end

endmodule
