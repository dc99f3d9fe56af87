// ============================================================================
// weq_trellis_setup.sv  Trellis per-burst tap and feedback setup
// ============================================================================

module weq_trellis_setup (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [1:0]         modulation,
  input  logic [259:0]       taps,
  input  logic [25:0]        sequence_bits,
  input  logic [31:0]        map_word,
  output logic               done,
  output logic signed [13:0] u_i [2][5],
  output logic signed [13:0] u_q [2][5],
  output logic signed [13:0] v_i [2][4],
  output logic signed [13:0] v_q [2][4],
  output logic signed [17:0] q_i [4],
  output logic signed [17:0] q_q [4],
  output logic signed [17:0] qv_i [4],
  output logic signed [17:0] qv_q [4],
  output logic        [16:0] gain,
  output logic signed [17:0] init_i [2][4],
  output logic signed [17:0] init_q [2][4],
  output logic signed [21:0] init_comb_i [4],
  output logic signed [21:0] init_comb_q [4],
  output logic signed [21:0] triple_i [3][4],
  output logic signed [21:0] triple_q [3][4],
  output logic signed [21:0] quintuple_i [3][4],
  output logic signed [21:0] quintuple_q [3][4]
);

  // --------------------------------------------------------------------------
  // Program of complex multiply-accumulate operations
  // --------------------------------------------------------------------------

  localparam int LAST_OP   = 93;
  localparam int LATENCY   = 6;
  localparam int LAST_STEP = LAST_OP + LATENCY;

  localparam logic [2:0] ROUND_ROTATE   = 3'd0;
  localparam logic [2:0] ROUND_CONSTANT = 3'd1;
  localparam logic [2:0] SHIFT_10       = 3'd2;
  localparam logic [2:0] SHIFT_6        = 3'd3;
  localparam logic [2:0] EXACT          = 3'd4;

  localparam logic [2:0] DEST_TAP      = 3'd0;
  localparam logic [2:0] DEST_INIT     = 3'd1;
  localparam logic [2:0] DEST_GAIN     = 3'd2;
  localparam logic [2:0] DEST_CROSS    = 3'd3;
  localparam logic [2:0] DEST_V        = 3'd4;
  localparam logic [2:0] DEST_CROSS_V  = 3'd5;
  localparam logic [2:0] DEST_INIT_W   = 3'd6;
  localparam logic [2:0] DEST_MULTIPLE = 3'd7;

  logic        running;
  logic [6:0]  step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step    <= '0;
      end else if (running) begin
        step <= step + 7'd1;
        if (step == 7'(LAST_STEP)) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rotation table
  // --------------------------------------------------------------------------

  function automatic logic signed [11:0] cosine(input logic [3:0] n);
    case (n)
      4'd0:    cosine = 12'sd1024;
      4'd1:    cosine = 12'sd946;
      4'd2:    cosine = 12'sd724;
      4'd3:    cosine = 12'sd392;
      4'd4:    cosine = 12'sd0;
      4'd5:    cosine = -12'sd392;
      4'd6:    cosine = -12'sd724;
      4'd7:    cosine = -12'sd946;
      4'd8:    cosine = -12'sd1024;
      4'd9:    cosine = -12'sd946;
      4'd10:   cosine = -12'sd724;
      4'd11:   cosine = -12'sd392;
      4'd12:   cosine = 12'sd0;
      4'd13:   cosine = 12'sd392;
      4'd14:   cosine = 12'sd724;
      default: cosine = 12'sd946;
    endcase
  endfunction

  function automatic logic signed [11:0] sine(input logic [3:0] n);
    sine = cosine(n - 4'd4);
  endfunction

  // --------------------------------------------------------------------------
  // Per-burst inputs
  // --------------------------------------------------------------------------

  logic [3:0] rotation_step;
  logic [8:0] scale;

  always_comb begin
    case (modulation)
      2'd0:    rotation_step = 4'd4;
      2'd1:    rotation_step = 4'd3;
      2'd2:    rotation_step = 4'd2;
      default: rotation_step = 4'd14;
    endcase
  end

  // u equals g for GMSK and 8PSK: a product with 256 and the constant rounding is exact
  always_comb begin
    case (modulation)
      2'd2:    scale = 9'd81;
      2'd3:    scale = 9'd57;
      default: scale = 9'd256;
    endcase
  end

  logic signed [12:0] tap_i [2][5];
  logic signed [12:0] tap_q [2][5];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int l = 0; l < 5; l++) begin
        tap_i[a][l] = taps[(a * 5 + l) * 26 +: 13];
        tap_q[a][l] = taps[(a * 5 + l) * 26 + 13 +: 13];
      end
    end
  end

  // training symbols 22 to 25, unrotated
  logic signed [7:0] symbol_i [4];
  logic signed [7:0] symbol_q [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (sequence_bits[22 + i]) begin
        symbol_i[i] = map_word[23:16];
        symbol_q[i] = map_word[31:24];
      end else begin
        symbol_i[i] = map_word[7:0];
        symbol_q[i] = map_word[15:8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result registers
  // --------------------------------------------------------------------------

  // g, then u in place once the right-half feedback has read g
  logic signed [13:0] tap_reg_i [2][5];
  logic signed [13:0] tap_reg_q [2][5];
  logic        [16:0] gain_reg;

  assign u_i  = tap_reg_i;
  assign u_q  = tap_reg_q;
  assign gain = gain_reg;

  // --------------------------------------------------------------------------
  // Operation program
  // --------------------------------------------------------------------------

  localparam logic [3:0] OP_ROTATE   = 4'd0;
  localparam logic [3:0] OP_INIT     = 4'd1;
  localparam logic [3:0] OP_SCALE    = 4'd2;
  localparam logic [3:0] OP_GAIN     = 4'd3;
  localparam logic [3:0] OP_CROSS    = 4'd4;
  localparam logic [3:0] OP_V        = 4'd5;
  localparam logic [3:0] OP_CROSS_V  = 4'd6;
  localparam logic [3:0] OP_INIT_W   = 4'd7;
  localparam logic [3:0] OP_MULTIPLE = 4'd8;

  typedef struct packed {
    logic [3:0] code;
    logic       antenna;
    logic [2:0] tap;
    logic [2:0] term;
    logic [1:0] symbol;
    logic       first;
    logic       last;
  } operation_t;

  typedef operation_t [LAST_OP:0] program_t;

  // evaluated at elaboration only
  function automatic program_t build_program();
    program_t table_out;
    for (int index = 0; index <= LAST_OP; index++) begin
      int a;
      int l;
      int j;
      int r;
      operation_t op;
      a        = 0;
      l        = 0;
      j        = 1;
      op       = '0;
      op.first = 1'b1;
      op.last  = 1'b1;
      if (index < 10) begin
        // derotated taps g
        a       = index / 5;
        l       = index % 5;
        op.code = OP_ROTATE;
      end else if (index < 30) begin
        // right-half feedback per antenna, sum over l = j..4
        a = (index - 10) / 10;
        r = (index - 10) % 10;
        if (r < 4) begin
          j = 1;
          l = r + 1;
        end else if (r < 7) begin
          j = 2;
          l = r - 2;
        end else if (r < 9) begin
          j = 3;
          l = r - 4;
        end else begin
          j = 4;
          l = 4;
        end
        op.code   = OP_INIT;
        op.symbol = 2'(3 + j - l);
        op.first  = (l == j);
        op.last   = (l == 4);
      end else if (index < 40) begin
        // scaled taps u
        a       = (index - 30) / 5;
        l       = (index - 30) % 5;
        op.code = OP_SCALE;
      end else if (index < 42) begin
        // G from conj(u0) * u0
        a        = index - 40;
        op.code  = OP_GAIN;
        op.first = (a == 0);
        op.last  = (a == 1);
      end else if (index < 50) begin
        // Q[j] from conj(u0) * u[j]
        j        = (index - 42) / 2 + 1;
        a        = (index - 42) % 2;
        op.code  = OP_CROSS;
        op.first = (a == 0);
        op.last  = (a == 1);
      end else if (index < 58) begin
        // v = mulc(u, K_8PSK)
        a       = (index - 50) / 4;
        j       = (index - 50) % 4 + 1;
        op.code = OP_V;
      end else if (index < 62) begin
        // Qv = mulc(Q, K_8PSK)
        j       = index - 57;
        op.code = OP_CROSS_V;
      end else if (index < 70) begin
        // right-half combined feedback from conj(u0) * F[j]
        j        = (index - 62) / 2 + 1;
        a        = (index - 62) % 2;
        op.code  = OP_INIT_W;
        op.first = (a == 0);
        op.last  = (a == 1);
      end else begin
        // 3 and 5 times u[j] of each antenna and Q[j]; tap is the domain
        l         = (index - 70) / 8;
        j         = (index - 70) % 8 / 2 + 1;
        op.symbol = 2'((index - 70) % 2);
        op.code   = OP_MULTIPLE;
      end
      op.antenna       = a[0];
      op.tap           = 3'(l);
      op.term          = 3'(j - 1);
      table_out[index] = op;
    end
    return table_out;
  endfunction

  localparam program_t PROGRAM = build_program();

  // --------------------------------------------------------------------------
  // Operation register and operand selection
  // --------------------------------------------------------------------------

  operation_t         op;
  logic               op_valid;
  logic [2:0]         op_dest;
  logic [2:0]         op_round;
  logic [4:0]         op_index;
  logic [3:0]         rotation_angle;
  logic signed [18:0] operand_a_i;
  logic signed [18:0] operand_a_q;
  logic signed [13:0] operand_b_i;
  logic signed [13:0] operand_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= running && (step <= 7'(LAST_OP));
    end
  end

  // read only while op_valid is set
  always_ff @(posedge clk) begin
    op <= PROGRAM[(step <= 7'(LAST_OP)) ? step : 7'd0];
  end

  assign rotation_angle = 4'd0 - 4'(rotation_step * op.tap);

  always_comb begin
    operand_a_i = '0;
    operand_a_q = '0;
    operand_b_i = '0;
    operand_b_q = '0;
    op_dest     = DEST_TAP;
    op_round    = ROUND_ROTATE;

    case (op.code)
      OP_ROTATE: begin
        operand_a_i = 19'(tap_i[op.antenna][op.tap]);
        operand_a_q = 19'(tap_q[op.antenna][op.tap]);
        operand_b_i = 14'(cosine(rotation_angle));
        operand_b_q = 14'(sine(rotation_angle));
      end
      OP_INIT: begin
        operand_a_i = 19'(tap_reg_i[op.antenna][op.tap]);
        operand_a_q = 19'(tap_reg_q[op.antenna][op.tap]);
        operand_b_i = 14'(symbol_i[op.symbol]);
        operand_b_q = 14'(symbol_q[op.symbol]);
        op_dest     = DEST_INIT;
        op_round    = SHIFT_6;
      end
      OP_SCALE: begin
        operand_a_i = 19'(tap_reg_i[op.antenna][op.tap]);
        operand_a_q = 19'(tap_reg_q[op.antenna][op.tap]);
        operand_b_i = 14'(scale);
        op_round    = ROUND_CONSTANT;
      end
      OP_GAIN: begin
        operand_a_i = 19'(tap_reg_i[op.antenna][0]);
        operand_a_q = -19'(tap_reg_q[op.antenna][0]);
        operand_b_i = tap_reg_i[op.antenna][0];
        operand_b_q = tap_reg_q[op.antenna][0];
        op_dest     = DEST_GAIN;
        op_round    = SHIFT_10;
      end
      OP_CROSS: begin
        operand_a_i = 19'(tap_reg_i[op.antenna][0]);
        operand_a_q = -19'(tap_reg_q[op.antenna][0]);
        operand_b_i = tap_reg_i[op.antenna][op.term + 3'd1];
        operand_b_q = tap_reg_q[op.antenna][op.term + 3'd1];
        op_dest     = DEST_CROSS;
        op_round    = SHIFT_10;
      end
      OP_V: begin
        operand_a_i = 19'(tap_reg_i[op.antenna][op.term + 3'd1]);
        operand_a_q = 19'(tap_reg_q[op.antenna][op.term + 3'd1]);
        operand_b_i = 14'sd181;
        op_dest     = DEST_V;
        op_round    = ROUND_CONSTANT;
      end
      OP_CROSS_V: begin
        operand_a_i = 19'(q_i[op.term[1:0]]);
        operand_a_q = 19'(q_q[op.term[1:0]]);
        operand_b_i = 14'sd181;
        op_dest     = DEST_CROSS_V;
        op_round    = ROUND_CONSTANT;
      end
      OP_INIT_W: begin
        operand_a_i = 19'(init_i[op.antenna][op.term[1:0]]);
        operand_a_q = 19'(init_q[op.antenna][op.term[1:0]]);
        operand_b_i = tap_reg_i[op.antenna][0];
        operand_b_q = -tap_reg_q[op.antenna][0];
        op_dest     = DEST_INIT_W;
        op_round    = SHIFT_10;
      end
      default: begin
        if (op.tap == 3'd2) begin
          operand_a_i = 19'(q_i[op.term[1:0]]);
          operand_a_q = 19'(q_q[op.term[1:0]]);
        end else begin
          operand_a_i = 19'(tap_reg_i[op.tap[0]][op.term + 3'd1]);
          operand_a_q = 19'(tap_reg_q[op.tap[0]][op.term + 3'd1]);
        end
        operand_b_i = op.symbol[0] ? 14'sd5 : 14'sd3;
        op_dest     = DEST_MULTIPLE;
        op_round    = EXACT;
      end
    endcase

    if (op_dest == DEST_TAP) begin
      op_index = {2'b00, op.tap};
    end else if (op_dest == DEST_MULTIPLE) begin
      op_index = {op.symbol[0], op.tap[1:0], op.term[1:0]};
    end else begin
      op_index = {2'b00, op.term};
    end
  end

  // --------------------------------------------------------------------------
  // Complex multiplier, three stages, and accumulator
  // --------------------------------------------------------------------------

  // Each product is split at bit 7 of its second operand: the partial
  // products are formed in one cycle and added in the next.

  // datapath registers below carry a valid bit and need no reset
  logic signed [18:0] stage_a_i;
  logic signed [18:0] stage_a_q;
  logic signed [13:0] stage_b_i;
  logic signed [13:0] stage_b_q;
  logic signed [26:0] upper_ii;
  logic signed [26:0] upper_qq;
  logic signed [26:0] upper_iq;
  logic signed [26:0] upper_qi;
  logic signed [26:0] lower_ii;
  logic signed [26:0] lower_qq;
  logic signed [26:0] lower_iq;
  logic signed [26:0] lower_qi;
  logic signed [32:0] product_ii;
  logic signed [32:0] product_qq;
  logic signed [32:0] product_iq;
  logic signed [32:0] product_qi;
  logic signed [36:0] accumulator_i;
  logic signed [36:0] accumulator_q;

  logic [7:0] control_0;
  logic [7:0] control_1;
  logic [7:0] control_2;
  logic [7:0] control_3;
  logic [3:0] valid_pipe;
  logic [2:0] first_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_a_i  <= operand_a_i;
    stage_a_q  <= operand_a_q;
    stage_b_i  <= operand_b_i;
    stage_b_q  <= operand_b_q;
    control_0  <= {op.last, op_dest, op_round, op.antenna};
    first_pipe <= {first_pipe[1:0], op.first};
    upper_ii   <= 27'(stage_a_i) * 27'(signed'(stage_b_i[13:7]));
    upper_qq   <= 27'(stage_a_q) * 27'(signed'(stage_b_q[13:7]));
    upper_iq   <= 27'(stage_a_i) * 27'(signed'(stage_b_q[13:7]));
    upper_qi   <= 27'(stage_a_q) * 27'(signed'(stage_b_i[13:7]));
    lower_ii   <= 27'(stage_a_i) * 27'(signed'({1'b0, stage_b_i[6:0]}));
    lower_qq   <= 27'(stage_a_q) * 27'(signed'({1'b0, stage_b_q[6:0]}));
    lower_iq   <= 27'(stage_a_i) * 27'(signed'({1'b0, stage_b_q[6:0]}));
    lower_qi   <= 27'(stage_a_q) * 27'(signed'({1'b0, stage_b_i[6:0]}));
    product_ii <= (33'(upper_ii) <<< 7) + 33'(lower_ii);
    product_qq <= (33'(upper_qq) <<< 7) + 33'(lower_qq);
    product_iq <= (33'(upper_iq) <<< 7) + 33'(lower_iq);
    product_qi <= (33'(upper_qi) <<< 7) + 33'(lower_qi);
    control_1  <= control_0;
    control_2  <= control_1;
    control_3  <= control_2;
    if (first_pipe[2]) begin
      accumulator_i <= 37'(product_ii) - 37'(product_qq);
      accumulator_q <= 37'(product_iq) + 37'(product_qi);
    end else begin
      accumulator_i <= accumulator_i + 37'(product_ii) - 37'(product_qq);
      accumulator_q <= accumulator_q + 37'(product_iq) + 37'(product_qi);
    end
  end

  logic [4:0] index_0;
  logic [4:0] index_1;
  logic [4:0] index_2;
  logic [4:0] index_3;

  always_ff @(posedge clk) begin
    index_0 <= op_index;
    index_1 <= index_0;
    index_2 <= index_1;
    index_3 <= index_2;
  end

  // --------------------------------------------------------------------------
  // Rounding and write-back
  // --------------------------------------------------------------------------

  logic signed [21:0] result_i;
  logic signed [21:0] result_q;
  logic               write_last;
  logic [2:0]         write_dest;
  logic [2:0]         write_round;
  logic               write_antenna;

  assign {write_last, write_dest, write_round, write_antenna} = control_3;

  always_comb begin
    case (write_round)
      ROUND_ROTATE: begin
        result_i = 22'((accumulator_i + 37'sd512) >>> 10);
        result_q = 22'((accumulator_q + 37'sd512) >>> 10);
      end
      ROUND_CONSTANT: begin
        result_i = 22'((accumulator_i + 37'sd128) >>> 8);
        result_q = 22'((accumulator_q + 37'sd128) >>> 8);
      end
      SHIFT_10: begin
        result_i = 22'(accumulator_i >>> 10);
        result_q = 22'(accumulator_q >>> 10);
      end
      SHIFT_6: begin
        result_i = 22'(accumulator_i >>> 6);
        result_q = 22'(accumulator_q >>> 6);
      end
      default: begin
        result_i = 22'(accumulator_i);
        result_q = 22'(accumulator_q);
      end
    endcase
  end

  // result registers are written by the program before any reader uses them
  always_ff @(posedge clk) begin
    if (valid_pipe[3] && write_last) begin
      case (write_dest)
        DEST_TAP: begin
          tap_reg_i[write_antenna][index_3[2:0]] <= result_i[13:0];
          tap_reg_q[write_antenna][index_3[2:0]] <= result_q[13:0];
        end
        DEST_INIT: begin
          init_i[write_antenna][index_3[1:0]] <= result_i[17:0];
          init_q[write_antenna][index_3[1:0]] <= result_q[17:0];
        end
        DEST_GAIN: begin
          gain_reg <= result_i[16:0];
        end
        DEST_CROSS: begin
          q_i[index_3[1:0]] <= result_i[17:0];
          q_q[index_3[1:0]] <= result_q[17:0];
        end
        DEST_V: begin
          v_i[write_antenna][index_3[1:0]] <= result_i[13:0];
          v_q[write_antenna][index_3[1:0]] <= result_q[13:0];
        end
        DEST_CROSS_V: begin
          qv_i[index_3[1:0]] <= result_i[17:0];
          qv_q[index_3[1:0]] <= result_q[17:0];
        end
        DEST_INIT_W: begin
          init_comb_i[index_3[1:0]] <= result_i;
          init_comb_q[index_3[1:0]] <= result_q;
        end
        default: begin
          // antenna multiples fit 17 bits
          for (int d = 0; d < 3; d++) begin
            if (index_3[3:2] == 2'(d)) begin
              if (index_3[4]) begin
                quintuple_i[d][index_3[1:0]] <= (d < 2) ? 22'(signed'(result_i[16:0])) : result_i;
                quintuple_q[d][index_3[1:0]] <= (d < 2) ? 22'(signed'(result_q[16:0])) : result_q;
              end else begin
                triple_i[d][index_3[1:0]] <= (d < 2) ? 22'(signed'(result_i[16:0])) : result_i;
                triple_q[d][index_3[1:0]] <= (d < 2) ? 22'(signed'(result_q[16:0])) : result_q;
              end
            end
          end
        end
      endcase
    end
  end

endmodule
