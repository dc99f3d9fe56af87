// ============================================================================
// weq_trellis_lanes.sv  Trellis decision-feedback terms of the four states
// ============================================================================

module weq_trellis_lanes (
  input  logic               clk,
  input  logic               cycle_next,
  input  logic               cycle_1,
  input  logic               cycle_2,
  input  logic               clear,
  input  logic               restart,
  input  logic               right_first,
  input  logic               right_second,
  input  logic               last_left,
  input  logic [1:0]         modulation,
  input  logic [3:0]         winner [4],
  input  logic [5:0]         point [4][4],
  input  logic signed [16:0] multiple [4][4][2][3],
  input  logic signed [14:0] right_start [4][8],
  input  logic signed [12:0] derotated_i [2],
  input  logic signed [12:0] derotated_q [2],
  input  logic signed [15:0] combined_i,
  input  logic signed [15:0] combined_q,
  input  logic signed [15:0] cross_i,
  input  logic signed [15:0] cross_q,
  input  logic [2:0]         residual_shift,
  output logic signed [12:0] residual [4][4],
  output logic signed [18:0] cross_multiple [4][2][3],
  output logic signed [17:0] difference [4][2],
  output logic signed [26:0] difference_sum [4][2]
);

  localparam logic [1:0] PSK8 = 2'd1;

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
  function automatic logic signed [14:0] saturate_15(input logic signed [18:0] x);
    if (x[18:14] == 5'b00000 || x[18:14] == 5'b11111) begin
      return x[14:0];
    end
    return x[18] ? 15'h4000 : 15'h3FFF;
  endfunction

  function automatic logic signed [13:0] saturate_14(input logic signed [18:0] x);
    if (x[18:13] == 6'b000000 || x[18:13] == 6'b111111) begin
      return x[13:0];
    end
    return x[18] ? 14'h2000 : 14'h1FFF;
  endfunction

  function automatic logic signed [12:0] saturate_13(input logic signed [13:0] x);
    if (x[13:12] == 2'b00 || x[13:12] == 2'b11) begin
      return x[12:0];
    end
    return x[13] ? 13'h1000 : 13'h0FFF;
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [18:0] x);
    if (x[18:15] == 4'b0000 || x[18:15] == 4'b1111) begin
      return x[15:0];
    end
    return x[18] ? 16'h8000 : 16'h7FFF;
  endfunction

  // 181 * x + 128, the scaling of mulc before its shift
  function automatic logic signed [26:0] scale_8psk(input logic signed [18:0] x);
    logic signed [26:0] wide;
    wide = 27'(x);
    return (wide <<< 7) + (wide <<< 5) + (wide <<< 4) + (wide <<< 2) + wide + 27'sd128;
  endfunction

  // --------------------------------------------------------------------------
  // Tap multiples of the cycle, shared by the states
  // --------------------------------------------------------------------------

  // Selected a cycle ahead into registers, because the multiples are
  // constant for a burst and their select would otherwise drive every lane
  // at the start of the cycle. Cycle 1 takes tap 2 and cycle 2 tap 3.
  logic signed [16:0] current [4][2][3];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 3; k++) begin
          if (cycle_next) begin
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

  // F[2] and F[3] of each state in the four domains (antenna 0, antenna 1,
  // combined W and cross V), and the points into it and into its
  // predecessor. The points stand in for F[4] = u[4] * A. F[2] is not
  // saturated, because it is read only inside sums that saturate.
  logic signed [17:0] second [4][8];
  logic signed [14:0] third [4][8];
  logic [5:0]         into [4];
  logic [5:0]         earlier [4];

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------

  // The first step of a half needs no steering, because every state then
  // holds the same terms, and its points are zero.
  for (genvar t = 0; t < 4; t++) begin : g_state
    logic       state_1;
    logic       state_3;
    logic       state_clear;
    logic       state_restart;
    logic [3:0] steer;
    logic [5:0] chosen;
    logic [5:0] previous_point;

    // state flags
    (* keep *) always_ff @(posedge clk) begin
      state_1       <= cycle_next;
      state_3       <= cycle_2;
      state_clear   <= clear;
      state_restart <= restart;
    end

    // round 0 has no step, so its compare selects nothing
    always_ff @(posedge clk) begin
      if (state_clear || (state_3 && state_restart)) begin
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


    // Each domain's two lanes steer with their own copy of the winner,
    // because one register would drive the selects of all eight lanes
    logic [3:0][3:0] domain_steer;
    logic [5:0]      domain_previous [4];
    logic [5:0]      domain_chosen [4];

    for (genvar d = 0; d < 4; d++) begin : g_domain_steer
      (* keep *) always_ff @(posedge clk) begin
        if (state_clear || (state_3 && state_restart)) begin
          domain_steer[d] <= 4'(1 << t);
        end else if (state_3) begin
          domain_steer[d] <= winner[t];
        end
      end

      always_comb begin
        domain_previous[d] = '0;
        domain_chosen[d]   = '0;
        for (int s = 0; s < 4; s++) begin
          if (domain_steer[d][s]) begin
            domain_previous[d] = domain_previous[d] | into[s];
            domain_chosen[d]   = domain_chosen[d] | point[s][t];
          end
        end
      end
    end

    // Lane: domain antenna 0, antenna 1, combined or cross, then part I or
    // Q. Cycle 1 forms F_t[2] = F_s[3] + u[2]*A for predecessor s and point
    // A, and cycle 2 F_t[3] = F_s[4] + u[3]*A. In cycle 2 each lane also
    // subtracts its new F[2] from the next symbol's sample, W or V.
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      localparam int DOMAIN  = lane / 2;
      localparam int PART    = lane % 2;
      localparam int PRODUCT = (DOMAIN < 2) ? 15 : 17;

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
      logic signed [18:0]        far_slot [2];
      logic signed [18:0]        slot [4];
      logic [3:0]                slot_carry;
      logic signed [18:0]        sum;
      logic                      lane_1;
      logic                      lane_2;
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
        lane_far    <= cycle_1 && !right_first && !right_second;
        lane_first  <= cycle_1 && right_first;
        lane_second <= cycle_1 && right_second;
        lane_load   <= cycle_1 && last_left;
        lane_clear  <= clear;
        lane_shift  <= residual_shift;
      end

      always_comb begin
        third_steered = '0;
        for (int s = 0; s < 4; s++) begin
          if (domain_steer[DOMAIN][s]) begin
            third_steered = third_steered | third[s][lane];
          end
        end
      end

      // multiples of the cycle's tap and of tap 4, parts I and Q
      assign near_i = {current[DOMAIN][0][2], current[DOMAIN][0][1], current[DOMAIN][0][0]};
      assign near_q = {current[DOMAIN][1][2], current[DOMAIN][1][1], current[DOMAIN][1][0]};
      assign far_i  = {multiple[3][DOMAIN][0][2], multiple[3][DOMAIN][0][1], multiple[3][DOMAIN][0][0]};
      assign far_q  = {multiple[3][DOMAIN][1][2], multiple[3][DOMAIN][1][1], multiple[3][DOMAIN][1][0]};

      // F[4] = u[4] * A of the predecessor, with A the point into it. The
      // antenna lanes take its two products into the cycle 2 sum, from the
      // point's register. The combined and cross lanes, whose products are
      // wider, add them in cycle 1 from the steered point, into a register
      // of their own. It is not saturated.
      logic [5:0] far_point;

      assign far_point = (DOMAIN < 2) ? earlier[t] : domain_previous[DOMAIN];

      // The point of the cycle's products: the steered one in cycle 1, its
      // register afterwards, selected by the lane's own flag
      logic [5:0] now;

      assign now = lane_1 ? domain_chosen[DOMAIN] : into[t];

      // Re(x * A) = xI*aI - xQ*aQ and Im(x * A) = xI*aQ + xQ*aI
      always_comb begin
        if (PART == 0) begin
          product_a    = PRODUCT'(scaled(near_i, now[4:3]));
          negate_a     = now[5];
          product_b    = PRODUCT'(scaled(near_q, now[1:0]));
          negate_b     = !now[2];
          far_a        = PRODUCT'(scaled(far_i, far_point[4:3]));
          far_negate_a = far_point[5];
          far_b        = PRODUCT'(scaled(far_q, far_point[1:0]));
          far_negate_b = !far_point[2];
        end else begin
          product_a    = PRODUCT'(scaled(near_i, now[1:0]));
          negate_a     = now[2];
          product_b    = PRODUCT'(scaled(near_q, now[4:3]));
          negate_b     = now[5];
          far_a        = PRODUCT'(scaled(far_i, far_point[1:0]));
          far_negate_a = far_point[2];
          far_b        = PRODUCT'(scaled(far_q, far_point[4:3]));
          far_negate_b = far_point[5];
        end
      end

      assign far_slot[0] = far_negate_a ? ~19'(far_a) : 19'(far_a);
      assign far_slot[1] = far_negate_b ? ~19'(far_b) : 19'(far_b);

      logic signed [18:0] fourth;
      logic               far_pair;

      if (DOMAIN < 2) begin : g_antenna_far
        assign fourth   = '0;
        assign far_pair = 1'b1;
      end else begin : g_wide_far
        always_ff @(posedge clk) begin
          fourth <= far_slot[0] + far_slot[1] + 19'(far_negate_a) + 19'(far_negate_b);
        end
        assign far_pair = 1'b0;
      end

      always_comb begin
        slot[0] = ({19{lane_1}} & 19'(third_steered))
                | ({19{lane_first}} & 19'(right_start[2][lane]))
                | ({19{lane_second}} & 19'(right_start[3][lane]))
                | ({19{lane_far && far_pair}} & far_slot[0])
                | ({19{lane_far && !far_pair}} & fourth);
        slot[1]       = {19{lane_far && far_pair}} & far_slot[1];
        slot_carry[0] = lane_far && far_pair && far_negate_a;
        slot_carry[1] = lane_far && far_pair && far_negate_b;
        slot[2]       = negate_a ? ~19'(product_a) : 19'(product_a);
        slot[3]       = negate_b ? ~19'(product_b) : 19'(product_b);
        slot_carry[2] = negate_a;
        slot_carry[3] = negate_b;
      end

      assign sum = slot[0] + slot[1] + slot[2] + slot[3]
                 + 19'(slot_carry[0]) + 19'(slot_carry[1]) + 19'(slot_carry[2]) + 19'(slot_carry[3]);

      always_ff @(posedge clk) begin
        if (lane_clear) begin
          second[t][lane] <= '0;
          third[t][lane]  <= '0;
        end else if (lane_1) begin
          second[t][lane] <= 18'(sum);
        end else if (lane_load) begin
          third[t][lane] <= right_start[1][lane];
        end else if (lane_2) begin
          third[t][lane] <= saturate_15(sum);
        end
      end

      // Terms against the next symbol, from the state's own F[2]. The last
      // step of the left half forms them from the right half's F[1].
      logic signed [17:0] own;
      logic signed [15:0] sample;

      assign own = lane_load ? 18'(right_start[0][lane]) : second[t][lane];

      if (DOMAIN == 0) begin : g_sample_0
        assign sample = 16'((PART == 0) ? derotated_i[0] : derotated_q[0]);
      end else if (DOMAIN == 1) begin : g_sample_1
        assign sample = 16'((PART == 0) ? derotated_i[1] : derotated_q[1]);
      end else if (DOMAIN == 2) begin : g_sample_combined
        assign sample = (PART == 0) ? combined_i : combined_q;
      end else begin : g_sample_cross
        assign sample = (PART == 0) ? cross_i : cross_q;
      end

      logic signed [18:0] own_difference;

      assign own_difference = 19'(sample) - 19'(own);

      // r = sat(sat(y' - F[2], 14) >>> ZS, 13), c = sat(V - Fc[2], 16) and
      // o = W - Fw[2], loaded in cycle 2
      if (DOMAIN < 2) begin : g_residual
        always_ff @(posedge clk) begin
          if (lane_2) begin
            residual[t][lane] <= saturate_13(saturate_14(own_difference) >>> lane_shift);
          end
        end
      end else if (DOMAIN == 2) begin : g_difference
        always_ff @(posedge clk) begin
          if (lane_2) begin
            difference[t][PART] <= 18'(own_difference);
          end
        end
      end else begin : g_cross
        logic signed [15:0] cross_value;

        always_ff @(posedge clk) begin
          if (lane_2) begin
            cross_value <= saturate_16(own_difference);
          end
        end

        // c, 3c and 5c, or c and mulc(c, 181) for 8PSK, in cycle 3
        logic signed [18:0] wide;
        logic signed [26:0] scaled_cross;

        assign wide         = 19'(cross_value);
        assign scaled_cross = scale_8psk(19'(cross_value));

        always_ff @(posedge clk) begin
          cross_multiple[t][PART][0] <= wide;
          cross_multiple[t][PART][1] <= (wide <<< 1) + wide;
          if (modulation == PSK8) begin
            cross_multiple[t][PART][2] <= 19'(scaled_cross >>> 8);
          end else begin
            cross_multiple[t][PART][2] <= (wide <<< 2) + wide;
          end
        end
      end
    end

    // Sums of the parts of o for the slicer's corner move and 8PSK
    // diagonals, scaled for 8PSK, in cycle 3
    logic signed [18:0] part_sum;
    logic signed [18:0] part_difference;

    assign part_sum        = 19'(difference[t][0]) + 19'(difference[t][1]);
    assign part_difference = 19'(difference[t][1]) - 19'(difference[t][0]);

    always_ff @(posedge clk) begin
      if (modulation == PSK8) begin
        difference_sum[t][0] <= scale_8psk(part_sum);
        difference_sum[t][1] <= scale_8psk(part_difference);
      end else begin
        difference_sum[t][0] <= 27'(part_sum);
        difference_sum[t][1] <= 27'(part_difference);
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
