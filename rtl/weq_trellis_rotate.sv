// ============================================================================
// weq_trellis_rotate.sv  Two-stage rotation by multiples of pi/8
// ============================================================================

module weq_trellis_rotate (
  input  logic               clk,
  input  logic signed [12:0] operand_i,
  input  logic signed [12:0] operand_q,
  input  logic [3:0]         angle,
  output logic signed [13:0] result_i,
  output logic signed [13:0] result_q
);

  // The result is registered two cycles after the operand. The quarter turn
  // of the angle picks which operand part feeds the cosine and sine rows of
  // each result part and their signs; the rest, 0 to 3 sixteenths, is a sum
  // of shifted rows, one canonical digit form for each of 1024, 946, 724 and
  // 392. A negative row is inverted, and the carries of all inverted rows
  // join the rounding constant, because their count depends on the angle
  // only. The first cycle reduces the rows to two and the second adds them.
  // Only the sum modulo 2^24 is formed, which holds every result.

  localparam int TERMS = 5;
  localparam int ROWS  = 2 * TERMS + 1;

  typedef logic [ROWS-1:0][23:0] rows_t;

  typedef struct packed {
    logic [23:0] sum;
    logic [23:0] carry;
  } compressed_t;

  // --------------------------------------------------------------------------
  // Terms
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       used;
    logic       negative;
    logic [3:0] shift;
  } term_t;

  // cosine digits: 1024; 946 = 1024-64-16+2; 724 = 512+256-32-8-4; 392 = 512-128+8
  function automatic term_t cosine_term(input logic [1:0] fine, input int k);
    term_t term;
    term = '0;
    case (fine)
      2'd0: begin
        if (k == 0) term = '{1'b1, 1'b0, 4'd10};
      end
      2'd1: begin
        case (k)
          0:       term = '{1'b1, 1'b0, 4'd10};
          1:       term = '{1'b1, 1'b1, 4'd6};
          2:       term = '{1'b1, 1'b1, 4'd4};
          3:       term = '{1'b1, 1'b0, 4'd1};
          default: term = '0;
        endcase
      end
      2'd2: begin
        case (k)
          0:       term = '{1'b1, 1'b0, 4'd9};
          1:       term = '{1'b1, 1'b0, 4'd8};
          2:       term = '{1'b1, 1'b1, 4'd5};
          3:       term = '{1'b1, 1'b1, 4'd3};
          default: term = '{1'b1, 1'b1, 4'd2};
        endcase
      end
      default: begin
        case (k)
          0:       term = '{1'b1, 1'b0, 4'd9};
          1:       term = '{1'b1, 1'b1, 4'd7};
          2:       term = '{1'b1, 1'b0, 4'd3};
          default: term = '0;
        endcase
      end
    endcase
    return term;
  endfunction

  // the sine of fine angle f is the cosine of fine angle 4 - f
  function automatic term_t sine_term(input logic [1:0] fine, input int k);
    if (fine == 2'd0) begin
      return '0;
    end
    return cosine_term(2'(3'd4 - 3'(fine)), k);
  endfunction

  function automatic logic [23:0] row(input logic signed [12:0] x, input term_t term,
                                      input logic negate);
    logic [23:0] value;
    value = term.used ? (24'(x) << term.shift) : 24'd0;
    return (term.used && (term.negative ^ negate)) ? ~value : value;
  endfunction

  function automatic logic inverted(input term_t term, input logic negate);
    return term.used && (term.negative ^ negate);
  endfunction

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------

  // With A the operand part that the cosine of the real part takes and B
  // the other: real = +-C*A +- S*B and imaginary = +-S*A +- C*B.
  //   quarter  A  B  sign A  sign B real  sign B imaginary
  //   0        I  Q  +       -            +
  //   1        Q  I  -       -            +
  //   2        I  Q  -       +            -
  //   3        Q  I  +       +            -
  function automatic rows_t part_rows(input logic signed [12:0] x_i,
                                      input logic signed [12:0] x_q,
                                      input logic [3:0] turn, input logic imaginary);
    rows_t              rows;
    logic signed [12:0] first;
    logic signed [12:0] second;
    logic               negate_first;
    logic               negate_second;
    logic [4:0]         carries;
    term_t              first_term;
    term_t              second_term;
    first         = turn[2] ? x_q : x_i;
    second        = turn[2] ? x_i : x_q;
    negate_first  = turn[3] ^ turn[2];
    negate_second = imaginary ? turn[3] : !turn[3];
    carries       = '0;
    for (int k = 0; k < TERMS; k++) begin
      first_term  = imaginary ? sine_term(turn[1:0], k) : cosine_term(turn[1:0], k);
      second_term = imaginary ? cosine_term(turn[1:0], k) : sine_term(turn[1:0], k);
      rows[k]         = row(first, first_term, negate_first);
      rows[TERMS + k] = row(second, second_term, negate_second);
      carries = carries + 5'(inverted(first_term, negate_first))
                        + 5'(inverted(second_term, negate_second));
    end
    rows[ROWS - 1] = 24'd512 + 24'(carries);
    return rows;
  endfunction

  function automatic compressed_t compress(input logic [23:0] a, input logic [23:0] b,
                                           input logic [23:0] c);
    compressed_t out;
    out.sum   = a ^ b ^ c;
    out.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return out;
  endfunction

  // --------------------------------------------------------------------------
  // First cycle: eleven rows to two
  // --------------------------------------------------------------------------

  function automatic compressed_t reduce(input rows_t rows);
    compressed_t [2:0] level_1;
    compressed_t [1:0] level_2;
    compressed_t [1:0] level_3;
    compressed_t level_4;
    compressed_t level_5;

    // 11 to 8, the constant row waits
    for (int g = 0; g < 3; g++) begin
      level_1[g] = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end

    // 8 to 6
    level_2[0] = compress(level_1[0].sum, level_1[0].carry, level_1[1].sum);
    level_2[1] = compress(level_1[1].carry, level_1[2].sum, level_1[2].carry);

    // 6 to 4
    level_3[0] = compress(level_2[0].sum, level_2[0].carry, level_2[1].sum);
    level_3[1] = compress(level_2[1].carry, rows[9], rows[10]);

    // 4 to 3
    level_4 = compress(level_3[0].sum, level_3[0].carry, level_3[1].sum);

    // 3 to 2
    level_5 = compress(level_4.sum, level_4.carry, level_3[1].carry);
    return level_5;
  endfunction

  compressed_t partial_i;
  compressed_t partial_q;

  always_ff @(posedge clk) begin
    partial_i <= reduce(part_rows(operand_i, operand_q, angle, 1'b0));
    partial_q <= reduce(part_rows(operand_i, operand_q, angle, 1'b1));
  end

  // --------------------------------------------------------------------------
  // Second cycle: carries
  // --------------------------------------------------------------------------

  logic [23:0] sum_i;
  logic [23:0] sum_q;

  assign sum_i = partial_i.sum + partial_i.carry;
  assign sum_q = partial_q.sum + partial_q.carry;

  always_ff @(posedge clk) begin
    result_i <= signed'(sum_i[23:10]);
    result_q <= signed'(sum_q[23:10]);
  end

endmodule
