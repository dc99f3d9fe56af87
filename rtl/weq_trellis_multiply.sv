// ============================================================================
// weq_trellis_multiply.sv  Two-stage complex multiply and add
// ============================================================================

module weq_trellis_multiply (
  input  logic               clk,
  input  logic               conjugate,
  input  logic signed [12:0] coefficient_i,
  input  logic signed [12:0] coefficient_q,
  input  logic signed [14:0] operand_i,
  input  logic signed [14:0] operand_q,
  input  logic signed [30:0] addend_i,
  input  logic signed [30:0] addend_q,
  output logic signed [30:0] result_i,
  output logic signed [30:0] result_q
);

  // result = c * x + addend, or conj(c) * x + addend, registered two cycles
  // after c and x. The addend is taken one cycle after c and x, so that a
  // sum can take the result of the operation issued just before it.
  //
  // Each coefficient part is recoded into seven digits in -2..2, so a real
  // product is seven selected rows. A negative row is inverted and its carry
  // added one row further on. Each 17-bit row enters with its sign bit
  // inverted, in place of its sign extension, and one constant takes back
  // the 2^16 that this adds to every row. The fifteen rows of a part are
  // reduced to three in the first cycle, and the second cycle adds the
  // addend and resolves the carries.

  localparam int DIGITS = 7;
  localparam int ROWS   = 2 * DIGITS + 1;

  // 2^16 * (1 + 4 + ... + 4^6) for each of the two products of a part
  localparam logic [30:0] EXTENSION = 31'(2 * 65536 * 5461);

  typedef logic [ROWS-1:0][30:0] rows_t;

  typedef struct packed {
    logic [30:0] sum;
    logic [30:0] carry;
  } compressed_t;

  typedef struct packed {
    logic [30:0] first;
    logic [30:0] second;
    logic [30:0] third;
  } partial_t;

  function automatic logic [2:0] digit(input logic signed [12:0] c, input int i);
    logic [14:0] extended;
    extended = {c[12], c, 1'b0};
    return extended[2 * i +: 3];
  endfunction

  function automatic logic row_carry(input logic [2:0] d, input logic negate);
    if (d == 3'b000 || d == 3'b111) begin
      return 1'b0;
    end
    return d[2] ^ negate;
  endfunction

  // row i of a product; row i + 1 is free below bit 2i + 2, so it carries the 1 of row i
  function automatic logic [30:0] row(input logic signed [14:0] x, input logic [2:0] d,
                                      input logic negate, input int i, input logic carry);
    logic [16:0] value;
    case (d)
      3'b001, 3'b010, 3'b101, 3'b110: value = 17'(x);
      3'b011, 3'b100:                 value = 17'(x) << 1;
      default:                        value = 17'd0;
    endcase
    if (row_carry(d, negate)) begin
      value = ~value;
    end
    value[16] = !value[16];
    return (31'(value) << (2 * i)) | ((31'(carry) << (2 * i)) >> 2);
  endfunction

  function automatic compressed_t compress(input logic [30:0] a, input logic [30:0] b,
                                           input logic [30:0] c);
    compressed_t out;
    out.sum   = a ^ b ^ c;
    out.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return out;
  endfunction

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------

  // rows of x times c, then of y times e, and the constant row
  function automatic rows_t part_rows(input logic signed [14:0] x, input logic signed [12:0] c,
                                      input logic negate_c,
                                      input logic signed [14:0] y, input logic signed [12:0] e,
                                      input logic negate_e);
    rows_t       rows;
    logic [DIGITS-1:0] carry_c;
    logic [DIGITS-1:0] carry_e;
    logic [30:0] constant;
    for (int i = 0; i < DIGITS; i++) begin
      carry_c[i] = row_carry(digit(c, i), negate_c);
      carry_e[i] = row_carry(digit(e, i), negate_e);
    end
    rows[0]      = row(x, digit(c, 0), negate_c, 0, 1'b0);
    rows[DIGITS] = row(y, digit(e, 0), negate_e, 0, 1'b0);
    for (int i = 1; i < DIGITS; i++) begin
      rows[i]          = row(x, digit(c, i), negate_c, i, carry_c[i - 1]);
      rows[DIGITS + i] = row(y, digit(e, i), negate_e, i, carry_e[i - 1]);
    end

    // the carries of both last rows share the constant's free low bits
    constant     = -EXTENSION;
    constant[12] = carry_c[DIGITS - 1] ^ carry_e[DIGITS - 1];
    constant[13] = carry_c[DIGITS - 1] & carry_e[DIGITS - 1];
    rows[ROWS - 1] = constant;
    return rows;
  endfunction

  // --------------------------------------------------------------------------
  // First cycle: fifteen rows to three
  // --------------------------------------------------------------------------

  function automatic partial_t reduce(input rows_t rows);
    compressed_t [4:0] level_1;
    compressed_t [2:0] level_2;
    compressed_t [1:0] level_3;
    compressed_t level_4;
    compressed_t level_5;
    partial_t    out;

    // 15 to 10
    for (int g = 0; g < 5; g++) begin
      level_1[g] = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end

    // 10 to 7
    level_2[0] = compress(level_1[0].sum,   level_1[0].carry, level_1[1].sum);
    level_2[1] = compress(level_1[1].carry, level_1[2].sum,   level_1[2].carry);
    level_2[2] = compress(level_1[3].sum,   level_1[3].carry, level_1[4].sum);

    // 7 to 5
    level_3[0] = compress(level_2[0].sum,   level_2[0].carry, level_2[1].sum);
    level_3[1] = compress(level_2[1].carry, level_2[2].sum,   level_2[2].carry);

    // 5 to 4
    level_4 = compress(level_3[0].sum, level_3[0].carry, level_3[1].sum);

    // 4 to 3
    level_5 = compress(level_3[1].carry, level_4.sum, level_4.carry);

    out.first  = level_5.sum;
    out.second = level_5.carry;
    out.third  = level_1[4].carry;
    return out;
  endfunction

  // Re = cI*xI - cQ*xQ and Im = cI*xQ + cQ*xI; conjugation flips the cQ terms
  partial_t partial_i;
  partial_t partial_q;

  always_ff @(posedge clk) begin
    partial_i <= reduce(part_rows(operand_i, coefficient_i, 1'b0,
                                  operand_q, coefficient_q, !conjugate));
    partial_q <= reduce(part_rows(operand_q, coefficient_i, 1'b0,
                                  operand_i, coefficient_q, conjugate));
  end

  // --------------------------------------------------------------------------
  // Second cycle: addend and carries
  // --------------------------------------------------------------------------

  function automatic logic [30:0] resolve(input partial_t partial, input logic [30:0] addend);
    compressed_t level_1;
    compressed_t level_2;
    level_1 = compress(partial.first, partial.second, partial.third);
    level_2 = compress(level_1.sum, level_1.carry, addend);
    return level_2.sum + level_2.carry;
  endfunction

  always_ff @(posedge clk) begin
    result_i <= signed'(resolve(partial_i, addend_i));
    result_q <= signed'(resolve(partial_q, addend_q));
  end

endmodule
