// ============================================================================
// weq_regs.sv  Control, status, counters and training tables
// ============================================================================

module weq_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         reg_req,
  input  logic [11:0]  reg_addr,
  input  logic         reg_write,
  input  logic [2:0]   reg_size,
  input  logic [31:0]  reg_wdata,

  input  logic         err_short,
  input  logic         err_long,
  input  logic         err_headerless,
  input  logic         burst_sent,
  input  logic         det_done,
  input  logic [1:0]   res_mod,
  input  logic         res_lowq,
  input  logic [2:0]   res_timeslot,
  input  logic [6:0]   res_carrier,
  input  logic         busy,

  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,
  output logic         enable,
  output logic [831:0] tseq_table,
  output logic [127:0] maps,
  output logic [31:0]  lowq_thresh,
  output logic [31:0]  margin_thresh,
  output logic         irq
);

  localparam logic [31:0] BLOCK_ID  = 32'h5745_5131;
  localparam logic [31:0] MAP_RESET = 32'h00C0_0040;

  // GSM normal-burst training sequences, code c at [c*26 +: 26], bit i =
  // training symbol i
  localparam logic [207:0] GSM_TSC = {
    26'h0F7_48F7,
    26'h3E5_1BE5,
    26'h172_0D72,
    26'h358_2758,
    26'h1E2_2DE2,
    26'h1C2_5DC2,
    26'h3B4_7BB4,
    26'h3A4_43A4
  };

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CTRL          = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] WORD_LOWQ_THRESH   = 10'h005;
  localparam logic [9:0] WORD_MARGIN_THRESH = 10'h006;
  localparam logic [9:0] WORD_LAST_RESULT   = 10'h007;
  localparam logic [9:0] WORD_BURST_COUNT   = 10'h008;
  localparam logic [9:0] WORD_SHORT_COUNT   = 10'h009;
  localparam logic [9:0] WORD_LONG_COUNT    = 10'h00A;
  localparam logic [9:0] WORD_HEADERLESS    = 10'h00B;

  logic [9:0]  word;
  logic        hit_map;
  logic        hit_tseq;
  logic        hit_writable;
  logic        hit_read_only;
  logic        access_error;
  logic        write_ok;
  logic        table_write;

  assign word     = reg_addr[11:2];
  assign hit_map  = (reg_addr[11:4] == 8'h04);
  assign hit_tseq = (reg_addr[11:7] == 5'b00010);

  always_comb begin
    case (word)
      WORD_CTRL,
      WORD_STATUS,
      WORD_IRQ_STATUS,
      WORD_IRQ_ENABLE,
      WORD_LOWQ_THRESH,
      WORD_MARGIN_THRESH: hit_writable = 1'b1;
      default:            hit_writable = hit_map | hit_tseq;
    endcase
  end

  always_comb begin
    case (word)
      WORD_ID,
      WORD_LAST_RESULT,
      WORD_BURST_COUNT,
      WORD_SHORT_COUNT,
      WORD_LONG_COUNT,
      WORD_HEADERLESS: hit_read_only = 1'b1;
      default:         hit_read_only = 1'b0;
    endcase
  end

  // STATUS takes writes: its CORE_RESET bit is cleared in the hclk domain
  assign access_error = (reg_size != 3'd2)
                      | (reg_addr[1:0] != 2'd0)
                      | (!hit_writable && !hit_read_only)
                      | (reg_write && !hit_writable);

  assign write_ok    = reg_req & reg_write & ~access_error;
  assign table_write = write_ok & (hit_map | hit_tseq);

  // ==========================================================================
  // Control and thresholds
  // ==========================================================================

  logic [1:0] irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= 1'b1;
      irq_enable    <= 2'b00;
      lowq_thresh   <= 32'hFFFF_FFFF;
      margin_thresh <= 32'h0000_0000;
    end else if (write_ok) begin
      case (word)
        WORD_CTRL:          enable        <= reg_wdata[0];
        WORD_IRQ_ENABLE:    irq_enable    <= reg_wdata[1:0];
        WORD_LOWQ_THRESH:   lowq_thresh   <= reg_wdata;
        WORD_MARGIN_THRESH: margin_thresh <= reg_wdata;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  logic [1:0] irq_status;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;

  assign irq_set   = {err_short | err_long | err_headerless, burst_sent};
  assign irq_clear = (write_ok && word == WORD_IRQ_STATUS) ? reg_wdata[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Last result and counters
  // ==========================================================================

  logic [14:0] last_result;
  logic [31:0] burst_count;
  logic [31:0] short_count;
  logic [31:0] long_count;
  logic [31:0] headerless_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_result <= '0;
    end else if (det_done) begin
      last_result <= {res_carrier, res_timeslot, 2'b00, res_lowq, res_mod};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= '0;
    end else if (burst_sent) begin
      burst_count <= burst_count + 32'd1;
    end
  end

  // Framing counters saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_count <= '0;
    end else if (err_short && short_count != 32'hFFFF_FFFF) begin
      short_count <= short_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_count <= '0;
    end else if (err_long && long_count != 32'hFFFF_FFFF) begin
      long_count <= long_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      headerless_count <= '0;
    end else if (err_headerless && headerless_count != 32'hFFFF_FFFF) begin
      headerless_count <= headerless_count + 32'd1;
    end
  end

  // ==========================================================================
  // Training sequences and maps
  // ==========================================================================

  logic in_reset;

  // One clock gate per entry, opened only for a write to it, so the table
  // flops need no load multiplexers. The gates are also open during reset,
  // so the tables take their reset values even where a simulation starts
  // with the reset already low and sees no falling edge.
  assign in_reset = ~rst_n;

  for (genvar entry = 0; entry < 32; entry++) begin : g_tseq
    logic        entry_write;
    logic        entry_clk;
    logic [25:0] sequence_bits;

    assign entry_write = (table_write & hit_tseq & (reg_addr[6:2] == entry)) | in_reset;

    weq_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        sequence_bits <= GSM_TSC[(entry / 4) * 26 +: 26];
      end else begin
        sequence_bits <= reg_wdata[25:0];
      end
    end

    assign tseq_table[entry*26 +: 26] = sequence_bits;
  end

  for (genvar m = 0; m < 4; m++) begin : g_map
    logic        map_write;
    logic        map_clk;
    logic [31:0] map_word;

    assign map_write = (table_write & hit_map & (reg_addr[3:2] == m)) | in_reset;

    weq_clock_gate u_gate (
      .clk       (clk),
      .enable    (map_write),
      .test_mode (test_mode),
      .gclk      (map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        map_word <= MAP_RESET;
      end else begin
        map_word <= reg_wdata;
      end
    end

    assign maps[m*32 +: 32] = map_word;
  end

  // ==========================================================================
  // Read data and acknowledge
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_tseq) begin
      read_value = {6'd0, tseq_table[reg_addr[6:2]*26 +: 26]};
    end else if (hit_map) begin
      read_value = maps[reg_addr[3:2]*32 +: 32];
    end else begin
      case (word)
        WORD_ID:            read_value = BLOCK_ID;
        WORD_CTRL:          read_value = {31'd0, enable};
        WORD_STATUS:        read_value = {31'd0, busy};
        WORD_IRQ_STATUS:    read_value = {30'd0, irq_status};
        WORD_IRQ_ENABLE:    read_value = {30'd0, irq_enable};
        WORD_LOWQ_THRESH:   read_value = lowq_thresh;
        WORD_MARGIN_THRESH: read_value = margin_thresh;
        WORD_LAST_RESULT:   read_value = {17'd0, last_result};
        WORD_BURST_COUNT:   read_value = burst_count;
        WORD_SHORT_COUNT:   read_value = short_count;
        WORD_LONG_COUNT:    read_value = long_count;
        WORD_HEADERLESS:    read_value = headerless_count;
        default:            read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        reg_err   <= access_error;
        reg_rdata <= (reg_write || access_error) ? 32'd0 : read_value;
      end
    end
  end

endmodule
