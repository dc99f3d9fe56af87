// ============================================================================
// weq_hyp_reference.sv  Rotated training reference generator
// ============================================================================

module weq_hyp_reference (
  input  logic              clk,
  input  logic [4:0]        index,
  input  logic              conjugate,
  input  logic [25:0]       tseq,
  input  logic [31:0]       map,
  input  logic [3:0]        step,
  output logic signed [8:0] reference_i,
  output logic signed [8:0] reference_q
);

  // Three-stage pipeline with no control state, so no register here takes a
  // reset. The index presented in cycle c gives the reference in cycle c+3.

  // Point selection and quarter turn
  logic [31:0]       tseq_padded;
  logic [3:0]        angle;
  logic              symbol_bit;
  logic signed [8:0] point_i;
  logic signed [8:0] point_q;

  logic signed [8:0] turned_i;
  logic signed [8:0] turned_q;
  logic [1:0]        fine_angle;
  logic              conjugate_turned;

  assign tseq_padded = {6'd0, tseq};
  assign angle       = 4'(step * index[3:0]);
  assign symbol_bit  = tseq_padded[index];
  assign point_i     = symbol_bit ? 9'(signed'(map[23:16])) : 9'(signed'(map[7:0]));
  assign point_q     = symbol_bit ? 9'(signed'(map[31:24])) : 9'(signed'(map[15:8]));

  // rot(x, n) equals rot(j^(n>>2) * x, n mod 4) exactly, so only the first
  // quarter of the rotation table is needed
  always_ff @(posedge clk) begin
    case (angle[3:2])
      2'd0: begin
        turned_i <= point_i;
        turned_q <= point_q;
      end
      2'd1: begin
        turned_i <= -point_q;
        turned_q <= point_i;
      end
      2'd2: begin
        turned_i <= -point_i;
        turned_q <= -point_q;
      end
      default: begin
        turned_i <= point_q;
        turned_q <= -point_i;
      end
    endcase
    fine_angle       <= angle[1:0];
    conjugate_turned <= conjugate;
  end

  // Products with the cosine and sine of the fine angle
  logic signed [19:0] product_ic;
  logic signed [19:0] product_is;
  logic signed [19:0] product_qc;
  logic signed [19:0] product_qs;
  logic               conjugate_product;

  function automatic logic signed [19:0] scale_cosine(input logic signed [8:0] x, input logic [1:0] fine);
    case (fine)
      2'd0:    scale_cosine = 20'(x) * 20'sd1024;
      2'd1:    scale_cosine = 20'(x) * 20'sd946;
      2'd2:    scale_cosine = 20'(x) * 20'sd724;
      default: scale_cosine = 20'(x) * 20'sd392;
    endcase
  endfunction

  function automatic logic signed [19:0] scale_sine(input logic signed [8:0] x, input logic [1:0] fine);
    case (fine)
      2'd0:    scale_sine = 20'sd0;
      2'd1:    scale_sine = 20'(x) * 20'sd392;
      2'd2:    scale_sine = 20'(x) * 20'sd724;
      default: scale_sine = 20'(x) * 20'sd946;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    product_ic        <= scale_cosine(turned_i, fine_angle);
    product_is        <= scale_sine(turned_i, fine_angle);
    product_qc        <= scale_cosine(turned_q, fine_angle);
    product_qs        <= scale_sine(turned_q, fine_angle);
    conjugate_product <= conjugate_turned;
  end

  // Rounding, and the conjugate taken after rounding
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [8:0]  rounded_i;
  logic signed [8:0]  rounded_q;

  assign sum_i     = 21'(product_ic) - 21'(product_qs) + 21'sd512;
  assign sum_q     = 21'(product_is) + 21'(product_qc) + 21'sd512;
  assign rounded_i = 9'(sum_i >>> 10);
  assign rounded_q = 9'(sum_q >>> 10);

  always_ff @(posedge clk) begin
    reference_i <= rounded_i;
    reference_q <= conjugate_product ? -rounded_q : rounded_q;
  end

endmodule
