// ============================================================================
// weq_hyp_engine.sv  Channel taps and residual energy of one job
// ============================================================================

module weq_hyp_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_start,
  input  logic [25:0]  job_tseq,
  input  logic [31:0]  job_map,
  input  logic [3:0]   job_step,
  input  logic         job_antenna,
  input  logic [47:0]  sample,
  output logic         job_done,
  output logic [129:0] taps,
  output logic [31:0]  energy
);

  // Fixed schedule, counted from the cycle after job_start (cycle 0). Training
  // symbol i (burst symbol 61+i) is on sample in cycle 3+i, four cycles after
  // its read request, which the detector issues together with job_start.
  // Reference slots 0..19 feed the correlation with conj(r[i]), slots 20..45
  // feed the prediction with r[i-20]; slot s leaves the generator in cycle s+4.
  localparam int TAPS              = 5;
  localparam int PASS_SLOTS        = 20;
  localparam int LOAD_FIRST        = 7;
  localparam int LOAD_LAST         = 22;
  localparam int ACCUMULATE_FIRST  = 11;
  localparam int ACCUMULATE_LAST   = 25;
  localparam int TAPS_CYCLE        = 26;
  localparam int ENERGY_FIRST      = 35;
  localparam int LAST_CYCLE        = 56;
  localparam int SAMPLE_DELAY      = 24;

  // Job control. The step decodes are registered from the next cycle
  // number, so that each leaves a flop before it fans out across the lanes.
  logic       active;
  logic [5:0] cycle;
  logic [5:0] next_cycle;
  logic [5:0] next_slot;
  logic       load_samples;
  logic       load_taps;
  logic       accumulate;
  logic       energy_enable;
  logic       energy_clear;
  logic [4:0] reference_index;
  logic       reference_conjugate;

  assign next_cycle = job_start ? 6'd0 : active ? cycle + 6'd1 : cycle;
  assign next_slot  = next_cycle - 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active              <= 1'b0;
      cycle               <= 6'd0;
      job_done            <= 1'b0;
      load_samples        <= 1'b0;
      load_taps           <= 1'b0;
      accumulate          <= 1'b0;
      energy_enable       <= 1'b0;
      energy_clear        <= 1'b0;
      reference_index     <= 5'd0;
      reference_conjugate <= 1'b0;
    end else begin
      active              <= job_start || (active && cycle != 6'(LAST_CYCLE));
      cycle               <= next_cycle;
      job_done            <= active && cycle == 6'(LAST_CYCLE);
      load_samples        <= next_cycle >= 6'(LOAD_FIRST) && next_cycle <= 6'(LOAD_LAST);
      load_taps           <= next_cycle == 6'(TAPS_CYCLE);
      accumulate          <= next_cycle >= 6'(ACCUMULATE_FIRST) && next_cycle <= 6'(ACCUMULATE_LAST);
      energy_enable       <= next_cycle >= 6'(ENERGY_FIRST) && next_cycle <= 6'(LAST_CYCLE);
      energy_clear        <= next_cycle == 6'(ENERGY_FIRST);
      reference_conjugate <= next_slot < 6'(PASS_SLOTS);
      reference_index     <= next_slot < 6'(PASS_SLOTS) ? next_slot[4:0] : 5'(next_slot - 6'(PASS_SLOTS));
    end
  end

  // Datapath registers below take no reset: each is written by the schedule
  // before it is read, and the results are read only after job_done.

  // Job parameters
  logic [25:0] tseq;
  logic [31:0] map;
  logic [3:0]  step;
  logic        antenna;

  always_ff @(posedge clk) begin
    if (job_start) begin
      tseq    <= job_tseq;
      map     <= job_map;
      step    <= job_step;
      antenna <= job_antenna;
    end
  end

  // Reference stream
  logic signed [8:0] generated_i;
  logic signed [8:0] generated_q;
  logic signed [8:0] reference_i [TAPS];
  logic signed [8:0] reference_q [TAPS];

  weq_hyp_reference u_reference (
    .clk         (clk),
    .index       (reference_index),
    .conjugate   (reference_conjugate),
    .tseq        (tseq),
    .map         (map),
    .step        (step),
    .reference_i (generated_i),
    .reference_q (generated_q)
  );

  // Lane l sees the reference of l slots earlier
  logic signed [8:0] reference_delay_i [1:TAPS-1];
  logic signed [8:0] reference_delay_q [1:TAPS-1];

  always_ff @(posedge clk) begin
    reference_delay_i[1] <= generated_i;
    reference_delay_q[1] <= generated_q;
    for (int l = 2; l < TAPS; l++) begin
      reference_delay_i[l] <= reference_delay_i[l-1];
      reference_delay_q[l] <= reference_delay_q[l-1];
    end
  end

  assign reference_i[0] = generated_i;
  assign reference_q[0] = generated_q;

  for (genvar l = 1; l < TAPS; l++) begin : g_delayed
    assign reference_i[l] = reference_delay_i[l];
    assign reference_q[l] = reference_delay_q[l];
  end

  // Antenna sample
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  assign sample_i = antenna ? sample[35:24] : sample[11:0];
  assign sample_q = antenna ? sample[47:36] : sample[23:12];

  // Lane operands: samples during the correlation, then the taps
  logic signed [12:0] operand_i [TAPS];
  logic signed [12:0] operand_q [TAPS];
  logic signed [24:0] sum_i     [TAPS];
  logic signed [24:0] sum_q     [TAPS];

  function automatic logic signed [12:0] tap_of(input logic signed [24:0] correlation);
    logic signed [14:0] scaled;
    scaled = 15'(correlation >>> 10);
    if (scaled > 15'sd4095) begin
      tap_of = 13'sd4095;
    end else if (scaled < -15'sd4096) begin
      tap_of = -13'sd4096;
    end else begin
      tap_of = scaled[12:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < TAPS; l++) begin
      if (load_samples) begin
        operand_i[l] <= 13'(sample_i);
        operand_q[l] <= 13'(sample_q);
      end else if (load_taps) begin
        operand_i[l] <= tap_of(sum_i[l]);
        operand_q[l] <= tap_of(sum_q[l]);
      end
    end
  end

  for (genvar l = 0; l < TAPS; l++) begin : g_lane
    weq_hyp_lane u_lane (
      .clk         (clk),
      .operand_i   (operand_i[l]),
      .operand_q   (operand_q[l]),
      .reference_i (reference_i[l]),
      .reference_q (reference_q[l]),
      .accumulate  (accumulate),
      .sum_i       (sum_i[l]),
      .sum_q       (sum_q[l])
    );

    assign taps[l*26 +: 13]      = operand_i[l];
    assign taps[l*26 + 13 +: 13] = operand_q[l];
  end

  // Sample delay line to the residual
  logic signed [11:0] delayed_i [SAMPLE_DELAY + 1];
  logic signed [11:0] delayed_q [SAMPLE_DELAY + 1];

  always_ff @(posedge clk) begin
    delayed_i[0] <= sample_i;
    delayed_q[0] <= sample_q;
    for (int d = 1; d <= SAMPLE_DELAY; d++) begin
      delayed_i[d] <= delayed_i[d-1];
      delayed_q[d] <= delayed_q[d-1];
    end
  end

  // Prediction
  logic signed [23:0] prediction_i;
  logic signed [23:0] prediction_q;
  logic signed [24:0] lane_total_i;
  logic signed [24:0] lane_total_q;

  always_comb begin
    lane_total_i = 25'sd0;
    lane_total_q = 25'sd0;
    for (int l = 0; l < TAPS; l++) begin
      lane_total_i = lane_total_i + sum_i[l];
      lane_total_q = lane_total_q + sum_q[l];
    end
  end

  always_ff @(posedge clk) begin
    prediction_i <= 24'(lane_total_i >>> 6);
    prediction_q <= 24'(lane_total_q >>> 6);
  end

  // Residual
  logic signed [13:0] error_i;
  logic signed [13:0] error_q;

  function automatic logic signed [13:0] residual_of(input logic signed [11:0] measured,
                                                     input logic signed [23:0] predicted);
    logic signed [24:0] difference;
    difference = 25'(measured) - 25'(predicted);
    if (difference > 25'sd8191) begin
      residual_of = 14'sd8191;
    end else if (difference < -25'sd8192) begin
      residual_of = -14'sd8192;
    end else begin
      residual_of = difference[13:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    error_i <= residual_of(delayed_i[SAMPLE_DELAY], prediction_i);
    error_q <= residual_of(delayed_q[SAMPLE_DELAY], prediction_q);
  end

  // Squares in two stages: e = high*128 + low, low unsigned
  logic signed [6:0]  error_high_i;
  logic signed [6:0]  error_high_q;
  logic [6:0]         error_low_i;
  logic [6:0]         error_low_q;
  logic [12:0]        square_high_i;
  logic [12:0]        square_high_q;
  logic signed [14:0] square_cross_i;
  logic signed [14:0] square_cross_q;
  logic [13:0]        square_low_i;
  logic [13:0]        square_low_q;
  logic [26:0]        square_i;
  logic [26:0]        square_q;

  assign error_high_i = error_i[13:7];
  assign error_high_q = error_q[13:7];
  assign error_low_i  = error_i[6:0];
  assign error_low_q  = error_q[6:0];

  always_ff @(posedge clk) begin
    square_high_i  <= 13'(14'(error_high_i) * 14'(error_high_i));
    square_high_q  <= 13'(14'(error_high_q) * 14'(error_high_q));
    square_cross_i <= 15'(error_high_i) * 15'(signed'({1'b0, error_low_i}));
    square_cross_q <= 15'(error_high_q) * 15'(signed'({1'b0, error_low_q}));
    square_low_i   <= 14'(error_low_i) * 14'(error_low_i);
    square_low_q   <= 14'(error_low_q) * 14'(error_low_q);
  end

  always_ff @(posedge clk) begin
    square_i <= 27'((28'(square_high_i) <<< 14) + (28'(square_cross_i) <<< 8) + 28'(square_low_i));
    square_q <= 27'((28'(square_high_q) <<< 14) + (28'(square_cross_q) <<< 8) + 28'(square_low_q));
  end

  // Energy
  always_ff @(posedge clk) begin
    if (energy_enable) begin
      energy <= (energy_clear ? 32'd0 : energy) + 32'(square_i) + 32'(square_q);
    end
  end

endmodule
