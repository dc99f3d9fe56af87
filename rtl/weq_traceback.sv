// ============================================================================
// weq_traceback.sv  Survivor traceback and soft-word formation
// ============================================================================

module weq_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sv_we,
  input  logic        sv_buf,
  input  logic [7:0]  sv_addr,
  input  logic [31:0] sv_wdata,
  input  logic        tr_done,
  input  logic        tr_done_buf,
  input  logic [1:0]  tr_done_mod,
  input  logic        tr_done_lowq,
  input  logic [2:0]  tr_done_timeslot,
  input  logic [6:0]  tr_done_carrier,
  input  logic [31:0] sv_rdata0,
  input  logic [31:0] sv_rdata1,
  input  logic [1:0]  ro_free,
  output logic [1:0]  surv_free,
  output logic        sv0_en,
  output logic        sv0_we,
  output logic [7:0]  sv0_addr,
  output logic [31:0] sv0_wdata,
  output logic        sv1_en,
  output logic        sv1_we,
  output logic [7:0]  sv1_addr,
  output logic [31:0] sv1_wdata,
  output logic        ro_we,
  output logic        ro_buf,
  output logic [7:0]  ro_addr,
  output logic [31:0] ro_wdata,
  output logic        ro_done,
  output logic        ro_done_buf,
  output logic [1:0]  ro_done_mod,
  output logic        ro_done_lowq,
  output logic [2:0]  ro_done_timeslot,
  output logic [6:0]  ro_done_carrier
);

  // Steps 0 to 2 hold tail symbols only, so the left half is read down to step 3
  localparam logic [6:0] LEFT_FIRST_STEP  = 7'd3;
  localparam logic [6:0] LEFT_LAST_STEP   = 7'd60;
  localparam logic [6:0] RIGHT_FIRST_STEP = 7'd61;
  localparam logic [6:0] RIGHT_LAST_DATA  = 7'd118;
  localparam logic [6:0] RIGHT_LAST_STEP  = 7'd121;
  localparam logic [6:0] POSITION_OFFSET  = 7'd3;

  logic        gclk;
  logic        clock_enable;

  logic [1:0]  full;
  logic        older;
  logic        busy;
  logic        burst_buf;
  logic [12:0] burst_tag [2];
  logic [12:0] current_tag;
  logic        start;
  logic        start_buf;
  logic        release_buf;

  logic        read_active;
  logic        read_half;
  logic [6:0]  read_step;
  logic        read_word;
  logic [7:0]  read_addr;
  logic        read0;
  logic        read1;
  logic        write0;
  logic        write1;

  logic [2:0]  fetch_valid;
  logic [2:0]  fetch_word;
  logic [31:0] read_data;
  logic [31:0] word0;
  logic        step_ready;

  logic        trace_half;
  logic [6:0]  trace_step;
  logic        trace_first;
  logic [1:0]  trace_state;
  logic        trace_last;
  logic        trace_output;
  logic        trace_switch;
  logic [1:0]  finish;

  logic [63:0] records;
  logic [3:0]  best;
  logic [1:0]  best_state;
  logic [1:0]  path_state;
  logic [15:0] record;
  logic [1:0]  mod;
  logic        gmsk;
  logic [4:0]  symbol;

  logic [1:0]  contest_valid;
  logic [1:0]  contest_runner;
  logic [7:0]  contest_code;
  logic [2:0]  runner_point;
  logic [4:0]  alternative;

  logic        stage_valid;
  logic [6:0]  stage_position;
  logic [4:0]  stage_symbol;
  logic [4:0]  stage_alternative;
  logic        stage_contest;
  logic [3:0]  stage_compare;
  logic [3:0]  stage_inner;
  logic        stage_best;
  logic        stage_half;

  logic [4:0]  differ;
  logic [5:0]  compare_magnitude;
  logic [5:0]  inner_magnitude;
  logic [5:0]  smaller_magnitude;
  logic [5:0]  magnitude [5];
  logic [5:0]  value [5];
  logic [31:0] soft_word;

  // Unit clock gate
  assign clock_enable = sv_we | tr_done | sv0_en | sv1_en | busy | start;

  weq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // ==========================================================================
  // Survivor buffer bookkeeping
  // ==========================================================================

  // The trellis is idle again in its tr_done cycle, so the buffer it has just
  // filled is withdrawn from surv_free in that cycle
  assign surv_free[0] = ~full[0] & ~(tr_done & ~tr_done_buf);
  assign surv_free[1] = ~full[1] & ~(tr_done & tr_done_buf);

  // Oldest full buffer first
  assign start       = ~busy & (|full) & (|ro_free);
  assign start_buf   = (&full) ? older : full[1];
  assign release_buf = ro_done;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      full  <= 2'b00;
      older <= 1'b0;
    end else begin
      if (tr_done) begin
        full[tr_done_buf] <= 1'b1;
      end

      if (release_buf) begin
        full[burst_buf] <= 1'b0;
      end

      if (tr_done && !(full[~tr_done_buf] && !release_buf)) begin
        older <= tr_done_buf;
      end else if (release_buf) begin
        older <= ~burst_buf;
      end
    end
  end

  // Burst tags, no reset: read only after tr_done has written them
  always_ff @(posedge gclk) begin
    if (tr_done) begin
      burst_tag[tr_done_buf] <= {tr_done_carrier, tr_done_timeslot, tr_done_lowq, tr_done_mod};
    end
  end

  assign current_tag = burst_tag[burst_buf];
  assign mod         = current_tag[1:0];
  assign gmsk        = (mod == 2'd0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      burst_buf <= 1'b0;
      ro_buf    <= 1'b0;
    end else if (start) begin
      busy      <= 1'b1;
      burst_buf <= start_buf;
      ro_buf    <= ~ro_free[0];
    end else if (release_buf) begin
      busy      <= 1'b0;
    end
  end

  // ==========================================================================
  // Survivor reads, last step first
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_half   <= 1'b0;
      read_step   <= 7'd0;
      read_word   <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
      read_half   <= 1'b0;
      read_step   <= LEFT_LAST_STEP;
      read_word   <= 1'b0;
    end else if (read_active) begin
      read_word <= ~read_word;

      if (read_word) begin
        if (read_half && read_step == RIGHT_FIRST_STEP) begin
          read_active <= 1'b0;
        end else if (!read_half && read_step == LEFT_FIRST_STEP) begin
          read_half <= 1'b1;
          read_step <= RIGHT_LAST_STEP;
        end else begin
          read_step <= read_step - 7'd1;
        end
      end
    end
  end

  assign read_addr = {read_step, read_word};

  // ==========================================================================
  // Survivor SRAM pins
  // ==========================================================================

  assign read0  = read_active & ~burst_buf;
  assign read1  = read_active & burst_buf;
  assign write0 = sv_we & ~sv_buf;
  assign write1 = sv_we & sv_buf;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sv0_en   <= 1'b0;
      sv0_we   <= 1'b0;
      sv0_addr <= 8'd0;
      sv1_en   <= 1'b0;
      sv1_we   <= 1'b0;
      sv1_addr <= 8'd0;
    end else begin
      sv0_en <= read0 | write0;
      sv0_we <= write0;
      if (write0) begin
        sv0_addr <= sv_addr;
      end else if (read0) begin
        sv0_addr <= read_addr;
      end

      sv1_en <= read1 | write1;
      sv1_we <= write1;
      if (write1) begin
        sv1_addr <= sv_addr;
      end else if (read1) begin
        sv1_addr <= read_addr;
      end
    end
  end

  // Write data, no reset: the SRAM takes it only with sv*_we
  always_ff @(posedge gclk) begin
    if (write0) begin
      sv0_wdata <= sv_wdata;
    end

    if (write1) begin
      sv1_wdata <= sv_wdata;
    end
  end

  // ==========================================================================
  // Read data alignment
  // ==========================================================================

  // Request at the pins one cycle after issue, data two cycles later
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 3'b000;
      fetch_word  <= 3'b000;
    end else begin
      fetch_valid <= {fetch_valid[1:0], read_active};
      fetch_word  <= {fetch_word[1:0], read_word};
    end
  end

  assign read_data  = burst_buf ? sv_rdata1 : sv_rdata0;
  assign step_ready = fetch_valid[2] & fetch_word[2];

  // First word of a step, no reset: used only with the second
  always_ff @(posedge gclk) begin
    if (fetch_valid[2] && !fetch_word[2]) begin
      word0 <= read_data;
    end
  end

  // ==========================================================================
  // Path selection
  // ==========================================================================

  assign records = {read_data, word0};
  assign best    = {records[63], records[47], records[31], records[15]};

  always_comb begin
    if (best[0]) begin
      best_state = 2'd0;
    end else if (best[1]) begin
      best_state = 2'd1;
    end else if (best[2]) begin
      best_state = 2'd2;
    end else if (best[3]) begin
      best_state = 2'd3;
    end else begin
      best_state = 2'd0;
    end
  end

  assign path_state   = trace_first ? best_state : trace_state;
  assign record       = records[{path_state, 4'd0} +: 16];
  assign trace_last   = trace_half && trace_step == RIGHT_FIRST_STEP;
  assign trace_switch = !trace_half && trace_step == LEFT_FIRST_STEP;
  assign trace_output = !trace_half || trace_step <= RIGHT_LAST_DATA;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      trace_half  <= 1'b0;
      trace_step  <= 7'd0;
      trace_first <= 1'b0;
      trace_state <= 2'd0;
    end else if (start) begin
      trace_half  <= 1'b0;
      trace_step  <= LEFT_LAST_STEP;
      trace_first <= 1'b1;
    end else if (step_ready) begin
      trace_state <= record[1:0];
      trace_first <= 1'b0;

      if (trace_switch) begin
        trace_half  <= 1'b1;
        trace_step  <= RIGHT_LAST_STEP;
        trace_first <= 1'b1;
      end else if (!trace_last) begin
        trace_step <= trace_step - 7'd1;
      end
    end
  end

  // ==========================================================================
  // Contest records
  // ==========================================================================

  // The compare of step i + 1 decides the subset of step i's symbol, for GMSK
  // that of step i + 2, so the path records of the two steps traced last are
  // kept. Bit 0 of contest_valid marks step i + 1, bit 1 step i + 2.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      contest_valid <= 2'b00;
    end else if (start) begin
      contest_valid <= 2'b00;
    end else if (step_ready) begin
      contest_valid <= trace_switch ? 2'b00 : {contest_valid[0], 1'b1};
    end
  end

  // Contest fields, no reset: read only under contest_valid
  always_ff @(posedge gclk) begin
    if (step_ready) begin
      contest_runner <= record[3:2];
      contest_code   <= {contest_code[3:0], record[10:7]};
    end
  end

  assign runner_point = records[{contest_runner, 4'd4} +: 3];
  assign symbol       = gmsk ? {4'd0, path_state[0]} : {record[6:4], path_state};
  assign alternative  = gmsk ? {4'd0, ~path_state[0]} : {runner_point, contest_runner};

  // ==========================================================================
  // Soft word
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= step_ready & trace_output;
    end
  end

  // Symbol stage, no reset: read only under stage_valid
  always_ff @(posedge gclk) begin
    if (step_ready) begin
      stage_position    <= trace_step - POSITION_OFFSET;
      stage_symbol      <= symbol;
      stage_alternative <= alternative;
      stage_contest     <= gmsk ? contest_valid[1] : contest_valid[0];
      stage_compare     <= gmsk ? contest_code[7:4] : contest_code[3:0];
      stage_inner       <= record[14:11];
      stage_best        <= record[15];
      stage_half        <= trace_half;
    end
  end

  assign differ            = stage_symbol ^ stage_alternative;
  assign compare_magnitude = {1'b0, stage_compare, 1'b0};
  assign inner_magnitude   = {1'b0, stage_inner, 1'b0};
  assign smaller_magnitude = (stage_compare < stage_inner) ? compare_magnitude : inner_magnitude;

  // Subset bits 0 and 1, then the bits inside the subset
  always_comb begin
    for (int b = 0; b < 5; b++) begin
      if (b < 2) begin
        if (!stage_contest) begin
          magnitude[b] = 6'd0;
        end else if (differ[b]) begin
          magnitude[b] = compare_magnitude;
        end else begin
          magnitude[b] = 6'd30;
        end
      end else if (stage_contest && differ[b]) begin
        magnitude[b] = smaller_magnitude;
      end else begin
        magnitude[b] = inner_magnitude;
      end
      value[b] = stage_symbol[b] ? -magnitude[b] : magnitude[b];
    end
  end

  always_comb begin
    soft_word        = 32'd0;
    soft_word[5:0]   = value[0];
    if (mod != 2'd0) begin
      soft_word[11:6]  = value[1];
      soft_word[17:12] = value[2];
    end
    if (mod[1]) begin
      soft_word[23:18] = value[3];
    end
    if (mod == 2'd3) begin
      soft_word[29:24] = value[4];
    end
    soft_word[30]    = stage_best;
    soft_word[31]    = stage_half;
  end

  // ==========================================================================
  // Reorder writes and completion
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ro_we   <= 1'b0;
      ro_addr <= 8'd0;
      finish  <= 2'b00;
      ro_done <= 1'b0;
    end else begin
      ro_we   <= stage_valid;
      if (stage_valid) begin
        ro_addr <= {1'b0, stage_position};
      end
      finish  <= {finish[0], step_ready & trace_last};
      ro_done <= finish[1];
    end
  end

  // Soft word register, no reset: taken by the reorder SRAM only with ro_we
  always_ff @(posedge gclk) begin
    if (stage_valid) begin
      ro_wdata <= soft_word;
    end
  end

  assign ro_done_buf      = ro_buf;
  assign ro_done_mod      = current_tag[1:0];
  assign ro_done_lowq     = current_tag[2];
  assign ro_done_timeslot = current_tag[5:3];
  assign ro_done_carrier  = current_tag[12:6];

endmodule
