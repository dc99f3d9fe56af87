// ============================================================================
// weq_trellis_acs.sv  Trellis state-metric loop, three cycles a symbol
// ============================================================================

module weq_trellis_acs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_1,
  input  logic               phase_2,
  input  logic               phase_3,
  input  logic               term_phase_2,
  input  logic               term_phase_3,
  input  logic               first_step,
  input  logic               second_step,
  input  logic               right_half,
  input  logic               half_start,
  input  logic               start_right,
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

  // The samples at the ports belong to the symbol after the one in the
  // loop. Phase 1 selects each new state's predecessor from the pair
  // compares, subtracts tap 1 of the feedback from that predecessor's
  // partial sum, forms 181 * w for the 8PSK diagonals and adds the metric.
  // Phase 2 forms the residual energy and the slicer distances, left as
  // two carry-save rows per branch, and the partial sums of the next symbol
  // (next sample less feedback tap 2). Phase 3 completes the branch metrics,
  // clamps them and compares every pair, and forms feedback tap 3.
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

  // sum of four words and three carries through two carry-save levels
  function automatic logic [31:0] four_sum(
    input logic [31:0] w0,
    input logic [31:0] w1,
    input logic [31:0] w2,
    input logic [31:0] w3,
    input logic        c0,
    input logic        c1,
    input logic        c2
  );
    logic [63:0] first;
    logic [63:0] second;
    first    = carry_save(w0, w1, w2);
    second   = carry_save(first[63:32], first[31:0] | 32'(c0), w3);
    four_sum = prefix_add(second[63:32], second[31:0] | 32'(c1), c2);
  endfunction

  // The sums below are split, and the upper part is formed for both carries
  // from the lower part, because ABC maps a wide sum into a long chain.

  // s + c + carry_in modulo 2^22, split at bit 11
  function automatic logic [21:0] split_sum(
    input logic [31:0] s,
    input logic [31:0] c,
    input logic        carry_in
  );
    logic [11:0] low;
    logic [10:0] high_0;
    logic [10:0] high_1;
    low       = 12'(s[10:0]) + 12'(c[10:0]) + 12'(carry_in);
    high_0    = 11'(s >> 11) + 11'(c >> 11);
    high_1    = 11'(s >> 11) + 11'(c >> 11) + 11'd1;
    split_sum = {low[11] ? high_1 : high_0, low[10:0]};
  endfunction

  // bits 29:8 of s + c + carry_in, split at bit 16
  function automatic logic [21:0] split_sum_shifted(
    input logic [31:0] s,
    input logic [31:0] c,
    input logic        carry_in
  );
    logic [8:0]  low;
    logic [13:0] high_0;
    logic [13:0] high_1;
    low               = 9'((17'(s[15:0]) + 17'(c[15:0]) + 17'(carry_in)) >> 8);
    high_0            = 14'(s >> 16) + 14'(c >> 16);
    high_1            = 14'(s >> 16) + 14'(c >> 16) + 14'd1;
    split_sum_shifted = {low[8] ? high_1 : high_0, low[7:0]};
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

  // next sample less feedback tap 2, per state and domain
  logic signed [23:0] partial_i [4][3];
  logic signed [23:0] partial_q [4][3];
  // 181 * combined partial sum + 128
  logic [31:0]        scaled_base_i [4];
  logic [31:0]        scaled_base_q [4];
  // feedback tap 3, held one carry short
  logic signed [21:0] feedback_i [4][3];
  logic signed [21:0] feedback_q [4][3];
  logic               feedback_carry_i [4][3];
  logic               feedback_carry_q [4][3];
  // points of the last two symbols on each survivor
  logic               history_diagonal [4][2];
  logic signed [3:0]  history_i [4][2];
  logic signed [3:0]  history_q [4][2];

  logic [23:0]        metric [4];
  logic [1:0]         winner [4];

  // decision of every branch s -> t
  logic               decision_diagonal [4][4];
  logic signed [3:0]  decision_i [4][4];
  logic signed [3:0]  decision_q [4][4];
  logic [2:0]         decision_index [4][4];
  logic [4:0]         decision_margin [4][4];

  // sample less feedback per antenna, saturated in phase 2
  logic signed [18:0] residual_i [4][2];
  logic signed [18:0] residual_q [4][2];
  logic signed [21:0] error_i [4];
  logic signed [21:0] error_q [4];
  logic signed [21:0] scaled_i [4];
  logic signed [21:0] scaled_q [4];
  // branch metric before the clamp, as two carry-save rows
  logic [27:0]        raw_sum [4][4];
  logic [27:0]        raw_carry [4][4];
  // metric differences M_hi - M_lo for the six pairs lo < hi
  logic [23:0]        difference [6];
  logic [19:0]        branch [4][4];

  // predecessor of each new state, decoded from the pair compares below
  logic [1:0] selected [4];
  logic [3:0] selected_onehot [4];
  logic [3:0] compared_onehot [4];

  // --------------------------------------------------------------------------
  // Phase 1: feedback tap 1 subtracted from the predecessor's partial sum
  // --------------------------------------------------------------------------

  logic               steer_diagonal [4];
  logic signed [3:0]  steer_i [4];
  logic signed [3:0]  steer_q [4];
  logic signed [18:0] next_residual_i [4][2];
  logic signed [18:0] next_residual_q [4][2];
  logic signed [21:0] next_error_i [4];
  logic signed [21:0] next_error_q [4];
  logic [23:0]        next_metric [4];
  logic               next_history_diagonal [4];
  logic signed [3:0]  next_history_i [4];
  logic signed [3:0]  next_history_q [4];

  always_comb begin
    logic signed [23:0] base_i;
    logic signed [23:0] base_q;
    logic signed [21:0] x_i;
    logic signed [21:0] x_q;
    logic [45:0]        real_terms;
    logic [45:0]        imag_terms;
    logic [63:0]        real_save;
    logic [63:0]        imag_save;
    logic [23:0]        metric_base;
    logic [19:0]        metric_branch;

    for (int t = 0; t < 4; t++) begin
      steer_diagonal[t]        = 1'b0;
      steer_i[t]               = 4'sd0;
      steer_q[t]               = 4'sd0;
      next_history_diagonal[t] = 1'b0;
      next_history_i[t]        = 4'sd0;
      next_history_q[t]        = 4'sd0;
      next_metric[t]           = '0;
      for (int s = 0; s < 4; s++) begin
        if (selected_onehot[t][s]) begin
          steer_diagonal[t]        = steer_diagonal[t] | decision_diagonal[s][t];
          steer_i[t]               = steer_i[t] | decision_i[s][t];
          steer_q[t]               = steer_q[t] | decision_q[s][t];
          next_history_diagonal[t] = next_history_diagonal[t] | history_diagonal[s][0];
          next_history_i[t]        = next_history_i[t] | history_i[s][0];
          next_history_q[t]        = next_history_q[t] | history_q[s][0];
        end
      end
      if (first_step) begin
        steer_diagonal[t] = 1'b0;
        steer_i[t]        = 4'sd0;
        steer_q[t]        = 4'sd0;
      end

      for (int d = 0; d < 3; d++) begin
        base_i = '0;
        base_q = '0;
        for (int s = 0; s < 4; s++) begin
          if (selected_onehot[t][s]) begin
            base_i = base_i | partial_i[s][d];
            base_q = base_q | partial_q[s][d];
          end
        end
        x_i        = steer_diagonal[t] ? tap_scaled_i[d][0] : tap_i[d][0];
        x_q        = steer_diagonal[t] ? tap_scaled_q[d][0] : tap_q[d][0];
        real_terms = product_part(x_i, triple_i[d][0], quintuple_i[d][0], steer_i[t],
                                  x_q, triple_q[d][0], quintuple_q[d][0], steer_q[t], 1'b1, 1'b1);
        imag_terms = product_part(x_i, triple_i[d][0], quintuple_i[d][0], steer_q[t],
                                  x_q, triple_q[d][0], quintuple_q[d][0], steer_i[t], 1'b0, 1'b1);
        real_save  = carry_save(32'(base_i), 32'(signed'(real_terms[45:24])), 32'(signed'(real_terms[23:2])));
        imag_save  = carry_save(32'(base_q), 32'(signed'(imag_terms[45:24])), 32'(signed'(imag_terms[23:2])));
        if (d < 2) begin
          next_residual_i[t][d] = 19'(split_sum(real_save[63:32], real_save[31:0] | 32'(real_terms[1]),
                                                real_terms[0]));
          next_residual_q[t][d] = 19'(split_sum(imag_save[63:32], imag_save[31:0] | 32'(imag_terms[1]),
                                                imag_terms[0]));
        end else begin
          next_error_i[t] = split_sum(real_save[63:32], real_save[31:0] | 32'(real_terms[1]), real_terms[0]);
          next_error_q[t] = split_sum(imag_save[63:32], imag_save[31:0] | 32'(imag_terms[1]), imag_terms[0]);
        end
      end

      // metric of the state entering this step
      metric_base   = '0;
      metric_branch = '0;
      for (int s = 0; s < 4; s++) begin
        if (compared_onehot[t][s]) begin
          metric_base   = metric_base | metric[s];
          metric_branch = metric_branch | branch[s][t];
        end
      end
      next_metric[t] = 24'(prefix_add(32'(second_step ? 24'd0 : metric_base), 32'(metric_branch), 1'b0));
    end
  end

  // --------------------------------------------------------------------------
  // Phase 1: 181 * w for the 8PSK diagonals, as 181 * (partial sum) + 128
  // less 181 * Q[1] * A, with the rounding of mulc applied once to the exact
  // sum, so the result equals mulc(w, K_8PSK)
  // --------------------------------------------------------------------------

  logic [31:0]        cross_scaled_i;
  logic [31:0]        cross_scaled_q;
  logic [31:0]        cross_v_scaled_i;
  logic [31:0]        cross_v_scaled_q;

  // The burst constants are static from the end of setup, so one product
  // serves them in rotation
  logic [1:0]         constant_index;
  logic signed [21:0] constant_operand;
  logic [31:0]        constant_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      constant_index <= '0;
    end else begin
      constant_index <= constant_index + 2'd1;
    end
  end

  always_comb begin
    case (constant_index)
      2'd0:    constant_operand = 22'(q_i[0]);
      2'd1:    constant_operand = 22'(q_q[0]);
      2'd2:    constant_operand = 22'(qv_i[0]);
      default: constant_operand = 22'(qv_q[0]);
    endcase
  end

  assign constant_product = times_181(32'(constant_operand), 32'd0);

  always_ff @(posedge clk) begin
    case (constant_index)
      2'd0:    cross_scaled_i   <= constant_product;
      2'd1:    cross_scaled_q   <= constant_product;
      2'd2:    cross_v_scaled_i <= constant_product;
      default: cross_v_scaled_q <= constant_product;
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
      base_i = '0;
      base_q = '0;
      for (int s = 0; s < 4; s++) begin
        if (selected_onehot[t][s]) begin
          base_i = base_i | scaled_base_i[s];
          base_q = base_q | scaled_base_q[s];
        end
      end
      x_i = steer_diagonal[t] ? cross_v_scaled_i : cross_scaled_i;
      x_q = steer_diagonal[t] ? cross_v_scaled_q : cross_scaled_q;

      // minus Re and Im of x * A
      real_first  = unit_term(x_i, steer_i[t], 1'b1);
      real_second = unit_term(x_q, steer_q[t], 1'b0);
      imag_first  = unit_term(x_i, steer_q[t], 1'b1);
      imag_second = unit_term(x_q, steer_i[t], 1'b1);

      real_save = carry_save(base_i, real_first[32:1], real_second[32:1]);
      imag_save = carry_save(base_q, imag_first[32:1], imag_second[32:1]);
      next_scaled_i[t] = split_sum_shifted(real_save[63:32], real_save[31:0] | 32'(real_first[0]),
                                           real_second[0]);
      next_scaled_q[t] = split_sum_shifted(imag_save[63:32], imag_save[31:0] | 32'(imag_first[0]),
                                           imag_second[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Phase 2: residual energy and slicer distances, as carry-save rows
  // --------------------------------------------------------------------------

  // Each part is saturated to 14 bits, then squared by carry-save rows,
  // each cross product taken once and doubled. A negative part x is
  // squared as c^2 + 2c + 1 with c = ~x, so no negation adder is needed.
  // Every row is positive and the total is at most 2^28, so the two final
  // rows add to the exact sum.
  // rows left after each level of 3:2 compression, six bits a level
  localparam logic [59:0] ROW_COUNTS = {6'd2, 6'd3, 6'd4, 6'd6, 6'd8, 6'd12, 6'd18, 6'd27, 6'd40, 6'd60};

  logic [19:0] energy_first [4];
  logic [19:0] energy_second [4];
  logic        energy_carry [4];

  always_comb begin
    logic signed [18:0] part;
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
        negative = part[18];
        if ((part[18:13] != 6'b000000) && (part[18:13] != 6'b111111)) begin
          folded = 14'h1FFF;
        end else begin
          folded = negative ? ~part[13:0] : part[13:0];
        end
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

      // Z = (first + second) >> 10 as the upper rows and the carry out of bit 9
      energy_first[s]  = rows[0][29:10];
      energy_second[s] = rows[1][29:10];
      energy_carry[s]  = 1'((11'(rows[0][9:0]) + 11'(rows[1][9:0])) >> 10);
    end
  end

  // slicer outputs of state s, packed by subset
  logic [3:0]   slice_diagonal [4];
  logic [15:0]  slice_i [4];
  logic [15:0]  slice_q [4];
  logic [11:0]  slice_index [4];
  logic [107:0] slice_level_i [4];
  logic [107:0] slice_level_q [4];
  logic [19:0]  slice_margin [4];

  // a copy of the modulation for each slicer, to keep its fanout local
  logic [1:0] slice_modulation [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      slice_modulation[s] <= modulation;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_state
    weq_trellis_slice u_slice (
      .modulation   (slice_modulation[s]),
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
      .level_i      (slice_level_i[s]),
      .level_q      (slice_level_q[s]),
      .margin_field (slice_margin[s])
    );
  end

  // Z + distance of every branch, reduced to two rows {sum, carry}
  function automatic logic [55:0] raw_rows(
    input logic [19:0] first_row,
    input logic [19:0] second_row,
    input logic        row_carry,
    input logic [26:0] level_i,
    input logic [26:0] level_q
  );
    logic [27:0] first;
    logic [27:0] second;
    logic [27:0] third;
    logic [27:0] fourth;
    logic [27:0] sum;
    logic [27:0] carry;
    first    = 28'(first_row);
    second   = 28'(second_row);
    third    = 28'(signed'(level_i));
    fourth   = 28'(signed'(level_q));
    sum      = first ^ second ^ third;
    carry    = {(first[26:0] & second[26:0]) | (first[26:0] & third[26:0]) | (second[26:0] & third[26:0]),
                row_carry};
    raw_rows = {sum ^ carry ^ fourth,
                (sum[26:0] & carry[26:0]) | (sum[26:0] & fourth[26:0]) | (carry[26:0] & fourth[26:0]), 1'b0};
  endfunction

  logic [27:0] next_raw_sum [4][4];
  logic [27:0] next_raw_carry [4][4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        {next_raw_sum[s][t], next_raw_carry[s][t]} = raw_rows(energy_first[s], energy_second[s],
                                                              energy_carry[s],
                                                              slice_level_i[s][27 * t +: 27],
                                                              slice_level_q[s][27 * t +: 27]);
      end
    end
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
  // Phase 1: predecessor of each new state, from the pair compares
  // --------------------------------------------------------------------------

  // existing branches, static within a burst
  logic [3:0] branch_live [4];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 4; s++) begin
        branch_live[t][s] <= branch_exists(modulation, s, t);
      end
    end
  end

  // s wins when it is below every earlier branch and not above any later
  // one, from the signs of the compare spreads. The metric spread stays far
  // below 2^23, so the compares are transitive and exactly one branch wins.
  // The first step of a half reads state 0, because its predecessors are
  // all alike and the compares before the burst may be undefined; the
  // winner kept for the records is the compared one.
  always_comb begin
    logic [3:0] wins;
    logic       lower;

    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 4; s++) begin
        wins[s] = branch_live[t][s];
        for (int j = 0; j < 4; j++) begin
          lower = 1'b1;
          if (j != s && branch_live[t][j]) begin
            if (j < s) begin
              lower = spread_high[t][pair_of(s, j)][15];
            end else begin
              lower = !spread_high[t][pair_of(s, j)][15];
            end
          end
          wins[s] = wins[s] & lower;
        end
      end

      compared_onehot[t] = wins;
      selected_onehot[t] = first_step ? 4'b0001 : wins;
      selected[t]        = {wins[2] || wins[3], wins[1] || wins[3]};
    end
  end

  // --------------------------------------------------------------------------
  // Phase 3: branch metrics, clamp and pair compares
  // --------------------------------------------------------------------------

  // clamp(s + c, 0, 2^20 - 1), split at bit 20, the clamp tests formed for
  // both carries out of the lower part
  function automatic logic [19:0] clamped_sum(input logic [27:0] s, input logic [27:0] c);
    logic [20:0] low;
    logic [7:0]  high_0;
    logic [7:0]  high_1;
    logic        negative;
    logic        over;
    low      = 21'(s[19:0]) + 21'(c[19:0]);
    high_0   = s[27:20] + c[27:20];
    high_1   = s[27:20] + c[27:20] + 8'd1;
    negative = low[20] ? high_1[7] : high_0[7];
    over     = low[20] ? (!high_1[7] && high_1 != 8'd0) : (!high_0[7] && high_0 != 8'd0);
    if (negative) begin
      clamped_sum = '0;
    end else if (over) begin
      clamped_sum = 20'hFFFFF;
    end else begin
      clamped_sum = low[19:0];
    end
  endfunction

  // difference + high - low modulo 2^24. The branch metrics are below 2^20,
  // so the lower 20 bits of the difference and the two metrics carry at
  // most one into bit 20 either way, and the upper four bits are taken
  // from the difference, its increment or its decrement.
  function automatic logic [23:0] spread_sum(
    input logic [23:0] pair_difference,
    input logic [19:0] high,
    input logic [19:0] low
  );
    logic [63:0] spread_save;
    logic [21:0] lower;
    logic [3:0]  upper;
    spread_save = carry_save(32'(pair_difference[19:0]), 32'(high), ~32'(low));
    lower       = 22'(prefix_add(spread_save[63:32], spread_save[31:0], 1'b1));
    if (lower[21]) begin
      upper = pair_difference[23:20] - 4'd1;
    end else if (lower[20]) begin
      upper = pair_difference[23:20] + 4'd1;
    end else begin
      upper = pair_difference[23:20];
    end
    spread_sum = {upper, lower[19:0]};
  endfunction

  logic [19:0] next_branch [4][4];
  logic [23:0] pair_spread [4][6];

  // pair p holds cand_hi - cand_lo; its sign is the compare
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        next_branch[s][t] = clamped_sum(raw_sum[s][t], raw_carry[s][t]);
      end
    end

    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 6; p++) begin
        pair_spread[t][p] = spread_sum(difference[p], next_branch[PAIR_HIGH[2 * p +: 2]][t],
                                       next_branch[PAIR_LOW[2 * p +: 2]][t]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Feedback terms of every new state t, with A the point into t and A' the
  // point into its predecessor p: in phase 2 the next sample less
  // F_t[2] = F_p[3] + u[2] * A, in phase 3 F_t[3] = u[4] * A' + u[3] * A
  // --------------------------------------------------------------------------

  // Tap 3 is kept one carry short, and the carry is held beside it, because
  // the two products of phase 3 bring four carries and the sum takes three.
  logic signed [21:0] fresh_i [3];
  logic signed [21:0] fresh_q [3];
  logic signed [23:0] next_term_i [4][3];
  logic signed [23:0] next_term_q [4][3];
  logic               next_carry_i [4][3];
  logic               next_carry_q [4][3];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      fresh_i[a] = start_right ? 22'(init_i[a][0]) : 22'sd0;
      fresh_q[a] = start_right ? 22'(init_q[a][0]) : 22'sd0;
    end
    fresh_i[2] = start_right ? init_comb_i[0] : 22'sd0;
    fresh_q[2] = start_right ? init_comb_q[0] : 22'sd0;
  end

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

  for (genvar t = 0; t < 4; t++) begin : g_term
    always_comb begin
      logic [1:0]         j;
      logic [1:0]         p;
      logic signed [31:0] sample_i;
      logic signed [31:0] sample_q;
      logic signed [21:0] x_i;
      logic signed [21:0] x_q;
      logic [45:0]        near_real;
      logic [45:0]        near_imag;
      logic [45:0]        far_real;
      logic [45:0]        far_imag;
      logic [31:0]        word_i [4];
      logic [31:0]        word_q [4];
      logic [2:0]         carry_i;
      logic [2:0]         carry_q;

      p = winner[t];
      j = term_phase_2 ? 2'd1 : 2'd2;
      for (int d = 0; d < 3; d++) begin
        if (d < 2) begin
          sample_i = 32'(derotated_i[d]);
          sample_q = 32'(derotated_q[d]);
        end else begin
          sample_i = 32'(combined_i);
          sample_q = 32'(combined_q);
        end

        // u[2] * A in phase 2, subtracted, and u[3] * A in phase 3
        x_i       = history_diagonal[t][0] ? tap_scaled_i[d][j] : tap_i[d][j];
        x_q       = history_diagonal[t][0] ? tap_scaled_q[d][j] : tap_q[d][j];
        near_real = product_part(x_i, triple_i[d][j], quintuple_i[d][j], history_i[t][0],
                                 x_q, triple_q[d][j], quintuple_q[d][j], history_q[t][0],
                                 1'b1, term_phase_2);
        near_imag = product_part(x_i, triple_i[d][j], quintuple_i[d][j], history_q[t][0],
                                 x_q, triple_q[d][j], quintuple_q[d][j], history_i[t][0],
                                 1'b0, term_phase_2);

        // u[4] * A'
        x_i      = history_diagonal[t][1] ? tap_scaled_i[d][3] : tap_i[d][3];
        x_q      = history_diagonal[t][1] ? tap_scaled_q[d][3] : tap_q[d][3];
        far_real = product_part(x_i, triple_i[d][3], quintuple_i[d][3], history_i[t][1],
                                x_q, triple_q[d][3], quintuple_q[d][3], history_q[t][1], 1'b1, 1'b0);
        far_imag = product_part(x_i, triple_i[d][3], quintuple_i[d][3], history_q[t][1],
                                x_q, triple_q[d][3], quintuple_q[d][3], history_i[t][1], 1'b0, 1'b0);

        word_i[2] = 32'(signed'(near_real[45:24]));
        word_i[3] = 32'(signed'(near_real[23:2]));
        word_q[2] = 32'(signed'(near_imag[45:24]));
        word_q[3] = 32'(signed'(near_imag[23:2]));
        carry_i   = {1'b0, near_real[0], near_real[1]};
        carry_q   = {1'b0, near_imag[0], near_imag[1]};
        next_carry_i[t][d] = 1'b0;
        next_carry_q[t][d] = 1'b0;
        if (term_phase_2) begin
          word_i[0] = sample_i;
          word_q[0] = sample_q;
          if (half_start) begin
            word_i[1] = ~32'(fresh_i[d]);
            word_q[1] = ~32'(fresh_q[d]);
            word_i[2] = '0;
            word_i[3] = '0;
            word_q[2] = '0;
            word_q[3] = '0;
            carry_i   = 3'b100;
            carry_q   = 3'b100;
          end else if (first_step) begin
            word_i[1] = ~32'(start_i[d][1]);
            word_q[1] = ~32'(start_q[d][1]);
            carry_i[2] = 1'b1;
            carry_q[2] = 1'b1;
          end else begin
            word_i[1] = ~32'(feedback_i[p][d]);
            word_q[1] = ~32'(feedback_q[p][d]);
            carry_i[2] = !feedback_carry_i[p][d];
            carry_q[2] = !feedback_carry_q[p][d];
          end
        end else if (first_step || second_step) begin
          word_i[0] = 32'(start_i[d][first_step ? 2 : 3]);
          word_q[0] = 32'(start_q[d][first_step ? 2 : 3]);
          word_i[1] = '0;
          word_q[1] = '0;
        end else begin
          word_i[0]  = 32'(signed'(far_real[45:24]));
          word_i[1]  = 32'(signed'(far_real[23:2]));
          word_q[0]  = 32'(signed'(far_imag[45:24]));
          word_q[1]  = 32'(signed'(far_imag[23:2]));
          carry_i[2] = far_real[1];
          carry_q[2] = far_imag[1];
          next_carry_i[t][d] = far_real[0];
          next_carry_q[t][d] = far_imag[0];
        end
        next_term_i[t][d] = 24'(four_sum(word_i[0], word_i[1], word_i[2], word_i[3],
                                         carry_i[0], carry_i[1], carry_i[2]));
        next_term_q[t][d] = 24'(four_sum(word_q[0], word_q[1], word_q[2], word_q[3],
                                         carry_q[0], carry_q[1], carry_q[2]));
      end
    end
  end

  // compare spread fields of the previous step, for its records
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 6; p++) begin
        spread_above[t][p] = spread_field(spread_high[t][p]);
        spread_below[t][p] = negative_spread_field(spread_high[t][p], spread_low_zero[t][p]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // The results of phase 1 are read only in phase 2, so they are loaded
  // every cycle, without an enable on the loop's longest paths.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int a = 0; a < 2; a++) begin
        residual_i[t][a] <= next_residual_i[t][a];
        residual_q[t][a] <= next_residual_q[t][a];
      end
      error_i[t]  <= next_error_i[t];
      error_q[t]  <= next_error_q[t];
      scaled_i[t] <= next_scaled_i[t];
      scaled_q[t] <= next_scaled_q[t];
    end
  end

  always_ff @(posedge clk) begin
    if (phase_1) begin
      for (int t = 0; t < 4; t++) begin
        metric[t]              <= next_metric[t];
        winner[t]              <= selected[t];
        history_diagonal[t][0] <= steer_diagonal[t];
        history_i[t][0]        <= steer_i[t];
        history_q[t][0]        <= steer_q[t];
        history_diagonal[t][1] <= next_history_diagonal[t] && !first_step;
        history_i[t][1]        <= first_step ? 4'sd0 : next_history_i[t];
        history_q[t][1]        <= first_step ? 4'sd0 : next_history_q[t];
      end
    end

    if (phase_2) begin
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 4; t++) begin
          raw_sum[s][t]           <= next_raw_sum[s][t];
          raw_carry[s][t]         <= next_raw_carry[s][t];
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
        for (int p = 0; p < 6; p++) begin
          spread_high[t][p]     <= pair_spread[t][p][23:8];
          spread_low_zero[t][p] <= (pair_spread[t][p][7:0] == 8'd0);
        end
        for (int s = 0; s < 4; s++) begin
          branch[s][t] <= next_branch[s][t];
        end
      end
    end

    // antenna terms fit 19 bits, so their stored copies narrow to 19 bits
    for (int t = 0; t < 4; t++) begin
      if (term_phase_2) begin
        for (int d = 0; d < 3; d++) begin
          partial_i[t][d] <= (d < 2) ? 24'(signed'(next_term_i[t][d][18:0])) : next_term_i[t][d];
          partial_q[t][d] <= (d < 2) ? 24'(signed'(next_term_q[t][d][18:0])) : next_term_q[t][d];
        end
      end
      if (term_phase_3) begin
        for (int d = 0; d < 3; d++) begin
          feedback_i[t][d]       <= (d < 2) ? 22'(signed'(next_term_i[t][d][18:0])) : next_term_i[t][d][21:0];
          feedback_q[t][d]       <= (d < 2) ? 22'(signed'(next_term_q[t][d][18:0])) : next_term_q[t][d][21:0];
          feedback_carry_i[t][d] <= next_carry_i[t][d];
          feedback_carry_q[t][d] <= next_carry_q[t][d];
        end
      end
    end
  end

  // the scaled partial sums follow the partial sums in the next cycle
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      scaled_base_i[t] <= times_181(32'(partial_i[t][2]), 32'd128);
      scaled_base_q[t] <= times_181(32'(partial_q[t][2]), 32'd128);
    end
  end

endmodule
