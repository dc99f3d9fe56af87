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
  output logic               active,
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
  output logic signed [16:0] multiple [4][3][2][3],
  output logic signed [14:0] right_start [4][6],
  output logic [7:0]         gain,
  output logic [9:0]         gain_3,
  output logic [13:0]        energy_gain [5],
  output logic [4:0]         gain_shift,
  output logic [2:0]         residual_shift,
  output logic [3:0]         energy_shift
);

  // multiple[j][d][p][k] holds tap j + 1 of domain d (antenna 0, antenna 1,
  // combined), part p, times 1, 3 and 5, with v = mulc(u, 181) in place of
  // the 5 for 8PSK. The times-1 slots of the antennas hold g until the
  // right-half feedback has read it, then u.

  // --------------------------------------------------------------------------
  // Program
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    COEFFICIENT_TAP0,
    COEFFICIENT_POINT,
    COEFFICIENT_SCALE,
    COEFFICIENT_THREE,
    COEFFICIENT_FIVE,
    COEFFICIENT_GAIN
  } coefficient_t;

  typedef enum logic [1:0] {
    OPERAND_TAP,
    OPERAND_START,
    OPERAND_GAIN,
    OPERAND_MULTIPLE
  } operand_t;

  typedef enum logic [1:0] {
    ADDEND_ZERO,
    ADDEND_HALF,
    ADDEND_SUM
  } addend_t;

  typedef enum logic [3:0] {
    WRITE_NONE,
    WRITE_TAP,
    WRITE_SCALED,
    WRITE_START,
    WRITE_ENERGY,
    WRITE_CROSS,
    WRITE_TRIPLE,
    WRITE_QUINTUPLE,
    WRITE_GAIN,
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

  localparam int LAST_OPERATION = 84;
  localparam int LAST_STEP      = LAST_OPERATION + 2;

  typedef operation_t [LAST_OPERATION:0] program_t;

  // evaluated at elaboration only
  function automatic program_t build_program();
    program_t   table_out;
    operation_t op;
    int         index;
    table_out = '0;

    // g of taps 1 to 4
    index = 0;
    for (int a = 0; a < 2; a++) begin
      for (int l = 1; l < 5; l++) begin
        op         = '0;
        op.write   = WRITE_TAP;
        op.antenna = a[0];
        op.tap     = 3'(l);
        table_out[index] = op;
        index++;
      end
    end

    // right-half feedback, sum over l = j..4 of g[l] times training symbol
    // 25 + j - l, from step 10, once the last g is written
    index = 10;
    for (int a = 0; a < 2; a++) begin
      for (int j = 1; j < 5; j++) begin
        for (int l = j; l < 5; l++) begin
          op             = '0;
          op.coefficient = COEFFICIENT_POINT;
          op.operand     = OPERAND_TAP;
          op.addend      = (l == j) ? ADDEND_ZERO : ADDEND_SUM;
          op.write       = (l == 4) ? WRITE_START : WRITE_NONE;
          op.antenna     = a[0];
          op.tap         = 3'(l);
          op.term        = 2'(j - 1);
          op.symbol      = 2'(3 + j - l);
          table_out[index] = op;
          index++;
        end
      end
    end

    // u = mulc(g, K), in place
    for (int a = 0; a < 2; a++) begin
      for (int l = 0; l < 5; l++) begin
        op             = '0;
        op.coefficient = COEFFICIENT_SCALE;
        op.operand     = OPERAND_TAP;
        op.addend      = ADDEND_HALF;
        op.write       = WRITE_SCALED;
        op.antenna     = a[0];
        op.tap         = 3'(l);
        table_out[index] = op;
        index++;
      end
    end

    // tap-0 gain
    for (int a = 0; a < 2; a++) begin
      op             = '0;
      op.coefficient = COEFFICIENT_TAP0;
      op.conjugate   = 1'b1;
      op.operand     = OPERAND_TAP;
      op.addend      = (a == 0) ? ADDEND_ZERO : ADDEND_SUM;
      op.write       = (a == 1) ? WRITE_ENERGY : WRITE_NONE;
      op.antenna     = a[0];
      table_out[index] = op;
      index++;
    end

    // Q[j]
    for (int j = 1; j < 5; j++) begin
      for (int a = 0; a < 2; a++) begin
        op             = '0;
        op.coefficient = COEFFICIENT_TAP0;
        op.conjugate   = 1'b1;
        op.operand     = OPERAND_TAP;
        op.addend      = (a == 0) ? ADDEND_ZERO : ADDEND_SUM;
        op.write       = (a == 1) ? WRITE_CROSS : WRITE_NONE;
        op.antenna     = a[0];
        op.tap         = 3'(j);
        op.term        = 2'(j - 1);
        table_out[index] = op;
        index++;
      end
    end

    // multiples 3 and 5, or v, the combined domain last so that Q is written
    for (int d = 0; d < 3; d++) begin
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 2; k++) begin
          op             = '0;
          op.coefficient = (k == 0) ? COEFFICIENT_THREE : COEFFICIENT_FIVE;
          op.operand     = OPERAND_MULTIPLE;
          op.addend      = (k == 0) ? ADDEND_ZERO : ADDEND_HALF;
          op.write       = (k == 0) ? WRITE_TRIPLE : WRITE_QUINTUPLE;
          op.term        = 2'(j);
          op.domain      = 2'(d);
          table_out[index] = op;
          index++;
        end
      end
    end

    // G times 2, 10, 18, 26, 34 and 3, two per product
    for (int k = 0; k < 3; k++) begin
      op             = '0;
      op.coefficient = COEFFICIENT_GAIN;
      op.operand     = OPERAND_GAIN;
      op.write       = WRITE_GAIN;
      op.term        = 2'(k);
      table_out[index] = op;
      index++;
    end

    // combined right-half feedback
    for (int j = 1; j < 5; j++) begin
      for (int a = 0; a < 2; a++) begin
        op             = '0;
        op.coefficient = COEFFICIENT_TAP0;
        op.conjugate   = 1'b1;
        op.operand     = OPERAND_START;
        op.addend      = (a == 0) ? ADDEND_ZERO : ADDEND_SUM;
        op.write       = (a == 1) ? WRITE_COMBINED_START : WRITE_NONE;
        op.antenna     = a[0];
        op.term        = 2'(j - 1);
        table_out[index] = op;
        index++;
      end
    end
    return table_out;
  endfunction

  localparam program_t PROGRAM = build_program();

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // the fields that the write-back of an operation reads
  typedef struct packed {
    write_t     write;
    logic       antenna;
    logic [2:0] tap;
    logic [1:0] term;
    logic [1:0] domain;
  } target_t;

  logic [6:0]  step;
  operation_t  op;
  target_t     writeback;
  logic        writeback_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      step            <= '0;
      done            <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      done            <= 1'b0;
      writeback_valid <= active && (step <= 7'(LAST_OPERATION));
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

  // The operation, and the tap and angle of the rotation, are fetched a
  // cycle ahead, so that no table decode sits ahead of the shared units.
  logic [6:0] next_step;
  operation_t fetched;
  logic [3:0] rotation_step;

  assign next_step = start ? 7'd0 : step + 7'd1;
  assign fetched   = (next_step <= 7'(LAST_OPERATION)) ? PROGRAM[next_step] : '0;

  always_comb begin
    case (modulation)
      2'd0:    rotation_step = 4'd4;
      2'd1:    rotation_step = 4'd3;
      2'd2:    rotation_step = 4'd2;
      default: rotation_step = 4'd14;
    endcase
  end

  always_ff @(posedge clk) begin
    op        <= fetched;
    writeback <= '{op.write, op.antenna, op.tap, op.term, op.domain};
    rotate_i  <= taps[(int'(fetched.antenna) * 5 + int'(fetched.tap)) * 26 +: 13];
    rotate_q  <= taps[(int'(fetched.antenna) * 5 + int'(fetched.tap)) * 26 + 13 +: 13];
    angle     <= 4'd0 - 4'(rotation_step * fetched.tap);
  end

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  logic signed [7:0]  point_i [4];
  logic signed [7:0]  point_q [4];

  // training symbols 22 to 25, unrotated
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      point_i[i] = sequence_bits[22 + i] ? map_word[23:16] : map_word[7:0];
      point_q[i] = sequence_bits[22 + i] ? map_word[31:24] : map_word[15:8];
    end
  end

  // The operand's source is decoded from the fetched operation into one-hot
  // selects, so that no decode of the operation and no select fanout sits
  // ahead of the shared multiplier. Sources: g or u of tap 0 and of taps 1
  // to 4 per antenna, the multiples by term and domain, the right-half
  // terms by term and antenna, and G.
  localparam int SOURCE_TAP0     = 0;
  localparam int SOURCE_TAP      = 2;
  localparam int SOURCE_MULTIPLE = 10;
  localparam int SOURCE_START    = 22;
  localparam int SOURCE_GAIN     = 30;
  localparam int SOURCES         = 31;

  function automatic logic [SOURCES-1:0] operand_source(input operation_t operation);
    logic [SOURCES-1:0] select;
    select = '0;
    case (operation.operand)
      OPERAND_TAP: begin
        if (operation.tap == 3'd0) begin
          select[SOURCE_TAP0 + int'(operation.antenna)] = 1'b1;
        end else begin
          select[SOURCE_TAP + 2 * int'(2'(operation.tap - 3'd1)) + int'(operation.antenna)] = 1'b1;
        end
      end
      OPERAND_START: begin
        select[SOURCE_START + 2 * int'(operation.term) + int'(operation.antenna)] = 1'b1;
      end
      OPERAND_GAIN: begin
        select[SOURCE_GAIN] = 1'b1;
      end
      default: begin
        if (operation.domain != 2'd3) begin
          select[SOURCE_MULTIPLE + 3 * int'(operation.term) + int'(operation.domain)] = 1'b1;
        end
      end
    endcase
    return select;
  endfunction

  logic [SOURCES-1:0] operand_select;
  logic signed [14:0] source_i [SOURCES];
  logic signed [14:0] source_q [SOURCES];

  always_ff @(posedge clk) begin
    operand_select <= operand_source(fetched);
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      source_i[SOURCE_TAP0 + a] = 15'(14'(tap0_i[a]));
      source_q[SOURCE_TAP0 + a] = 15'(14'(tap0_q[a]));
      for (int l = 0; l < 4; l++) begin
        source_i[SOURCE_TAP + 2 * l + a] = 15'(14'(multiple[l][a][0][0]));
        source_q[SOURCE_TAP + 2 * l + a] = 15'(14'(multiple[l][a][1][0]));
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int d = 0; d < 3; d++) begin
        source_i[SOURCE_MULTIPLE + 3 * j + d] = 15'(multiple[j][d][0][0]);
        source_q[SOURCE_MULTIPLE + 3 * j + d] = 15'(multiple[j][d][1][0]);
      end
      for (int a = 0; a < 2; a++) begin
        source_i[SOURCE_START + 2 * j + a] = right_start[j][2 * a];
        source_q[SOURCE_START + 2 * j + a] = right_start[j][2 * a + 1];
      end
    end
    source_i[SOURCE_GAIN] = 15'(gain);
    source_q[SOURCE_GAIN] = 15'sd0;
  end

  always_comb begin
    conjugate     = op.conjugate;
    coefficient_i = '0;
    coefficient_q = '0;
    case (op.coefficient)
      COEFFICIENT_TAP0: begin
        coefficient_i = tap0_i[op.antenna];
        coefficient_q = tap0_q[op.antenna];
      end
      COEFFICIENT_POINT: begin
        coefficient_i = 13'(point_i[op.symbol]);
        coefficient_q = 13'(point_q[op.symbol]);
      end
      COEFFICIENT_SCALE: begin
        case (modulation)
          2'd2:    coefficient_i = 13'sd81;
          2'd3:    coefficient_i = 13'sd57;
          default: coefficient_i = 13'sd256;
        endcase
      end
      COEFFICIENT_THREE: begin
        coefficient_i = 13'sd3;
      end
      COEFFICIENT_FIVE: begin
        coefficient_i = (modulation == 2'd1) ? 13'sd181 : 13'sd5;
      end
      default: begin
        case (op.term)
          2'd0: begin
            coefficient_i = 13'sd2;
            coefficient_q = 13'sd10;
          end
          2'd1: begin
            coefficient_i = 13'sd18;
            coefficient_q = 13'sd26;
          end
          default: begin
            coefficient_i = 13'sd34;
            coefficient_q = 13'sd3;
          end
        endcase
      end
    endcase

    operand_i = '0;
    operand_q = '0;
    for (int k = 0; k < SOURCES; k++) begin
      if (operand_select[k]) begin
        operand_i = operand_i | source_i[k];
        operand_q = operand_q | source_q[k];
      end
    end

    // the half for mulc; v is rounded, the multiples of 5 are not
    case (op.addend)
      ADDEND_HALF: begin
        if (op.coefficient == COEFFICIENT_FIVE && modulation != 2'd1) begin
          addend_i = 31'sd0;
          addend_q = 31'sd0;
        end else begin
          addend_i = 31'sd128;
          addend_q = 31'sd128;
        end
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
      WRITE_TAP: begin
        result_i = 17'(rotated_i);
        result_q = 17'(rotated_q);
      end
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
  logic       tap_write;
  logic       multiple_write;
  logic [1:0] multiple_tap;
  logic [1:0] multiple_domain;
  logic [1:0] multiple_kind;
  logic       start_write;
  logic [2:0] start_lane;

  assign tap_write = (writeback.write == WRITE_TAP)
                  || (writeback.write == WRITE_SCALED && writeback.tap != 3'd0);

  always_comb begin
    multiple_write  = writeback_valid;
    multiple_tap    = writeback.term;
    multiple_domain = writeback.domain;
    multiple_kind   = 2'd0;
    if (tap_write) begin
      multiple_tap    = 2'(writeback.tap - 3'd1);
      multiple_domain = 2'(writeback.antenna);
    end else if (writeback.write == WRITE_CROSS) begin
      multiple_domain = 2'd2;
    end else if (writeback.write == WRITE_TRIPLE) begin
      multiple_kind = 2'd1;
    end else if (writeback.write == WRITE_QUINTUPLE) begin
      multiple_kind = 2'd2;
    end else begin
      multiple_write = 1'b0;
    end
  end

  assign start_write = writeback_valid
                    && (writeback.write == WRITE_START || writeback.write == WRITE_COMBINED_START);
  assign start_lane  = (writeback.write == WRITE_START) ? {1'b0, writeback.antenna, 1'b0} : 3'd4;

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

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int d = 0; d < 3; d++) begin
        for (int k = 0; k < 3; k++) begin
          if (multiple_write && multiple_tap == 2'(j) && multiple_domain == 2'(d) && multiple_kind == 2'(k)) begin
            multiple[j][d][0][k] <= result_i;
            multiple[j][d][1][k] <= result_q;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int l = 0; l < 6; l += 2) begin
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

endmodule
