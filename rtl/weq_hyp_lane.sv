// ============================================================================
// weq_hyp_lane.sv  Complex multiply-accumulate lane, three stages
// ============================================================================

module weq_hyp_lane (
  input  logic               clk,
  input  logic signed [12:0] operand_i,
  input  logic signed [12:0] operand_q,
  input  logic signed [8:0]  reference_i,
  input  logic signed [8:0]  reference_q,
  input  logic               accumulate,
  output logic signed [24:0] sum_i,
  output logic signed [24:0] sum_q
);

  // Datapath only: no register here takes a reset, because the engine's
  // schedule never reads one before it is written.

  // Reference split into a signed high part and an unsigned low part
  logic signed [5:0] reference_i_low;
  logic signed [5:0] reference_q_low;
  logic signed [3:0] reference_i_high;
  logic signed [3:0] reference_q_high;

  assign reference_i_low  = {1'b0, reference_i[4:0]};
  assign reference_q_low  = {1'b0, reference_q[4:0]};
  assign reference_i_high = reference_i[8:5];
  assign reference_q_high = reference_q[8:5];

  // Stage 1: partial products
  logic signed [17:0] ii_low;
  logic signed [17:0] qq_low;
  logic signed [17:0] iq_low;
  logic signed [17:0] qi_low;
  logic signed [16:0] ii_high;
  logic signed [16:0] qq_high;
  logic signed [16:0] iq_high;
  logic signed [16:0] qi_high;

  always_ff @(posedge clk) begin
    ii_low  <= 18'(operand_i) * 18'(reference_i_low);
    qq_low  <= 18'(operand_q) * 18'(reference_q_low);
    iq_low  <= 18'(operand_i) * 18'(reference_q_low);
    qi_low  <= 18'(operand_q) * 18'(reference_i_low);
    ii_high <= 17'(operand_i) * 17'(reference_i_high);
    qq_high <= 17'(operand_q) * 17'(reference_q_high);
    iq_high <= 17'(operand_i) * 17'(reference_q_high);
    qi_high <= 17'(operand_q) * 17'(reference_i_high);
  end

  // Stage 2: complex product
  logic signed [22:0] product_i;
  logic signed [22:0] product_q;

  always_ff @(posedge clk) begin
    product_i <= ((23'(ii_high) - 23'(qq_high)) <<< 5) + 23'(ii_low) - 23'(qq_low);
    product_q <= ((23'(iq_high) + 23'(qi_high)) <<< 5) + 23'(iq_low) + 23'(qi_low);
  end

  // Stage 3: accumulation
  always_ff @(posedge clk) begin
    sum_i <= (accumulate ? sum_i : 25'sd0) + 25'(product_i);
    sum_q <= (accumulate ? sum_q : 25'sd0) + 25'(product_q);
  end

endmodule
