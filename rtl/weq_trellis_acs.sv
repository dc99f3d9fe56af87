// ============================================================================
// weq_trellis_acs.sv  Trellis state-metric loop, three cycles a symbol
// ============================================================================

module weq_trellis_acs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_1,
  input  logic               phase_2,
  input  logic               phase_3,
  input  logic               first_step,
  input  logic               second_step,
  input  logic               right_half,
  input  logic [1:0]         modulation,
  input  logic signed [12:0] derotated_i [2],
  input  logic signed [12:0] derotated_q [2],
  input  logic signed [17:0] combined_i,
  input  logic signed [17:0] combined_q,
  input  logic signed [13:0] u_i [2][5],
  input  logic signed [13:0] u_q [2][5],
  input  logic signed [13:0] v_i [2][4],
  input  logic signed [13:0] v_q [2][4],
  input  logic signed [17:0] q_i [4],
  input  logic signed [17:0] q_q [4],
  input  logic signed [17:0] qv_i [4],
  input  logic signed [17:0] qv_q [4],
  input  logic        [16:0] gain,
  input  logic signed [17:0] init_i [2][4],
  input  logic signed [17:0] init_q [2][4],
  input  logic signed [21:0] init_comb_i [4],
  input  logic signed [21:0] init_comb_q [4],
  input  logic signed [21:0] triple_i [3][4],
  input  logic signed [21:0] triple_q [3][4],
  input  logic signed [21:0] quintuple_i [3][4],
  input  logic signed [21:0] quintuple_q [3][4],
  output logic [15:0]        record [4]
);

  // Phase 1 steers each state's predecessor terms and subtracts them, forms
  // 181 * w for the 8PSK diagonals, adds the metric of the previous step,
  // updates tap 2 of the feedback and reduces the compare spreads of the
  // previous step to record fields. Phase 2 forms the residual energy Z and
  // the distances of all sixteen branches, the metric differences and the
  // records of the previous step, and updates tap 3. Phase 3 clamps the
  // branch metrics, compares and selects, keeps the compare spreads and
  // updates tap 4. Wide sums use carry-save terms and prefix adders.
  //
  // Every datapath register in this file is written by the step sequence
  // before it is read, so only the rotation counter has a reset.

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // |a| * x for a in {0, +-1, +-3, +-5}, from the multiples of x
  function automatic logic signed [21:0] magnitude_multiple(
    input logic signed [21:0] x,
    input logic signed [21:0] x_by_3,
    input logic signed [21:0] x_by_5,
    input logic signed [3:0]  a
  );
    case (a)
      4'sd1, -4'sd1: magnitude_multiple = x;
      4'sd3, -4'sd3: magnitude_multiple = x_by_3;
      4'sd5, -4'sd5: magnitude_multiple = x_by_5;
      default:       magnitude_multiple = 22'sd0;
    endcase
  endfunction

  // One part of x * A as two terms {first, second, carry_first, carry_second}
  // whose sum with the carries is a1 * x1 + a2 * x2, or a1 * x1 - a2 * x2
  // with minus set, negated with negate set. A negative term is inverted
  // and its carry set, so the sign costs no adder of its own.
  function automatic logic [45:0] product_part(
    input logic signed [21:0] first_x,
    input logic signed [21:0] first_by_3,
    input logic signed [21:0] first_by_5,
    input logic signed [3:0]  first_a,
    input logic signed [21:0] second_x,
    input logic signed [21:0] second_by_3,
    input logic signed [21:0] second_by_5,
    input logic signed [3:0]  second_a,
    input logic               minus,
    input logic               negate
  );
    logic signed [21:0] first;
    logic signed [21:0] second;
    logic               first_negative;
    logic               second_negative;
    first           = magnitude_multiple(first_x, first_by_3, first_by_5, first_a);
    second          = magnitude_multiple(second_x, second_by_3, second_by_5, second_a);
    first_negative  = first_a[3] ^ negate;
    second_negative = second_a[3] ^ minus ^ negate;
    product_part    = {first_negative ? ~first : first,
                       second_negative ? ~second : second,
                       first_negative,
                       second_negative};
  endfunction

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

  // x * 181 + offset, 181 = 128 + 32 + 16 + 4 + 1
  function automatic logic [31:0] times_181(input logic [31:0] x, input logic [31:0] offset);
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    first     = carry_save(x << 7, x << 5, x << 4);
    second    = carry_save(x << 2, x, offset);
    third     = carry_save(first[63:32], first[31:0], second[63:32]);
    first     = carry_save(third[63:32], third[31:0], second[31:0]);
    times_181 = prefix_add(first[63:32], first[31:0], 1'b0);
  endfunction

  // x * a for a in {0, +-1}, negated with negate set: {term, carry}
  function automatic logic [32:0] unit_term(input logic [31:0] x, input logic signed [3:0] a,
                                            input logic negate);
    logic negative;
    negative  = a[3] ^ negate;
    unit_term = {negative ? ~((a == 4'sd0) ? 32'd0 : x) : ((a == 4'sd0) ? 32'd0 : x), negative};
  endfunction

  function automatic logic signed [13:0] saturate_14(input logic signed [19:0] x);
    if (x > 20'sd8191) begin
      saturate_14 = 14'sd8191;
    end else if (x < -20'sd8192) begin
      saturate_14 = -14'sd8192;
    end else begin
      saturate_14 = x[13:0];
    end
  endfunction

  // pair p compares states PAIR_LOW[p] < PAIR_HIGH[p]
  localparam logic [11:0] PAIR_LOW  = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  function automatic int pair_of(input int x, input int y);
    int low;
    int high;
    low     = (x < y) ? x : y;
    high    = (x < y) ? y : x;
    if (low == high) begin
      pair_of = 0;
    end else if (low == 0) begin
      pair_of = high - 1;
    end else begin
      pair_of = low + high;
    end
  endfunction

  // min(x >> 8, 31) from bits 23:8 of a spread x
  function automatic logic [4:0] spread_field(input logic [15:0] x);
    spread_field = (x[15:5] != 11'd0) ? 5'd31 : x[4:0];
  endfunction

  // min((-x mod 2^24) >> 8, 31) from bits 23:8 of x and a flag for zero
  // bits 7:0, with -x >> 8 taken as (~x >> 8) plus a carry
  function automatic logic [4:0] negative_spread_field(input logic [15:0] x, input logic carry);
    logic [15:0] inverse;
    inverse = ~x;
    if ((x == 16'd0) && carry) begin
      negative_spread_field = 5'd0;
    end else if ((inverse[15:5] != 11'd0) || ((inverse[4:0] == 5'd31) && carry)) begin
      negative_spread_field = 5'd31;
    end else begin
      negative_spread_field = inverse[4:0] + 5'(carry);
    end
  endfunction

  function automatic logic branch_exists(input logic [1:0] mode, input int s, input int t);
    branch_exists = (mode != 2'd0) || ((t >> 1) == (s & 1));
  endfunction

  // --------------------------------------------------------------------------
  // Burst constants: tap terms by domain, gain multiples
  // --------------------------------------------------------------------------

  logic signed [21:0] tap_i [3][4];
  logic signed [21:0] tap_q [3][4];
  logic signed [21:0] tap_scaled_i [3][4];
  logic signed [21:0] tap_scaled_q [3][4];

  // domain 0 and 1 are the antennas, 2 is the combined domain
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int a = 0; a < 2; a++) begin
        tap_i[a][j]  = 22'(u_i[a][j + 1]);
        tap_q[a][j]  = 22'(u_q[a][j + 1]);
        tap_scaled_i[a][j] = 22'(v_i[a][j]);
        tap_scaled_q[a][j] = 22'(v_q[a][j]);
      end
      tap_i[2][j]  = 22'(q_i[j]);
      tap_q[2][j]  = 22'(q_q[j]);
      tap_scaled_i[2][j] = 22'(qv_i[j]);
      tap_scaled_q[2][j] = 22'(qv_q[j]);
    end
  end

  // the gain multiples change only at setup, so they are registered once per cycle
  logic        [18:0] gain_3;
  logic        [20:0] gain_9;
  logic        [21:0] gain_25;

  always_ff @(posedge clk) begin
    gain_3  <= 19'(gain) + 19'({gain, 1'b0});
    gain_9  <= 21'(gain) + 21'({gain, 3'b000});
    gain_25 <= 22'(gain) + 22'({gain, 3'b000}) + 22'({gain, 4'b0000});
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  // feedback of taps 2 to 4 per state and domain
  logic signed [21:0] feedback_i [4][3][3];
  logic signed [21:0] feedback_q [4][3][3];
  logic [23:0]        metric [4];
  logic [1:0]         winner [4];

  // decision of every branch s -> t
  logic               decision_diagonal [4][4];
  logic signed [3:0]  decision_i [4][4];
  logic signed [3:0]  decision_q [4][4];
  logic [2:0]         decision_index [4][4];
  logic [4:0]         decision_margin [4][4];

  // point of the surviving branch into each state
  logic               last_diagonal [4];
  logic signed [3:0]  last_i [4];
  logic signed [3:0]  last_q [4];

  logic signed [13:0] residual_i [4][2];
  logic signed [13:0] residual_q [4][2];
  logic signed [21:0] error_i [4];
  logic signed [21:0] scaled_i [4];
  logic signed [21:0] scaled_q [4];
  logic signed [21:0] error_q [4];
  logic [18:0]        energy [4];
  logic signed [26:0] distance [4][4];
  // metric differences M_hi - M_lo for the six pairs lo < hi
  logic [23:0]        difference [6];
  logic [19:0]        branch [4][4];

  // --------------------------------------------------------------------------
  // Initial feedback of a half
  // --------------------------------------------------------------------------

  logic signed [21:0] start_i [3][4];
  logic signed [21:0] start_q [3][4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int a = 0; a < 2; a++) begin
        start_i[a][j] = right_half ? 22'(init_i[a][j]) : 22'sd0;
        start_q[a][j] = right_half ? 22'(init_q[a][j]) : 22'sd0;
      end
      start_i[2][j] = right_half ? init_comb_i[j] : 22'sd0;
      start_q[2][j] = right_half ? init_comb_q[j] : 22'sd0;
    end
  end

  // --------------------------------------------------------------------------
  // Feedback update of tap j + 1: F_t[j + 1] = F_p[j + 2] + u[j + 1] * A
  // --------------------------------------------------------------------------

  logic               steer_diagonal [4];
  logic signed [3:0]  steer_i [4];
  logic signed [3:0]  steer_q [4];
  logic signed [21:0] update_i [4][3];
  logic signed [21:0] update_q [4][3];

  always_comb begin
    int                 j;
    logic [1:0]         p;
    logic               diagonal;
    logic signed [3:0]  a_i;
    logic signed [3:0]  a_q;
    logic signed [21:0] base_i;
    logic signed [21:0] base_q;
    logic signed [21:0] x_i;
    logic signed [21:0] x_q;
    logic [45:0]        real_terms;
    logic [45:0]        imag_terms;
    logic [63:0]        real_save;
    logic [63:0]        imag_save;

    for (int t = 0; t < 4; t++) begin
      p = winner[t];
      if (first_step) begin
        steer_diagonal[t] = 1'b0;
        steer_i[t]        = 4'sd0;
        steer_q[t]        = 4'sd0;
      end else begin
        steer_diagonal[t] = decision_diagonal[p][t];
        steer_i[t]        = decision_i[p][t];
        steer_q[t]        = decision_q[p][t];
      end

      // tap 2 in phase 1, tap 3 in phase 2, tap 4 in phase 3
      if (phase_1) begin
        j        = 1;
        diagonal = steer_diagonal[t];
        a_i      = steer_i[t];
        a_q      = steer_q[t];
      end else begin
        j        = phase_2 ? 2 : 3;
        diagonal = last_diagonal[t];
        a_i      = last_i[t];
        a_q      = last_q[t];
      end

      for (int d = 0; d < 3; d++) begin
        if (first_step) begin
          base_i = (j == 3) ? 22'sd0 : start_i[d][j];
          base_q = (j == 3) ? 22'sd0 : start_q[d][j];
        end else begin
          base_i = (j == 3) ? 22'sd0 : feedback_i[p][d][j];
          base_q = (j == 3) ? 22'sd0 : feedback_q[p][d][j];
        end
        x_i        = diagonal ? tap_scaled_i[d][j] : tap_i[d][j];
        x_q        = diagonal ? tap_scaled_q[d][j] : tap_q[d][j];
        real_terms = product_part(x_i, triple_i[d][j], quintuple_i[d][j], a_i,
                                  x_q, triple_q[d][j], quintuple_q[d][j], a_q, 1'b1, 1'b0);
        imag_terms = product_part(x_i, triple_i[d][j], quintuple_i[d][j], a_q,
                                  x_q, triple_q[d][j], quintuple_q[d][j], a_i, 1'b0, 1'b0);
        real_save = carry_save(32'(base_i), 32'(signed'(real_terms[45:24])),
                               32'(signed'(real_terms[23:2])));
        imag_save = carry_save(32'(base_q), 32'(signed'(imag_terms[45:24])),
                               32'(signed'(imag_terms[23:2])));
        if (first_step && j == 3) begin
          update_i[t][d] = start_i[d][3];
          update_q[t][d] = start_q[d][3];
        end else begin
          update_i[t][d] = 22'(prefix_add(real_save[63:32], real_save[31:0] | 32'(real_terms[1]),
                                          real_terms[0]));
          update_q[t][d] = 22'(prefix_add(imag_save[63:32], imag_save[31:0] | 32'(imag_terms[1]),
                                          imag_terms[0]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase 1: tap 1 of the new states subtracted from the samples
  // --------------------------------------------------------------------------

  logic signed [13:0] next_residual_i [4][2];
  logic signed [13:0] next_residual_q [4][2];
  logic signed [21:0] next_error_i [4];
  logic signed [21:0] next_error_q [4];
  logic [23:0]        next_metric [4];

  always_comb begin
    logic [1:0]         p;
    logic signed [21:0] base_i;
    logic signed [21:0] base_q;
    logic signed [21:0] x_i;
    logic signed [21:0] x_q;
    logic [45:0]        real_terms;
    logic [45:0]        imag_terms;
    logic [63:0]        real_first;
    logic [63:0]        imag_first;
    logic [63:0]        real_second;
    logic [63:0]        imag_second;
    logic [21:0]        real_sum;
    logic [21:0]        imag_sum;

    for (int t = 0; t < 4; t++) begin
      p = winner[t];
      for (int d = 0; d < 3; d++) begin
        base_i     = first_step ? start_i[d][0] : feedback_i[p][d][0];
        base_q     = first_step ? start_q[d][0] : feedback_q[p][d][0];
        x_i        = steer_diagonal[t] ? tap_scaled_i[d][0] : tap_i[d][0];
        x_q        = steer_diagonal[t] ? tap_scaled_q[d][0] : tap_q[d][0];
        real_terms = product_part(x_i, triple_i[d][0], quintuple_i[d][0], steer_i[t],
                                  x_q, triple_q[d][0], quintuple_q[d][0], steer_q[t], 1'b1, 1'b1);
        imag_terms = product_part(x_i, triple_i[d][0], quintuple_i[d][0], steer_q[t],
                                  x_q, triple_q[d][0], quintuple_q[d][0], steer_i[t], 1'b0, 1'b1);
        // sample minus base plus both terms, the base negated as its
        // inverse and a carry
        if (d < 2) begin
          real_first = carry_save(32'(derotated_i[d]), ~32'(base_i), 32'(signed'(real_terms[45:24])));
          imag_first = carry_save(32'(derotated_q[d]), ~32'(base_q), 32'(signed'(imag_terms[45:24])));
        end else begin
          real_first = carry_save(32'(combined_i), ~32'(base_i), 32'(signed'(real_terms[45:24])));
          imag_first = carry_save(32'(combined_q), ~32'(base_q), 32'(signed'(imag_terms[45:24])));
        end
        real_second = carry_save(real_first[63:32], real_first[31:0] | 32'(real_terms[1]),
                                 32'(signed'(real_terms[23:2])));
        imag_second = carry_save(imag_first[63:32], imag_first[31:0] | 32'(imag_terms[1]),
                                 32'(signed'(imag_terms[23:2])));
        real_sum    = 22'(prefix_add(real_second[63:32], real_second[31:0] | 32'(real_terms[0]), 1'b1));
        imag_sum    = 22'(prefix_add(imag_second[63:32], imag_second[31:0] | 32'(imag_terms[0]), 1'b1));
        if (d < 2) begin
          next_residual_i[t][d] = saturate_14(20'(real_sum));
          next_residual_q[t][d] = saturate_14(20'(imag_sum));
        end else begin
          next_error_i[t] = real_sum;
          next_error_q[t] = imag_sum;
        end
      end

      // metric of the state entering this step
      next_metric[t] = 24'(prefix_add(32'(second_step ? 24'd0 : metric[p]), 32'(branch[p][t]), 1'b0));
    end
  end

  // --------------------------------------------------------------------------
  // Phase 1: 181 * w for the 8PSK diagonals, as 181*W - 181*Fw[1] with
  // 181*Fw[1] from 181*Fw[2] of the predecessor. The rounding of mulc is
  // applied once to the exact sum, so the result equals mulc(w, K_8PSK).
  // --------------------------------------------------------------------------

  logic [31:0]        combined_scaled_i;
  logic [31:0]        combined_scaled_q;
  logic [31:0]        cross_scaled_i;
  logic [31:0]        cross_scaled_q;
  logic [31:0]        cross_v_scaled_i;
  logic [31:0]        cross_v_scaled_q;
  logic [31:0]        start_scaled_i;
  logic [31:0]        start_scaled_q;
  logic [31:0]        feedback_scaled_i [4];
  logic [31:0]        feedback_scaled_q [4];

  // W is held for a cycle before phase 1 reads it
  always_ff @(posedge clk) begin
    combined_scaled_i <= times_181(32'(combined_i), 32'd128);
    combined_scaled_q <= times_181(32'(combined_q), 32'd128);
  end

  // The feedback of tap 2 is written in phase 1, so states 0 and 1 are
  // scaled in phase 2 and states 2 and 3 in phase 3
  logic signed [21:0] feedback_operand_i [2];
  logic signed [21:0] feedback_operand_q [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      feedback_operand_i[k] = phase_3 ? feedback_i[k + 2][2][0] : feedback_i[k][2][0];
      feedback_operand_q[k] = phase_3 ? feedback_q[k + 2][2][0] : feedback_q[k][2][0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (phase_2) begin
        feedback_scaled_i[k] <= times_181(32'(feedback_operand_i[k]), 32'd0);
        feedback_scaled_q[k] <= times_181(32'(feedback_operand_q[k]), 32'd0);
      end
      if (phase_3) begin
        feedback_scaled_i[k + 2] <= times_181(32'(feedback_operand_i[k]), 32'd0);
        feedback_scaled_q[k + 2] <= times_181(32'(feedback_operand_q[k]), 32'd0);
      end
    end
  end

  // The burst constants are static from the end of setup, so one product
  // serves them in rotation
  logic [2:0]         constant_index;
  logic signed [21:0] constant_operand;
  logic [31:0]        constant_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      constant_index <= '0;
    end else begin
      constant_index <= (constant_index == 3'd5) ? 3'd0 : constant_index + 3'd1;
    end
  end

  always_comb begin
    case (constant_index)
      3'd0:    constant_operand = 22'(q_i[0]);
      3'd1:    constant_operand = 22'(q_q[0]);
      3'd2:    constant_operand = 22'(qv_i[0]);
      3'd3:    constant_operand = 22'(qv_q[0]);
      3'd4:    constant_operand = init_comb_i[0];
      default: constant_operand = init_comb_q[0];
    endcase
  end

  assign constant_product = times_181(32'(constant_operand), 32'd0);

  always_ff @(posedge clk) begin
    case (constant_index)
      3'd0:    cross_scaled_i   <= constant_product;
      3'd1:    cross_scaled_q   <= constant_product;
      3'd2:    cross_v_scaled_i <= constant_product;
      3'd3:    cross_v_scaled_q <= constant_product;
      3'd4:    start_scaled_i   <= constant_product;
      default: start_scaled_q   <= constant_product;
    endcase
  end

  logic signed [21:0] next_scaled_i [4];
  logic signed [21:0] next_scaled_q [4];

  always_comb begin
    logic [31:0] base_i;
    logic [31:0] base_q;
    logic [31:0] x_i;
    logic [31:0] x_q;
    logic [32:0] real_first;
    logic [32:0] real_second;
    logic [32:0] imag_first;
    logic [32:0] imag_second;
    logic [63:0] real_save;
    logic [63:0] imag_save;

    for (int t = 0; t < 4; t++) begin
      if (first_step) begin
        base_i = right_half ? start_scaled_i : 32'd0;
        base_q = right_half ? start_scaled_q : 32'd0;
      end else begin
        base_i = feedback_scaled_i[winner[t]];
        base_q = feedback_scaled_q[winner[t]];
      end
      x_i = steer_diagonal[t] ? cross_v_scaled_i : cross_scaled_i;
      x_q = steer_diagonal[t] ? cross_v_scaled_q : cross_scaled_q;

      // minus Re and Im of x * A
      real_first  = unit_term(x_i, steer_i[t], 1'b1);
      real_second = unit_term(x_q, steer_q[t], 1'b0);
      imag_first  = unit_term(x_i, steer_q[t], 1'b1);
      imag_second = unit_term(x_q, steer_i[t], 1'b1);

      real_save = carry_save(combined_scaled_i, ~base_i, real_first[32:1]);
      imag_save = carry_save(combined_scaled_q, ~base_q, imag_first[32:1]);
      real_save = carry_save(real_save[63:32], real_save[31:0] | 32'(real_first[0]), real_second[32:1]);
      imag_save = carry_save(imag_save[63:32], imag_save[31:0] | 32'(imag_first[0]), imag_second[32:1]);
      next_scaled_i[t] = 22'(prefix_add(real_save[63:32], real_save[31:0] | 32'(real_second[0]), 1'b1) >> 8);
      next_scaled_q[t] = 22'(prefix_add(imag_save[63:32], imag_save[31:0] | 32'(imag_second[0]), 1'b1) >> 8);
    end
  end

  // --------------------------------------------------------------------------
  // Phase 2: residual energy, distances, metric differences
  // --------------------------------------------------------------------------

  logic [18:0]        next_energy [4];

  // Squares by carry-save rows, each cross product taken once and doubled.
  // A negative part x is squared as c^2 + 2c + 1 with c = ~x, so no
  // negation adder is needed.
  // rows left after each level of 3:2 compression, six bits a level
  localparam logic [59:0] ROW_COUNTS = {6'd2, 6'd3, 6'd4, 6'd6, 6'd8, 6'd12, 6'd18, 6'd27, 6'd40, 6'd60};

  always_comb begin
    logic signed [13:0] part;
    logic        [13:0] folded;
    logic               negative;
    logic        [29:0] rows [60];
    logic        [29:0] next_rows [60];
    logic        [29:0] first;
    logic        [29:0] second;
    logic        [29:0] third;

    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 4; r++) begin
        part     = r[0] ? residual_q[s][r >> 1] : residual_i[s][r >> 1];
        negative = part[13];
        folded   = negative ? ~part : part;
        for (int i = 0; i < 14; i++) begin
          rows[15 * r + i]        = '0;
          rows[15 * r + i][2 * i] = folded[i];
          for (int j = i + 1; j < 14; j++) begin
            rows[15 * r + i][i + j + 1] = folded[i] & folded[j];
          end
        end
        rows[15 * r + 14] = {15'd0, folded & {14{negative}}, negative};
      end

      for (int level = 0; level < 9; level++) begin
        for (int g = 0; g < int'(ROW_COUNTS[6 * (level) +: 6]) / 3; g++) begin
          first            = rows[3 * g];
          second           = rows[3 * g + 1];
          third            = rows[3 * g + 2];
          next_rows[2 * g] = first ^ second ^ third;
          next_rows[2 * g + 1] = {(first[28:0] & second[28:0]) | (first[28:0] & third[28:0])
                                  | (second[28:0] & third[28:0]), 1'b0};
        end
        for (int k = 0; k < int'(ROW_COUNTS[6 * (level) +: 6]) % 3; k++) begin
          next_rows[2 * (int'(ROW_COUNTS[6 * (level) +: 6]) / 3) + k] = rows[3 * (int'(ROW_COUNTS[6 * (level) +: 6]) / 3) + k];
        end
        for (int r = 0; r < int'(ROW_COUNTS[6 * (level + 1) +: 6]); r++) begin
          rows[r] = next_rows[r];
        end
      end

      next_energy[s] = 19'(prefix_add(32'(rows[0]), 32'(rows[1]), 1'b0) >> 10);
    end
  end

  // slicer outputs of state s, packed by subset
  logic [3:0]   slice_diagonal [4];
  logic [15:0]  slice_i [4];
  logic [15:0]  slice_q [4];
  logic [11:0]  slice_index [4];
  logic [107:0] slice_distance [4];
  logic [19:0]  slice_margin [4];

  for (genvar s = 0; s < 4; s++) begin : g_state
    weq_trellis_slice u_slice (
      .modulation   (modulation),
      .sample_i     (error_i[s]),
      .sample_q     (error_q[s]),
      .scaled_i     (scaled_i[s]),
      .scaled_q     (scaled_q[s]),
      .gain         (gain),
      .gain_3       (gain_3),
      .gain_9       (gain_9),
      .gain_25      (gain_25),
      .diagonal     (slice_diagonal[s]),
      .point_i      (slice_i[s]),
      .point_q      (slice_q[s]),
      .point_index  (slice_index[s]),
      .distance     (slice_distance[s]),
      .margin_field (slice_margin[s])
    );
  end

  // --------------------------------------------------------------------------
  // Survivor records of the previous step, in phase 2
  // --------------------------------------------------------------------------

  logic [15:0] next_record [4];
  logic [23:0] next_difference [6];

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      next_difference[p] = metric[PAIR_HIGH[2 * p +: 2]] - metric[PAIR_LOW[2 * p +: 2]];
    end
  end
  logic [4:0]  spread_above [4][6];
  logic [4:0]  spread_below [4][6];
  logic [15:0] spread_high [4][6];
  logic        spread_low_zero [4][6];

  always_comb begin
    logic [3:0]  best;
    logic [1:0]  w;
    logic [4:0]  field;
    logic [4:0]  compare_field;
    logic [1:0]  runner;
    logic        found;

    // metric holds the metrics after the previous step; pair p of
    // next_difference is M_hi - M_lo
    for (int t = 0; t < 4; t++) begin
      best[t] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < t) begin
          best[t] = best[t] & next_difference[pair_of(t, j)][23];
        end else if (j > t) begin
          best[t] = best[t] & !next_difference[pair_of(t, j)][23];
        end
      end
    end

    // candidate s minus the winner, from the pair compares of phase 3
    for (int t = 0; t < 4; t++) begin
      w = winner[t];
      compare_field = 5'd31;
      runner = 2'd0;
      found = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (s > int'(w)) begin
          field = spread_above[t][pair_of(s, int'(w))];
        end else begin
          field = spread_below[t][pair_of(s, int'(w))];
        end
        // runner-up at the least field, lowest s on a tie
        if (s != int'(w) && branch_exists(modulation, s, t) && (!found || field < compare_field)) begin
          compare_field = field;
          runner = 2'(s);
          found = 1'b1;
        end
      end

      // four-bit codes, the fields halved
      next_record[t] = {best[t], decision_margin[w][t][4:1], compare_field[4:1], decision_index[w][t], runner, w};
    end
  end

  // --------------------------------------------------------------------------
  // Phase 3: clamp, add, compare and select
  // --------------------------------------------------------------------------

  logic [19:0] next_branch [4][4];
  logic [1:0]  next_winner [4];
  logic [23:0] pair_spread [4][6];

  always_comb begin
    logic signed [27:0] raw;
    logic [3:0]         wins;
    logic               lower;
    logic [63:0]        spread_save;

    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        raw = 28'(prefix_add(32'(energy[s]), 32'(distance[s][t]), 1'b0));
        if (raw < 0) begin
          next_branch[s][t] = '0;
        end else if (raw > 28'sd1048575) begin
          next_branch[s][t] = 20'hFFFFF;
        end else begin
          next_branch[s][t] = raw[19:0];
        end
      end
    end

    // pair p holds cand_hi - cand_lo; s wins when it is below every
    // earlier branch and not above any later one
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 6; p++) begin
        spread_save       = carry_save(32'(difference[p]), 32'(next_branch[PAIR_HIGH[2 * p +: 2]][t]),
                                       ~32'(next_branch[PAIR_LOW[2 * p +: 2]][t]));
        pair_spread[t][p] = 24'(prefix_add(spread_save[63:32], spread_save[31:0], 1'b1));
      end
      for (int s = 0; s < 4; s++) begin
        wins[s] = branch_exists(modulation, s, t);
        for (int j = 0; j < 4; j++) begin
          lower = 1'b1;
          if (j != s && branch_exists(modulation, j, t)) begin
            if (j < s) begin
              lower = pair_spread[t][pair_of(s, j)][23];
            end else begin
              lower = !pair_spread[t][pair_of(s, j)][23];
            end
          end
          wins[s] = wins[s] & lower;
        end
      end

      next_winner[t] = 2'd0;
      for (int s = 3; s >= 0; s--) begin
        if (wins[s]) begin
          next_winner[t] = 2'(s);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // antenna feedback fits 18 bits, so its upper bits repeat the sign and
  // its stored copy and adders narrow to 18 bits
  logic signed [21:0] stored_i [4][3];
  logic signed [21:0] stored_q [4][3];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int d = 0; d < 3; d++) begin
        if (d < 2) begin
          stored_i[t][d] = 22'(signed'(update_i[t][d][17:0]));
          stored_q[t][d] = 22'(signed'(update_q[t][d][17:0]));
        end else begin
          stored_i[t][d] = update_i[t][d];
          stored_q[t][d] = update_q[t][d];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    // compare spread fields of the previous step, for its records in phase 2
    if (phase_1) begin
      for (int t = 0; t < 4; t++) begin
        for (int p = 0; p < 6; p++) begin
          spread_above[t][p] <= spread_field(spread_high[t][p]);
          spread_below[t][p] <= negative_spread_field(spread_high[t][p], spread_low_zero[t][p]);
        end
        for (int a = 0; a < 2; a++) begin
          residual_i[t][a] <= next_residual_i[t][a];
          residual_q[t][a] <= next_residual_q[t][a];
        end
        error_i[t]       <= next_error_i[t];
        error_q[t]       <= next_error_q[t];
        scaled_i[t]      <= next_scaled_i[t];
        scaled_q[t]      <= next_scaled_q[t];
        metric[t]        <= next_metric[t];
        last_diagonal[t] <= steer_diagonal[t];
        last_i[t]        <= steer_i[t];
        last_q[t]        <= steer_q[t];
      end
    end

    if (phase_2) begin
      for (int s = 0; s < 4; s++) begin
        energy[s] <= next_energy[s];
        for (int t = 0; t < 4; t++) begin
          distance[s][t]          <= slice_distance[s][27 * t +: 27];
          decision_diagonal[s][t] <= slice_diagonal[s][t];
          decision_i[s][t]        <= slice_i[s][4 * t +: 4];
          decision_q[s][t]        <= slice_q[s][4 * t +: 4];
          decision_index[s][t]    <= slice_index[s][3 * t +: 3];
          decision_margin[s][t]   <= slice_margin[s][5 * t +: 5];
        end
        record[s] <= next_record[s];
      end
      for (int p = 0; p < 6; p++) begin
        difference[p] <= first_step ? 24'd0 : next_difference[p];
      end
    end

    if (phase_3) begin
      for (int t = 0; t < 4; t++) begin
        winner[t] <= next_winner[t];
        for (int p = 0; p < 6; p++) begin
          spread_high[t][p]     <= pair_spread[t][p][23:8];
          spread_low_zero[t][p] <= (pair_spread[t][p][7:0] == 8'd0);
        end
        for (int s = 0; s < 4; s++) begin
          branch[s][t] <= next_branch[s][t];
        end
      end
    end

    for (int t = 0; t < 4; t++) begin
      for (int d = 0; d < 3; d++) begin
        if (phase_1) begin
          feedback_i[t][d][0] <= stored_i[t][d];
          feedback_q[t][d][0] <= stored_q[t][d];
        end
        if (phase_2) begin
          feedback_i[t][d][1] <= stored_i[t][d];
          feedback_q[t][d][1] <= stored_q[t][d];
        end
        if (phase_3) begin
          feedback_i[t][d][2] <= stored_i[t][d];
          feedback_q[t][d][2] <= stored_q[t][d];
        end
      end
    end
  end

endmodule
