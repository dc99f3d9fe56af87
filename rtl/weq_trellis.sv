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

  logic               setup_conjugate;
  logic signed [12:0] setup_coefficient_i;
  logic signed [12:0] setup_coefficient_q;
  logic signed [14:0] setup_operand_i;
  logic signed [14:0] setup_operand_q;
  logic signed [30:0] setup_addend_i;
  logic signed [30:0] setup_addend_q;
  logic signed [12:0] setup_rotate_i;
  logic signed [12:0] setup_rotate_q;
  logic [3:0]         setup_angle;
  logic signed [30:0] product_i;
  logic signed [30:0] product_q;
  logic signed [13:0] rotated_i;
  logic signed [13:0] rotated_q;

  logic signed [12:0] tap0_i [2];
  logic signed [12:0] tap0_q [2];
  logic signed [12:0] tap1_i [2];
  logic signed [12:0] tap1_q [2];
  logic signed [16:0] multiple [4][4][2][3];
  logic signed [14:0] right_start [4][8];
  logic [18:0]        first_gain [6];
  logic [7:0]         gain;
  logic [9:0]         gain_3;
  logic [13:0]        energy_gain [5];
  logic [4:0]         gain_shift;
  logic [2:0]         residual_shift;
  logic [3:0]         energy_shift;

  weq_trellis_setup u_setup (
    .clk            (gclk),
    .rst_n          (rst_n),
    .start          (setup_start),
    .modulation     (modulation),
    .taps           (taps),
    .sequence_bits  (sequence_bits),
    .map_word       (map_word),
    .done           (setup_done),
    .conjugate      (setup_conjugate),
    .coefficient_i  (setup_coefficient_i),
    .coefficient_q  (setup_coefficient_q),
    .operand_i      (setup_operand_i),
    .operand_q      (setup_operand_q),
    .addend_i       (setup_addend_i),
    .addend_q       (setup_addend_q),
    .rotate_i       (setup_rotate_i),
    .rotate_q       (setup_rotate_q),
    .angle          (setup_angle),
    .product_i      (product_i),
    .product_q      (product_q),
    .rotated_i      (rotated_i),
    .rotated_q      (rotated_q),
    .tap0_i         (tap0_i),
    .tap0_q         (tap0_q),
    .tap1_i         (tap1_i),
    .tap1_q         (tap1_q),
    .multiple       (multiple),
    .right_start    (right_start),
    .first_gain     (first_gain),
    .gain           (gain),
    .gain_3         (gain_3),
    .energy_gain    (energy_gain),
    .gain_shift     (gain_shift),
    .residual_shift (residual_shift),
    .energy_shift   (energy_shift)
  );

  // --------------------------------------------------------------------------
  // Sample derotation and combining
  // --------------------------------------------------------------------------

  logic               symbol_next;
  logic signed [12:0] derotated_i [2];
  logic signed [12:0] derotated_q [2];
  logic signed [15:0] combined_i;
  logic signed [15:0] combined_q;
  logic signed [15:0] cross_i;
  logic signed [15:0] cross_q;

  weq_trellis_front u_front (
    .clk                 (gclk),
    .rst_n               (rst_n),
    .setup_conjugate     (setup_conjugate),
    .setup_coefficient_i (setup_coefficient_i),
    .setup_coefficient_q (setup_coefficient_q),
    .setup_operand_i     (setup_operand_i),
    .setup_operand_q     (setup_operand_q),
    .setup_addend_i      (setup_addend_i),
    .setup_addend_q      (setup_addend_q),
    .setup_rotate_i      (setup_rotate_i),
    .setup_rotate_q      (setup_rotate_q),
    .setup_angle         (setup_angle),
    .product_i           (product_i),
    .product_q           (product_q),
    .rotated_i           (rotated_i),
    .rotated_q           (rotated_q),
    .sample_valid        (read_pipe[3]),
    .sample              (tr_rd_data),
    .angle               (angle_pipe[3]),
    .tap0_i              (tap0_i),
    .tap0_q              (tap0_q),
    .tap1_i              (tap1_i),
    .tap1_q              (tap1_q),
    .gain_shift          (gain_shift),
    .symbol_next         (symbol_next),
    .derotated_i         (derotated_i),
    .derotated_q         (derotated_q),
    .combined_i          (combined_i),
    .combined_q          (combined_q),
    .cross_i             (cross_i),
    .cross_q             (cross_q)
  );

  // --------------------------------------------------------------------------
  // Rounds
  // --------------------------------------------------------------------------

  // Round r runs from the cycle after symbol r is handed on. Round 0 forms
  // the first step's terms against symbol 0, and round i + 1 runs step i
  // and forms the terms of step i + 1 against its symbol. Round 61, the last
  // step of the left half, forms the right half's first terms against
  // symbol 87. Rounds 122 and 123 have no symbol: the first runs the last
  // step, the second finishes its records.

  logic       cycle_next;
  logic       cycle_1;
  logic       cycle_2;
  logic       cycle_3;
  logic [6:0] round;
  logic       first_round;
  logic       right_first;
  logic       right_second;
  logic       last_left;
  logic       half_end;
  logic       restart;

  assign cycle_next = symbol_next || (cycle_3 && (round == 7'(STEPS - 1) || round == 7'(STEPS)));

  // the round flags are registered with the round, because they steer every state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_1      <= 1'b0;
      cycle_2      <= 1'b0;
      cycle_3      <= 1'b0;
      round        <= '0;
      first_round  <= 1'b0;
      right_first  <= 1'b0;
      right_second <= 1'b0;
      last_left    <= 1'b0;
      half_end     <= 1'b0;
      restart      <= 1'b0;
    end else begin
      cycle_1 <= cycle_next;
      cycle_2 <= cycle_1;
      cycle_3 <= cycle_2;
      if (state == SETUP) begin
        round        <= '0;
        first_round  <= 1'b0;
        right_first  <= 1'b0;
        right_second <= 1'b0;
        last_left    <= 1'b0;
        half_end     <= 1'b1;
        restart      <= 1'b1;
      end else if (cycle_3) begin
        round        <= round + 7'd1;
        first_round  <= (round == 7'd0) || (round == 7'(LEFT_STEPS));
        right_first  <= (round == 7'(LEFT_STEPS));
        right_second <= (round == 7'(LEFT_STEPS + 1));
        last_left    <= (round == 7'(LEFT_STEPS - 1));
        half_end     <= (round == 7'(LEFT_STEPS - 1));
        restart      <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Burst constants of the loop
  // --------------------------------------------------------------------------

  // S = Q1I + Q1Q and D = Q1I - Q1Q times 1, 3 and 5 (v for 8PSK), for the
  // sums of the parts of x; scaled by 181 for 8PSK, whose diagonals take
  // mulc of those sums. They are constant for a burst.
  logic signed [17:0] part_sum [3];
  logic signed [17:0] part_difference [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      part_sum[k]        = 18'(multiple[0][2][0][k]) + 18'(multiple[0][2][1][k]);
      part_difference[k] = 18'(multiple[0][2][0][k]) - 18'(multiple[0][2][1][k]);
    end
  end

  // One multiplier by 181 takes the four 8PSK entries in turn, so each is
  // formed again every four cycles and settles within six cycles of the
  // setup's last write, before the first round reads it.
  logic [1:0]         scale_index;
  logic signed [17:0] scale_source;
  logic signed [24:0] scale_wide;
  logic signed [24:0] scale_result;
  logic signed [24:0] scaled [4];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scale_index <= '0;
    end else begin
      scale_index <= scale_index + 2'd1;
    end
  end

  always_comb begin
    case (scale_index)
      2'd0:    scale_source = part_sum[0];
      2'd1:    scale_source = part_difference[0];
      2'd2:    scale_source = part_sum[2];
      default: scale_source = part_difference[2];
    endcase
  end

  assign scale_wide   = 25'(scale_source);
  assign scale_result = (scale_wide <<< 7) + (scale_wide <<< 5) + (scale_wide <<< 4) + (scale_wide <<< 2) + scale_wide;

  always_ff @(posedge gclk) begin
    scaled[scale_index] <= scale_result;
  end

  logic signed [24:0] sum_table [2][3];

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 3; k++) begin
      if (modulation == 2'd1) begin
        sum_table[0][k] <= scaled[k & 2];
        sum_table[1][k] <= scaled[(k & 2) + 1];
      end else begin
        sum_table[0][k] <= 25'(part_sum[k]);
        sum_table[1][k] <= 25'(part_difference[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // State-metric loop
  // --------------------------------------------------------------------------

  logic [3:0]         winner [4];
  logic [5:0]         point [4][4];
  logic signed [12:0] residual [4][4];
  logic signed [18:0] cross_multiple [4][2][3];
  logic signed [17:0] difference [4][2];
  logic signed [26:0] difference_sum [4][2];
  logic [20:0]        energy [4];
  logic [17:0]        residual_energy [4];
  logic signed [21:0] term [4][4];
  logic [2:0]         index [4][4];
  logic [3:0]         margin [4][4];
  logic [15:0]        record [4];

  weq_trellis_lanes u_lanes (
    .clk            (gclk),
    .cycle_next     (cycle_next),
    .cycle_1        (cycle_1),
    .cycle_2        (cycle_2),
    .clear          (setup_start),
    .restart        (restart),
    .right_first    (right_first),
    .right_second   (right_second),
    .last_left      (last_left),
    .modulation     (modulation),
    .winner         (winner),
    .point          (point),
    .multiple       (multiple),
    .right_start    (right_start),
    .derotated_i    (derotated_i),
    .derotated_q    (derotated_q),
    .combined_i     (combined_i),
    .combined_q     (combined_q),
    .cross_i        (cross_i),
    .cross_q        (cross_q),
    .residual_shift (residual_shift),
    .residual       (residual),
    .cross_multiple (cross_multiple),
    .difference     (difference),
    .difference_sum (difference_sum)
  );

  logic signed [16:0] combined_multiple [2][3];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 3; k++) begin
        combined_multiple[p][k] = multiple[0][2][p][k];
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_state
    logic signed [12:0] state_residual [4];
    logic [5:0]         state_into [4];
    logic signed [15:0] state_combined [2];
    logic               state_above [2][4];
    logic signed [19:0] state_part [2];
    logic signed [21:0] state_term [4];
    logic [5:0]         state_point [4];
    logic [2:0]         state_index [4];
    logic [3:0]         state_margin [4];

    for (genvar k = 0; k < 4; k++) begin : g_element
      assign state_residual[k] = residual[s][k];
      assign state_into[k]     = point[k][s];
      assign term[s][k]        = state_term[k];
      assign point[s][k]       = state_point[k];
      assign index[s][k]       = state_index[k];
      assign margin[s][k]      = state_margin[k];
    end

    weq_trellis_energy u_energy (
      .clk        (gclk),
      .cycle_next (cycle_next),
      .residual   (state_residual),
      .shift      (energy_shift),
      .energy     (energy[s])
    );

    weq_trellis_residual #(
      .STATE (s)
    ) u_residual (
      .clk               (gclk),
      .cycle_next        (cycle_next),
      .cycle_1           (cycle_1),
      .cycle_2           (cycle_2),
      .clear             (setup_start),
      .restart           (restart),
      .burst_modulation  (modulation),
      .winner            (winner[s]),
      .point             (state_into),
      .difference        (difference),
      .difference_sum    (difference_sum),
      .energy            (energy),
      .cross_multiple    (cross_multiple),
      .combined_multiple (combined_multiple),
      .sum_table         (sum_table),
      .burst_gain        (gain),
      .burst_gain_3      (gain_3),
      .first_gain        (first_gain),
      .combined          (state_combined),
      .above             (state_above),
      .part              (state_part),
      .residual_energy   (residual_energy[s])
    );

    weq_trellis_slice u_slice (
      .clk              (gclk),
      .enable           (cycle_2),
      .clear            (setup_start),
      .last_left        (half_end),
      .burst_modulation (modulation),
      .combined         (state_combined),
      .above            (state_above),
      .part             (state_part),
      .burst_gain       (gain),
      .burst_gain_3     (gain_3),
      .energy_gain      (energy_gain),
      .term             (state_term),
      .point            (state_point),
      .index            (state_index),
      .margin           (state_margin)
    );
  end

  weq_trellis_acs u_acs (
    .clk          (gclk),
    .cycle_next   (cycle_next),
    .cycle_1      (cycle_1),
    .cycle_2      (cycle_2),
    .first_round  (first_round),
    .modulation   (modulation),
    .energy       (residual_energy),
    .term         (term),
    .index        (index),
    .margin       (margin),
    .winner       (winner),
    .record       (record)
  );

  // --------------------------------------------------------------------------
  // Survivor writes: two words per step, in the two cycles after its records
  // --------------------------------------------------------------------------

  logic       record_ready;
  logic       second_word;
  logic [7:0] record_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_ready   <= 1'b0;
      sv_we          <= 1'b0;
      sv_addr        <= '0;
      sv_wdata       <= '0;
      second_word    <= 1'b0;
      record_address <= '0;
      tr_done        <= 1'b0;
      run_done       <= 1'b0;
    end else begin
      record_ready <= cycle_2 && (round > 7'd1);
      sv_we        <= 1'b0;
      second_word  <= 1'b0;
      tr_done      <= run_done;
      run_done     <= 1'b0;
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
