// ============================================================================
// weq_trellis_front.sv  Trellis sample derotation, combining and setup products
// ============================================================================

module weq_trellis_front (
  input  logic               clk,
  input  logic               rst_n,
  // setup operations
  input  logic               setup_conjugate,
  input  logic signed [12:0] setup_coefficient_i,
  input  logic signed [12:0] setup_coefficient_q,
  input  logic signed [14:0] setup_operand_i,
  input  logic signed [14:0] setup_operand_q,
  input  logic signed [30:0] setup_addend_i,
  input  logic signed [30:0] setup_addend_q,
  input  logic signed [12:0] setup_rotate_i,
  input  logic signed [12:0] setup_rotate_q,
  input  logic [3:0]         setup_angle,
  output logic signed [30:0] product_i,
  output logic signed [30:0] product_q,
  output logic signed [13:0] rotated_i,
  output logic signed [13:0] rotated_q,
  // samples
  input  logic               sample_valid,
  input  logic [47:0]        sample,
  input  logic [3:0]         angle,
  input  logic signed [12:0] tap0_i [2],
  input  logic signed [12:0] tap0_q [2],
  input  logic signed [12:0] tap1_i [2],
  input  logic signed [12:0] tap1_q [2],
  input  logic [4:0]         gain_shift,
  output logic               symbol_next,
  output logic signed [12:0] derotated_i [2],
  output logic signed [12:0] derotated_q [2],
  output logic signed [15:0] combined_i,
  output logic signed [15:0] combined_q,
  output logic signed [15:0] cross_i,
  output logic signed [15:0] cross_q
);

  // Samples come at most once every three cycles, and the two antennas of a
  // sample pass each stage in consecutive cycles: the rotation in cycles 1
  // to 3, the first multiply stage in cycles 3 and 4 and the second in
  // cycles 4 and 5. W and V are handed on in cycle 6, which overlaps the
  // next sample.
  //
  // The shared units take the OR of the setup's inputs and the sample
  // inputs. The setup holds its inputs at zero outside its operations and no
  // sample is in flight during the setup, so each sample input is gated only
  // by its own select from the valid pipeline.

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [4:0]  stage;
  logic        multiply_sample;
  logic [11:0] held_i;
  logic [11:0] held_q;
  logic [3:0]  held_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage           <= '0;
      multiply_sample <= 1'b0;
    end else begin
      stage           <= {stage[3:0], sample_valid};
      multiply_sample <= stage[0] || stage[1];
    end
  end

  // the symbol is handed on at the end of this cycle
  assign symbol_next = stage[4];

  // datapath registers below follow the valid pipeline and take no reset
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      held_i     <= sample[35:24];
      held_q     <= sample[47:36];
      held_angle <= angle;
    end
  end

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------

  logic signed [12:0] rotate_i;
  logic signed [12:0] rotate_q;
  logic [3:0]         rotate_angle;

  // antenna 0 enters with sample_valid, antenna 1 a cycle later
  always_comb begin
    rotate_i     = setup_rotate_i;
    rotate_q     = setup_rotate_q;
    rotate_angle = setup_angle;
    if (sample_valid) begin
      rotate_i     = rotate_i | 13'(signed'(sample[11:0]));
      rotate_q     = rotate_q | 13'(signed'(sample[23:12]));
      rotate_angle = rotate_angle | angle;
    end
    if (stage[0]) begin
      rotate_i     = rotate_i | 13'(signed'(held_i));
      rotate_q     = rotate_q | 13'(signed'(held_q));
      rotate_angle = rotate_angle | held_angle;
    end
  end

  weq_trellis_rotate u_rotate (
    .clk       (clk),
    .operand_i (rotate_i),
    .operand_q (rotate_q),
    .angle     (rotate_angle),
    .result_i  (rotated_i),
    .result_q  (rotated_q)
  );

  logic signed [12:0] rotated_0_i;
  logic signed [12:0] rotated_0_q;
  logic signed [12:0] rotated_1_i;
  logic signed [12:0] rotated_1_q;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      rotated_0_i <= rotated_i[12:0];
      rotated_0_q <= rotated_q[12:0];
    end
    if (stage[2]) begin
      rotated_1_i <= rotated_i[12:0];
      rotated_1_q <= rotated_q[12:0];
    end
  end

  // --------------------------------------------------------------------------
  // Combining with the first tap, shared with the setup
  // --------------------------------------------------------------------------

  logic               multiply_conjugate;
  logic signed [12:0] multiply_coefficient_i;
  logic signed [12:0] multiply_coefficient_q;
  logic signed [14:0] multiply_operand_i;
  logic signed [14:0] multiply_operand_q;
  logic signed [30:0] multiply_addend_i;
  logic signed [30:0] multiply_addend_q;

  // antenna 0 enters in stage 1, antenna 1 in stage 2 and takes the sum in stage 3
  always_comb begin
    multiply_conjugate     = setup_conjugate | multiply_sample;
    multiply_coefficient_i = setup_coefficient_i;
    multiply_coefficient_q = setup_coefficient_q;
    multiply_operand_i     = setup_operand_i;
    multiply_operand_q     = setup_operand_q;
    multiply_addend_i      = setup_addend_i;
    multiply_addend_q      = setup_addend_q;
    if (stage[1]) begin
      multiply_coefficient_i = multiply_coefficient_i | tap0_i[0];
      multiply_coefficient_q = multiply_coefficient_q | tap0_q[0];
    end
    if (stage[2]) begin
      multiply_coefficient_i = multiply_coefficient_i | tap0_i[1];
      multiply_coefficient_q = multiply_coefficient_q | tap0_q[1];
    end
    if (multiply_sample) begin
      multiply_operand_i = multiply_operand_i | 15'(rotated_i);
      multiply_operand_q = multiply_operand_q | 15'(rotated_q);
    end
    if (stage[3]) begin
      multiply_addend_i = multiply_addend_i | product_i;
      multiply_addend_q = multiply_addend_q | product_q;
    end
  end

  weq_trellis_multiply u_multiply (
    .clk           (clk),
    .conjugate     (multiply_conjugate),
    .coefficient_i (multiply_coefficient_i),
    .coefficient_q (multiply_coefficient_q),
    .operand_i     (multiply_operand_i),
    .operand_q     (multiply_operand_q),
    .addend_i      (multiply_addend_i),
    .addend_q      (multiply_addend_q),
    .result_i      (product_i),
    .result_q      (product_q)
  );

  // --------------------------------------------------------------------------
  // Combining with the second tap
  // --------------------------------------------------------------------------

  logic signed [12:0] cross_coefficient_i;
  logic signed [12:0] cross_coefficient_q;
  logic signed [30:0] cross_addend_i;
  logic signed [30:0] cross_addend_q;
  logic signed [30:0] cross_product_i;
  logic signed [30:0] cross_product_q;

  assign cross_coefficient_i = stage[1] ? tap1_i[0] : tap1_i[1];
  assign cross_coefficient_q = stage[1] ? tap1_q[0] : tap1_q[1];
  assign cross_addend_i      = stage[3] ? cross_product_i : 31'sd0;
  assign cross_addend_q      = stage[3] ? cross_product_q : 31'sd0;

  weq_trellis_multiply u_cross_multiply (
    .clk           (clk),
    .conjugate     (1'b1),
    .coefficient_i (cross_coefficient_i),
    .coefficient_q (cross_coefficient_q),
    .operand_i     (15'(rotated_i)),
    .operand_q     (15'(rotated_q)),
    .addend_i      (cross_addend_i),
    .addend_q      (cross_addend_q),
    .result_i      (cross_product_i),
    .result_q      (cross_product_q)
  );

  // --------------------------------------------------------------------------
  // Symbol hand-off
  // --------------------------------------------------------------------------

  // the bits above 16 must all equal the sign
  function automatic logic signed [15:0] saturate_16(input logic signed [30:0] x);
    if (x[30:15] == 16'h0000 || x[30:15] == 16'hFFFF) begin
      return x[15:0];
    end
    return x[30] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      derotated_i[0] <= rotated_0_i;
      derotated_q[0] <= rotated_0_q;
      derotated_i[1] <= rotated_1_i;
      derotated_q[1] <= rotated_1_q;
      combined_i     <= saturate_16(product_i >>> gain_shift);
      combined_q     <= saturate_16(product_q >>> gain_shift);
      cross_i        <= saturate_16(cross_product_i >>> gain_shift);
      cross_q        <= saturate_16(cross_product_q >>> gain_shift);
    end
  end

endmodule
