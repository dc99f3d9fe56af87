// ============================================================================
// weq_trellis_multiply.sv  Complex multiply and add, radix-4 coefficient digits
// ============================================================================

module weq_trellis_multiply (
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

  // result = c * x + addend, or conj(c) * x + addend. Each coefficient part
  // is recoded into seven digits in -2..2, so a real product is seven
  // selected rows. A negative row is inverted and its carry added in the
  // sum. Each 17-bit row enters with its sign bit inverted, in place of its
  // sign extension, and one constant takes back the 2^16 that this adds to
  // every row.

  localparam int DIGITS = 7;

  // 2^16 * (1 + 4 + ... + 4^6) for each of the two products of a part
  localparam logic [30:0] EXTENSION = 31'(2 * 65536 * 5461);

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

  function automatic logic [30:0] row(input logic signed [14:0] x, input logic [2:0] d,
                                      input logic negate, input int i);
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
    return 31'(value) << (2 * i);
  endfunction

  function automatic logic [30:0] weighted_carry(input logic [2:0] d, input logic negate,
                                                 input int i);
    return 31'(row_carry(d, negate)) << (2 * i);
  endfunction

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  logic [30:0] sum_i;
  logic [30:0] sum_q;

  // Re = cI*xI - cQ*xQ and Im = cI*xQ + cQ*xI; conjugation flips the cQ terms
  always_comb begin
    sum_i = 31'(addend_i) - EXTENSION;
    sum_q = 31'(addend_q) - EXTENSION;
    for (int i = 0; i < DIGITS; i++) begin
      sum_i = sum_i + row(operand_i, digit(coefficient_i, i), 1'b0, i)
                    + weighted_carry(digit(coefficient_i, i), 1'b0, i)
                    + row(operand_q, digit(coefficient_q, i), !conjugate, i)
                    + weighted_carry(digit(coefficient_q, i), !conjugate, i);
      sum_q = sum_q + row(operand_q, digit(coefficient_i, i), 1'b0, i)
                    + weighted_carry(digit(coefficient_i, i), 1'b0, i)
                    + row(operand_i, digit(coefficient_q, i), conjugate, i)
                    + weighted_carry(digit(coefficient_q, i), conjugate, i);
    end
  end

  assign result_i = signed'(sum_i);
  assign result_q = signed'(sum_q);

endmodule
