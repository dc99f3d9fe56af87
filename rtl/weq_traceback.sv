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
  logic        finish;

  logic [63:0] records;
  logic [3:0]  best;
  logic [1:0]  best_state;
  logic [1:0]  path_state;
  logic [15:0] record;
  logic [1:0]  mod;
  logic [4:0]  symbol;
  logic [5:0]  subset_plus;
  logic [5:0]  subset_minus;
  logic [5:0]  inner_plus;
  logic [5:0]  inner_minus;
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

      if (!trace_half && trace_step == LEFT_FIRST_STEP) begin
        trace_half  <= 1'b1;
        trace_step  <= RIGHT_LAST_STEP;
        trace_first <= 1'b1;
      end else if (!trace_last) begin
        trace_step <= trace_step - 7'd1;
      end
    end
  end

  // ==========================================================================
  // Soft word
  // ==========================================================================

  assign symbol       = (mod == 2'd0) ? {4'd0, path_state[0]} : {record[4:2], path_state};
  assign subset_plus  = {1'b0, record[9:5]};
  assign subset_minus = -subset_plus;
  assign inner_plus   = {1'b0, record[14:10]};
  assign inner_minus  = -inner_plus;

  always_comb begin
    soft_word        = 32'd0;
    soft_word[5:0]   = symbol[0] ? subset_minus : subset_plus;
    if (mod != 2'd0) begin
      soft_word[11:6]  = symbol[1] ? subset_minus : subset_plus;
      soft_word[17:12] = symbol[2] ? inner_minus : inner_plus;
    end
    if (mod[1]) begin
      soft_word[23:18] = symbol[3] ? inner_minus : inner_plus;
    end
    if (mod == 2'd3) begin
      soft_word[29:24] = symbol[4] ? inner_minus : inner_plus;
    end
    soft_word[30]    = record[15];
    soft_word[31]    = trace_half;
  end

  // ==========================================================================
  // Reorder writes and completion
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ro_we   <= 1'b0;
      ro_addr <= 8'd0;
      finish  <= 1'b0;
      ro_done <= 1'b0;
    end else begin
      ro_we   <= step_ready & trace_output;
      if (step_ready && trace_output) begin
        ro_addr <= {1'b0, trace_step - POSITION_OFFSET};
      end
      finish  <= step_ready & trace_last;
      ro_done <= finish;
    end
  end

  // Soft word register, no reset: taken by the reorder SRAM only with ro_we
  always_ff @(posedge gclk) begin
    if (step_ready && trace_output) begin
      ro_wdata <= soft_word;
    end
  end

  assign ro_done_buf      = ro_buf;
  assign ro_done_mod      = current_tag[1:0];
  assign ro_done_lowq     = current_tag[2];
  assign ro_done_timeslot = current_tag[5:3];
  assign ro_done_carrier  = current_tag[12:6];

endmodule
