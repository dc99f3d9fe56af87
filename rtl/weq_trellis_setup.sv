// ============================================================================
// weq_trellis_setup.sv  Trellis per-burst taps, gain and feedback setup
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
  // shared multiply and rotation units
  output logic               conjugate,
  output logic signed [12:0] coefficient_i,
  output logic signed [12:0] coefficient_q,
  output logic signed [14:0] operand_i,
  output logic signed [14:0] operand_q,
  output logic signed [30:0] addend_i,
  output logic signed [30:0] addend_q,
  output logic signed [12:0] rotate_i,
  output logic signed [12:0] rotate_q,
  output logic [3:0]         angle,
  input  logic signed [30:0] product_i,
  input  logic signed [30:0] product_q,
  input  logic signed [13:0] rotated_i,
  input  logic signed [13:0] rotated_q,
  // burst constants
  output logic signed [12:0] tap0_i [2],
  output logic signed [12:0] tap0_q [2],
  output logic signed [12:0] tap1_i [2],
  output logic signed [12:0] tap1_q [2],
  output logic signed [16:0] multiple [4][4][2][3],
  output logic signed [14:0] right_start [4][8],
  output logic [7:0]         gain,
  output logic [9:0]         gain_3,
  output logic [13:0]        energy_gain [5],
  output logic [18:0]        first_gain [6],
  output logic [4:0]         gain_shift,
  output logic [2:0]         residual_shift,
  output logic [3:0]         energy_shift
);

  // multiple[j][d][p][k] holds tap j + 1 of domain d (antenna 0, antenna 1,
  // combined with the first tap, combined with the second tap), part p,
  // times 1, 3 and 5, with v = mulc(., 181) in place of the 5 for 8PSK. The
  // times-1 slots of the antennas hold g until the right-half feedback has
  // read it, then u. The second-tap domain has no tap 1, so multiple[0][3]
  // is zero.
  //
  // An operation issued in step s multiplies in steps s and s + 1, takes its
  // addend in step s + 1 and is written back in step s + 2, so a sum takes
  // the result of the operation just before it. A rotation issued in step s
  // is written back in step s + 2, beside the multiplies, and the feedback
  // sums that read its g in step s + 2 take it from the rotation's result.
  // Every input of the shared units is zero outside an operation, because
  // the sample front adds its own inputs to them.

  // --------------------------------------------------------------------------
  // Program
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    COEFFICIENT_TAP0,
    COEFFICIENT_TAP1,
    COEFFICIENT_POINT,
    COEFFICIENT_SCALE,
    COEFFICIENT_THREE,
    COEFFICIENT_FIVE,
    COEFFICIENT_GAIN
  } coefficient_t;

  typedef enum logic [2:0] {
    OPERAND_TAP,
    OPERAND_START,
    OPERAND_GAIN,
    OPERAND_FIRST_GAIN,
    OPERAND_MULTIPLE,
    OPERAND_ROTATED
  } operand_t;

  typedef enum logic [1:0] {
    ADDEND_ZERO,
    ADDEND_HALF,
    ADDEND_ROUND,
    ADDEND_SUM
  } addend_t;

  typedef enum logic [3:0] {
    WRITE_NONE,
    WRITE_SCALED,
    WRITE_START,
    WRITE_ENERGY,
    WRITE_CROSS,
    WRITE_FIRST_GAIN,
    WRITE_TRIPLE,
    WRITE_QUINTUPLE,
    WRITE_GAIN,
    WRITE_FIRST_GAINS,
    WRITE_COMBINED_START
  } write_t;

  typedef struct packed {
    coefficient_t coefficient;
    logic         conjugate;
    operand_t     operand;
    addend_t      addend;
    write_t       write;
    logic         antenna;
    logic [2:0]   tap;
    logic [1:0]   term;
    logic [1:0]   domain;
    logic [1:0]   symbol;
  } operation_t;

  localparam int ROTATIONS      = 8;
  localparam int LAST_OPERATION = 99;
  localparam int LAST_STEP      = LAST_OPERATION + 2;

  typedef operation_t [LAST_OPERATION:0] program_t;

  // one operation of each kind, filled in by the program below

  function automatic operation_t scale(input int a, input int l);
    operation_t op;
    op             = '0;
    op.coefficient = COEFFICIENT_SCALE;
    op.operand     = OPERAND_TAP;
    op.addend      = ADDEND_HALF;
    op.write       = WRITE_SCALED;
    op.antenna     = a[0];
    op.tap         = 3'(l);
    return op;
  endfunction

  // right-half feedback, sum over l = j..4 of g[l] times training symbol 25 + j - l
  function automatic operation_t feedback(input int a, input int j, input int l,
                                          input operand_t source);
    operation_t op;
    op             = '0;
    op.coefficient = COEFFICIENT_POINT;
    op.operand     = source;
    op.addend      = (l == j) ? ADDEND_ZERO : ADDEND_SUM;
    op.write       = (l == 4) ? WRITE_START : WRITE_NONE;
    op.antenna     = a[0];
    op.tap         = 3'(l);
    op.term        = 2'(j - 1);
    op.symbol      = 2'(3 + j - l);
    return op;
  endfunction

  // sum over antennas of conj(u[first]) times an operand, written on antenna 1
  function automatic operation_t combined(input int a, input coefficient_t first,
                                          input operand_t source, input int l,
                                          input write_t write, input int j, input int d);
    operation_t op;
    op             = '0;
    op.coefficient = first;
    op.conjugate   = 1'b1;
    op.operand     = source;
    op.addend      = (a == 0) ? ADDEND_ZERO : ADDEND_SUM;
    op.write       = (a == 1) ? write : WRITE_NONE;
    op.antenna     = a[0];
    op.tap         = 3'(l);
    op.term        = 2'(j);
    op.domain      = 2'(d);
    return op;
  endfunction

  // times 3, and times 5 or v
  function automatic operation_t multiples(input int d, input int j, input int k);
    operation_t op;
    op             = '0;
    op.coefficient = (k == 0) ? COEFFICIENT_THREE : COEFFICIENT_FIVE;
    op.operand     = OPERAND_MULTIPLE;
    op.addend      = (k == 0) ? ADDEND_ZERO : ADDEND_ROUND;
    op.write       = (k == 0) ? WRITE_TRIPLE : WRITE_QUINTUPLE;
    op.term        = 2'(j);
    op.domain      = 2'(d);
    return op;
  endfunction

  // G or H times 2, 10, 18, 26, 34 and 3, two per product
  function automatic operation_t gains(input operand_t source, input write_t write, input int k);
    operation_t op;
    op             = '0;
    op.coefficient = COEFFICIENT_GAIN;
    op.operand     = source;
    op.write       = write;
    op.term        = 2'(k);
    return op;
  endfunction

  // evaluated at elaboration only
  function automatic program_t build_program();
    program_t table_out;
    int       index;
    table_out = '0;
    index     = 0;

    // u of tap 0, then the tap-0 gain between the feedback sums of antenna 0;
    // the rotations of taps 1 to 4 run beside steps 0 to 7, and the first
    // sum takes each g of antenna 0 as it leaves the rotation
    for (int a = 0; a < 2; a++) begin
      table_out[index] = scale(a, 0);
      index++;
    end
    for (int l = 1; l < 5; l++) begin
      table_out[index] = feedback(0, 1, l, OPERAND_ROTATED);
      index++;
    end
    for (int a = 0; a < 2; a++) begin
      table_out[index] = combined(a, COEFFICIENT_TAP0, OPERAND_TAP, 0, WRITE_ENERGY, 0, 0);
      index++;
    end
    for (int j = 2; j < 5; j++) begin
      for (int l = j; l < 5; l++) begin
        table_out[index] = feedback(0, j, l, OPERAND_TAP);
        index++;
      end
    end

    // feedback sums of antenna 1, with G times 2 and 10 and the u of
    // antenna 0 placed once each g has had its last read
    for (int l = 1; l < 5; l++) begin
      table_out[index] = feedback(1, 1, l, OPERAND_TAP);
      index++;
    end
    table_out[index] = gains(OPERAND_GAIN, WRITE_GAIN, 0);
    index++;
    for (int l = 2; l < 5; l++) begin
      table_out[index] = feedback(1, 2, l, OPERAND_TAP);
      index++;
    end
    table_out[index] = scale(0, 1);
    index++;
    for (int l = 3; l < 5; l++) begin
      table_out[index] = feedback(1, 3, l, OPERAND_TAP);
      index++;
    end
    table_out[index] = scale(0, 2);
    index++;
    table_out[index] = feedback(1, 4, 4, OPERAND_TAP);
    index++;
    for (int l = 3; l < 5; l++) begin
      table_out[index] = scale(0, l);
      index++;
    end
    for (int l = 1; l < 5; l++) begin
      table_out[index] = scale(1, l);
      index++;
    end

    // H
    for (int a = 0; a < 2; a++) begin
      table_out[index] = combined(a, COEFFICIENT_TAP1, OPERAND_TAP, 1, WRITE_FIRST_GAIN, 0, 0);
      index++;
    end

    // Fc0[j], then Fw0[j]
    for (int d = 3; d >= 2; d--) begin
      for (int j = 0; j < 4; j++) begin
        for (int a = 0; a < 2; a++) begin
          table_out[index] = combined(a, (d == 2) ? COEFFICIENT_TAP0 : COEFFICIENT_TAP1,
                                      OPERAND_START, 0, WRITE_COMBINED_START, j, d);
          index++;
        end
      end
    end

    // Q[j], then R[j]
    for (int j = 1; j < 5; j++) begin
      for (int a = 0; a < 2; a++) begin
        table_out[index] = combined(a, COEFFICIENT_TAP0, OPERAND_TAP, j, WRITE_CROSS, j - 1, 2);
        index++;
      end
    end
    for (int j = 2; j < 5; j++) begin
      for (int a = 0; a < 2; a++) begin
        table_out[index] = combined(a, COEFFICIENT_TAP1, OPERAND_TAP, j, WRITE_CROSS, j - 1, 3);
        index++;
      end
    end

    // multiples of the antennas, the rest of G, multiples of H, then
    // multiples of Q and R once they are written
    for (int d = 0; d < 2; d++) begin
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 2; k++) begin
          table_out[index] = multiples(d, j, k);
          index++;
        end
      end
    end
    for (int k = 1; k < 3; k++) begin
      table_out[index] = gains(OPERAND_GAIN, WRITE_GAIN, k);
      index++;
    end
    for (int k = 0; k < 3; k++) begin
      table_out[index] = gains(OPERAND_FIRST_GAIN, WRITE_FIRST_GAINS, k);
      index++;
    end
    for (int d = 2; d < 4; d++) begin
      for (int j = d - 2; j < 4; j++) begin
        for (int k = 0; k < 2; k++) begin
          table_out[index] = multiples(d, j, k);
          index++;
        end
      end
    end
    return table_out;
  endfunction

  localparam program_t PROGRAM = build_program();

  // Read through a variable, because Icarus indexes a typed localparam as a
  // plain vector and would fetch single bits.
  program_t program_table;

  assign program_table = PROGRAM;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // the fields that the second multiply stage and the write-back read
  typedef struct packed {
    addend_t    addend;
    write_t     write;
    logic       antenna;
    logic [2:0] tap;
    logic [1:0] term;
    logic [1:0] domain;
  } target_t;

  logic       active;
  logic [6:0] step;
  logic       fetch_valid;
  logic       rotation_valid;
  operation_t op;
  target_t    late;
  target_t    writeback;
  logic       op_valid;
  logic       late_valid;
  logic       writeback_valid;
  logic       rotation_late;
  logic       rotation_write;
  logic [2:0] rotation_late_index;
  logic       rotation_antenna;
  logic [1:0] rotation_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      step            <= '0;
      done            <= 1'b0;
      op_valid        <= 1'b0;
      late_valid      <= 1'b0;
      writeback_valid <= 1'b0;
      rotation_late   <= 1'b0;
      rotation_write  <= 1'b0;
    end else begin
      done            <= 1'b0;
      op_valid        <= fetch_valid;
      late_valid      <= op_valid;
      writeback_valid <= late_valid;
      rotation_late   <= active && (step < 7'(ROTATIONS));
      rotation_write  <= rotation_late;
      if (start) begin
        active <= 1'b1;
        step   <= '0;
      end else if (active) begin
        step <= step + 7'd1;
        if (step == 7'(LAST_STEP)) begin
          active <= 1'b0;
          done   <= 1'b1;
        end
      end
    end
  end

  // The operation, its coefficient and the tap and angle of the rotation are
  // fetched a cycle ahead, so that no table decode sits ahead of the shared
  // units. A coefficient is therefore read from its register a cycle before
  // the operation issues.
  logic [6:0] next_step;
  operation_t fetched;
  logic [3:0] rotation_step;
  logic [2:0] next_tap;

  assign fetch_valid    = start || (active && step < 7'(LAST_OPERATION));
  assign rotation_valid = start || (active && step < 7'(ROTATIONS - 1));
  assign next_step      = start ? 7'd0 : step + 7'd1;
  assign fetched        = fetch_valid ? program_table[next_step] : '0;
  assign next_tap       = 3'(next_step[1:0]) + 3'd1;

  always_comb begin
    case (modulation)
      2'd0:    rotation_step = 4'd4;
      2'd1:    rotation_step = 4'd3;
      2'd2:    rotation_step = 4'd2;
      default: rotation_step = 4'd14;
    endcase
  end

  always_ff @(posedge clk) begin
    op                  <= fetched;
    late                <= '{op.addend, op.write, op.antenna, op.tap, op.term, op.domain};
    writeback           <= late;
    rotation_late_index <= step[2:0];
    rotation_antenna    <= rotation_late_index[2];
    rotation_tap        <= rotation_late_index[1:0];
    if (rotation_valid) begin
      rotate_i <= taps[(int'(next_step[2]) * 5 + int'(next_tap)) * 26 +: 13];
      rotate_q <= taps[(int'(next_step[2]) * 5 + int'(next_tap)) * 26 + 13 +: 13];
      angle    <= 4'd0 - 4'(rotation_step * 4'(next_tap));
    end else begin
      rotate_i <= '0;
      rotate_q <= '0;
      angle    <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  logic signed [7:0] point_i [4];
  logic signed [7:0] point_q [4];

  // training symbols 22 to 25, unrotated
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      point_i[i] = sequence_bits[22 + i] ? map_word[23:16] : map_word[7:0];
      point_q[i] = sequence_bits[22 + i] ? map_word[31:24] : map_word[15:8];
    end
  end

  logic signed [12:0] next_coefficient_i;
  logic signed [12:0] next_coefficient_q;

  always_comb begin
    next_coefficient_i = '0;
    next_coefficient_q = '0;
    case (fetched.coefficient)
      COEFFICIENT_TAP0: begin
        next_coefficient_i = tap0_i[fetched.antenna];
        next_coefficient_q = tap0_q[fetched.antenna];
      end
      COEFFICIENT_TAP1: begin
        next_coefficient_i = tap1_i[fetched.antenna];
        next_coefficient_q = tap1_q[fetched.antenna];
      end
      COEFFICIENT_POINT: begin
        next_coefficient_i = 13'(point_i[fetched.symbol]);
        next_coefficient_q = 13'(point_q[fetched.symbol]);
      end
      COEFFICIENT_SCALE: begin
        case (modulation)
          2'd2:    next_coefficient_i = 13'sd81;
          2'd3:    next_coefficient_i = 13'sd57;
          default: next_coefficient_i = 13'sd256;
        endcase
      end
      COEFFICIENT_THREE: begin
        next_coefficient_i = 13'sd3;
      end
      COEFFICIENT_FIVE: begin
        next_coefficient_i = (modulation == 2'd1) ? 13'sd181 : 13'sd5;
      end
      default: begin
        case (fetched.term)
          2'd0: begin
            next_coefficient_i = 13'sd2;
            next_coefficient_q = 13'sd10;
          end
          2'd1: begin
            next_coefficient_i = 13'sd18;
            next_coefficient_q = 13'sd26;
          end
          default: begin
            next_coefficient_i = 13'sd34;
            next_coefficient_q = 13'sd3;
          end
        endcase
      end
    endcase
  end

  always_ff @(posedge clk) begin
    conjugate <= fetched.conjugate;
    if (fetch_valid) begin
      coefficient_i <= next_coefficient_i;
      coefficient_q <= next_coefficient_q;
    end else begin
      coefficient_i <= '0;
      coefficient_q <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  // The operand's source is decoded from the fetched operation into one-hot
  // selects, so that no decode of the operation and no select fanout sits
  // ahead of the shared multiplier. Sources: u of tap 0 per antenna, the
  // times-1 multiples by tap and domain, the right-half terms by term and
  // antenna, G, H and the rotation's result.
  localparam int SOURCE_TAP0       = 0;
  localparam int SOURCE_MULTIPLE   = 2;
  localparam int SOURCE_START      = 18;
  localparam int SOURCE_GAIN       = 26;
  localparam int SOURCE_FIRST_GAIN = 27;
  localparam int SOURCE_ROTATED    = 28;
  localparam int SOURCES           = 29;

  function automatic logic [SOURCES-1:0] operand_source(input operation_t operation);
    logic [SOURCES-1:0] select;
    select = '0;
    case (operation.operand)
      OPERAND_TAP: begin
        if (operation.tap == 3'd0) begin
          select[SOURCE_TAP0 + int'(operation.antenna)] = 1'b1;
        end else begin
          select[SOURCE_MULTIPLE + 4 * int'(2'(operation.tap - 3'd1)) + int'(operation.antenna)] = 1'b1;
        end
      end
      OPERAND_START: begin
        select[SOURCE_START + 2 * int'(operation.term) + int'(operation.antenna)] = 1'b1;
      end
      OPERAND_GAIN: begin
        select[SOURCE_GAIN] = 1'b1;
      end
      OPERAND_FIRST_GAIN: begin
        select[SOURCE_FIRST_GAIN] = 1'b1;
      end
      OPERAND_ROTATED: begin
        select[SOURCE_ROTATED] = 1'b1;
      end
      default: begin
        select[SOURCE_MULTIPLE + 4 * int'(operation.term) + int'(operation.domain)] = 1'b1;
      end
    endcase
    return select;
  endfunction

  logic [SOURCES-1:0] operand_select;
  logic signed [14:0] source_i [SOURCES];
  logic signed [14:0] source_q [SOURCES];

  always_ff @(posedge clk) begin
    operand_select <= fetch_valid ? operand_source(fetched) : '0;
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      source_i[SOURCE_TAP0 + a] = 15'(tap0_i[a]);
      source_q[SOURCE_TAP0 + a] = 15'(tap0_q[a]);
    end
    for (int j = 0; j < 4; j++) begin
      for (int d = 0; d < 4; d++) begin
        source_i[SOURCE_MULTIPLE + 4 * j + d] = 15'(multiple[j][d][0][0]);
        source_q[SOURCE_MULTIPLE + 4 * j + d] = 15'(multiple[j][d][1][0]);
      end
      for (int a = 0; a < 2; a++) begin
        source_i[SOURCE_START + 2 * j + a] = right_start[j][2 * a];
        source_q[SOURCE_START + 2 * j + a] = right_start[j][2 * a + 1];
      end
    end
    source_i[SOURCE_GAIN]       = 15'(gain);
    source_q[SOURCE_GAIN]       = 15'sd0;
    source_i[SOURCE_FIRST_GAIN] = 15'(first_gain[0]);
    source_q[SOURCE_FIRST_GAIN] = 15'sd0;
    source_i[SOURCE_ROTATED]    = 15'(rotated_i);
    source_q[SOURCE_ROTATED]    = 15'(rotated_q);
  end

  always_comb begin
    operand_i = '0;
    operand_q = '0;
    for (int k = 0; k < SOURCES; k++) begin
      if (operand_select[k]) begin
        operand_i = operand_i | source_i[k];
        operand_q = operand_q | source_q[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Addends, in the second multiply stage
  // --------------------------------------------------------------------------

  // the half for mulc; v is rounded, the multiples of 5 are not
  always_comb begin
    case (late.addend)
      ADDEND_HALF: begin
        addend_i = 31'sd128;
        addend_q = 31'sd128;
      end
      ADDEND_ROUND: begin
        addend_i = (modulation == 2'd1) ? 31'sd128 : 31'sd0;
        addend_q = (modulation == 2'd1) ? 31'sd128 : 31'sd0;
      end
      ADDEND_SUM: begin
        addend_i = product_i;
        addend_q = product_q;
      end
      default: begin
        addend_i = 31'sd0;
        addend_q = 31'sd0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Gain and shifts
  // --------------------------------------------------------------------------

  logic [26:0] gain_raw;
  logic [4:0]  length;

  always_comb begin
    length = 5'd0;
    for (int b = 0; b < 27; b++) begin
      if (gain_raw[b]) begin
        length = 5'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_valid && writeback.write == WRITE_ENERGY) begin
      gain_raw <= 27'(product_i);
    end
  end

  // NS, G and the residual shifts, read only after the gain is written
  always_ff @(posedge clk) begin
    gain_shift     <= (length > 5'd8) ? length - 5'd8 : 5'd0;
    gain           <= 8'(gain_raw >> gain_shift);
    residual_shift <= (gain_shift > 5'd8) ? 3'((gain_shift - 5'd7) >> 1) : 3'd0;
    energy_shift   <= 4'(gain_shift - 5'(2 * residual_shift));
  end

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------

  // saturation: the bits above the result width must all equal its sign
  function automatic logic signed [14:0] saturate_15(input logic signed [30:0] x);
    if (x[30:14] == 17'h00000 || x[30:14] == 17'h1FFFF) begin
      return x[14:0];
    end
    return x[30] ? 15'h4000 : 15'h3FFF;
  endfunction

  function automatic logic signed [13:0] saturate_14(input logic signed [30:0] x);
    if (x[30:13] == 18'h00000 || x[30:13] == 18'h3FFFF) begin
      return x[13:0];
    end
    return x[30] ? 14'h2000 : 14'h1FFF;
  endfunction

  // every write takes its value from one result per part
  logic signed [16:0] result_i;
  logic signed [16:0] result_q;
  logic signed [30:0] normalized_i;
  logic signed [30:0] normalized_q;

  assign normalized_i = product_i >>> gain_shift;
  assign normalized_q = product_q >>> gain_shift;

  always_comb begin
    case (writeback.write)
      WRITE_START: begin
        result_i = 17'(saturate_15(product_i >>> 6));
        result_q = 17'(saturate_15(product_q >>> 6));
      end
      WRITE_CROSS: begin
        result_i = 17'(saturate_14(normalized_i));
        result_q = 17'(saturate_14(normalized_q));
      end
      WRITE_COMBINED_START: begin
        result_i = 17'(saturate_15(normalized_i));
        result_q = 17'(saturate_15(normalized_q));
      end
      WRITE_TRIPLE: begin
        result_i = 17'(product_i);
        result_q = 17'(product_q);
      end
      WRITE_QUINTUPLE: begin
        if (modulation == 2'd1) begin
          result_i = 17'(product_i >>> 8);
          result_q = 17'(product_q >>> 8);
        end else begin
          result_i = 17'(product_i);
          result_q = 17'(product_q);
        end
      end
      default: begin
        result_i = 17'(product_i >>> 8);
        result_q = 17'(product_q >>> 8);
      end
    endcase
  end

  // destination: tap j + 1, domain d and multiple k, or a right-half term
  logic       multiple_write;
  logic [1:0] multiple_tap;
  logic [1:0] multiple_domain;
  logic [1:0] multiple_kind;
  logic       start_write;
  logic [2:0] start_lane;

  always_comb begin
    multiple_write  = writeback_valid;
    multiple_tap    = writeback.term;
    multiple_domain = writeback.domain;
    multiple_kind   = 2'd0;
    case (writeback.write)
      WRITE_SCALED: begin
        multiple_write  = writeback_valid && (writeback.tap != 3'd0);
        multiple_tap    = 2'(writeback.tap - 3'd1);
        multiple_domain = 2'(writeback.antenna);
      end
      WRITE_CROSS: begin
      end
      WRITE_TRIPLE: begin
        multiple_kind = 2'd1;
      end
      WRITE_QUINTUPLE: begin
        multiple_kind = 2'd2;
      end
      default: begin
        multiple_write = 1'b0;
      end
    endcase
  end

  assign start_write = writeback_valid
                    && (writeback.write == WRITE_START || writeback.write == WRITE_COMBINED_START);
  assign start_lane  = (writeback.write == WRITE_START) ? {1'b0, writeback.antenna, 1'b0}
                                                        : {writeback.domain, 1'b0};

  // result registers are written by the program before any reader uses them
  always_ff @(posedge clk) begin
    if (start) begin
      for (int a = 0; a < 2; a++) begin
        tap0_i[a] <= taps[a * 130 +: 13];
        tap0_q[a] <= taps[a * 130 + 13 +: 13];
      end
    end else if (writeback_valid && writeback.write == WRITE_SCALED && writeback.tap == 3'd0) begin
      tap0_i[writeback.antenna] <= 13'(result_i);
      tap0_q[writeback.antenna] <= 13'(result_q);
    end
  end

  // a rotation writes g to a times-1 slot of an antenna, never in the same
  // step as an operation writes that slot
  for (genvar j = 0; j < 4; j++) begin : g_tap
    for (genvar d = 0; d < 4; d++) begin : g_domain
      for (genvar k = 0; k < 3; k++) begin : g_kind
        if (j == 0 && d == 3) begin : g_none
          always_comb begin
            multiple[j][d][0][k] = '0;
            multiple[j][d][1][k] = '0;
          end
        end else if (d < 2 && k == 0) begin : g_tap_slot
          always_ff @(posedge clk) begin
            if (rotation_write && rotation_tap == 2'(j) && rotation_antenna == 1'(d)) begin
              multiple[j][d][0][k] <= 17'(rotated_i);
              multiple[j][d][1][k] <= 17'(rotated_q);
            end else if (multiple_write && multiple_tap == 2'(j) && multiple_domain == 2'(d)
                         && multiple_kind == 2'(k)) begin
              multiple[j][d][0][k] <= result_i;
              multiple[j][d][1][k] <= result_q;
            end
          end
        end else begin : g_slot
          always_ff @(posedge clk) begin
            if (multiple_write && multiple_tap == 2'(j) && multiple_domain == 2'(d)
                && multiple_kind == 2'(k)) begin
              multiple[j][d][0][k] <= result_i;
              multiple[j][d][1][k] <= result_q;
            end
          end
        end
      end
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_tap1
    assign tap1_i[a] = 13'(multiple[0][a][0][0]);
    assign tap1_q[a] = 13'(multiple[0][a][1][0]);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int l = 0; l < 8; l += 2) begin
        if (start_write && writeback.term == 2'(j) && start_lane == 3'(l)) begin
          right_start[j][l]     <= 15'(result_i);
          right_start[j][l + 1] <= 15'(result_q);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_valid && writeback.write == WRITE_GAIN) begin
      case (writeback.term)
        2'd0: begin
          energy_gain[0] <= 14'(product_i);
          energy_gain[1] <= 14'(product_q);
        end
        2'd1: begin
          energy_gain[2] <= 14'(product_i);
          energy_gain[3] <= 14'(product_q);
        end
        default: begin
          energy_gain[4] <= 14'(product_i);
          gain_3         <= 10'(product_q);
        end
      endcase
    end
  end

  // H = min(sum >> NS, 2^13 - 1), then its multiples 2, 10, 18, 26 and 34
  always_ff @(posedge clk) begin
    if (writeback_valid && writeback.write == WRITE_FIRST_GAIN) begin
      first_gain[0] <= (normalized_i[30:13] == 18'd0) ? 19'(normalized_i[12:0]) : 19'd8191;
    end
    if (writeback_valid && writeback.write == WRITE_FIRST_GAINS) begin
      case (writeback.term)
        2'd0: begin
          first_gain[1] <= 19'(product_i);
          first_gain[2] <= 19'(product_q);
        end
        2'd1: begin
          first_gain[3] <= 19'(product_i);
          first_gain[4] <= 19'(product_q);
        end
        default: begin
          first_gain[5] <= 19'(product_i);
        end
      endcase
    end
  end

endmodule
