// ============================================================================
// weq_trellis_front.sv  Trellis sample derotation and antenna combining
// ============================================================================

module weq_trellis_front (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic [47:0]        sample,
  input  logic [3:0]         angle,
  input  logic signed [13:0] tap0_i [2],
  input  logic signed [13:0] tap0_q [2],
  output logic               symbol_valid,
  output logic signed [12:0] derotated_i [2],
  output logic signed [12:0] derotated_q [2],
  output logic signed [17:0] combined_i,
  output logic signed [17:0] combined_q
);

  // Samples arrive at most once every three cycles. The two complex
  // multipliers rotate a sample in the cycle after it is taken and combine
  // it two cycles later, so the two uses never meet. The outputs are valid
  // one cycle after W, so that the loop can take 181 * W from a register.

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

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [4:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      symbol_valid <= 1'b0;
    end else begin
      valid_pipe   <= {valid_pipe[3:0], sample_valid};
      symbol_valid <= valid_pipe[4];
    end
  end

  // --------------------------------------------------------------------------
  // Shared complex multipliers
  // --------------------------------------------------------------------------

  // datapath registers in this file carry the valid pipeline and need no reset
  logic signed [12:0] rotated_sample_i [2];
  logic signed [12:0] rotated_sample_q [2];
  logic signed [12:0] operand_x_i [2];
  logic signed [12:0] operand_x_q [2];
  logic signed [13:0] operand_y_i [2];
  logic signed [13:0] operand_y_q [2];
  logic signed [26:0] product_ii [2];
  logic signed [26:0] product_qq [2];
  logic signed [26:0] product_iq [2];
  logic signed [26:0] product_qi [2];
  logic signed [27:0] rotated_i [2];
  logic signed [27:0] rotated_q [2];

  // Operands are registered, so that no select sits ahead of the
  // multipliers: the sample and (C, S) when the sample is taken, the rotated
  // sample and conj(u0) two cycles later
  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (sample_valid) begin
        operand_x_i[a] <= 13'(signed'(sample[24 * a +: 12]));
        operand_x_q[a] <= 13'(signed'(sample[24 * a + 12 +: 12]));
        operand_y_i[a] <= 14'(cosine(angle));
        operand_y_q[a] <= 14'(cosine(angle - 4'd4));
      end else if (valid_pipe[1]) begin
        operand_x_i[a] <= rotated_i[a][12:0];
        operand_x_q[a] <= rotated_q[a][12:0];
        operand_y_i[a] <= tap0_i[a];
        operand_y_q[a] <= -tap0_q[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      product_ii[a] <= operand_x_i[a] * operand_y_i[a];
      product_qq[a] <= operand_x_q[a] * operand_y_q[a];
      product_iq[a] <= operand_x_i[a] * operand_y_q[a];
      product_qi[a] <= operand_x_q[a] * operand_y_i[a];
    end
  end

  // --------------------------------------------------------------------------
  // Derotated samples
  // --------------------------------------------------------------------------

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      rotated_i[a] = (28'(product_ii[a]) - 28'(product_qq[a]) + 28'sd512) >>> 10;
      rotated_q[a] = (28'(product_iq[a]) + 28'(product_qi[a]) + 28'sd512) >>> 10;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      for (int a = 0; a < 2; a++) begin
        rotated_sample_i[a] <= rotated_i[a][12:0];
        rotated_sample_q[a] <= rotated_q[a][12:0];
      end
    end
    if (valid_pipe[4]) begin
      for (int a = 0; a < 2; a++) begin
        derotated_i[a] <= rotated_sample_i[a];
        derotated_q[a] <= rotated_sample_q[a];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Combined sample W
  // --------------------------------------------------------------------------

  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;

  always_comb begin
    sum_i = 29'(product_ii[0]) - 29'(product_qq[0]) + 29'(product_ii[1]) - 29'(product_qq[1]);
    sum_q = 29'(product_iq[0]) + 29'(product_qi[0]) + 29'(product_iq[1]) + 29'(product_qi[1]);
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[3]) begin
      combined_i <= 18'(sum_i >>> 10);
      combined_q <= 18'(sum_q >>> 10);
    end
  end

endmodule
