// ============================================================================
// scan_shift_tb.sv  Shifts random patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  logic              core_clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int                chain_length [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];
  logic [31:0]       random_state [CHAINS];
  logic [CHAINS-1:0] sent [];

  int                trace_failed = 0;
  int                extra_bits = 512;
  int                seed = 1;
  int                shift_cycles;
  int                failed_chains;
  string             trace;
  string             verdict;

  // Shift mode: resets inactive, scan enabled, clock gates open
  wetherby_eq dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (),
    .smp_data      ('0),
    .smp_sob       (1'b0),
    .smp_timeslot  ('0),
    .smp_tsc       ('0),
    .smp_carrier   ('0),
    .soft_valid    (),
    .soft_ready    (1'b0),
    .soft_data     (),
    .soft_mod      (),
    .soft_sob      (),
    .soft_eob      (),
    .soft_timeslot (),
    .soft_carrier  (),
    .soft_lowq     (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_irq       (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    // Chain lengths from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1)
        $fatal(1, "SCAN SHIFT FAIL: no length given for chain %0d", chain);
    end
    void'($value$plusargs("trace_failed=%d", trace_failed));
    void'($value$plusargs("extra_bits=%d", extra_bits));
    void'($value$plusargs("seed=%d", seed));

    shift_cycles = extra_bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shift_cycles = chain_length[chain] + extra_bits > shift_cycles ? chain_length[chain] + extra_bits : shift_cycles;
      random_state[chain] = 32'h9e3779b9 * (chain + 1) ^ seed;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    sent = new[shift_cycles];

    // hclk leads core_clk by a quarter period, so that chain 7 shifts
    // correctly only through its lockup latch. Without the latch the first
    // core_clk register would take the last hclk register's new bit in the
    // same cycle and the chain would read one register short.
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        random_state[chain] = xorshift(random_state[chain]);
        scan_in[chain] = random_state[chain][0];
      end
      sent[cycle] = scan_in;

      #10 hclk = 1'b1;

      // Bit shifted in one chain length ago
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[cycle - chain_length[chain]][chain]) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
      end

      #5 core_clk = 1'b1;
      #10 hclk = 1'b0;
      #10 core_clk = 1'b0;
    end

    // Verdict by chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      trace = trace_failed[chain] ? "failed" : "ok";
      verdict = trace_failed[chain] || mismatches[chain] != 0 || compared[chain] == 0 ? "FAIL" : "PASS";
      if (verdict == "FAIL")
        failed_chains++;
      $display("chain %0d  length %5d  compared %5d  mismatches %5d  trace %-6s  %s",
               chain, chain_length[chain], compared[chain], mismatches[chain], trace, verdict);
      if (mismatches[chain] != 0)
        $display("    first mismatch at shift cycle %0d", first_mismatch[chain]);
    end

    if (failed_chains == 0)
      $display("SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, shift_cycles);
    else
      $display("SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
