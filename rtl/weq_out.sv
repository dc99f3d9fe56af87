// ============================================================================
// weq_out.sv  Reorder buffers and soft output stream
// ============================================================================

module weq_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ro_we,
  input  logic        ro_buf,
  input  logic [7:0]  ro_addr,
  input  logic [31:0] ro_wdata,
  input  logic        ro_done,
  input  logic        ro_done_buf,
  input  logic [1:0]  ro_done_mod,
  input  logic        ro_done_lowq,
  input  logic [2:0]  ro_done_timeslot,
  input  logic [6:0]  ro_done_carrier,
  input  logic [31:0] ro_rdata0,
  input  logic [31:0] ro_rdata1,
  input  logic        soft_ready,
  output logic [1:0]  ro_free,
  output logic        ro0_en,
  output logic        ro0_we,
  output logic [7:0]  ro0_addr,
  output logic [31:0] ro0_wdata,
  output logic        ro1_en,
  output logic        ro1_we,
  output logic [7:0]  ro1_addr,
  output logic [31:0] ro1_wdata,
  output logic        soft_valid,
  output logic [31:0] soft_data,
  output logic [1:0]  soft_mod,
  output logic        soft_sob,
  output logic        soft_eob,
  output logic [2:0]  soft_timeslot,
  output logic [6:0]  soft_carrier,
  output logic        soft_lowq,
  output logic        burst_sent
);

  localparam logic [6:0] LAST_POSITION = 7'd115;
  localparam int         SKID_DEPTH    = 4;

  logic        gclk;
  logic        clock_enable;

  logic [1:0]  full;
  logic [1:0]  taken;
  logic [1:0]  waiting;
  logic [12:0] burst_tag [2];
  logic        start;
  logic        start_buf;

  logic        issue_active;
  logic        issue_buf;
  logic [6:0]  issue_position;
  logic        issue;
  logic [2:0]  outstanding;
  logic        read0;
  logic        read1;
  logic        write0;
  logic        write1;

  logic [2:0]  fetch_valid;
  logic [2:0]  fetch_buf;
  logic [2:0]  fetch_first;
  logic [2:0]  fetch_last;
  logic [31:0] read_data;

  logic [34:0] arriving;
  logic [34:0] skid_entry [SKID_DEPTH];
  logic [2:0]  skid_write;
  logic [2:0]  skid_read;
  logic        skid_empty;
  logic [34:0] next_word;
  logic [12:0] next_tag;
  logic        load;
  logic        accept;
  logic        soft_buf;

  // Unit clock gate
  assign clock_enable = ro_we | ro_done | ro0_en | ro1_en | issue_active | (|waiting)
                      | (outstanding != 3'd0) | soft_valid | burst_sent;

  weq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // ==========================================================================
  // Reorder buffer bookkeeping
  // ==========================================================================

  // At most one buffer waits: the other is the one being read or sent
  assign waiting   = full & ~taken;
  assign start     = ~issue_active & (|waiting);
  assign start_buf = ~waiting[0];
  assign ro_free   = ~full;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      full  <= 2'b00;
      taken <= 2'b00;
    end else begin
      if (ro_done) begin
        full[ro_done_buf] <= 1'b1;
      end

      if (start) begin
        taken[start_buf] <= 1'b1;
      end

      if (accept && soft_eob) begin
        full[soft_buf]  <= 1'b0;
        taken[soft_buf] <= 1'b0;
      end
    end
  end

  // Burst tags, no reset: read only after ro_done has written them
  always_ff @(posedge gclk) begin
    if (ro_done) begin
      burst_tag[ro_done_buf] <= {ro_done_carrier, ro_done_timeslot, ro_done_lowq, ro_done_mod};
    end
  end

  // ==========================================================================
  // Read issue with credit for the skid buffer
  // ==========================================================================

  // Four credits, one per skid entry. A word holds one from its issue until it
  // enters the output register. The count is registered so that soft_ready
  // stays off the SRAM pins.
  assign issue = issue_active & ~outstanding[2];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active   <= 1'b0;
      issue_buf      <= 1'b0;
      issue_position <= 7'd0;
    end else if (start) begin
      issue_active   <= 1'b1;
      issue_buf      <= start_buf;
      issue_position <= 7'd0;
    end else if (issue) begin
      issue_position <= issue_position + 7'd1;
      if (issue_position == LAST_POSITION) begin
        issue_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else if (issue && !load) begin
      outstanding <= outstanding + 3'd1;
    end else if (!issue && load) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  // ==========================================================================
  // Reorder SRAM pins
  // ==========================================================================

  assign read0  = issue & ~issue_buf;
  assign read1  = issue & issue_buf;
  assign write0 = ro_we & ~ro_buf;
  assign write1 = ro_we & ro_buf;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ro0_en   <= 1'b0;
      ro0_we   <= 1'b0;
      ro0_addr <= 8'd0;
      ro1_en   <= 1'b0;
      ro1_we   <= 1'b0;
      ro1_addr <= 8'd0;
    end else begin
      ro0_en <= read0 | write0;
      ro0_we <= write0;
      if (write0) begin
        ro0_addr <= ro_addr;
      end else if (read0) begin
        ro0_addr <= {1'b0, issue_position};
      end

      ro1_en <= read1 | write1;
      ro1_we <= write1;
      if (write1) begin
        ro1_addr <= ro_addr;
      end else if (read1) begin
        ro1_addr <= {1'b0, issue_position};
      end
    end
  end

  // Write data, no reset: the SRAM takes it only with ro*_we
  always_ff @(posedge gclk) begin
    if (write0) begin
      ro0_wdata <= ro_wdata;
    end

    if (write1) begin
      ro1_wdata <= ro_wdata;
    end
  end

  // ==========================================================================
  // Read data alignment
  // ==========================================================================

  // Request at the pins one cycle after issue, data two cycles later
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 3'b000;
      fetch_buf   <= 3'b000;
      fetch_first <= 3'b000;
      fetch_last  <= 3'b000;
    end else begin
      fetch_valid <= {fetch_valid[1:0], issue};
      fetch_buf   <= {fetch_buf[1:0], issue_buf};
      fetch_first <= {fetch_first[1:0], issue_position == 7'd0};
      fetch_last  <= {fetch_last[1:0], issue_position == LAST_POSITION};
    end
  end

  assign read_data = fetch_buf[2] ? ro_rdata1 : ro_rdata0;
  assign arriving  = {fetch_buf[2], fetch_last[2], fetch_first[2], read_data};

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Every arriving word is written. One that arrives at an empty buffer goes
  // on to the output register in the same cycle, and the read pointer passes it.
  assign skid_empty = skid_write == skid_read;
  assign next_word  = skid_empty ? arriving : skid_entry[skid_read[1:0]];
  assign accept     = soft_valid & soft_ready;
  assign load       = (~skid_empty | fetch_valid[2]) & (~soft_valid | soft_ready);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= 3'd0;
      skid_read  <= 3'd0;
    end else begin
      if (fetch_valid[2]) begin
        skid_write <= skid_write + 3'd1;
      end

      if (load) begin
        skid_read <= skid_read + 3'd1;
      end
    end
  end

  // Skid entries, no reset: read only between write and read pointers
  always_ff @(posedge gclk) begin
    if (fetch_valid[2]) begin
      skid_entry[skid_write[1:0]] <= arriving;
    end
  end

  // ==========================================================================
  // Soft output register
  // ==========================================================================

  assign next_tag = burst_tag[next_word[34]];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid    <= 1'b0;
      soft_data     <= 32'd0;
      soft_mod      <= 2'd0;
      soft_sob      <= 1'b0;
      soft_eob      <= 1'b0;
      soft_timeslot <= 3'd0;
      soft_carrier  <= 7'd0;
      soft_lowq     <= 1'b0;
      soft_buf      <= 1'b0;
    end else if (load) begin
      soft_valid    <= 1'b1;
      soft_data     <= next_word[31:0];
      soft_sob      <= next_word[32];
      soft_eob      <= next_word[33];
      soft_buf      <= next_word[34];
      soft_mod      <= next_tag[1:0];
      soft_lowq     <= next_tag[2];
      soft_timeslot <= next_tag[5:3];
      soft_carrier  <= next_tag[12:6];
    end else if (accept) begin
      soft_valid    <= 1'b0;
    end
  end

  // Burst sent one cycle after its last word is accepted
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      burst_sent <= 1'b0;
    end else begin
      burst_sent <= accept & soft_eob;
    end
  end

endmodule
