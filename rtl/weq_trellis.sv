// ============================================================================
// weq_trellis.sv  Trellis equalizer: control, sample reads, survivor writes
// ============================================================================

module weq_trellis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         res_valid,
  input  logic [1:0]   res_slot,
  input  logic [1:0]   res_mod,
  input  logic         res_lowq,
  input  logic [2:0]   res_timeslot,
  input  logic [6:0]   res_carrier,
  input  logic [259:0] res_taps,
  input  logic [25:0]  res_tseq,
  input  logic [31:0]  res_map,
  input  logic [47:0]  tr_rd_data,
  input  logic [1:0]   surv_free,
  output logic         res_ready,
  output logic         tr_rd_en,
  output logic [1:0]   tr_rd_slot,
  output logic [7:0]   tr_rd_addr,
  output logic         tr_release,
  output logic [1:0]   tr_release_slot,
  output logic         sv_we,
  output logic         sv_buf,
  output logic [7:0]   sv_addr,
  output logic [31:0]  sv_wdata,
  output logic         tr_done,
  output logic         tr_done_buf,
  output logic [1:0]   tr_done_mod,
  output logic         tr_done_lowq,
  output logic [2:0]   tr_done_timeslot,
  output logic [6:0]   tr_done_carrier
);

  localparam int STEPS      = 122;
  localparam int LEFT_STEPS = 61;

  // --------------------------------------------------------------------------
  // Burst control
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } state_t;

  state_t state;
  logic   accept;
  logic   setup_start;
  logic   setup_done;
  logic   run_done;

  assign res_ready = (state == IDLE) && (surv_free != 2'b00);
  assign accept    = res_valid && res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      setup_start <= 1'b0;
    end else begin
      setup_start <= accept;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (setup_done) begin
            state <= RUN;
          end
        end
        default: begin
          if (run_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gclk;

  weq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (accept || (state != IDLE)),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // --------------------------------------------------------------------------
  // Burst context
  // --------------------------------------------------------------------------

  logic [259:0] taps;
  logic [25:0]  sequence_bits;
  logic [31:0]  map_word;
  logic [1:0]   modulation;

  // taken at the handshake, read only after it
  always_ff @(posedge gclk) begin
    if (accept) begin
      taps          <= res_taps;
      sequence_bits <= res_tseq;
      map_word      <= res_map;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modulation       <= '0;
      tr_rd_slot       <= '0;
      tr_done_buf      <= 1'b0;
      tr_done_mod      <= '0;
      tr_done_lowq     <= 1'b0;
      tr_done_timeslot <= '0;
      tr_done_carrier  <= '0;
    end else if (accept) begin
      modulation       <= res_mod;
      tr_rd_slot       <= res_slot;
      tr_done_buf      <= !surv_free[0];
      tr_done_mod      <= res_mod;
      tr_done_lowq     <= res_lowq;
      tr_done_timeslot <= res_timeslot;
      tr_done_carrier  <= res_carrier;
    end
  end

  assign tr_release_slot = tr_rd_slot;
  assign sv_buf          = tr_done_buf;

  // --------------------------------------------------------------------------
  // Sample reads: symbols 0 to 60, then 87 to 147, one every three cycles
  // --------------------------------------------------------------------------

  logic [6:0] read_index;
  logic [1:0] read_phase;
  logic       reading;
  logic [3:0] rotation_step;
  logic [7:0] read_symbol;
  logic [3:0] read_angle;

  always_comb begin
    case (modulation)
      2'd0:    rotation_step = 4'd4;
      2'd1:    rotation_step = 4'd3;
      2'd2:    rotation_step = 4'd2;
      default: rotation_step = 4'd14;
    endcase
  end

  assign read_symbol = (read_index < 7'(LEFT_STEPS)) ? 8'(read_index) : 8'(read_index) + 8'd26;

  // angle (-P * (k - 61)) mod 16
  assign read_angle = 4'(rotation_step * 4'(8'd61 - read_symbol));

  logic [3:0] read_pipe;
  logic [3:0] last_pipe;
  logic [3:0] angle_pipe [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_index <= '0;
      read_phase <= '0;
      tr_rd_en   <= 1'b0;
      tr_rd_addr <= '0;
      read_pipe  <= '0;
      last_pipe  <= '0;
      tr_release <= 1'b0;
    end else begin
      tr_rd_en <= 1'b0;
      if (state == SETUP && setup_done) begin
        reading    <= 1'b1;
        read_index <= '0;
        read_phase <= '0;
      end else if (reading) begin
        read_phase <= (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;
        if (read_phase == 2'd0) begin
          tr_rd_en   <= 1'b1;
          tr_rd_addr <= read_symbol;
          read_index <= read_index + 7'd1;
          if (read_index == 7'(STEPS - 1)) begin
            reading <= 1'b0;
          end
        end
      end
      read_pipe  <= {read_pipe[2:0], tr_rd_en};
      last_pipe  <= {last_pipe[2:0], tr_rd_en && !reading};
      tr_release <= last_pipe[3];
    end
  end

  always_ff @(posedge gclk) begin
    if (reading && read_phase == 2'd0) begin
      angle_pipe[0] <= read_angle;
    end
    angle_pipe[1] <= angle_pipe[0];
    angle_pipe[2] <= angle_pipe[1];
    angle_pipe[3] <= angle_pipe[2];
  end

  // --------------------------------------------------------------------------
  // Setup
  // --------------------------------------------------------------------------

  logic signed [13:0] u_i [2][5];
  logic signed [13:0] u_q [2][5];
  logic signed [13:0] v_i [2][4];
  logic signed [13:0] v_q [2][4];
  logic signed [17:0] q_i [4];
  logic signed [17:0] q_q [4];
  logic signed [17:0] qv_i [4];
  logic signed [17:0] qv_q [4];
  logic        [16:0] gain;
  logic signed [17:0] init_i [2][4];
  logic signed [17:0] init_q [2][4];
  logic signed [21:0] init_comb_i [4];
  logic signed [21:0] init_comb_q [4];
  logic signed [21:0] triple_i [3][4];
  logic signed [21:0] triple_q [3][4];
  logic signed [21:0] quintuple_i [3][4];
  logic signed [21:0] quintuple_q [3][4];

  weq_trellis_setup u_setup (
    .clk           (gclk),
    .rst_n         (rst_n),
    .start         (setup_start),
    .modulation    (modulation),
    .taps          (taps),
    .sequence_bits (sequence_bits),
    .map_word      (map_word),
    .done          (setup_done),
    .u_i           (u_i),
    .u_q           (u_q),
    .v_i           (v_i),
    .v_q           (v_q),
    .q_i           (q_i),
    .q_q           (q_q),
    .qv_i          (qv_i),
    .qv_q          (qv_q),
    .gain          (gain),
    .init_i        (init_i),
    .init_q        (init_q),
    .init_comb_i   (init_comb_i),
    .init_comb_q   (init_comb_q),
    .triple_i      (triple_i),
    .triple_q      (triple_q),
    .quintuple_i   (quintuple_i),
    .quintuple_q   (quintuple_q)
  );

  // --------------------------------------------------------------------------
  // Sample derotation and combining
  // --------------------------------------------------------------------------

  logic               symbol_valid;
  logic signed [12:0] derotated_i [2];
  logic signed [12:0] derotated_q [2];
  logic signed [17:0] combined_i;
  logic signed [17:0] combined_q;
  logic signed [13:0] tap0_i [2];
  logic signed [13:0] tap0_q [2];

  assign tap0_i[0] = u_i[0][0];
  assign tap0_q[0] = u_q[0][0];
  assign tap0_i[1] = u_i[1][0];
  assign tap0_q[1] = u_q[1][0];

  weq_trellis_front u_front (
    .clk          (gclk),
    .rst_n        (rst_n),
    .sample_valid (read_pipe[3]),
    .sample       (tr_rd_data),
    .angle        (angle_pipe[3]),
    .tap0_i       (tap0_i),
    .tap0_q       (tap0_q),
    .symbol_valid (symbol_valid),
    .derotated_i  (derotated_i),
    .derotated_q  (derotated_q),
    .combined_i   (combined_i),
    .combined_q   (combined_q)
  );

  // --------------------------------------------------------------------------
  // Step sequence
  // --------------------------------------------------------------------------

  // The loop runs one symbol behind the front, so that each step can form
  // the partial sums of the next symbol. Symbol 0 only opens the partial
  // sums, step i starts with symbol i + 1, and the last step and the record
  // step after it start without a symbol.

  logic       phase_1;
  logic       phase_2;
  logic       phase_3;
  logic       tail;
  logic       first_symbol;
  logic       prestep_2;
  logic       prestep_3;
  logic       term_phase_2;
  logic       term_phase_3;
  logic       half_start;
  logic       start_right;
  logic [6:0] step;
  logic       first_step;
  logic       second_step;
  logic       right_half;
  logic       last_left;
  logic       record_ready;

  assign phase_1      = (symbol_valid && !first_symbol) || tail;
  assign term_phase_2 = phase_2 || prestep_2;
  assign term_phase_3 = phase_3 || prestep_3;
  assign half_start   = prestep_2 || (phase_2 && last_left);
  assign start_right  = !prestep_2;

  // the step flags are registered with the step, because they select the
  // feedback source of every state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_2      <= 1'b0;
      phase_3      <= 1'b0;
      tail         <= 1'b0;
      first_symbol <= 1'b1;
      prestep_2    <= 1'b0;
      prestep_3    <= 1'b0;
      step         <= '0;
      first_step   <= 1'b1;
      second_step  <= 1'b0;
      right_half   <= 1'b0;
      last_left    <= 1'b0;
      record_ready <= 1'b0;
    end else begin
      phase_2      <= phase_1;
      phase_3      <= phase_2;
      tail         <= phase_3 && ((step == 7'(STEPS - 2)) || (step == 7'(STEPS - 1)));
      prestep_2    <= symbol_valid && first_symbol;
      prestep_3    <= prestep_2;
      record_ready <= phase_2 && (step != 7'd0);
      if (state == SETUP) begin
        first_symbol <= 1'b1;
      end else if (symbol_valid) begin
        first_symbol <= 1'b0;
      end
      if (state == SETUP) begin
        step        <= '0;
        first_step  <= 1'b1;
        second_step <= 1'b0;
        right_half  <= 1'b0;
        last_left   <= 1'b0;
      end else if (phase_3) begin
        step        <= step + 7'd1;
        first_step  <= (step == 7'(LEFT_STEPS - 1));
        second_step <= (step == 7'd0) || (step == 7'(LEFT_STEPS));
        right_half  <= (step >= 7'(LEFT_STEPS - 1));
        last_left   <= (step == 7'(LEFT_STEPS - 2));
      end
    end
  end

  // --------------------------------------------------------------------------
  // State-metric loop
  // --------------------------------------------------------------------------

  logic [15:0] record [4];

  weq_trellis_acs u_acs (
    .clk          (gclk),
    .rst_n        (rst_n),
    .phase_1      (phase_1),
    .phase_2      (phase_2),
    .phase_3      (phase_3),
    .term_phase_2 (term_phase_2),
    .term_phase_3 (term_phase_3),
    .first_step   (first_step),
    .second_step  (second_step),
    .right_half   (right_half),
    .half_start   (half_start),
    .start_right  (start_right),
    .modulation   (modulation),
    .derotated_i  (derotated_i),
    .derotated_q  (derotated_q),
    .combined_i   (combined_i),
    .combined_q   (combined_q),
    .u_i          (u_i),
    .u_q          (u_q),
    .v_i          (v_i),
    .v_q          (v_q),
    .q_i          (q_i),
    .q_q          (q_q),
    .qv_i         (qv_i),
    .qv_q         (qv_q),
    .gain         (gain),
    .init_i       (init_i),
    .init_q       (init_q),
    .init_comb_i  (init_comb_i),
    .init_comb_q  (init_comb_q),
    .triple_i     (triple_i),
    .triple_q     (triple_q),
    .quintuple_i  (quintuple_i),
    .quintuple_q  (quintuple_q),
    .record       (record)
  );

  // --------------------------------------------------------------------------
  // Survivor writes: two words per step, in the two cycles after its records
  // --------------------------------------------------------------------------

  logic       second_word;
  logic [7:0] record_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_we          <= 1'b0;
      sv_addr        <= '0;
      sv_wdata       <= '0;
      second_word    <= 1'b0;
      record_address <= '0;
      tr_done        <= 1'b0;
      run_done       <= 1'b0;
    end else begin
      sv_we       <= 1'b0;
      second_word <= 1'b0;
      tr_done     <= run_done;
      run_done    <= 1'b0;
      if (state == SETUP) begin
        record_address <= '0;
      end
      if (record_ready) begin
        sv_we          <= 1'b1;
        sv_addr        <= record_address;
        sv_wdata       <= {record[1], record[0]};
        second_word    <= 1'b1;
        record_address <= record_address + 8'd1;
      end
      if (second_word) begin
        sv_we          <= 1'b1;
        sv_addr        <= record_address;
        sv_wdata       <= {record[3], record[2]};
        record_address <= record_address + 8'd1;
        run_done       <= (record_address == 8'(2 * STEPS - 1));
      end
    end
  end

endmodule
