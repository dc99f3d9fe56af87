// ============================================================================
// weq_detect.sv  Blind modulation detector: rounds, compare, result
// ============================================================================

module weq_detect #(
  parameter int ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         det_start,
  input  logic [1:0]   det_slot,
  input  logic [2:0]   det_timeslot,
  input  logic [2:0]   det_tsc,
  input  logic [6:0]   det_carrier,
  input  logic [831:0] tseq_table,
  input  logic [127:0] maps,
  input  logic [31:0]  lowq_thresh,
  input  logic [31:0]  margin_thresh,
  input  logic [47:0]  det_rd_data,
  input  logic         res_ready,
  output logic         det_busy,
  output logic         det_rd_en,
  output logic [1:0]   det_rd_slot,
  output logic [7:0]   det_rd_addr,
  output logic         res_valid,
  output logic [1:0]   res_slot,
  output logic [1:0]   res_mod,
  output logic         res_lowq,
  output logic [2:0]   res_timeslot,
  output logic [6:0]   res_carrier,
  output logic [259:0] res_taps,
  output logic [25:0]  res_tseq,
  output logic [31:0]  res_map,
  output logic         det_done
);

  localparam int JOBS          = 8;
  localparam int WINDOW_FIRST  = 61;
  localparam int WINDOW_LENGTH = 26;
  localparam int ENGINE_BITS   = ENGINES > 1 ? $clog2(ENGINES) : 1;

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    ROUND,
    STEP,
    DRAIN,
    MARGIN,
    FLAG,
    RESULT
  } state_t;

  state_t state;

  // Burst context, copied at detection start. Taken only in IDLE and read
  // only after that, so these registers take no reset.
  logic [1:0]   context_slot;
  logic [2:0]   context_timeslot;
  logic [6:0]   context_carrier;
  logic [103:0] context_tseq;
  logic [127:0] context_maps;
  logic [31:0]  context_lowq;
  logic [31:0]  context_margin;

  always_ff @(posedge clk) begin
    if (state == IDLE && det_start) begin
      context_slot     <= det_slot;
      context_timeslot <= det_timeslot;
      context_carrier  <= det_carrier;
      context_tseq     <= tseq_table[det_tsc*104 +: 104];
      context_maps     <= maps;
      context_lowq     <= lowq_thresh;
      context_margin   <= margin_thresh;
    end
  end

  // Jobs of the round: job j is hypothesis j>>1 on antenna j&1
  logic [3:0] round_base;
  logic       more_rounds;

  assign more_rounds = round_base + 4'(ENGINES) < 4'(JOBS);

  // Angle index P per symbol of each hypothesis
  function automatic logic [3:0] step_of(input logic [1:0] hypothesis);
    case (hypothesis)
      2'd0:    step_of = 4'd4;
      2'd1:    step_of = 4'd3;
      2'd2:    step_of = 4'd2;
      default: step_of = 4'd14;
    endcase
  endfunction

  // Engines, each behind its own clock gate
  logic [ENGINES-1:0] job_start;
  logic [ENGINES-1:0] job_valid;
  logic [ENGINES-1:0] engine_enable;
  logic [ENGINES-1:0] engine_clock;
  logic [ENGINES-1:0] job_done;
  logic [129:0]       engine_taps   [ENGINES];
  logic [31:0]        engine_energy [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [3:0] job;

    assign job          = round_base + 4'(e);
    assign job_valid[e] = job < 4'(JOBS);

    weq_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (engine_enable[e]),
      .test_mode (test_mode),
      .gclk      (engine_clock[e])
    );

    weq_hyp_engine u_engine (
      .clk         (engine_clock[e]),
      .rst_n       (rst_n),
      .job_start   (job_start[e]),
      .job_tseq    (context_tseq[job[2:1]*26 +: 26]),
      .job_map     (context_maps[job[2:1]*32 +: 32]),
      .job_step    (step_of(job[2:1])),
      .job_antenna (job[0]),
      .sample      (det_rd_data),
      .job_done    (job_done[e]),
      .taps        (engine_taps[e]),
      .energy      (engine_energy[e])
    );
  end

  // The clock of an engine runs from job_start until the detector has seen
  // its job_done, which is one edge after the engine went idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start     <= '0;
      engine_enable <= '0;
    end else begin
      job_start     <= (state == LAUNCH) ? job_valid : '0;
      engine_enable <= ((state == LAUNCH) ? job_valid : '0) | (engine_enable & ~job_done);
    end
  end

  // Training window read, issued with job_start
  logic [4:0] read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_rd_en   <= 1'b0;
      det_rd_addr <= 8'd0;
      read_count  <= 5'd0;
    end else if (state == LAUNCH) begin
      det_rd_en   <= 1'b1;
      det_rd_addr <= 8'(WINDOW_FIRST);
      read_count  <= 5'd0;
    end else if (det_rd_en) begin
      det_rd_addr <= det_rd_addr + 8'd1;
      read_count  <= read_count + 5'd1;
      if (read_count == 5'(WINDOW_LENGTH - 1)) begin
        det_rd_en <= 1'b0;
      end
    end
  end

  assign det_rd_slot = context_slot;

  // Round sequence
  logic [ENGINE_BITS-1:0] step_engine;
  logic                   last_step;

  assign last_step = step_engine == ENGINE_BITS'(ENGINES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      round_base  <= 4'd0;
      step_engine <= '0;
      det_done    <= 1'b0;
    end else begin
      det_done <= state == FLAG;
      case (state)
        IDLE: begin
          if (det_start) begin
            round_base <= 4'd0;
            state      <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= ROUND;
        end
        ROUND: begin
          step_engine <= '0;
          if (job_done[0]) begin
            state <= STEP;
          end
        end
        STEP: begin
          step_engine <= step_engine + 1'b1;
          if (last_step) begin
            if (more_rounds) begin
              round_base <= round_base + 4'(ENGINES);
              state      <= LAUNCH;
            end else begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          state <= MARGIN;
        end
        MARGIN: begin
          state <= FLAG;
        end
        FLAG: begin
          state <= RESULT;
        end
        default: begin
          if (res_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign det_busy  = state != IDLE;
  assign res_valid = state == RESULT;

  // Result steps, one engine a cycle. The engines hold their taps and energy
  // until their next job loads samples, seven cycles after job_start.
  logic [3:0]   step_job;
  logic         step_valid;
  logic [31:0]  step_energy;
  logic [129:0] step_taps;

  assign step_job    = round_base + 4'(step_engine);
  assign step_valid  = state == STEP && step_job < 4'(JOBS);
  assign step_energy = engine_energy[step_engine];
  assign step_taps   = engine_taps[step_engine];

  // Antenna 0 of the hypothesis in progress, and the hypothesis sum
  logic [31:0]            pending_energy;
  logic [129:0]           pending_taps;
  logic                   total_valid;
  logic [32:0]            total_energy;
  logic [1:0]             total_hypothesis;
  logic [ENGINE_BITS-1:0] total_engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= step_valid && step_job[0];
    end
  end

  // Energies and taps take no reset: each is written before it is read
  always_ff @(posedge clk) begin
    if (step_valid && !step_job[0]) begin
      pending_energy <= step_energy;
      pending_taps   <= step_taps;
    end
    if (step_valid && step_job[0]) begin
      total_energy     <= 33'(pending_energy) + 33'(step_energy);
      total_hypothesis <= step_job[2:1];
      total_engine     <= step_engine;
    end
  end

  // Compare: lowest sum wins, ties to the lower code
  logic [32:0]  best_energy;
  logic [32:0]  second_energy;
  logic [1:0]   best_hypothesis;
  logic [259:0] best_taps;
  logic         new_best;

  assign new_best = total_hypothesis == 2'd0 || total_energy < best_energy;

  always_ff @(posedge clk) begin
    if (total_valid) begin
      if (new_best) begin
        best_energy     <= total_energy;
        best_hypothesis <= total_hypothesis;
        best_taps       <= {engine_taps[total_engine], pending_taps};
        second_energy   <= (total_hypothesis == 2'd0) ? '1 : best_energy;
      end else if (total_energy < second_energy) begin
        second_energy <= total_energy;
      end
    end
  end

  // Low-quality flag
  logic [32:0] margin_energy;
  logic        lowq;

  always_ff @(posedge clk) begin
    if (state == MARGIN) begin
      margin_energy <= second_energy - best_energy;
    end
    if (state == FLAG) begin
      lowq <= best_energy > 33'(context_lowq) || margin_energy < 33'(context_margin);
    end
  end

  // Result to the trellis, held until taken
  assign res_slot     = context_slot;
  assign res_mod      = best_hypothesis;
  assign res_lowq     = lowq;
  assign res_timeslot = context_timeslot;
  assign res_carrier  = context_carrier;
  assign res_taps     = best_taps;
  assign res_tseq     = context_tseq[best_hypothesis*26 +: 26];
  assign res_map      = context_maps[best_hypothesis*32 +: 32];

endmodule
