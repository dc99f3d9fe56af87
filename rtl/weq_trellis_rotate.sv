// ============================================================================
// weq_trellis_rotate.sv  Rotation by multiples of pi/8
// ============================================================================

module weq_trellis_rotate (
  input  logic signed [12:0] operand_i,
  input  logic signed [12:0] operand_q,
  input  logic [3:0]         angle,
  output logic signed [13:0] result_i,
  output logic signed [13:0] result_q
);

  // The quarter turns of the angle are exact, so they swap and negate the
  // operand first. The rest, 0 to 3 sixteenths, is a sum of shifted terms
  // with signs, one canonical digit form for each of 1024, 946, 724 and 392.

  // --------------------------------------------------------------------------
  // Quarter turns
  // --------------------------------------------------------------------------

  logic signed [13:0] turned_i;
  logic signed [13:0] turned_q;

  always_comb begin
    case (angle[3:2])
      2'd0: begin
        turned_i = 14'(operand_i);
        turned_q = 14'(operand_q);
      end
      2'd1: begin
        turned_i = -14'(operand_q);
        turned_q = 14'(operand_i);
      end
      2'd2: begin
        turned_i = -14'(operand_i);
        turned_q = -14'(operand_q);
      end
      default: begin
        turned_i = 14'(operand_q);
        turned_q = -14'(operand_i);
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Terms
  // --------------------------------------------------------------------------

  // term k of a product: shift and sign for each fine angle, no shift for none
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

  // a negative term is inverted here and its carry added in the sum
  function automatic logic signed [24:0] scaled(input logic signed [13:0] x, input term_t term,
                                                input logic negate);
    logic signed [24:0] value;
    value = term.used ? (25'(x) <<< term.shift) : 25'sd0;
    return (term.used && (term.negative ^ negate)) ? ~value : value;
  endfunction

  // --------------------------------------------------------------------------
  // Sums with rounding
  // --------------------------------------------------------------------------

  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;

  always_comb begin
    sum_i = 25'sd512;
    sum_q = 25'sd512;
    for (int k = 0; k < 5; k++) begin
      term_t cosine;
      term_t sine;
      logic  cosine_carry;
      logic  sine_carry;
      logic  sine_negated_carry;
      cosine             = cosine_term(angle[1:0], k);
      sine               = sine_term(angle[1:0], k);
      cosine_carry       = cosine.used && cosine.negative;
      sine_carry         = sine.used && sine.negative;
      sine_negated_carry = sine.used && !sine.negative;
      sum_i = sum_i + scaled(turned_i, cosine, 1'b0) + scaled(turned_q, sine, 1'b1)
                    + 25'(cosine_carry) + 25'(sine_negated_carry);
      sum_q = sum_q + scaled(turned_i, sine, 1'b0) + scaled(turned_q, cosine, 1'b0)
                    + 25'(sine_carry) + 25'(cosine_carry);
    end
  end

  assign result_i = 14'(sum_i >>> 10);
  assign result_q = 14'(sum_q >>> 10);

endmodule
