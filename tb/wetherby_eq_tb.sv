// ============================================================================
// wetherby_eq_tb.sv  Self-checking top-level testbench of Wetherby-EQ
// ============================================================================

`timescale 1ns/1ps

module wetherby_eq_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int    BURST_BEATS     = 156;
  localparam int    BURST_WORDS     = 116;
  localparam int    CASES           = 14;
  localparam int    CASE_BURSTS     = 16;
  localparam int    ALL_BURSTS      = CASES * CASE_BURSTS;
  localparam int    DET_WORDS       = 9;

  localparam int    CASE_WORKLOAD   = 0;
  localparam int    CASE_GMSK2PATH  = 1;
  localparam int    CASE_QAM        = 2;
  localparam int    CASE_FULLSCALE  = 3;
  localparam int    CASE_TIE        = 4;
  localparam int    CASE_LOWQ       = 5;
  localparam int    CASE_SHORT4     = 6;
  localparam int    CASE_TABLEWRITE = 7;
  localparam int    CASE_TAPSAT     = 8;
  localparam int    CASE_ROUNDING   = 9;
  localparam int    CASE_DECAY      = 10;
  localparam int    CASE_GMSKSPREAD = 11;
  localparam int    CASE_SATURATE   = 12;
  localparam int    CASE_ROTATION   = 13;

  // Table contents a case needs
  localparam int    TABLES_DEFAULT  = 0;
  localparam int    TABLES_REWRITE  = 1;
  localparam int    TABLES_TAPSAT   = 2;
  localparam int    TABLES_ROUNDING = 3;

  localparam realtime CORE_DRIVE    = 1.0;
  localparam realtime HCLK_DRIVE    = 2.0;
  localparam realtime HCLK_HALF     = 10.0;

  localparam int    IDLE_LATENCY    = 2000;
  localparam int    BURST_PERIOD    = 800;

  // Detection and trellis cycles of one burst (Block Specification, sections 9.3 and 9.4)
  localparam int    DETECTION_CYCLES = 492;
  localparam int    TRELLIS_CYCLES   = 489;

  // Core-reset flag in hclk cycles after core_rst_n falls (set) and rises (clear)
  localparam int    FLAG_SET_CYCLES   = 3;
  localparam int    FLAG_CLEAR_CYCLES = 5;

  // One-cycle core resets, stepped over two hclk periods
  localparam int      PHASE_STEPS   = 76;
  localparam realtime PHASE_STEP_NS = 0.5;

  // Bursts complete in the block with the soft output held: two reorder and two
  // survivor buffers, one result waiting for the trellis and two full slots
  localparam int    HELD_BURSTS     = 7;

  // Register offsets
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_LOWQ        = 12'h014;
  localparam logic [11:0] REG_MARGIN      = 12'h018;
  localparam logic [11:0] REG_LAST_RESULT = 12'h01C;
  localparam logic [11:0] REG_BURST_COUNT = 12'h020;
  localparam logic [11:0] REG_SHORT       = 12'h024;
  localparam logic [11:0] REG_LONG        = 12'h028;
  localparam logic [11:0] REG_HEADERLESS  = 12'h02C;
  localparam logic [11:0] REG_MAP         = 12'h040;
  localparam logic [11:0] REG_TSEQ        = 12'h100;

  localparam logic [31:0] ID_VALUE        = 32'h5745_5131;
  localparam logic [31:0] MAP_DEFAULT     = 32'h00C0_0040;
  localparam logic [31:0] CORE_RESET_BIT  = 32'h8000_0000;

  // AHB-Lite encodings
  localparam logic [1:0] TRANS_IDLE       = 2'b00;
  localparam logic [1:0] TRANS_BUSY       = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ     = 2'b10;
  localparam logic [1:0] TRANS_SEQ        = 2'b11;
  localparam logic [2:0] SIZE_WORD        = 3'd2;

  // Sample driver items
  localparam logic [3:0] ITEM_BURST       = 4'd0;
  localparam logic [3:0] ITEM_SHORT       = 4'd1;
  localparam logic [3:0] ITEM_EXTRA       = 4'd2;
  localparam logic [3:0] ITEM_GAP         = 4'd3;

  // Soft ready modes
  localparam int    READY_HIGH      = 0;
  localparam int    READY_LOW       = 1;
  localparam int    READY_RANDOM    = 2;

  localparam int    XFER_MAX        = 16;
  localparam int    XFER_TIMEOUT    = 200;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;

  logic        smp_valid;
  logic        smp_ready;
  logic [47:0] smp_data;
  logic        smp_sob;
  logic [2:0]  smp_timeslot;
  logic [2:0]  smp_tsc;
  logic [6:0]  smp_carrier;

  logic        soft_valid;
  logic        soft_ready;
  logic [31:0] soft_data;
  logic [1:0]  soft_mod;
  logic        soft_sob;
  logic        soft_eob;
  logic [2:0]  soft_timeslot;
  logic [6:0]  soft_carrier;
  logic        soft_lowq;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  wetherby_eq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_sob       (smp_sob),
    .smp_timeslot  (smp_timeslot),
    .smp_tsc       (smp_tsc),
    .smp_carrier   (smp_carrier),
    .soft_valid    (soft_valid),
    .soft_ready    (soft_ready),
    .soft_data     (soft_data),
    .soft_mod      (soft_mod),
    .soft_sob      (soft_sob),
    .soft_eob      (soft_eob),
    .soft_timeslot (soft_timeslot),
    .soft_carrier  (soft_carrier),
    .soft_lowq     (soft_lowq),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run control and reporting
  // --------------------------------------------------------------------------

  string       test_name;
  int          seed;
  real         core_period;
  int          error_count;
  bit          verbose;
  longint      core_cycle;
  longint      hclk_cycle;

  // The first 100 failures are printed; the run goes on and counts the rest
  task automatic fail(input string message);
    error_count++;
    if (error_count <= 100) begin
      $display("BENCH FAIL  t=%0.3f ns  core cycle %0d  %s", $realtime, core_cycle, message);
    end
  endtask

  task automatic note(input string message);
    $display("note  t=%0.3f ns  core cycle %0d  %s", $realtime, core_cycle, message);
  endtask

  // Pseudo-random streams, one per process, so that each is reproducible
  int unsigned random_state_sample;
  int unsigned random_state_soft;
  int unsigned random_state_main;

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned random_sample();
    random_state_sample = xorshift(random_state_sample);
    return random_state_sample;
  endfunction

  function automatic int unsigned random_soft();
    random_state_soft = xorshift(random_state_soft);
    return random_state_soft;
  endfunction

  function automatic int unsigned random_main();
    random_state_main = xorshift(random_state_main);
    return random_state_main;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // core_shift, when set, lengthens the next low phase of core_clk once, so a
  // run can place the core edges against hclk. A longer cycle is always safe.
  realtime     core_shift;
  realtime     core_rise;

  initial begin
    core_clk = 1'b0;
    core_shift = 0.0;
    core_rise = 0.0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.8125;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (core_clk) begin
        core_rise = $realtime;
      end else if (core_shift > 0.0) begin
        #(core_shift);
        core_shift = 0.0;
      end
    end
  end

  // hclk starts off the core phase; the two clocks are asynchronous
  initial begin
    hclk = 1'b0;
    #1.3;
    forever begin
      #(HCLK_HALF);
      hclk = ~hclk;
    end
  end

  // --------------------------------------------------------------------------
  // Test cases from the reference model
  // --------------------------------------------------------------------------

  logic [47:0] sample_memory   [ALL_BURSTS * BURST_BEATS];
  logic [15:0] header_memory   [ALL_BURSTS];
  logic [47:0] expected_memory [ALL_BURSTS * BURST_WORDS];
  logic [31:0] energy_memory   [ALL_BURSTS * DET_WORDS];
  int          case_bursts     [CASES];
  string       case_names      [CASES];

  // GSM normal-burst training sequences (3GPP TS 45.002, section 5.2.3), bit 0 first
  string       gsm_sequence    [8];
  logic [31:0] tseq_default    [8];

  // Table values of the tablewrite, tapsat and rounding cases (their README, section 2)
  localparam logic [31:0] TW_SEQUENCE [4] = '{32'h01e2_2de2, 32'h00f7_48f7, 32'h03a4_43a4, 32'h03e5_1be5};
  localparam logic [31:0] TW_MAP      [4] = '{32'hc000_4000, 32'hd3d3_2d2d, 32'h0040_00c0, 32'hd32d_2dd3};
  localparam int          TW_TSC      = 5;
  localparam logic [31:0] TAPSAT_MAP  = 32'h8080_7f7f;
  localparam logic [31:0] ROUNDING_MAP = 32'h05bf_fb41;

  function automatic int burst_id(input int case_index, input int burst);
    return case_index * CASE_BURSTS + burst;
  endfunction

  function automatic string burst_name(input int id);
    return $sformatf("%s burst %0d", case_names[id / CASE_BURSTS], id % CASE_BURSTS);
  endfunction

  function automatic logic [12:0] burst_header(input int id);
    return header_memory[id][12:0];
  endfunction

  // Detected modulation and low-quality flag for given thresholds (Block Specification, section 5.3)
  function automatic logic [1:0] burst_mod(input int id);
    return energy_memory[id * DET_WORDS][1:0];
  endfunction

  function automatic logic burst_lowq(input int id, input logic [31:0] lowq_thresh, input logic [31:0] margin_thresh);
    logic [32:0] total [4];
    logic [32:0] second;
    int          winner;
    for (int m = 0; m < 4; m++) begin
      total[m] = {1'b0, energy_memory[id * DET_WORDS + 1 + 2 * m]} + {1'b0, energy_memory[id * DET_WORDS + 2 + 2 * m]};
    end
    winner = 0;
    for (int m = 1; m < 4; m++) begin
      if (total[m] < total[winner]) begin
        winner = m;
      end
    end
    second = {33{1'b1}};
    for (int m = 0; m < 4; m++) begin
      if (m != winner && total[m] < second) begin
        second = total[m];
      end
    end
    return (total[winner] > {1'b0, lowq_thresh}) || ((second - total[winner]) < {1'b0, margin_thresh});
  endfunction

  function automatic logic [31:0] burst_last_result(input int id, input logic lowq);
    logic [12:0] header;
    header = burst_header(id);
    return {17'd0, header[12:6], header[2:0], 2'd0, lowq, burst_mod(id)};
  endfunction

  task automatic load_cases();
    string path;
    case_names = '{"workload", "gmsk2path", "qam", "fullscale", "tie", "lowq", "short4", "tablewrite", "tapsat",
                   "rounding", "decay", "gmskspread", "saturate", "rotation"};
    gsm_sequence = '{"00100101110000100010010111", "00101101110111100010110111",
                     "01000011101110100100001110", "01000111101101000100011110",
                     "00011010111001000001101011", "01001110101100000100111010",
                     "10100111110110001010011111", "11101111000100101110111100"};
    for (int tsc = 0; tsc < 8; tsc++) begin
      tseq_default[tsc] = 32'd0;
      for (int i = 0; i < 26; i++) begin
        if (gsm_sequence[tsc][i] == 8'h31) begin
          tseq_default[tsc][i] = 1'b1;
        end
      end
    end

    for (int i = 0; i < ALL_BURSTS; i++) begin
      header_memory[i] = 16'hFFFF;
    end
    for (int c = 0; c < CASES; c++) begin
      path = {"tests/cases/", case_names[c]};
      $readmemh({path, ".hdr"}, header_memory, c * CASE_BURSTS);
      $readmemh({path, ".smp"}, sample_memory, c * CASE_BURSTS * BURST_BEATS);
      $readmemh({path, ".exp"}, expected_memory, c * CASE_BURSTS * BURST_WORDS);
      $readmemh({path, ".det"}, energy_memory, c * CASE_BURSTS * DET_WORDS);
      case_bursts[c] = 0;
      while (case_bursts[c] < CASE_BURSTS && header_memory[c * CASE_BURSTS + case_bursts[c]] != 16'hFFFF) begin
        case_bursts[c]++;
      end
      if (case_bursts[c] == 0) begin
        fail($sformatf("case %s has no bursts", case_names[c]));
      end
    end

    // Case files agree with themselves: flag of the expected words against the energies
    for (int c = 0; c < CASES; c++) begin
      for (int b = 0; b < case_bursts[c]; b++) begin
        int          id;
        logic [31:0] lowq_thresh;
        logic [31:0] margin_thresh;
        id = burst_id(c, b);
        lowq_thresh = (c == CASE_LOWQ) ? 32'h0059_19e3 : 32'hFFFF_FFFF;
        margin_thresh = (c == CASE_LOWQ) ? 32'h0238_67de : 32'h0000_0000;
        if (burst_lowq(id, lowq_thresh, margin_thresh) != expected_memory[id * BURST_WORDS][44]) begin
          fail($sformatf("%s: low-quality flag of the case files disagrees with its energies", burst_name(id)));
        end
        if (expected_memory[id * BURST_WORDS][33:32] != burst_mod(id)) begin
          fail($sformatf("%s: modulation of the case files disagrees with its detection line", burst_name(id)));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Register state known to the bench (what software has written)
  // --------------------------------------------------------------------------

  logic [31:0] shadow_lowq;
  logic [31:0] shadow_margin;
  int          shadow_tables;

  task automatic shadow_reset();
    shadow_lowq = 32'hFFFF_FFFF;
    shadow_margin = 32'h0000_0000;
    shadow_tables = TABLES_DEFAULT;
  endtask

  function automatic int case_tables(input int id);
    if (id / CASE_BURSTS == CASE_TABLEWRITE) return TABLES_REWRITE;
    if (id / CASE_BURSTS == CASE_TAPSAT) return TABLES_TAPSAT;
    if (id / CASE_BURSTS == CASE_ROUNDING) return TABLES_ROUNDING;
    return TABLES_DEFAULT;
  endfunction

  // --------------------------------------------------------------------------
  // Expected bursts
  // --------------------------------------------------------------------------

  // One entry per burst handed over, in arrival order
  int          expected_id      [$];
  logic        expected_lowq    [$];
  longint      expected_beat    [$];
  int          expected_limit   [$];

  int          output_id;
  logic        output_lowq;
  longint      output_beat;
  int          output_limit;
  int          output_word;
  int          burst_word_errors;
  int          bursts_out;
  longint      eob_cycle        [$];
  realtime     eob_time;
  bit          latency_check;
  bit          expectation_deferred;

  // A burst found idle gets the stated latency; each burst ahead of it adds one burst period
  task automatic expect_burst(input int id);
    int ahead;
    if (!expectation_deferred && shadow_tables != case_tables(id)) begin
      fail($sformatf("bench: %s handed over with the wrong tables", burst_name(id)));
    end
    ahead = expected_id.size() + (output_word != 0 ? 1 : 0);
    expected_id.push_back(id);
    expected_lowq.push_back(burst_lowq(id, shadow_lowq, shadow_margin));
    expected_beat.push_back(core_cycle);
    expected_limit.push_back(latency_check ? IDLE_LATENCY + BURST_PERIOD * ahead : 0);
  endtask

  // The last burst handed over takes the registers as they are now (its detection starts later)
  task automatic refresh_last_expected();
    int last;
    int id;
    last = expected_id.size() - 1;
    id = expected_id[last];
    if (shadow_tables != case_tables(id)) begin
      fail($sformatf("bench: %s detected with the wrong tables", burst_name(id)));
    end
    expected_lowq[last] = burst_lowq(id, shadow_lowq, shadow_margin);
  endtask

  function automatic bit stream_empty();
    return expected_id.size() == 0 && output_word == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset bookkeeping
  // --------------------------------------------------------------------------

  int          core_reset_epoch;
  bit          first_cycle_after_reset;

  always @(negedge core_rst_n) begin
    core_reset_epoch++;
    expected_id.delete();
    expected_lowq.delete();
    expected_beat.delete();
    expected_limit.delete();
    output_word = 0;
    shadow_reset();
  end

  always @(posedge core_rst_n) begin
    first_cycle_after_reset = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Soft output monitor, every core cycle
  // --------------------------------------------------------------------------

  bit          hold_pending;
  logic [52:0] hold_value;

  function automatic logic [52:0] soft_bundle();
    return {soft_sob, soft_eob, soft_lowq, soft_carrier, soft_timeslot, soft_mod, soft_data, 6'd0};
  endfunction

  task automatic check_soft_word();
    logic [47:0] expected;
    int          index;
    if (output_word == 0) begin
      if (expected_id.size() == 0) begin
        fail($sformatf("soft word with no burst outstanding: data %08h sob %0d eob %0d", soft_data, soft_sob, soft_eob));
        return;
      end
      output_id = expected_id.pop_front();
      output_lowq = expected_lowq.pop_front();
      output_beat = expected_beat.pop_front();
      output_limit = expected_limit.pop_front();
    end

    if (output_word == 0) begin
      burst_word_errors = 0;
    end
    index = output_id * BURST_WORDS + output_word;
    expected = expected_memory[index];
    if (soft_data !== expected[31:0] || soft_mod !== expected[33:32] || soft_timeslot !== expected[36:34]
        || soft_carrier !== expected[43:37] || soft_lowq !== output_lowq
        || soft_sob !== (output_word == 0) || soft_eob !== (output_word == BURST_WORDS - 1)) begin
      burst_word_errors++;
      if (burst_word_errors <= 3) fail($sformatf("%s word %0d: expected data %08h mod %0d slot %0d carrier %0d lowq %0d sob %0d eob %0d, got data %08h mod %0d slot %0d carrier %0d lowq %0d sob %0d eob %0d",
                     burst_name(output_id), output_word,
                     expected[31:0], expected[33:32], expected[36:34], expected[43:37], output_lowq,
                     output_word == 0, output_word == BURST_WORDS - 1,
                     soft_data, soft_mod, soft_timeslot, soft_carrier, soft_lowq, soft_sob, soft_eob));
    end

    if (output_word == BURST_WORDS - 1) begin
      if (burst_word_errors > 3) begin
        fail($sformatf("%s: %0d of %0d words wrong", burst_name(output_id), burst_word_errors, BURST_WORDS));
      end
      if (verbose) begin
        note($sformatf("%s out, %0d cycles after its last beat", burst_name(output_id), core_cycle - output_beat));
      end
      output_word = 0;
      bursts_out++;
      eob_cycle.push_back(core_cycle);
      eob_time = $realtime;
      if (output_limit > 0 && core_cycle - output_beat > longint'(output_limit)) begin
        fail($sformatf("%s: last word %0d cycles after its last beat, limit %0d",
                       burst_name(output_id), core_cycle - output_beat, output_limit));
      end
    end else begin
      output_word++;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      if (smp_ready !== 1'b0 || soft_valid !== 1'b0) begin
        fail($sformatf("during core reset smp_ready %0d soft_valid %0d", smp_ready, soft_valid));
      end
      hold_pending = 1'b0;
    end else begin
      if (first_cycle_after_reset) begin
        first_cycle_after_reset = 1'b0;
        if (smp_ready !== 1'b0) begin
          fail("smp_ready high in the first cycle after the core reset");
        end
      end
      if (hold_pending) begin
        if (soft_valid !== 1'b1 || soft_bundle() !== hold_value) begin
          fail($sformatf("soft output changed while stalled: valid %0d, %h before, %h now",
                         soft_valid, hold_value, soft_bundle()));
        end
      end
      if (soft_valid === 1'b1 && soft_ready === 1'b1) begin
        check_soft_word();
      end
      hold_pending = (soft_valid === 1'b1) && (soft_ready !== 1'b1);
      hold_value = soft_bundle();
    end
  end

`ifdef WEQ_TRELLIS_PROBE
  // --------------------------------------------------------------------------
  // GMSK survivor records, RTL only
  // --------------------------------------------------------------------------

  // The netlists that the same bench runs on have no trellis hierarchy, so this
  // check is built only with +define+WEQ_TRELLIS_PROBE.
  logic [1:0]  trellis_mod;
  int          gmsk_records = 0;

  always @(posedge core_clk) begin
    if (dut.u_trellis.rst_n && dut.u_trellis.res_valid && dut.u_trellis.res_ready) begin
      trellis_mod <= dut.u_trellis.res_mod;
    end
    if (dut.u_trellis.rst_n && dut.u_trellis.sv_we && trellis_mod == 2'd0) begin
      for (int r = 0; r < 2; r++) begin
        int state;
        int predecessor;
        int runner;
        state = 2 * int'(dut.u_trellis.sv_addr[0]) + r;
        predecessor = int'(dut.u_trellis.sv_wdata[16 * r +: 2]);
        runner = int'(dut.u_trellis.sv_wdata[16 * r + 2 +: 2]);
        gmsk_records++;
        if ((state >> 1) != (predecessor & 1)) begin
          fail($sformatf("GMSK survivor record at address %0d: state %0d has predecessor %0d, a branch that does not exist",
                         dut.u_trellis.sv_addr, state, predecessor));
        end
        if ((state >> 1) != (runner & 1) || runner == predecessor) begin
          fail($sformatf("GMSK survivor record at address %0d: state %0d has runner-up %0d beside predecessor %0d, not the other existing branch",
                         dut.u_trellis.sv_addr, state, runner, predecessor));
        end
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Soft ready driver
  // --------------------------------------------------------------------------

  int          ready_mode;
  int          ready_percent;
  int          long_stall_permille;
  int          stall_left;

  initial begin
    soft_ready = 1'b0;
    forever begin
      @(posedge core_clk);
      #(CORE_DRIVE);
      if (ready_mode == READY_HIGH) begin
        soft_ready = 1'b1;
      end else if (ready_mode == READY_LOW) begin
        soft_ready = 1'b0;
      end else if (stall_left > 0) begin
        stall_left--;
        soft_ready = 1'b0;
      end else begin
        int unsigned r;
        r = random_soft();
        soft_ready = (r % 100) < ready_percent;
        if (((r >> 8) % 1000) < long_stall_permille) begin
          stall_left = 100 + (r >> 18) % 1500;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample driver
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  kind;
    logic [11:0] count;
    logic [15:0] id;
  } item_t;

  item_t       send_queue [$];
  bit          driver_busy;
  int          gap_percent;
  int          gap_max;
  int          burst_gap_percent;
  int          burst_gap_max;
  int          pause_beat;
  bit          pause_reached;
  int          beats_accepted;

  task automatic send_item(input logic [3:0] kind, input int id, input int count);
    item_t item;
    item.kind = kind;
    item.id = id[15:0];
    item.count = count[11:0];
    send_queue.push_back(item);
  endtask

  task automatic send_bursts(input int case_index, input int first, input int count);
    for (int b = first; b < first + count; b++) begin
      send_item(ITEM_BURST, burst_id(case_index, b), 0);
    end
  endtask

  task automatic smp_idle();
    smp_valid = 1'b0;
    smp_sob = 1'b0;
  endtask

  // One beat, held until accepted; returns 0 when a core reset cut it off
  task automatic offer_beat(input int id, input int beat, input bit sob, input int epoch, output bit done);
    logic [12:0] header;
    header = burst_header(id);
    smp_valid = 1'b1;
    smp_sob = sob;
    smp_data = sample_memory[id * BURST_BEATS + beat];
    smp_timeslot = sob ? header[2:0] : 3'(random_sample());
    smp_tsc = sob ? header[5:3] : 3'(random_sample());
    smp_carrier = sob ? header[12:6] : 7'(random_sample());
    done = 1'b0;
    forever begin
      @(posedge core_clk);
      if (core_reset_epoch != epoch || !core_rst_n) begin
        return;
      end
      if (smp_ready === 1'b1) begin
        beats_accepted++;
        done = 1'b1;
        #(CORE_DRIVE);
        return;
      end
    end
  endtask

  task automatic idle_cycles(input int count, input int epoch, output bit done);
    smp_idle();
    done = 1'b1;
    repeat (count) begin
      @(posedge core_clk);
      #(CORE_DRIVE);
      if (core_reset_epoch != epoch || !core_rst_n) begin
        done = 1'b0;
        return;
      end
    end
  endtask

  task automatic random_gap(input int percent, input int longest, input int epoch, output bit done);
    done = 1'b1;
    if (percent > 0 && (random_sample() % 100) < percent) begin
      idle_cycles(1 + random_sample() % longest, epoch, done);
    end
  endtask

  task automatic drive_item(input item_t item, input int epoch);
    bit done;
    int id;
    id = int'(item.id);
    if (item.kind == ITEM_GAP) begin
      idle_cycles(int'(item.count), epoch, done);
      return;
    end

    if (item.kind == ITEM_BURST) begin
      random_gap(burst_gap_percent, burst_gap_max, epoch, done);
      if (!done) return;
      for (int beat = 0; beat < BURST_BEATS; beat++) begin
        if (beat > 0) begin
          random_gap(gap_percent, gap_max, epoch, done);
          if (!done) return;
        end
        if (beat == pause_beat) begin
          smp_idle();
          pause_reached = 1'b1;
          while (pause_beat == beat) begin
            @(posedge core_clk);
            #(CORE_DRIVE);
            if (core_reset_epoch != epoch || !core_rst_n) return;
          end
        end
        offer_beat(id, beat, beat == 0, epoch, done);
        if (!done) return;
      end
      smp_idle();
      expect_burst(id);
      return;
    end

    // Short burst: a header and count beats; extra beats: count beats without a header
    for (int beat = 0; beat < int'(item.count); beat++) begin
      if (beat > 0) begin
        random_gap(gap_percent, gap_max, epoch, done);
        if (!done) return;
      end
      offer_beat(id, beat % BURST_BEATS, item.kind == ITEM_SHORT && beat == 0, epoch, done);
      if (!done) return;
    end
    smp_idle();
  endtask

  initial begin
    smp_valid = 1'b0;
    smp_sob = 1'b0;
    smp_data = 48'd0;
    smp_timeslot = 3'd0;
    smp_tsc = 3'd0;
    smp_carrier = 7'd0;
    driver_busy = 1'b0;
    forever begin
      // polled just after the main thread's drive time, so a reset released there is seen in the same cycle
      @(posedge core_clk);
      #(CORE_DRIVE + 0.1);
      while (core_rst_n && send_queue.size() > 0) begin
        item_t item;
        int    epoch;
        item = send_queue.pop_front();
        epoch = core_reset_epoch;
        driver_busy = 1'b1;
        drive_item(item, epoch);
        smp_idle();
        driver_busy = 1'b0;
        if (core_reset_epoch != epoch || !core_rst_n) begin
          // The item is lost with the reset; the next one starts in the first cycle after it
          wait (core_rst_n === 1'b1);
        end
      end
    end
  end

  // Wait until every item was driven and every expected burst has left
  task automatic wait_drained(input int limit_cycles);
    longint start;
    start = core_cycle;
    while (send_queue.size() > 0 || driver_busy || !stream_empty()) begin
      @(posedge core_clk);
      if (core_cycle - start > longint'(limit_cycles)) begin
        fail($sformatf("stream not drained after %0d cycles: %0d items, %0d bursts outstanding, word %0d",
                       limit_cycles, send_queue.size(), expected_id.size(), output_word));
        return;
      end
    end
    #(CORE_DRIVE);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(CORE_DRIVE);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #(HCLK_DRIVE);
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite bus: another slave, the read-data multiplexer and a protocol monitor
  // --------------------------------------------------------------------------

  bit          dut_data_phase;
  logic [1:0]  dut_data_trans;
  bit          other_data_phase;
  bit          other_ready;
  bit          other_select;
  bit          error_first;

  assign ahb_hready = dut_data_phase ? ahb_hreadyout : (other_data_phase ? other_ready : 1'b1);

  always @(posedge hclk) begin
    hclk_cycle++;
    if (!hresetn) begin
      error_first = 1'b0;
      dut_data_phase <= 1'b0;
      other_data_phase <= 1'b0;
    end else begin
      if (dut_data_phase) begin
        if (error_first) begin
          if (!(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
            fail($sformatf("ERROR response: second cycle missing (hresp %0d hreadyout %0d)", ahb_hresp, ahb_hreadyout));
          end
          error_first = 1'b0;
        end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
          fail("ERROR response of one cycle");
        end else if (ahb_hresp === 1'b1) begin
          error_first = 1'b1;
        end
        if ((dut_data_trans == TRANS_IDLE || dut_data_trans == TRANS_BUSY)
            && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
          fail($sformatf("IDLE or BUSY transfer not answered zero-wait OKAY (hreadyout %0d hresp %0d)",
                         ahb_hreadyout, ahb_hresp));
        end
      end
      if (ahb_hready === 1'b1) begin
        dut_data_phase <= ahb_hsel;
        dut_data_trans <= ahb_htrans;
        other_data_phase <= other_select && ahb_htrans[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  logic        xfer_write   [XFER_MAX];
  logic [1:0]  xfer_trans   [XFER_MAX];
  logic [11:0] xfer_addr    [XFER_MAX];
  logic [2:0]  xfer_size    [XFER_MAX];
  logic [31:0] xfer_wdata   [XFER_MAX];
  logic [31:0] xfer_rdata   [XFER_MAX];
  logic        xfer_error   [XFER_MAX];
  int          xfer_waits   [XFER_MAX];
  realtime     xfer_start   [XFER_MAX];
  realtime     xfer_end     [XFER_MAX];
  int          xfer_sampled;
  bit          ahb_abandoned;
  logic [2:0]  ahb_burst_type;

  task automatic ahb_release_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'(random_main());
    ahb_hsize = SIZE_WORD;
  endtask

  task automatic ahb_present(input int index);
    ahb_hsel = 1'b1;
    ahb_htrans = xfer_trans[index];
    ahb_haddr = xfer_addr[index];
    ahb_hwrite = xfer_write[index];
    ahb_hsize = xfer_size[index];
    ahb_hburst = ahb_burst_type;
    ahb_hprot = 4'b0011;
  endtask

  function automatic void xfer_set(input int index, input logic [1:0] trans, input logic write,
                                   input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata);
    xfer_trans[index] = trans;
    xfer_write[index] = write;
    xfer_addr[index] = addr;
    xfer_size[index] = size;
    xfer_wdata[index] = wdata;
  endfunction

  // Transfers 0 to count-1, pipelined: each address phase overlaps the previous data phase.
  // Called and left at HCLK_DRIVE after an hclk edge.
  task automatic ahb_run(input int count);
    int issue;
    int active;
    issue = 0;
    active = -1;
    ahb_abandoned = 1'b0;
    xfer_sampled = 0;
    for (int i = 0; i < count; i++) begin
      xfer_error[i] = 1'b0;
      xfer_waits[i] = 0;
    end
    ahb_present(0);
    while (issue < count || active >= 0) begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        ahb_abandoned = 1'b1;
        #(HCLK_DRIVE);
        ahb_release_bus();
        return;
      end
      if (ahb_hready !== 1'b1) begin
        if (active >= 0) begin
          xfer_waits[active]++;
          if (xfer_waits[active] == XFER_TIMEOUT) begin
            fail($sformatf("transfer at %03h not answered after %0d hclk cycles", xfer_addr[active], XFER_TIMEOUT));
            $display("BENCH FAIL  %0d errors", error_count);
            $finish;
          end
        end
      end else begin
        if (active >= 0) begin
          xfer_rdata[active] = ahb_hrdata;
          xfer_error[active] = ahb_hresp;
          xfer_end[active] = $realtime;
        end
        active = -1;
        if (issue < count) begin
          active = issue;
          xfer_start[active] = $realtime;
          xfer_sampled++;
          issue++;
        end
        #(HCLK_DRIVE);
        if (active >= 0) begin
          ahb_hwdata = xfer_wdata[active];
        end
        if (issue < count) begin
          ahb_present(issue);
        end else begin
          ahb_release_bus();
        end
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output logic error);
    xfer_set(0, TRANS_NONSEQ, 1'b1, addr, SIZE_WORD, data);
    ahb_run(1);
    error = xfer_error[0];
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    xfer_set(0, TRANS_NONSEQ, 1'b0, addr, SIZE_WORD, 32'(random_main()));
    ahb_run(1);
    data = xfer_rdata[0];
    error = xfer_error[0];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    ahb_write(addr, data, error);
    if (ahb_abandoned) begin
      fail($sformatf("write %03h abandoned by hresetn", addr));
    end else if (error) begin
      fail($sformatf("write %03h = %08h: ERROR response, expected OKAY", addr, data));
    end
    if (addr == REG_LOWQ) shadow_lowq = data;
    if (addr == REG_MARGIN) shadow_margin = data;
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic        error;
    ahb_read(addr, data, error);
    if (error) begin
      fail($sformatf("%s: read %03h got ERROR, expected OKAY %08h", what, addr, expected));
    end else if (data !== expected) begin
      fail($sformatf("%s: read %03h expected %08h, got %08h", what, addr, expected, data));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb_read(addr, data, error);
    if (error) begin
      fail($sformatf("read %03h got ERROR, expected OKAY", addr));
    end
  endtask

  // Wait for ahb_irq to reach a level through its synchronizer
  task automatic check_irq(input logic level, input string what);
    int count;
    count = 0;
    while (ahb_irq !== level && count < 8) begin
      @(posedge hclk);
      count++;
    end
    if (ahb_irq !== level) begin
      fail($sformatf("%s: ahb_irq expected %0d", what, level));
    end
    #(HCLK_DRIVE);
  endtask

  // --------------------------------------------------------------------------
  // Table and threshold programming
  // --------------------------------------------------------------------------

  task automatic write_tables_new(input int first, input int last);
    // writes 0-3 sequences of code 5, 4-7 maps, 8 LOWQ_THRESH, 9 MARGIN_THRESH
    for (int w = first; w <= last; w++) begin
      if (w < 4) reg_write(REG_TSEQ + 12'(4 * (4 * TW_TSC + w)), TW_SEQUENCE[w]);
      else if (w < 8) reg_write(REG_MAP + 12'(4 * (w - 4)), TW_MAP[w - 4]);
      else if (w == 8) reg_write(REG_LOWQ, 32'h0000_0000);
      else reg_write(REG_MARGIN, 32'h0100_0000);
    end
    if (last == 9) begin
      shadow_tables = TABLES_REWRITE;
    end
  endtask

  task automatic write_tables_default();
    for (int m = 0; m < 4; m++) begin
      reg_write(REG_TSEQ + 12'(4 * (4 * TW_TSC + m)), tseq_default[TW_TSC]);
    end
    for (int m = 0; m < 4; m++) begin
      reg_write(REG_MAP + 12'(4 * m), MAP_DEFAULT);
    end
    reg_write(REG_LOWQ, 32'hFFFF_FFFF);
    reg_write(REG_MARGIN, 32'h0000_0000);
    shadow_tables = TABLES_DEFAULT;
  endtask

  task automatic check_reset_values(input string what);
    reg_check(REG_ID, ID_VALUE, {what, ": ID"});
    reg_check(REG_CTRL, 32'h1, {what, ": CTRL"});
    reg_check(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
    reg_check(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
    reg_check(REG_LOWQ, 32'hFFFF_FFFF, {what, ": LOWQ_THRESH"});
    reg_check(REG_MARGIN, 32'h0, {what, ": MARGIN_THRESH"});
    reg_check(REG_LAST_RESULT, 32'h0, {what, ": LAST_RESULT"});
    reg_check(REG_BURST_COUNT, 32'h0, {what, ": BURST_COUNT"});
    reg_check(REG_SHORT, 32'h0, {what, ": SHORT_COUNT"});
    reg_check(REG_LONG, 32'h0, {what, ": LONG_COUNT"});
    reg_check(REG_HEADERLESS, 32'h0, {what, ": HEADERLESS_COUNT"});
    for (int m = 0; m < 4; m++) begin
      reg_check(REG_MAP + 12'(4 * m), MAP_DEFAULT, $sformatf("%s: MAP%0d", what, m));
    end
    for (int tsc = 0; tsc < 8; tsc++) begin
      for (int m = 0; m < 4; m++) begin
        reg_check(REG_TSEQ + 12'(4 * (4 * tsc + m)), tseq_default[tsc], $sformatf("%s: TSEQ tsc %0d m %0d", what, tsc, m));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Called at CORE_DRIVE after a core edge; asserts for exactly count core edges
  task automatic core_reset_pulse(input int count);
    core_rst_n = 1'b0;
    #0.2;
    if (smp_ready !== 1'b0 || soft_valid !== 1'b0) begin
      fail($sformatf("smp_ready %0d soft_valid %0d not low at once with core_rst_n", smp_ready, soft_valid));
    end
    #(CORE_DRIVE - 0.2);
    repeat (count) @(posedge core_clk);
    #(CORE_DRIVE);
    core_rst_n = 1'b1;
  endtask

  // Called at HCLK_DRIVE after an hclk edge
  task automatic ahb_reset_pulse(input int count);
    hresetn = 1'b0;
    ahb_release_bus();
    repeat (count) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
  endtask

  task automatic clear_core_reset_flag(input string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[31] !== 1'b1) begin
      fail($sformatf("%s: STATUS.CORE_RESET not set after a core reset (STATUS %08h)", what, data));
    end
    reg_write(REG_STATUS, CORE_RESET_BIT);
    reg_read(REG_STATUS, data);
    if (data[31] !== 1'b0) begin
      fail($sformatf("%s: STATUS.CORE_RESET still set after writing 1 (STATUS %08h)", what, data));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int     bursts;
    longint span;
    bursts = case_bursts[CASE_WORKLOAD];
    ready_mode = READY_HIGH;
    send_bursts(CASE_WORKLOAD, 0, bursts);
    wait_drained(bursts * 1500 + 4000);
    if (eob_cycle.size() != bursts) begin
      fail($sformatf("workload: %0d bursts out, expected %0d", eob_cycle.size(), bursts));
    end else begin
      span = eob_cycle[bursts - 1] - eob_cycle[2];
      $display("FIGURE burst_cycles %0d", (span + longint'((bursts - 3) / 2)) / longint'(bursts - 3));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: stalls
  // --------------------------------------------------------------------------

  // soft_ready held low until every buffer is full and the intake has stopped, with each burst of
  // another modulation and channel than the one before, so a detected burst waits for the trellis
  // while the next one is complete
  task automatic stalls_full();
    int     first;
    int     last_beats;
    longint start;
    longint still_since;
    first = (seed % 2 == 1) ? 0 : 8;
    ready_mode = READY_LOW;
    send_bursts(CASE_WORKLOAD, first, HELD_BURSTS + 1);
    start = core_cycle;
    still_since = core_cycle;
    last_beats = beats_accepted;
    while (core_cycle - start < 4000 || core_cycle - still_since < 1000) begin
      @(posedge core_clk);
      if (beats_accepted != last_beats) begin
        last_beats = beats_accepted;
        still_since = core_cycle;
      end
      if (core_cycle - start > 20000) begin
        fail("stalls: the intake never stopped with soft_ready held low");
        break;
      end
    end
    #(CORE_DRIVE);
    note($sformatf("stalls: soft_ready low for %0d cycles, %0d bursts complete in the block, intake stopped %0d cycles",
                   core_cycle - start, expected_id.size(), core_cycle - still_since));
    if (expected_id.size() != HELD_BURSTS || beats_accepted != HELD_BURSTS * BURST_BEATS) begin
      fail($sformatf("stalls: %0d bursts and %0d beats taken with the output held, expected %0d and %0d",
                     expected_id.size(), beats_accepted, HELD_BURSTS, HELD_BURSTS * BURST_BEATS));
    end
    ready_mode = READY_HIGH;
    wait_drained(12000);
  endtask

  task automatic run_stalls();
    int bursts;
    stalls_full();
    bursts = case_bursts[CASE_WORKLOAD];
    gap_percent = 10 + seed % 30;
    gap_max = 1 + seed % 6;
    burst_gap_percent = 50;
    burst_gap_max = 300;
    ready_mode = READY_RANDOM;
    ready_percent = 40 + (seed * 17) % 50;
    long_stall_permille = 2;
    note($sformatf("stalls: beat gaps %0d%% up to %0d, soft_ready %0d%%", gap_percent, gap_max, ready_percent));
    send_bursts(CASE_WORKLOAD, 0, bursts);
    send_bursts(CASE_SHORT4, 0, case_bursts[CASE_SHORT4]);
    wait_drained(200000);
    ready_mode = READY_HIGH;
  endtask

  // --------------------------------------------------------------------------
  // Run: idle front end (design review R1)
  // --------------------------------------------------------------------------

  task automatic run_idle();
    logic [31:0] data;
    ready_mode = READY_HIGH;

    // Single bursts into an idle block
    latency_check = 1'b1;
    for (int b = 0; b < case_bursts[CASE_SHORT4]; b++) begin
      send_bursts(CASE_SHORT4, b, 1);
      wait_drained(IDLE_LATENCY + 400);
      core_cycles(50);
    end

    // Groups of two and three back to back, then the front end stops
    for (int group = 2; group <= 3; group++) begin
      send_bursts(CASE_WORKLOAD, group * 3, group);
      wait_drained(IDLE_LATENCY + BURST_PERIOD * group + 400);
      core_cycles(20);
      reg_check(REG_LAST_RESULT, burst_last_result(burst_id(CASE_WORKLOAD, group * 3 + group - 1),
                expected_memory[burst_id(CASE_WORKLOAD, group * 3 + group - 1) * BURST_WORDS][44]), "idle: LAST_RESULT");
      reg_read(REG_STATUS, data);
      if (data[0] !== 1'b0) begin
        fail("idle: STATUS.BUSY set with no burst in the block");
      end
    end
    latency_check = 1'b0;

    // Nothing more leaves
    core_cycles(3000);
    if (bursts_out != case_bursts[CASE_SHORT4] + 5) begin
      fail($sformatf("idle: %0d bursts out, expected %0d", bursts_out, case_bursts[CASE_SHORT4] + 5));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: STATUS.BUSY over one burst
  // --------------------------------------------------------------------------

  // A read that ends before the last soft word is accepted was executed in
  // core_clk before it, so it must read BUSY 1. A read that starts after that
  // word reaches core_clk only through the bridge's synchronizer, more than
  // the two cycles by which STATUS may lag the word, so it must read BUSY 0.
  // A read that spans the word may give either.
  task automatic run_status_busy();
    realtime beat_time;
    longint  last_beat;
    int      busy_reads;
    int      spanning_reads;
    int      idle_reads;
    ready_mode = READY_HIGH;
    latency_check = 1'b1;
    reg_check(REG_STATUS, 32'h0, "status_busy: STATUS before the burst");

    send_bursts(CASE_WORKLOAD, 0, 1);
    wait (expected_id.size() > 0);
    beat_time = $realtime - CORE_DRIVE;
    last_beat = core_cycle;
    @(posedge hclk);
    #(HCLK_DRIVE);

    // Pipelined reads, XFER_MAX at a time, until one has started after the last word
    for (int i = 0; i < XFER_MAX; i++) begin
      xfer_set(i, TRANS_NONSEQ, 1'b0, REG_STATUS, SIZE_WORD, 32'h0);
    end
    busy_reads = 0;
    spanning_reads = 0;
    idle_reads = 0;
    while (idle_reads == 0) begin
      ahb_run(XFER_MAX);
      for (int i = 0; i < XFER_MAX; i++) begin
        string span;
        span = $sformatf("STATUS read from %0d to %0d core cycles after the last beat",
                         longint'((xfer_start[i] - beat_time) / core_period),
                         longint'((xfer_end[i] - beat_time) / core_period));
        if (xfer_error[i]) begin
          fail($sformatf("status_busy: %s got ERROR", span));
        end else if (bursts_out == 0 || xfer_end[i] <= eob_time) begin
          busy_reads++;
          if (xfer_rdata[i] !== 32'h1) begin
            fail($sformatf("status_busy: %s gave %08h with the burst in the block, expected BUSY 1",
                           span, xfer_rdata[i]));
          end
        end else if (xfer_start[i] >= eob_time) begin
          idle_reads++;
          if (xfer_rdata[i] !== 32'h0) begin
            fail($sformatf("status_busy: %s, started %0.1f ns after the last soft word, gave %08h, expected BUSY 0",
                           span, xfer_start[i] - eob_time, xfer_rdata[i]));
          end
        end else begin
          spanning_reads++;
        end
      end
      if (bursts_out == 0 && core_cycle - last_beat > longint'(IDLE_LATENCY + 400)) begin
        fail($sformatf("status_busy: no last soft word %0d cycles after the last beat", core_cycle - last_beat));
        break;
      end
    end
    note($sformatf("status_busy: %0d reads with the burst in the block, %0d spanning its last word, %0d after it",
                   busy_reads, spanning_reads, idle_reads));
    latency_check = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Run: core reset alone (design review R3)
  // --------------------------------------------------------------------------

  // A transfer pending when core_rst_n falls ends OKAY (executed before the reset, a read with the
  // data from before it) or ERROR. The flag is set by the third hclk edge after the fall, and a
  // response decided on that edge ends one edge later, so no OKAY ends after the fourth.
  task automatic check_caught_access(input string what, input bit is_read, input logic [31:0] value_before,
                                     input realtime fall);
    if (xfer_error[0]) return;
    if (xfer_end[0] > fall + (FLAG_SET_CYCLES + 1) * 2.0 * HCLK_HALF) begin
      fail($sformatf("%s: pending access answered OKAY %0.1f ns after core_rst_n fell, after the flag was set",
                     what, xfer_end[0] - fall));
    end else if (is_read && xfer_rdata[0] !== value_before) begin
      fail($sformatf("%s: read answered OKAY with %08h, expected the value before the reset %08h",
                     what, xfer_rdata[0], value_before));
    end
  endtask

  task automatic wait_flag_clear(input realtime rise);
    while ($realtime < rise + FLAG_CLEAR_CYCLES * 2.0 * HCLK_HALF) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
    end
  endtask

  // Checks after a core reset, once the flag has cleared
  task automatic check_after_core_reset(input string what);
    reg_check(REG_LOWQ, 32'hFFFF_FFFF, {what, ": LOWQ_THRESH after the reset"});
    reg_check(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE after the reset (a replayed write, or one answered ERROR, shows here)"});
    reg_check(REG_ID, ID_VALUE, {what, ": ID after the reset"});
    clear_core_reset_flag(what);
  endtask

  task automatic core_reset_sweep();
    logic [31:0] data;
    logic        error;
    int          access_edges;
    int          offsets;
    realtime     reset_start;
    realtime     reset_end;
    int          trial;
    int          answered_error;

    // Access length, unreset
    reg_write(REG_LOWQ, 32'h1234_0000);
    xfer_set(0, TRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, SIZE_WORD, 32'h3);
    ahb_run(1);
    access_edges = xfer_waits[0] + 1;
    offsets = int'((access_edges + 1) * 2.0 * HCLK_HALF / core_period) + 3;
    note($sformatf("core reset sweep: access of %0d hclk cycles, %0d offsets", access_edges, offsets));
    reg_write(REG_IRQ_ENABLE, 32'h0);

    trial = 0;
    answered_error = 0;
    for (int width = 1; width <= 3; width++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = 0; offset <= offsets; offset++) begin
          logic [31:0] lowq_value;
          string       what;
          trial++;
          what = $sformatf("core reset %0d cycles at offset %0d of a %s", width, offset, kind == 0 ? "write" : "read");
          lowq_value = 32'h1234_0000 + 32'(trial);
          reg_write(REG_LOWQ, lowq_value);
          if (kind == 0) begin
            xfer_set(0, TRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, SIZE_WORD, 32'(1 + trial % 3));
          end else begin
            xfer_set(0, TRANS_NONSEQ, 1'b0, REG_LOWQ, SIZE_WORD, 32'h0);
          end
          xfer_sampled = 0;
          fork
            ahb_run(1);
            begin
              wait (xfer_sampled > 0);
              #(HCLK_DRIVE);
              repeat (offset) @(posedge core_clk);
              if (offset > 0) #(CORE_DRIVE);
              reset_start = $realtime;
              core_rst_n = 1'b0;
              repeat (width) @(posedge core_clk);
              #(CORE_DRIVE);
              core_rst_n = 1'b1;
              reset_end = $realtime;
            end
          join

          // Outcome of the access caught by the reset
          answered_error += xfer_error[0] ? 1 : 0;
          check_caught_access(what, kind == 1, lowq_value, reset_start);

          // A transfer in the first hclk cycle after the reset: ERROR, or OKAY with the right data
          if (reset_end > xfer_end[0]) begin
            @(posedge hclk);
            #(HCLK_DRIVE);
          end
          ahb_read(REG_ID, data, error);
          if (!error && data !== ID_VALUE) begin
            fail($sformatf("%s: first read after the reset returned %08h, expected ID %08h", what, data, ID_VALUE));
          end

          wait_flag_clear(reset_end);
          check_after_core_reset(what);
        end
      end
    end
    note($sformatf("core reset sweep: %0d trials, %0d accesses answered ERROR", trial, answered_error));
  endtask

  // One-cycle core resets at every phase of hclk, first with the bus idle, then falling between
  // 18 ns before and 20 ns after the address phase of a write or a read, so that some transfers
  // start while core_rst_n is low and some just after it.
  task automatic core_reset_phases();
    int started_low;
    int answered_error;
    started_low = 0;
    answered_error = 0;

    // Bus idle: the flag alone
    for (int step = 0; step < PHASE_STEPS; step++) begin
      logic [31:0] data;
      realtime     rise;
      #(step * PHASE_STEP_NS);
      core_rst_n = 1'b0;
      #(core_period);
      core_rst_n = 1'b1;
      rise = $realtime;
      wait_flag_clear(rise);
      reg_read(REG_STATUS, data);
      if (data[31] !== 1'b1) begin
        fail($sformatf("one-cycle core reset %0.1f ns after an hclk edge, bus idle: STATUS.CORE_RESET not set (STATUS %08h)",
                       HCLK_DRIVE + step * PHASE_STEP_NS, data));
      end
      reg_write(REG_STATUS, CORE_RESET_BIT);
    end

    // A write or a read at each phase
    for (int step = 0; step < PHASE_STEPS; step++) begin
      string       what;
      bit          is_read;
      realtime     fall;
      realtime     rise;
      logic [31:0] lowq_value;
      logic [31:0] data;
      bit          error;
      realtime     start;
      is_read = step % 2 == 1;
      lowq_value = 32'h5A00_0000 + 32'(step);
      reg_write(REG_LOWQ, lowq_value);
      if (is_read) begin
        xfer_set(0, TRANS_NONSEQ, 1'b0, REG_LOWQ, SIZE_WORD, 32'h0);
      end else begin
        xfer_set(0, TRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, SIZE_WORD, 32'h3);
      end
      fork
        ahb_run(1);
        begin
          #(step * PHASE_STEP_NS);
          fall = $realtime;
          core_rst_n = 1'b0;
          #(core_period);
          core_rst_n = 1'b1;
          rise = $realtime;
        end
      join

      error = xfer_error[0];
      start = xfer_start[0];
      what = $sformatf("one-cycle core reset %0.1f ns from the address phase of a %s", fall - start,
                       is_read ? "read" : "write");
      answered_error += error ? 1 : 0;
      if (start < fall) begin
        check_caught_access(what, is_read, lowq_value, fall);
      end else if (start < rise) begin
        started_low++;
        if (!error) begin
          fail($sformatf("%s: transfer started while core_rst_n was low answered OKAY", what));
        end
      end else if (!error && is_read && xfer_rdata[0] !== 32'hFFFF_FFFF) begin
        fail($sformatf("%s: read started after the reset answered OKAY with %08h, expected the reset value",
                       what, xfer_rdata[0]));
      end

      // Only a write started after the pulse and answered OKAY may remain
      wait_flag_clear(rise);
      reg_read(REG_STATUS, data);
      if (data[31] !== 1'b1) begin
        fail($sformatf("%s: STATUS.CORE_RESET not set (STATUS %08h)", what, data));
      end
      reg_write(REG_STATUS, CORE_RESET_BIT);
      reg_check(REG_IRQ_ENABLE, (!is_read && !error && start > rise) ? 32'h3 : 32'h0,
                $sformatf("%s answered %s: IRQ_ENABLE", what, error ? "ERROR" : "OKAY"));
    end
    note($sformatf("core reset phases: %0d one-cycle resets with the bus idle and %0d with a transfer, %0d started while core_rst_n was low, %0d ERROR",
                   PHASE_STEPS, PHASE_STEPS, started_low, answered_error));
  endtask

  // Transfers started while the core is in reset
  task automatic core_reset_long();
    logic [31:0] data;
    logic        error;
    realtime     reset_end;
    core_rst_n = 1'b0;
    for (int i = 0; i < 3; i++) begin
      ahb_write(REG_IRQ_ENABLE, 32'h3, error);
      if (!error) fail("write during a core reset answered OKAY");
      ahb_read(REG_ID, data, error);
      if (!error) fail("read during a core reset answered OKAY");
    end
    @(posedge core_clk);
    #(CORE_DRIVE);
    core_rst_n = 1'b1;
    reset_end = $realtime;
    @(posedge hclk);
    #(HCLK_DRIVE);
    // Back-to-back reads from the first hclk cycle; those after the flag's limit must be OKAY
    for (int i = 0; i < 10; i++) begin
      xfer_set(i, TRANS_NONSEQ, 1'b0, REG_ID, SIZE_WORD, 32'h0);
    end
    ahb_run(10);
    for (int i = 0; i < 10; i++) begin
      if (xfer_error[i] && xfer_start[i] > reset_end + FLAG_CLEAR_CYCLES * 2.0 * HCLK_HALF) begin
        fail($sformatf("read %0d started %0.1f ns after the core reset answered ERROR", i, xfer_start[i] - reset_end));
      end
      if (!xfer_error[i] && xfer_rdata[i] !== ID_VALUE) begin
        fail($sformatf("read %0d after the core reset returned %08h, expected %08h", i, xfer_rdata[i], ID_VALUE));
      end
    end
    check_after_core_reset("long core reset");
    check_reset_values("after a long core reset");
  endtask

  // Core resets in mid-traffic
  task automatic core_reset_traffic();
    string stages [4];
    stages = '{"intake", "detection", "output", "the trellis"};
    for (int width = 1; width <= 3; width++) begin
      for (int point = 0; point < 4; point++) begin
        string what;
        int    out_before;
        what = $sformatf("core reset %0d cycles during %s", width, stages[point]);
        reg_write(REG_IRQ_ENABLE, 32'h3);
        send_bursts(CASE_SHORT4, 0, 4);
        if (point == 0) begin
          wait (beats_accepted % BURST_BEATS == 80);
        end else if (point == 1) begin
          wait (expected_id.size() > 0);
          @(posedge core_clk);
          #(CORE_DRIVE);
          core_cycles(100);
        end else if (point == 2) begin
          wait (output_word == 60);
        end else begin
          // The first burst reached an idle block, so its trellis follows its
          // detection; the widths fall early, midway and late in the trellis
          wait (expected_id.size() > 0);
          @(posedge core_clk);
          #(CORE_DRIVE);
          core_cycles(DETECTION_CYCLES + TRELLIS_CYCLES * (2 * width - 1) / 6);
        end
        @(posedge core_clk);
        #(CORE_DRIVE);

        // Traffic resumes from the first cycle after the reset
        send_queue.delete();
        send_bursts(CASE_SHORT4, (width + point) % 4, 1);
        send_bursts(CASE_SHORT4, (width + point + 1) % 4, 1);
        core_reset_pulse(width);
        beats_accepted = 0;
        hclk_cycles(5);
        reg_check(REG_BURST_COUNT, 32'h0, {what, ": BURST_COUNT after the reset"});
        check_after_core_reset(what);
        out_before = bursts_out;
        wait_drained(6000);
        if (bursts_out != out_before + 2) begin
          fail($sformatf("%s: %0d bursts out after the reset, expected 2", what, bursts_out - out_before));
        end
      end
    end
  endtask

  task automatic run_core_reset();
    ready_mode = READY_HIGH;
    core_reset_sweep();
    core_reset_phases();
    core_reset_long();
    core_reset_traffic();
  endtask

  // --------------------------------------------------------------------------
  // Run: AHB reset alone (design review R2 and R3)
  // --------------------------------------------------------------------------

  task automatic run_ahb_reset();
    int          access_edges;
    logic [31:0] current;
    int          trial;
    int          abandoned;
    ready_mode = READY_HIGH;

    // Background traffic, checked throughout
    send_bursts(CASE_WORKLOAD, 0, case_bursts[CASE_WORKLOAD]);

    reg_write(REG_IRQ_ENABLE, 32'h2);
    current = 32'h2;
    xfer_set(0, TRANS_NONSEQ, 1'b0, REG_IRQ_ENABLE, SIZE_WORD, 32'h0);
    ahb_run(1);
    access_edges = xfer_waits[0] + 1;
    note($sformatf("AHB reset sweep: access of %0d hclk cycles", access_edges));

    trial = 0;
    abandoned = 0;
    for (int width = 1; width <= 3; width++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = 0; offset <= access_edges + 2; offset++) begin
          string       what;
          logic [31:0] written;
          logic [31:0] after;
          trial++;
          what = $sformatf("hresetn %0d cycles at offset %0d of a %s", width, offset, kind == 0 ? "write" : "read");
          written = 32'h1;
          after = 32'h3 - 32'(trial % 2);
          if (kind == 0) begin
            xfer_set(0, TRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, SIZE_WORD, written);
          end else begin
            xfer_set(0, TRANS_NONSEQ, 1'b0, REG_ID, SIZE_WORD, 32'h0);
          end
          xfer_sampled = 0;
          fork
            ahb_run(1);
            begin
              wait (xfer_sampled > 0);
              #(HCLK_DRIVE);
              repeat (offset) @(posedge hclk);
              if (offset > 0) #(HCLK_DRIVE);
              ahb_reset_pulse(width);
            end
          join
          abandoned += ahb_abandoned ? 1 : 0;
          if (!ahb_abandoned && xfer_error[0]) begin
            fail($sformatf("%s: access finished before the reset answered ERROR", what));
          end

          // The transfer of the first cycle after the release is accepted
          if (kind == 0) begin
            xfer_set(0, TRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, SIZE_WORD, after);
            xfer_set(1, TRANS_NONSEQ, 1'b0, REG_IRQ_ENABLE, SIZE_WORD, 32'h0);
            ahb_run(2);
            if (xfer_error[0] || xfer_error[1]) begin
              fail($sformatf("%s: write and read in the first cycles after the release got ERROR", what));
            end else if (xfer_rdata[1] !== after) begin
              fail($sformatf("%s: read after the first write returned %08h, expected %08h", what, xfer_rdata[1], after));
            end
          end else begin
            xfer_set(0, TRANS_NONSEQ, 1'b0, REG_IRQ_ENABLE, SIZE_WORD, 32'h0);
            xfer_set(1, TRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, SIZE_WORD, after);
            ahb_run(2);
            if (xfer_error[0] || xfer_error[1]) begin
              fail($sformatf("%s: read and write in the first cycles after the release got ERROR", what));
            end else if (xfer_rdata[0] !== current) begin
              fail($sformatf("%s: first read after the release returned %08h, expected %08h", what, xfer_rdata[0], current));
            end
          end
          current = after;
          reg_check(REG_ID, ID_VALUE, {what, ": ID"});
          hclk_cycles(10);
          reg_check(REG_IRQ_ENABLE, current, {what, ": IRQ_ENABLE (no late or repeated write)"});
        end
      end
    end

    note($sformatf("AHB reset sweep: %0d trials, %0d accesses abandoned", trial, abandoned));

    // Resets with no access in progress
    for (int width = 1; width <= 3; width++) begin
      hclk_cycles(37 * width);
      ahb_reset_pulse(width);
      reg_check(REG_IRQ_ENABLE, current, "hresetn with the bus idle: IRQ_ENABLE");
    end

    wait_drained(30000);
    if (bursts_out != case_bursts[CASE_WORKLOAD]) begin
      fail($sformatf("AHB reset: %0d bursts out, expected %0d", bursts_out, case_bursts[CASE_WORKLOAD]));
    end
    reg_check(REG_BURST_COUNT, 32'(case_bursts[CASE_WORKLOAD]), "AHB reset: BURST_COUNT");
    reg_read(REG_STATUS, current);
    if (current[31] !== 1'b0) begin
      fail("AHB reset: STATUS.CORE_RESET set with no core reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: hresetn under a held address phase (Interface Specification, section 6.3)
  // --------------------------------------------------------------------------

  // A write to LOWQ_THRESH is accepted at h0 and waits, and the master holds a
  // write to MARGIN_THRESH in its address phase behind it. hresetn falls just
  // before h2, the second edge after h0. The master's own reset reaches the
  // pins only after h2, so at h2 the slave, whose HREADYOUT is high in reset,
  // sees that address phase with HREADY high. The first write completes whole
  // or is lost, depending on where the core half raises its strobe against its
  // own reset, so the core_clk phase is swept. The second write was never
  // accepted, so MARGIN_THRESH keeps its value.
  //
  // When hresetn is low over h2 alone, no edge with the bus idle comes between
  // B's address phase and the release. The transfer of the first cycle after
  // the release is then a read of either register or a write to IRQ_ENABLE,
  // and each must be executed with its own address, direction and data.
  localparam realtime NEXT_PHASE_FIRST = 0.125;
  localparam realtime NEXT_PHASE_STEP  = 0.25;
  localparam realtime NEXT_LEAD_FIRST  = 1.0;
  localparam realtime NEXT_LEAD_STEP   = 0.5;
  localparam int      NEXT_LEADS       = 5;
  localparam int      NEXT_SETTLED     = 8;

  // Transfer in the first cycle after the release
  localparam int      NEXT_READ_LOWQ   = 0;
  localparam int      NEXT_READ_MARGIN = 1;
  localparam int      NEXT_WRITE_IRQ   = 2;
  localparam int      NEXT_KINDS       = 3;

  // Counts by reset length (0: one cycle, 1: two to five) and transfer after it
  int          next_cases     [2][NEXT_KINDS];
  int          next_failed    [2][NEXT_KINDS];
  int          next_lowq_old  [2];
  int          next_lowq_new  [2];
  int          next_margin_changed;
  logic [31:0] next_margin;
  logic [31:0] next_irq;

  function automatic string next_value_name(input logic [31:0] value, input logic [31:0] own_before,
                                            input logic [31:0] other_before, input logic [31:0] first_data,
                                            input logic [31:0] second_data, input logic [31:0] bus_data);
    if (value === own_before) return "its old value";
    if (value === first_data) return "A, the first write's data";
    if (value === second_data) return "B, the second write's data";
    if (value === other_before) return "the other register's old value";
    if (value === bus_data) return "HWDATA of the transfer after the release";
    return "no value written";
  endfunction

  function automatic string next_kind_name(input int kind);
    if (kind == NEXT_READ_LOWQ) return "a read of LOWQ_THRESH";
    if (kind == NEXT_READ_MARGIN) return "a read of MARGIN_THRESH";
    return "a write to IRQ_ENABLE";
  endfunction

  // phase: first core_clk rising edge after h1; lead: hresetn fall before h2;
  // width: hclk edges in reset; gap: idle hclk cycles before h0;
  // kind: transfer in the first cycle after the release
  task automatic ahb_reset_next_case(input realtime phase, input realtime lead, input int width, input int gap,
                                     input int kind);
    logic [31:0] value;
    logic [31:0] lowq_before;
    logic [31:0] margin_before;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] bus_data;
    logic [31:0] irq_data;
    logic [31:0] first_rdata;
    logic        first_error;
    realtime     first_start;
    logic [31:0] lowq_after;
    logic [31:0] margin_after;
    logic [31:0] irq_after;
    realtime     h1;
    realtime     last_edge;
    realtime     shift;
    realtime     core_edge;
    bit          pins_held;
    string       what;
    int          errors_before;
    int          length;

    // Four distinct values, MARGIN_THRESH kept from the case before
    value = 32'(random_main());
    lowq_before = value;
    margin_before = next_margin;
    first_data = value ^ 32'hA36E_9C35;
    second_data = value ^ 32'h0F1B_D7E8;
    reg_write(REG_LOWQ, lowq_before);
    if (gap > 0) begin
      hclk_cycles(gap);
    end

    // Core edge phase against h1, two hclk edges ahead
    h1 = $realtime - HCLK_DRIVE + 4.0 * HCLK_HALF;
    shift = h1 + phase - core_rise;
    shift = shift - core_period * $floor(shift / core_period);
    core_shift = shift;

    // Write A held in wait states, write B held in its address phase
    xfer_set(0, TRANS_NONSEQ, 1'b1, REG_LOWQ, SIZE_WORD, first_data);
    xfer_set(1, TRANS_NONSEQ, 1'b1, REG_MARGIN, SIZE_WORD, second_data);
    xfer_sampled = 0;
    pins_held = 1'b0;
    core_edge = 0.0;
    last_edge = 0.0;
    fork
      ahb_run(2);
      begin
        wait (xfer_sampled > 0);
        @(posedge hclk);
        h1 = $realtime;
        @(posedge core_clk);
        core_edge = $realtime - h1;
        #(h1 + 2.0 * HCLK_HALF - lead - $realtime);
        hresetn = 1'b0;
        @(posedge hclk);
        pins_held = ahb_hsel === 1'b1 && ahb_htrans === TRANS_NONSEQ && ahb_haddr === REG_MARGIN
                    && ahb_hwrite === 1'b1 && ahb_hready === 1'b1;
        repeat (width - 1) @(posedge hclk);
        last_edge = $realtime;
        #(HCLK_DRIVE);
        hresetn = 1'b1;
      end
    join

    errors_before = error_count;
    length = width == 1 ? 0 : 1;
    what = $sformatf("ahb_reset_next: core_clk %0.3f ns after h1, hresetn %0.1f ns before h2 for %0d cycles, %0d idle cycles before h0, then %s",
                     core_edge, lead, width, gap, next_kind_name(kind));
    if (core_edge < phase - 0.01 || core_edge > phase + 0.01) begin
      fail($sformatf("%s: bench placed the core edge at %0.3f ns, not %0.3f ns", what, core_edge, phase));
    end
    if (!ahb_abandoned || xfer_sampled != 1 || xfer_waits[0] != 1 || !pins_held) begin
      fail($sformatf("%s: bench did not reach the case (abandoned %0d, address phases %0d, wait states %0d, B on the pins at h2 %0d)",
                     what, ahb_abandoned, xfer_sampled, xfer_waits[0], pins_held));
    end

    // Transfer in the first cycle after the release
    bus_data = 32'(random_main());
    irq_data = next_irq ^ 32'(1 + random_main() % 3);
    if (kind == NEXT_READ_LOWQ) begin
      xfer_set(0, TRANS_NONSEQ, 1'b0, REG_LOWQ, SIZE_WORD, bus_data);
    end else if (kind == NEXT_READ_MARGIN) begin
      xfer_set(0, TRANS_NONSEQ, 1'b0, REG_MARGIN, SIZE_WORD, bus_data);
    end else begin
      bus_data = irq_data;
      xfer_set(0, TRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, SIZE_WORD, irq_data);
    end
    ahb_run(1);
    first_rdata = xfer_rdata[0];
    first_error = xfer_error[0];
    first_start = xfer_start[0];
    if (first_start < last_edge + 2.0 * HCLK_HALF - 0.01 || first_start > last_edge + 2.0 * HCLK_HALF + 0.01) begin
      fail($sformatf("%s: bench placed its address phase %0.1f ns after the last edge in reset", what,
                     first_start - last_edge));
    end
    if (first_error) begin
      fail($sformatf("%s: ERROR response, expected OKAY", what));
    end else if (kind == NEXT_READ_LOWQ && first_rdata !== lowq_before && first_rdata !== first_data) begin
      fail($sformatf("%s: read %08h (%s), expected old %08h or A %08h",
                     what, first_rdata, next_value_name(first_rdata, lowq_before, margin_before, first_data, second_data, bus_data),
                     lowq_before, first_data));
    end else if (kind == NEXT_READ_MARGIN && first_rdata !== margin_before) begin
      fail($sformatf("%s: read %08h (%s), expected old %08h",
                     what, first_rdata, next_value_name(first_rdata, margin_before, lowq_before, first_data, second_data, bus_data),
                     margin_before));
    end
    if (kind == NEXT_WRITE_IRQ) begin
      next_irq = irq_data;
    end

    // Registers after it
    reg_read(REG_LOWQ, lowq_after);
    reg_read(REG_MARGIN, margin_after);
    if (kind == NEXT_WRITE_IRQ) begin
      reg_read(REG_IRQ_ENABLE, irq_after);
    end else begin
      irq_after = next_irq;
    end
    if (lowq_after === first_data) begin
      next_lowq_new[length]++;
    end else if (lowq_after === lowq_before) begin
      next_lowq_old[length]++;
    end else begin
      fail($sformatf("%s: LOWQ_THRESH %08h (%s), expected old %08h or A %08h",
                     what, lowq_after, next_value_name(lowq_after, lowq_before, margin_before, first_data, second_data, bus_data),
                     lowq_before, first_data));
    end
    if (kind == NEXT_READ_LOWQ && !first_error && first_rdata !== lowq_after
        && (first_rdata === lowq_before || first_rdata === first_data)) begin
      fail($sformatf("%s: read %08h, then LOWQ_THRESH %08h (written after the read)", what, first_rdata, lowq_after));
    end
    if (margin_after !== margin_before) begin
      next_margin_changed++;
      fail($sformatf("%s: MARGIN_THRESH %08h (%s), expected old %08h; A %08h, B %08h",
                     what, margin_after, next_value_name(margin_after, margin_before, lowq_before, first_data, second_data, bus_data),
                     margin_before, first_data, second_data));
      reg_write(REG_MARGIN, next_margin);
    end
    if (irq_after !== next_irq) begin
      fail($sformatf("%s: IRQ_ENABLE %08h, expected %08h", what, irq_after, next_irq));
      next_irq = irq_after;
    end
    next_cases[length][kind]++;
    if (error_count != errors_before) begin
      next_failed[length][kind]++;
    end
  endtask

  task automatic run_ahb_reset_next();
    int phases;
    phases = int'($floor((core_period - NEXT_PHASE_FIRST) / NEXT_PHASE_STEP)) + 1;
    for (int length = 0; length < 2; length++) begin
      next_lowq_old[length] = 0;
      next_lowq_new[length] = 0;
      for (int kind = 0; kind < NEXT_KINDS; kind++) begin
        next_cases[length][kind] = 0;
        next_failed[length][kind] = 0;
      end
    end
    next_margin_changed = 0;
    next_margin = 32'(random_main());
    next_irq = 32'h1;
    reg_write(REG_MARGIN, next_margin);
    reg_write(REG_IRQ_ENABLE, next_irq);

    // hresetn low over h2 alone, every transfer after it
    for (int kind = 0; kind < NEXT_KINDS; kind++) begin
      for (int lead = 0; lead < NEXT_LEADS; lead++) begin
        for (int phase = 0; phase < phases; phase++) begin
          ahb_reset_next_case(NEXT_PHASE_FIRST + phase * NEXT_PHASE_STEP, NEXT_LEAD_FIRST + lead * NEXT_LEAD_STEP,
                              1, NEXT_SETTLED, kind);
        end
      end
    end

    // Two to five cycles, eight idle cycles before h0
    for (int width = 2; width <= 5; width++) begin
      for (int lead = 0; lead < NEXT_LEADS; lead++) begin
        for (int phase = 0; phase < phases; phase++) begin
          ahb_reset_next_case(NEXT_PHASE_FIRST + phase * NEXT_PHASE_STEP, NEXT_LEAD_FIRST + lead * NEXT_LEAD_STEP,
                              width, NEXT_SETTLED, (lead + phase) % NEXT_KINDS);
        end
      end
    end

    // The first write 0 to 7 idle cycles after the one before it, one and two cycles
    for (int gap = 0; gap < NEXT_SETTLED; gap++) begin
      for (int phase = 0; phase < phases; phase++) begin
        ahb_reset_next_case(NEXT_PHASE_FIRST + phase * NEXT_PHASE_STEP, 2.0, 1 + phase % 2, gap,
                            (gap + phase / 2) % NEXT_KINDS);
      end
    end

    note($sformatf("ahb_reset_next: %0d phases, MARGIN_THRESH changed in %0d cases", phases, next_margin_changed));
    for (int length = 0; length < 2; length++) begin
      int    cases;
      string group;
      group = length == 0 ? "one-cycle resets" : "resets of 2 to 5 cycles";
      cases = next_cases[length][NEXT_READ_LOWQ] + next_cases[length][NEXT_READ_MARGIN] + next_cases[length][NEXT_WRITE_IRQ];
      note($sformatf("ahb_reset_next, %s: %0d cases, LOWQ_THRESH old in %0d, A in %0d, other in %0d; failing cases %0d of %0d after a read of LOWQ_THRESH, %0d of %0d after a read of MARGIN_THRESH, %0d of %0d after a write to IRQ_ENABLE",
                     group, cases,
                     next_lowq_old[length], next_lowq_new[length], cases - next_lowq_old[length] - next_lowq_new[length],
                     next_failed[length][NEXT_READ_LOWQ], next_cases[length][NEXT_READ_LOWQ],
                     next_failed[length][NEXT_READ_MARGIN], next_cases[length][NEXT_READ_MARGIN],
                     next_failed[length][NEXT_WRITE_IRQ], next_cases[length][NEXT_WRITE_IRQ]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: table and threshold writes in each stage of a burst (design review R4)
  // --------------------------------------------------------------------------

  task automatic wait_last_result(input int id, input int limit_reads);
    logic [31:0] data;
    logic [31:0] expected;
    expected = burst_last_result(id, burst_lowq(id, shadow_lowq, shadow_margin));
    for (int i = 0; i < limit_reads; i++) begin
      reg_read(REG_LAST_RESULT, data);
      if (data === expected) return;
    end
    fail($sformatf("LAST_RESULT never showed %s (%08h)", burst_name(id), expected));
  endtask

  task automatic check_detection_pending(input int id, input string what);
    logic [31:0] data;
    reg_read(REG_LAST_RESULT, data);
    if (data === burst_last_result(id, 1'b0) || data === burst_last_result(id, 1'b1)) begin
      fail($sformatf("bench: %s: detection of %s already done, the write did not land in detection", what, burst_name(id)));
    end
  endtask

  task automatic run_tables();
    int out_before;
    int start_words;
    ready_mode = READY_HIGH;

    // Before detection: the writes complete while the burst is still arriving
    pause_beat = 120;
    send_bursts(CASE_TABLEWRITE, 0, 1);
    wait (pause_reached);
    write_tables_new(0, 9);
    pause_beat = -1;
    pause_reached = 1'b0;
    wait_drained(4000);
    write_tables_default();

    // During detection; the next burst waits full in its slot while the last write completes
    send_bursts(CASE_SHORT4, 0, 1);
    wait (expected_id.size() > 0);
    pause_beat = 150;
    send_bursts(CASE_TABLEWRITE, 1, 1);
    write_tables_new(0, 8);
    wait (pause_reached);
    expectation_deferred = 1'b1;
    pause_beat = -1;
    pause_reached = 1'b0;
    wait (expected_id.size() > 1);
    write_tables_new(9, 9);
    note($sformatf("tables: last write done %0d cycles after the last beat of the burst in detection",
                   core_cycle - expected_beat[0]));
    check_detection_pending(burst_id(CASE_SHORT4, 0), "during detection");
    refresh_last_expected();
    expectation_deferred = 1'b0;
    wait_drained(6000);
    write_tables_default();

    // During the trellis: right after the detection result appears
    send_bursts(CASE_SHORT4, 1, 1);
    wait_last_result(burst_id(CASE_SHORT4, 1), 200);
    out_before = bursts_out;
    write_tables_new(0, 9);
    note($sformatf("tables: trellis-stage writes done %0d cycles after the last beat", core_cycle - expected_beat[0]));
    if (output_word != 0 || bursts_out != out_before) begin
      fail("bench: trellis-stage writes did not complete before the output began");
    end
    send_bursts(CASE_TABLEWRITE, 2, 1);
    wait_drained(6000);
    write_tables_default();

    // During the output, held by soft_ready
    ready_mode = READY_LOW;
    send_bursts(CASE_SHORT4, 2, 1);
    wait (soft_valid === 1'b1);
    ready_mode = READY_HIGH;
    wait (output_word == 10);
    ready_mode = READY_LOW;
    core_cycles(2);
    start_words = output_word;
    write_tables_new(0, 9);
    if (output_word != start_words) begin
      fail("bench: output moved while soft_ready was held low");
    end
    ready_mode = READY_HIGH;
    send_bursts(CASE_TABLEWRITE, 3, 1);
    wait_drained(6000);

    // The remaining bursts under the new tables
    send_bursts(CASE_TABLEWRITE, 4, case_bursts[CASE_TABLEWRITE] - 4);
    wait_drained(10000);
    reg_check(REG_LAST_RESULT, burst_last_result(burst_id(CASE_TABLEWRITE, case_bursts[CASE_TABLEWRITE] - 1),
              burst_lowq(burst_id(CASE_TABLEWRITE, case_bursts[CASE_TABLEWRITE] - 1), shadow_lowq, shadow_margin)),
              "tables: LAST_RESULT");

    // A core reset restores the tables
    core_reset_pulse(2);
    hclk_cycles(5);
    clear_core_reset_flag("tables");
    send_bursts(CASE_SHORT4, 3, 1);
    wait_drained(4000);
  endtask

  // --------------------------------------------------------------------------
  // Run: framing errors
  // --------------------------------------------------------------------------

  task automatic run_framing();
    logic [31:0] data;
    ready_mode = READY_HIGH;
    reg_write(REG_IRQ_ENABLE, 32'h2);

    // Headerless run at the start, with a gap inside
    send_item(ITEM_EXTRA, burst_id(CASE_WORKLOAD, 5), 6);
    send_item(ITEM_GAP, 0, 3);
    send_item(ITEM_EXTRA, burst_id(CASE_WORKLOAD, 6), 4);
    send_bursts(CASE_SHORT4, 0, 1);
    wait_drained(4000);
    reg_check(REG_HEADERLESS, 32'h1, "framing: HEADERLESS_COUNT");
    reg_check(REG_IRQ_STATUS, 32'h3, "framing: IRQ_STATUS after a headerless run");
    check_irq(1'b1, "framing: FRAMING_ERROR enabled");
    reg_write(REG_IRQ_STATUS, 32'h3);
    check_irq(1'b0, "framing: after W1C");

    // Long burst, with a gap inside the extra beats
    send_bursts(CASE_SHORT4, 1, 1);
    send_item(ITEM_EXTRA, burst_id(CASE_WORKLOAD, 7), 10);
    send_item(ITEM_GAP, 0, 5);
    send_item(ITEM_EXTRA, burst_id(CASE_WORKLOAD, 8), 10);
    send_bursts(CASE_SHORT4, 2, 1);
    wait_drained(6000);
    reg_check(REG_LONG, 32'h1, "framing: LONG_COUNT");
    reg_read(REG_IRQ_STATUS, data);
    if (data[1] !== 1'b1) fail("framing: FRAMING_ERROR not set by a long burst");
    reg_write(REG_IRQ_STATUS, 32'h3);

    // Short bursts of 50, 1 and 155 beats, each followed by a good burst
    send_item(ITEM_SHORT, burst_id(CASE_WORKLOAD, 9), 50);
    send_bursts(CASE_SHORT4, 3, 1);
    send_item(ITEM_SHORT, burst_id(CASE_WORKLOAD, 10), 1);
    send_bursts(CASE_WORKLOAD, 0, 1);
    send_item(ITEM_SHORT, burst_id(CASE_WORKLOAD, 11), 155);
    send_bursts(CASE_WORKLOAD, 1, 1);
    wait_drained(10000);
    reg_check(REG_SHORT, 32'h3, "framing: SHORT_COUNT");
    reg_read(REG_IRQ_STATUS, data);
    if (data[1] !== 1'b1) fail("framing: FRAMING_ERROR not set by a short burst");
    check_irq(1'b1, "framing: short burst");

    // A second long run
    send_bursts(CASE_WORKLOAD, 2, 1);
    send_item(ITEM_EXTRA, burst_id(CASE_WORKLOAD, 12), 3);
    send_bursts(CASE_WORKLOAD, 3, 1);
    wait_drained(6000);
    reg_check(REG_LONG, 32'h2, "framing: LONG_COUNT after a second run");
    reg_check(REG_HEADERLESS, 32'h1, "framing: HEADERLESS_COUNT unchanged");
    reg_check(REG_SHORT, 32'h3, "framing: SHORT_COUNT unchanged");
    reg_check(REG_BURST_COUNT, 32'h8, "framing: BURST_COUNT");
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_check(REG_IRQ_STATUS, 32'h0, "framing: IRQ_STATUS cleared");
    check_irq(1'b0, "framing: cleared");

    // Short bursts restarted while every other slot holds a burst: three bursts
    // fill the slots, the short bursts wait for the first slot to free. The gap
    // inside the second short burst lets the burst ahead finish its trellis.
    // The burst in the last slot is a fullscale one whose soft words change when
    // its first sample does, so a restart that writes into its slot shows.
    send_bursts(CASE_WORKLOAD, 13, 2);
    send_bursts(CASE_FULLSCALE, 1, 1);
    send_item(ITEM_SHORT, burst_id(CASE_WORKLOAD, 9), 50);
    send_item(ITEM_SHORT, burst_id(CASE_FULLSCALE, 4), 1);
    send_item(ITEM_GAP, 0, 2000);
    send_bursts(CASE_WORKLOAD, 12, 1);
    wait_drained(12000);
    reg_check(REG_SHORT, 32'h5, "framing: SHORT_COUNT after restarts with the slots busy");
    reg_check(REG_BURST_COUNT, 32'hC, "framing: BURST_COUNT after restarts with the slots busy");
    reg_write(REG_IRQ_STATUS, 32'h3);
  endtask

  // --------------------------------------------------------------------------
  // Threshold bits: a single bit b in a threshold decides the flag
  // --------------------------------------------------------------------------

  function automatic logic [32:0] burst_energy(input int id);
    logic [32:0] total [4];
    for (int m = 0; m < 4; m++) begin
      total[m] = {1'b0, energy_memory[id * DET_WORDS + 1 + 2 * m]} + {1'b0, energy_memory[id * DET_WORDS + 2 + 2 * m]};
    end
    return total[burst_mod(id)];
  endfunction

  function automatic logic [32:0] burst_margin(input int id);
    logic [32:0] total [4];
    logic [32:0] second;
    for (int m = 0; m < 4; m++) begin
      total[m] = {1'b0, energy_memory[id * DET_WORDS + 1 + 2 * m]} + {1'b0, energy_memory[id * DET_WORDS + 2 + 2 * m]};
    end
    second = {33{1'b1}};
    for (int m = 0; m < 4; m++) begin
      if (m != int'(burst_mod(id)) && total[m] < second) begin
        second = total[m];
      end
    end
    return second - total[burst_mod(id)];
  endfunction

  // A workload burst whose energy (kind 0) or margin (kind 1) lies below 2^bit, nearest it
  function automatic int walk_burst(input int kind, input int bit_index);
    int          chosen;
    logic [32:0] value;
    logic [32:0] best;
    chosen = -1;
    best = '0;
    for (int b = 0; b < case_bursts[CASE_WORKLOAD]; b++) begin
      value = kind == 0 ? burst_energy(burst_id(CASE_WORKLOAD, b)) : burst_margin(burst_id(CASE_WORKLOAD, b));
      if (value < (33'd1 << bit_index) && (chosen < 0 || value > best)) begin
        chosen = burst_id(CASE_WORKLOAD, b);
        best = value;
      end
    end
    return chosen;
  endfunction

  // LOWQ_THRESH = 2^b clears a burst of smaller energy, which LOWQ_THRESH = 0
  // flags; MARGIN_THRESH = 2^b flags a burst of smaller margin. The workload
  // energies reach down to 2^20 and the margins to 2^25.
  task automatic threshold_walk();
    int          id;
    logic [31:0] lowq_value;
    logic [31:0] margin_value;
    for (int kind = 0; kind < 2; kind++) begin
      for (int bit_index = kind == 0 ? 20 : 25; bit_index < 32; bit_index++) begin
        id = walk_burst(kind, bit_index);
        if (id < 0) begin
          fail($sformatf("bench: threshold walk bit %0d: no workload burst below 2^%0d", bit_index, bit_index));
          continue;
        end
        lowq_value = kind == 0 ? 32'd1 << bit_index : 32'hFFFF_FFFF;
        margin_value = kind == 1 ? 32'd1 << bit_index : 32'h0;
        if (burst_lowq(id, lowq_value, margin_value) != 1'(kind)) begin
          fail($sformatf("bench: threshold walk bit %0d: %s does not give flag %0d", bit_index, burst_name(id), kind));
        end
        reg_write(REG_LOWQ, lowq_value);
        reg_write(REG_MARGIN, margin_value);
        send_bursts(CASE_WORKLOAD, id % CASE_BURSTS, 1);
        wait_drained(4000);
        reg_check(REG_LAST_RESULT, burst_last_result(id, 1'(kind)),
                  $sformatf("threshold walk: LAST_RESULT with %s bit %0d", kind == 0 ? "LOWQ_THRESH" : "MARGIN_THRESH", bit_index));
      end
    end
    reg_write(REG_LOWQ, 32'hFFFF_FFFF);
    reg_write(REG_MARGIN, 32'h0000_0000);
  endtask

  // --------------------------------------------------------------------------
  // Run: remaining cases (gmsk2path R11, qam R10, fullscale, tie, decay, gmskspread, saturate, rotation, lowq, tapsat)
  // --------------------------------------------------------------------------

  task automatic run_cases();
    int last;
    ready_mode = READY_HIGH;
    send_bursts(CASE_GMSK2PATH, 0, case_bursts[CASE_GMSK2PATH]);
    send_bursts(CASE_QAM, 0, case_bursts[CASE_QAM]);
    send_bursts(CASE_FULLSCALE, 0, case_bursts[CASE_FULLSCALE]);
    send_bursts(CASE_TIE, 0, case_bursts[CASE_TIE]);
    send_bursts(CASE_DECAY, 0, case_bursts[CASE_DECAY]);
    send_bursts(CASE_GMSKSPREAD, 0, case_bursts[CASE_GMSKSPREAD]);
    send_bursts(CASE_SATURATE, 0, case_bursts[CASE_SATURATE]);
    send_bursts(CASE_ROTATION, 0, case_bursts[CASE_ROTATION]);
    wait_drained(60000);

    reg_write(REG_LOWQ, 32'h0059_19e3);
    reg_write(REG_MARGIN, 32'h0238_67de);
    send_bursts(CASE_LOWQ, 0, case_bursts[CASE_LOWQ]);
    wait_drained(10000);
    last = burst_id(CASE_LOWQ, case_bursts[CASE_LOWQ] - 1);
    reg_check(REG_LAST_RESULT, burst_last_result(last, burst_lowq(last, shadow_lowq, shadow_margin)), "cases: LAST_RESULT");

    // Saturation with maps of magnitude 180
    reg_write(REG_LOWQ, 32'hFFFF_FFFF);
    reg_write(REG_MARGIN, 32'h0000_0000);
    for (int m = 0; m < 4; m++) begin
      reg_write(REG_MAP + 12'(4 * m), TAPSAT_MAP);
    end
    shadow_tables = TABLES_TAPSAT;
    send_bursts(CASE_TAPSAT, 0, case_bursts[CASE_TAPSAT]);
    wait_drained(10000);

    // 8PSK map whose rotated training points lie next to a rounding boundary
    for (int m = 0; m < 4; m++) begin
      reg_write(REG_MAP + 12'(4 * m), m == 1 ? ROUNDING_MAP : MAP_DEFAULT);
    end
    shadow_tables = TABLES_ROUNDING;
    send_bursts(CASE_ROUNDING, 0, case_bursts[CASE_ROUNDING]);
    wait_drained(10000);
    reg_write(REG_MAP + 12'h4, MAP_DEFAULT);
    shadow_tables = TABLES_DEFAULT;

    threshold_walk();
    reg_check(REG_BURST_COUNT, 32'(bursts_out), "cases: BURST_COUNT");
  endtask

  // --------------------------------------------------------------------------
  // Run: registers, responses and interrupt
  // --------------------------------------------------------------------------

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size, input string what);
    xfer_set(0, TRANS_NONSEQ, write, addr, size, 32'h0000_0000);
    ahb_run(1);
    if (!xfer_error[0]) begin
      fail($sformatf("%s: %s %03h size %0d answered OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
    end
  endtask

  task automatic check_read_write(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] restore, input string name);
    logic [31:0] patterns [3];
    patterns = '{32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'hFFFF_FFFF};
    for (int i = 0; i < 3; i++) begin
      // write and read back to back
      xfer_set(0, TRANS_NONSEQ, 1'b1, addr, SIZE_WORD, patterns[i]);
      xfer_set(1, TRANS_NONSEQ, 1'b0, addr, SIZE_WORD, 32'h0);
      ahb_run(2);
      if (xfer_error[0] || xfer_error[1]) begin
        fail($sformatf("%s: write and read got ERROR", name));
      end else if (xfer_rdata[1] !== (patterns[i] & mask)) begin
        fail($sformatf("%s: wrote %08h, read %08h, expected %08h", name, patterns[i], xfer_rdata[1], patterns[i] & mask));
      end
    end
    reg_write(addr, restore);
    reg_check(addr, restore, {name, " restored"});
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped [10];
    logic [11:0] read_only [6];
    int          wait_count;
    ready_mode = READY_HIGH;

    // Reset values
    reg_check(REG_STATUS, 32'h0, "reset value: STATUS");
    check_reset_values("reset value");
    if (ahb_irq !== 1'b0) fail("ahb_irq high after reset");

    // IDLE and BUSY with the slave selected, mixed with real transfers
    ahb_burst_type = 3'b001;
    xfer_set(0, TRANS_IDLE, 1'b1, REG_IRQ_ENABLE, SIZE_WORD, 32'h3);
    xfer_set(1, TRANS_NONSEQ, 1'b0, REG_ID, SIZE_WORD, 32'h0);
    xfer_set(2, TRANS_BUSY, 1'b0, REG_CTRL, SIZE_WORD, 32'h0);
    xfer_set(3, TRANS_SEQ, 1'b0, REG_CTRL, SIZE_WORD, 32'h0);
    xfer_set(4, TRANS_BUSY, 1'b0, REG_STATUS, SIZE_WORD, 32'h0);
    xfer_set(5, TRANS_SEQ, 1'b0, REG_STATUS, SIZE_WORD, 32'h0);
    xfer_set(6, TRANS_IDLE, 1'b1, 12'h001, 3'd0, 32'h3);
    ahb_run(7);
    ahb_burst_type = 3'b000;
    for (int i = 0; i < 7; i++) begin
      if (xfer_error[i]) fail($sformatf("IDLE/BUSY sequence: transfer %0d got ERROR", i));
      if (!xfer_trans[i][1] && xfer_waits[i] != 0) begin
        fail($sformatf("IDLE/BUSY sequence: transfer %0d had %0d wait states", i, xfer_waits[i]));
      end
    end
    if (xfer_rdata[1] !== ID_VALUE) fail($sformatf("NONSEQ read of ID returned %08h", xfer_rdata[1]));
    if (xfer_rdata[3] !== 32'h1) fail($sformatf("SEQ read of CTRL returned %08h", xfer_rdata[3]));
    if (xfer_rdata[5] !== 32'h0) fail($sformatf("SEQ read of STATUS returned %08h", xfer_rdata[5]));
    reg_check(REG_IRQ_ENABLE, 32'h0, "IDLE and BUSY writes left no trace");

    // Read and write
    check_read_write(REG_IRQ_ENABLE, 32'h0000_0003, 32'h0, "IRQ_ENABLE");
    check_read_write(REG_LOWQ, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "LOWQ_THRESH");
    check_read_write(REG_MARGIN, 32'hFFFF_FFFF, 32'h0, "MARGIN_THRESH");
    for (int m = 0; m < 4; m++) begin
      check_read_write(REG_MAP + 12'(4 * m), 32'hFFFF_FFFF, MAP_DEFAULT, $sformatf("MAP%0d", m));
    end
    for (int e = 0; e < 32; e++) begin
      check_read_write(REG_TSEQ + 12'(4 * e), 32'h03FF_FFFF, tseq_default[e / 4], $sformatf("TSEQ entry %0d", e));
    end
    check_read_write(REG_CTRL, 32'h0000_0001, 32'h1, "CTRL");

    // ERROR responses: size, alignment, unmapped offsets, read-only registers
    reg_write(REG_LOWQ, 32'h0BAD_F00D);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, REG_LOWQ, 3'(size), "bad size");
        expect_error(1'b0, REG_LOWQ, 3'(size), "bad size");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, REG_LOWQ + 12'(offset), SIZE_WORD, "unaligned");
      expect_error(1'b0, REG_LOWQ + 12'(offset), SIZE_WORD, "unaligned");
    end
    reg_check(REG_LOWQ, 32'h0BAD_F00D, "LOWQ_THRESH after refused writes");
    reg_write(REG_LOWQ, 32'hFFFF_FFFF);
    unmapped = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h050, 12'h0FC, 12'h180, 12'h184, 12'h800, 12'hFFC};
    for (int i = 0; i < 10; i++) begin
      expect_error(1'b1, unmapped[i], SIZE_WORD, "unmapped");
      expect_error(1'b0, unmapped[i], SIZE_WORD, "unmapped");
    end
    read_only = '{REG_ID, REG_LAST_RESULT, REG_BURST_COUNT, REG_SHORT, REG_LONG, REG_HEADERLESS};
    for (int i = 0; i < 6; i++) begin
      expect_error(1'b1, read_only[i], SIZE_WORD, "read-only");
    end
    check_reset_values("after refused writes");

    // An ERROR followed at once by a transfer in the pipeline
    xfer_set(0, TRANS_NONSEQ, 1'b1, 12'h034, SIZE_WORD, 32'h3);
    xfer_set(1, TRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, SIZE_WORD, 32'h2);
    xfer_set(2, TRANS_NONSEQ, 1'b0, REG_IRQ_ENABLE, SIZE_WORD, 32'h0);
    xfer_set(3, TRANS_NONSEQ, 1'b0, REG_IRQ_ENABLE, 3'd0, 32'h0);
    xfer_set(4, TRANS_NONSEQ, 1'b0, REG_ID, SIZE_WORD, 32'h0);
    ahb_run(5);
    if (!xfer_error[0] || xfer_error[1] || xfer_error[2] || !xfer_error[3] || xfer_error[4]) begin
      fail($sformatf("pipelined ERROR sequence: responses %0d%0d%0d%0d%0d, expected 10010",
                     xfer_error[0], xfer_error[1], xfer_error[2], xfer_error[3], xfer_error[4]));
    end
    if (xfer_rdata[2] !== 32'h2 || xfer_rdata[4] !== ID_VALUE) begin
      fail($sformatf("pipelined ERROR sequence: read %08h and %08h", xfer_rdata[2], xfer_rdata[4]));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // An address phase held by another slave's wait states is taken once, when ahb_hready rises
    other_select = 1'b1;
    other_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr = 12'h7F0;
    ahb_hwrite = 1'b1;
    ahb_hsize = SIZE_WORD;
    @(posedge hclk);
    #(HCLK_DRIVE);
    other_select = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = REG_IRQ_ENABLE;
    ahb_hwdata = 32'h0;
    repeat (3) @(posedge hclk);
    #(HCLK_DRIVE);
    other_ready = 1'b1;
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_release_bus();
    ahb_hwdata = 32'h1;
    wait_count = 0;
    do begin
      @(posedge hclk);
      wait_count++;
    end while (ahb_hready !== 1'b1 && wait_count < 100);
    if (ahb_hresp !== 1'b0) fail("write after another slave's wait states got ERROR");
    #(HCLK_DRIVE);
    reg_check(REG_IRQ_ENABLE, 32'h1, "write after another slave's wait states");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // A burst: BUSY, BURST_SENT, BURST_COUNT, LAST_RESULT and the interrupt
    send_bursts(CASE_SHORT4, 0, 1);
    wait (expected_id.size() > 0);
    core_cycles(200);
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b1) fail($sformatf("STATUS.BUSY clear with a burst in the block (STATUS %08h)", data));
    wait_drained(4000);
    core_cycles(10);
    reg_check(REG_STATUS, 32'h0, "STATUS after the burst");
    reg_check(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after a burst");
    reg_check(REG_BURST_COUNT, 32'h1, "BURST_COUNT after a burst");
    reg_check(REG_LAST_RESULT, burst_last_result(burst_id(CASE_SHORT4, 0), 1'b0), "LAST_RESULT after a burst");
    hclk_cycles(4);
    if (ahb_irq !== 1'b0) fail("ahb_irq high with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    hclk_cycles(6);
    if (ahb_irq !== 1'b0) fail("ahb_irq high with only FRAMING_ERROR enabled");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "BURST_SENT enabled");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_check(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
    hclk_cycles(6);
    if (ahb_irq !== 1'b1) fail("ahb_irq fell after writing 0 to IRQ_STATUS");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
    check_irq(1'b0, "after W1C");

    // CTRL.ENABLE cleared during a burst stops the intake only after it
    beats_accepted = 0;
    pause_beat = 60;
    send_bursts(CASE_SHORT4, 1, 1);
    wait (pause_reached);
    reg_write(REG_CTRL, 32'h0);
    pause_beat = -1;
    pause_reached = 1'b0;
    wait (expected_id.size() > 0 || bursts_out > 1);
    send_bursts(CASE_SHORT4, 2, 1);
    wait (driver_busy);
    core_cycles(300);
    if (beats_accepted != BURST_BEATS) begin
      fail($sformatf("intake took %0d beats with CTRL.ENABLE clear, expected %0d", beats_accepted, BURST_BEATS));
    end
    reg_write(REG_CTRL, 32'h1);
    wait_drained(6000);
    reg_check(REG_BURST_COUNT, 32'h3, "BURST_COUNT after three bursts");

    // STATUS.CORE_RESET and its W1C
    reg_write(REG_IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "before a core reset");
    core_reset_pulse(1);
    hclk_cycles(5);
    reg_read(REG_STATUS, data);
    if (data !== CORE_RESET_BIT) fail($sformatf("STATUS after a core reset %08h, expected %08h", data, CORE_RESET_BIT));
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS, CORE_RESET_BIT, "STATUS after writing 0");
    check_irq(1'b0, "after a core reset");
    reg_write(REG_STATUS, CORE_RESET_BIT);
    reg_check(REG_STATUS, 32'h0, "STATUS after W1C");
    check_reset_values("after a core reset");
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    longint watchdog_ns;

    error_count = 0;
    core_cycle = 0;
    hclk_cycle = 0;
    bursts_out = 0;
    output_word = 0;
    burst_word_errors = 0;
    core_reset_epoch = 0;
    first_cycle_after_reset = 1'b0;
    hold_pending = 1'b0;
    hold_value = '0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    long_stall_permille = 0;
    stall_left = 0;
    gap_percent = 0;
    gap_max = 1;
    burst_gap_percent = 0;
    burst_gap_max = 1;
    pause_beat = -1;
    pause_reached = 1'b0;
    beats_accepted = 0;
    latency_check = 1'b0;
    expectation_deferred = 1'b0;
    dut_data_phase = 1'b0;
    dut_data_trans = TRANS_IDLE;
    other_data_phase = 1'b0;
    other_select = 1'b0;
    other_ready = 1'b1;
    error_first = 1'b0;
    xfer_sampled = 0;
    ahb_abandoned = 1'b0;
    ahb_burst_type = 3'b000;
    shadow_reset();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state_sample = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    random_state_soft = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    random_state_main = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);

    // Power-on: both resets, the core released first. The resets fall just after time zero,
    // so that asynchronous resets see an edge whatever state the flops start in.
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'd0;

    load_cases();
    #0.5;
    core_rst_n = 1'b0;
    hresetn = 1'b0;

    watchdog_ns = 2_000_000;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
        $finish;
      end
    join_none

    repeat (5) @(posedge core_clk);
    #(CORE_DRIVE);
    core_rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    hclk_cycles(4);

    note($sformatf("run %s, seed %0d, core_clk %0.4f ns", test_name, seed, core_period));
    case (test_name)
      "workload":       run_workload();
      "stalls":         run_stalls();
      "idle":           run_idle();
      "status_busy":    run_status_busy();
      "core_reset":     run_core_reset();
      "ahb_reset":      run_ahb_reset();
      "ahb_reset_next": run_ahb_reset_next();
      "tables":         run_tables();
      "framing":        run_framing();
      "cases":          run_cases();
      "registers":      run_registers();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase

    // Nothing left over
    core_cycles(200);
    if (!stream_empty() || send_queue.size() > 0) begin
      fail($sformatf("%0d bursts never left", expected_id.size()));
    end
    note($sformatf("%0d bursts checked, %0d beats accepted", bursts_out, beats_accepted));
`ifdef WEQ_TRELLIS_PROBE
    note($sformatf("%0d GMSK survivor records checked", gmsk_records));
`endif
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL  %0d errors", error_count);
    end
    $finish;
  end

endmodule
