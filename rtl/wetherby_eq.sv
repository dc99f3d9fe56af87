// ============================================================================
// wetherby_eq.sv  Wetherby-EQ detector and equalizer top level
// ============================================================================

module wetherby_eq #(
  parameter int ENGINES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic        smp_sob,
  input  logic [2:0]  smp_timeslot,
  input  logic [2:0]  smp_tsc,
  input  logic [6:0]  smp_carrier,

  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [31:0] soft_data,
  output logic [1:0]  soft_mod,
  output logic        soft_sob,
  output logic        soft_eob,
  output logic [2:0]  soft_timeslot,
  output logic [6:0]  soft_carrier,
  output logic        soft_lowq,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  logic         rst_n;

  logic         enable;
  logic [831:0] tseq_table;
  logic [127:0] maps;
  logic [31:0]  lowq_thresh;
  logic [31:0]  margin_thresh;
  logic         irq;
  logic         busy;

  logic [2:0]   slot_free;
  logic [2:0]   wr_en;
  logic [7:0]   wr_addr;
  logic [47:0]  wr_data;
  logic         fill_start;
  logic         fill_abort;
  logic         fill_done;
  logic [1:0]   fill_slot;
  logic [2:0]   hdr_timeslot;
  logic [2:0]   hdr_tsc;
  logic [6:0]   hdr_carrier;
  logic         err_short;
  logic         err_long;
  logic         err_headerless;

  logic         det_start;
  logic [1:0]   det_slot;
  logic [2:0]   det_timeslot;
  logic [2:0]   det_tsc;
  logic [6:0]   det_carrier;
  logic         det_busy;
  logic         det_rd_en;
  logic [1:0]   det_rd_slot;
  logic [7:0]   det_rd_addr;
  logic [47:0]  det_rd_data;
  logic         det_done;

  logic         res_valid;
  logic         res_ready;
  logic [1:0]   res_slot;
  logic [1:0]   res_mod;
  logic         res_lowq;
  logic [2:0]   res_timeslot;
  logic [6:0]   res_carrier;
  logic [259:0] res_taps;
  logic [25:0]  res_tseq;
  logic [31:0]  res_map;

  logic         tr_rd_en;
  logic [1:0]   tr_rd_slot;
  logic [7:0]   tr_rd_addr;
  logic [47:0]  tr_rd_data;
  logic         tr_release;
  logic [1:0]   tr_release_slot;

  logic [2:0]   ram_en;
  logic [2:0]   ram_we;
  logic [7:0]   ram_addr0;
  logic [7:0]   ram_addr1;
  logic [7:0]   ram_addr2;
  logic [47:0]  ram_wdata;
  logic [47:0]  ram_rdata0;
  logic [47:0]  ram_rdata1;
  logic [47:0]  ram_rdata2;

  logic         sv_we;
  logic         sv_buf;
  logic [7:0]   sv_addr;
  logic [31:0]  sv_wdata;
  logic         tr_done;
  logic         tr_done_buf;
  logic [1:0]   tr_done_mod;
  logic         tr_done_lowq;
  logic [2:0]   tr_done_timeslot;
  logic [6:0]   tr_done_carrier;
  logic [1:0]   surv_free;

  logic         sv0_en;
  logic         sv0_we;
  logic [7:0]   sv0_addr;
  logic [31:0]  sv0_wdata;
  logic [31:0]  sv_rdata0;
  logic         sv1_en;
  logic         sv1_we;
  logic [7:0]   sv1_addr;
  logic [31:0]  sv1_wdata;
  logic [31:0]  sv_rdata1;

  logic         ro_we;
  logic         ro_buf;
  logic [7:0]   ro_addr;
  logic [31:0]  ro_wdata;
  logic         ro_done;
  logic         ro_done_buf;
  logic [1:0]   ro_done_mod;
  logic         ro_done_lowq;
  logic [2:0]   ro_done_timeslot;
  logic [6:0]   ro_done_carrier;
  logic [1:0]   ro_free;

  logic         ro0_en;
  logic         ro0_we;
  logic [7:0]   ro0_addr;
  logic [31:0]  ro0_wdata;
  logic [31:0]  ro_rdata0;
  logic         ro1_en;
  logic         ro1_we;
  logic [7:0]   ro1_addr;
  logic [31:0]  ro1_wdata;
  logic [31:0]  ro_rdata1;

  logic         burst_sent;

  logic         reg_req;
  logic [11:0]  reg_addr;
  logic         reg_write;
  logic [2:0]   reg_size;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;

  logic         request;
  logic [11:0]  request_addr;
  logic         request_write;
  logic [2:0]   request_size;
  logic [31:0]  request_wdata;
  logic         response_done;
  logic         response_error;
  logic [31:0]  response_rdata;
  logic         core_reset_flag;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  weq_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // ==========================================================================
  // Intake and burst memory
  // ==========================================================================

  weq_intake u_intake (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_sob        (smp_sob),
    .smp_timeslot   (smp_timeslot),
    .smp_tsc        (smp_tsc),
    .smp_carrier    (smp_carrier),
    .slot_free      (slot_free),
    .smp_ready      (smp_ready),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .fill_start     (fill_start),
    .fill_abort     (fill_abort),
    .fill_done      (fill_done),
    .fill_slot      (fill_slot),
    .hdr_timeslot   (hdr_timeslot),
    .hdr_tsc        (hdr_tsc),
    .hdr_carrier    (hdr_carrier),
    .err_short      (err_short),
    .err_long       (err_long),
    .err_headerless (err_headerless)
  );

  weq_sched u_sched (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .fill_start      (fill_start),
    .fill_abort      (fill_abort),
    .fill_done       (fill_done),
    .fill_slot       (fill_slot),
    .hdr_timeslot    (hdr_timeslot),
    .hdr_tsc         (hdr_tsc),
    .hdr_carrier     (hdr_carrier),
    .det_busy        (det_busy),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_slot        (res_slot),
    .tr_release      (tr_release),
    .tr_release_slot (tr_release_slot),
    .slot_free       (slot_free),
    .det_start       (det_start),
    .det_slot        (det_slot),
    .det_timeslot    (det_timeslot),
    .det_tsc         (det_tsc),
    .det_carrier     (det_carrier)
  );

  weq_burst_read u_burst_read (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .det_rd_en   (det_rd_en),
    .det_rd_slot (det_rd_slot),
    .det_rd_addr (det_rd_addr),
    .tr_rd_en    (tr_rd_en),
    .tr_rd_slot  (tr_rd_slot),
    .tr_rd_addr  (tr_rd_addr),
    .ram_rdata0  (ram_rdata0),
    .ram_rdata1  (ram_rdata1),
    .ram_rdata2  (ram_rdata2),
    .det_rd_data (det_rd_data),
    .tr_rd_data  (tr_rd_data),
    .ram_en      (ram_en),
    .ram_we      (ram_we),
    .ram_addr0   (ram_addr0),
    .ram_addr1   (ram_addr1),
    .ram_addr2   (ram_addr2),
    .ram_wdata   (ram_wdata)
  );

  weq_ram256x48 u_burst_ram_0 (
    .clk   (core_clk),
    .en    (ram_en[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr0),
    .wdata (ram_wdata),
    .rdata (ram_rdata0)
  );

  weq_ram256x48 u_burst_ram_1 (
    .clk   (core_clk),
    .en    (ram_en[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr1),
    .wdata (ram_wdata),
    .rdata (ram_rdata1)
  );

  weq_ram256x48 u_burst_ram_2 (
    .clk   (core_clk),
    .en    (ram_en[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr2),
    .wdata (ram_wdata),
    .rdata (ram_rdata2)
  );

  // ==========================================================================
  // Detection
  // ==========================================================================

  weq_detect #(
    .ENGINES (ENGINES)
  ) u_detect (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .det_start     (det_start),
    .det_slot      (det_slot),
    .det_timeslot  (det_timeslot),
    .det_tsc       (det_tsc),
    .det_carrier   (det_carrier),
    .tseq_table    (tseq_table),
    .maps          (maps),
    .lowq_thresh   (lowq_thresh),
    .margin_thresh (margin_thresh),
    .det_rd_data   (det_rd_data),
    .res_ready     (res_ready),
    .det_busy      (det_busy),
    .det_rd_en     (det_rd_en),
    .det_rd_slot   (det_rd_slot),
    .det_rd_addr   (det_rd_addr),
    .res_valid     (res_valid),
    .res_slot      (res_slot),
    .res_mod       (res_mod),
    .res_lowq      (res_lowq),
    .res_timeslot  (res_timeslot),
    .res_carrier   (res_carrier),
    .res_taps      (res_taps),
    .res_tseq      (res_tseq),
    .res_map       (res_map),
    .det_done      (det_done)
  );

  // ==========================================================================
  // Trellis and survivor memory
  // ==========================================================================

  weq_trellis u_trellis (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .res_valid        (res_valid),
    .res_slot         (res_slot),
    .res_mod          (res_mod),
    .res_lowq         (res_lowq),
    .res_timeslot     (res_timeslot),
    .res_carrier      (res_carrier),
    .res_taps         (res_taps),
    .res_tseq         (res_tseq),
    .res_map          (res_map),
    .tr_rd_data       (tr_rd_data),
    .surv_free        (surv_free),
    .res_ready        (res_ready),
    .tr_rd_en         (tr_rd_en),
    .tr_rd_slot       (tr_rd_slot),
    .tr_rd_addr       (tr_rd_addr),
    .tr_release       (tr_release),
    .tr_release_slot  (tr_release_slot),
    .sv_we            (sv_we),
    .sv_buf           (sv_buf),
    .sv_addr          (sv_addr),
    .sv_wdata         (sv_wdata),
    .tr_done          (tr_done),
    .tr_done_buf      (tr_done_buf),
    .tr_done_mod      (tr_done_mod),
    .tr_done_lowq     (tr_done_lowq),
    .tr_done_timeslot (tr_done_timeslot),
    .tr_done_carrier  (tr_done_carrier)
  );

  weq_ram256x32 u_surv_ram_0 (
    .clk   (core_clk),
    .en    (sv0_en),
    .we    (sv0_we),
    .addr  (sv0_addr),
    .wdata (sv0_wdata),
    .rdata (sv_rdata0)
  );

  weq_ram256x32 u_surv_ram_1 (
    .clk   (core_clk),
    .en    (sv1_en),
    .we    (sv1_we),
    .addr  (sv1_addr),
    .wdata (sv1_wdata),
    .rdata (sv_rdata1)
  );

  // ==========================================================================
  // Traceback, reorder memory and output
  // ==========================================================================

  weq_traceback u_traceback (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .sv_we            (sv_we),
    .sv_buf           (sv_buf),
    .sv_addr          (sv_addr),
    .sv_wdata         (sv_wdata),
    .tr_done          (tr_done),
    .tr_done_buf      (tr_done_buf),
    .tr_done_mod      (tr_done_mod),
    .tr_done_lowq     (tr_done_lowq),
    .tr_done_timeslot (tr_done_timeslot),
    .tr_done_carrier  (tr_done_carrier),
    .sv_rdata0        (sv_rdata0),
    .sv_rdata1        (sv_rdata1),
    .ro_free          (ro_free),
    .surv_free        (surv_free),
    .sv0_en           (sv0_en),
    .sv0_we           (sv0_we),
    .sv0_addr         (sv0_addr),
    .sv0_wdata        (sv0_wdata),
    .sv1_en           (sv1_en),
    .sv1_we           (sv1_we),
    .sv1_addr         (sv1_addr),
    .sv1_wdata        (sv1_wdata),
    .ro_we            (ro_we),
    .ro_buf           (ro_buf),
    .ro_addr          (ro_addr),
    .ro_wdata         (ro_wdata),
    .ro_done          (ro_done),
    .ro_done_buf      (ro_done_buf),
    .ro_done_mod      (ro_done_mod),
    .ro_done_lowq     (ro_done_lowq),
    .ro_done_timeslot (ro_done_timeslot),
    .ro_done_carrier  (ro_done_carrier)
  );

  weq_ram256x32 u_reorder_ram_0 (
    .clk   (core_clk),
    .en    (ro0_en),
    .we    (ro0_we),
    .addr  (ro0_addr),
    .wdata (ro0_wdata),
    .rdata (ro_rdata0)
  );

  weq_ram256x32 u_reorder_ram_1 (
    .clk   (core_clk),
    .en    (ro1_en),
    .we    (ro1_we),
    .addr  (ro1_addr),
    .wdata (ro1_wdata),
    .rdata (ro_rdata1)
  );

  weq_out u_out (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .ro_we            (ro_we),
    .ro_buf           (ro_buf),
    .ro_addr          (ro_addr),
    .ro_wdata         (ro_wdata),
    .ro_done          (ro_done),
    .ro_done_buf      (ro_done_buf),
    .ro_done_mod      (ro_done_mod),
    .ro_done_lowq     (ro_done_lowq),
    .ro_done_timeslot (ro_done_timeslot),
    .ro_done_carrier  (ro_done_carrier),
    .ro_rdata0        (ro_rdata0),
    .ro_rdata1        (ro_rdata1),
    .soft_ready       (soft_ready),
    .ro_free          (ro_free),
    .ro0_en           (ro0_en),
    .ro0_we           (ro0_we),
    .ro0_addr         (ro0_addr),
    .ro0_wdata        (ro0_wdata),
    .ro1_en           (ro1_en),
    .ro1_we           (ro1_we),
    .ro1_addr         (ro1_addr),
    .ro1_wdata        (ro1_wdata),
    .soft_valid       (soft_valid),
    .soft_data        (soft_data),
    .soft_mod         (soft_mod),
    .soft_sob         (soft_sob),
    .soft_eob         (soft_eob),
    .soft_timeslot    (soft_timeslot),
    .soft_carrier     (soft_carrier),
    .soft_lowq        (soft_lowq),
    .burst_sent       (burst_sent)
  );

  // ==========================================================================
  // Registers and AHB-Lite port
  // ==========================================================================

  // A burst is in the block while it holds a slot or a buffer, or while the
  // trellis equalizes it (the trellis frees its slot before the traceback
  // takes its survivor buffer)
  assign busy = ~&slot_free | ~&surv_free | ~&ro_free | ~res_ready;

  weq_regs u_regs (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_size       (reg_size),
    .reg_wdata      (reg_wdata),
    .err_short      (err_short),
    .err_long       (err_long),
    .err_headerless (err_headerless),
    .burst_sent     (burst_sent),
    .det_done       (det_done),
    .res_mod        (res_mod),
    .res_lowq       (res_lowq),
    .res_timeslot   (res_timeslot),
    .res_carrier    (res_carrier),
    .busy           (busy),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .enable         (enable),
    .tseq_table     (tseq_table),
    .maps           (maps),
    .lowq_thresh    (lowq_thresh),
    .margin_thresh  (margin_thresh),
    .irq            (irq)
  );

  weq_cdc_bridge u_bridge (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .request         (request),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_size    (request_size),
    .request_wdata   (request_wdata),
    .response_done   (response_done),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .core_reset_flag (core_reset_flag),
    .clk             (core_clk),
    .rst_n           (rst_n),
    .reg_req         (reg_req),
    .reg_addr        (reg_addr),
    .reg_write       (reg_write),
    .reg_size        (reg_size),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err)
  );

  weq_ahb u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hrdata          (ahb_hrdata),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .request         (request),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_size    (request_size),
    .request_wdata   (request_wdata),
    .response_done   (response_done),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .core_reset_flag (core_reset_flag)
  );

  weq_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq),
    .q     (ahb_irq)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement; the ports are reserved here
  assign scan_out = '0;

endmodule
