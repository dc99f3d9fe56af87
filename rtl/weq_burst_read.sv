// ============================================================================
// weq_burst_read.sv  Burst SRAM ownership mux and read registers
// ============================================================================

module weq_burst_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wr_data,
  input  logic        det_rd_en,
  input  logic [1:0]  det_rd_slot,
  input  logic [7:0]  det_rd_addr,
  input  logic        tr_rd_en,
  input  logic [1:0]  tr_rd_slot,
  input  logic [7:0]  tr_rd_addr,
  input  logic [47:0] ram_rdata0,
  input  logic [47:0] ram_rdata1,
  input  logic [47:0] ram_rdata2,
  output logic [47:0] det_rd_data,
  output logic [47:0] tr_rd_data,
  output logic [2:0]  ram_en,
  output logic [2:0]  ram_we,
  output logic [7:0]  ram_addr0,
  output logic [7:0]  ram_addr1,
  output logic [7:0]  ram_addr2,
  output logic [47:0] ram_wdata
);

  localparam int SLOTS = 3;

  // SRAM inputs, registered once. Each SRAM has one owner at a time; the
  // priority below only settles the encoding.
  logic [7:0] next_addr [SLOTS];
  logic [2:0] det_select;
  logic [2:0] tr_select;

  for (genvar s = 0; s < SLOTS; s++) begin : g_owner
    assign det_select[s] = det_rd_en && det_rd_slot == 2'(s);
    assign tr_select[s]  = tr_rd_en && tr_rd_slot == 2'(s);
    assign next_addr[s]  = wr_en[s]      ? wr_addr
                         : det_select[s] ? det_rd_addr
                         :                 tr_rd_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en <= 3'b000;
      ram_we <= 3'b000;
    end else begin
      ram_en <= wr_en | det_select | tr_select;
      ram_we <= wr_en;
    end
  end

  // Address and write data are qualified by ram_en and take no reset
  always_ff @(posedge clk) begin
    ram_addr0 <= next_addr[0];
    ram_addr1 <= next_addr[1];
    ram_addr2 <= next_addr[2];
    ram_wdata <= wr_data;
  end

  // Slot of each read, delayed to the cycle its data leaves the wrapper
  logic [1:0] det_slot_delay [3];
  logic [1:0] tr_slot_delay  [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 3; d++) begin
        det_slot_delay[d] <= 2'd0;
        tr_slot_delay[d]  <= 2'd0;
      end
    end else begin
      det_slot_delay[0] <= det_rd_slot;
      tr_slot_delay[0]  <= tr_rd_slot;
      for (int d = 1; d < 3; d++) begin
        det_slot_delay[d] <= det_slot_delay[d-1];
        tr_slot_delay[d]  <= tr_slot_delay[d-1];
      end
    end
  end

  // Consumer read registers, loaded every cycle; each consumer knows when
  // its data is valid, so they take no reset
  function automatic logic [47:0] select_slot(input logic [1:0] slot, input logic [47:0] data0,
                                              input logic [47:0] data1, input logic [47:0] data2);
    case (slot)
      2'd0:    select_slot = data0;
      2'd1:    select_slot = data1;
      default: select_slot = data2;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    det_rd_data <= select_slot(det_slot_delay[2], ram_rdata0, ram_rdata1, ram_rdata2);
    tr_rd_data  <= select_slot(tr_slot_delay[2], ram_rdata0, ram_rdata1, ram_rdata2);
  end

endmodule
