// ============================================================================
// xprop_tb.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

    logic        core_clk = 1'b0;
    logic        hclk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        hresetn = 1'b0;

    logic        smp_valid = 1'b0;
    logic        smp_ready;
    logic [47:0] smp_data = '0;
    logic        smp_sob = 1'b0;
    logic [2:0]  smp_timeslot = '0;
    logic [2:0]  smp_tsc = '0;
    logic [6:0]  smp_carrier = '0;

    logic        soft_valid;
    logic        soft_ready = 1'b1;
    logic [31:0] soft_data;
    logic [1:0]  soft_mod;
    logic        soft_sob;
    logic        soft_eob;
    logic [2:0]  soft_timeslot;
    logic [6:0]  soft_carrier;
    logic        soft_lowq;

    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = '0;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [2:0]  ahb_hburst = '0;
    logic [3:0]  ahb_hprot = '0;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready = 1'b1;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic        ahb_irq;

    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    integer      cycle;
    integer      errors = 0;

    always #3.90625 core_clk = ~core_clk;
    always #10.0 hclk = ~hclk;

    wetherby_eq dut (.*);

    // Control outputs
    task automatic check_known(input string label);
        if ((^{smp_ready, soft_valid, soft_sob, soft_eob, soft_lowq, soft_mod}) === 1'bx) begin
            $display("XPROP FAIL %s: core control output unknown (smp_ready=%b soft_valid=%b soft_sob=%b soft_eob=%b soft_lowq=%b soft_mod=%b)",
                     label, smp_ready, soft_valid, soft_sob, soft_eob, soft_lowq, soft_mod);
            errors = errors + 1;
        end
        if ((^{ahb_hreadyout, ahb_hresp, ahb_irq}) === 1'bx) begin
            $display("XPROP FAIL %s: AHB control output unknown (hreadyout=%b hresp=%b irq=%b)",
                     label, ahb_hreadyout, ahb_hresp, ahb_irq);
            errors = errors + 1;
        end
    endtask

    initial begin
        repeat (4) @(posedge core_clk);
        core_rst_n = 1'b1;
        @(posedge hclk);
        #1 hresetn = 1'b1;

        for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
            @(posedge core_clk);
            #1 check_known($sformatf("core cycle %0d after reset", cycle));
        end

        // Idle read of ID
        @(posedge hclk);
        #1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = 12'h000;
        @(posedge hclk);
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            @(posedge hclk);
            #1 check_known($sformatf("hclk cycle %0d of an ID read", cycle));
        end

        if (errors == 0)
            $display("XPROP PASS");
        else
            $display("XPROP FAIL: %0d unknown samples", errors);
        $finish;
    end

endmodule
