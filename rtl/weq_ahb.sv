// ============================================================================
// weq_ahb.sv  AHB-Lite register slave on hclk
// ============================================================================

module weq_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        request,
  output logic [11:0] request_addr,
  output logic        request_write,
  output logic [2:0]  request_size,
  output logic [31:0] request_wdata,
  input  logic        response_done,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        core_reset_flag
);

  localparam logic [11:0] STATUS_OFFSET = 12'h008;

  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_FIRST,
    AHB_WAIT,
    AHB_ERROR,
    AHB_ERROR_END
  } ahb_state_t;

  ahb_state_t state;
  ahb_state_t state_next;
  logic       hreadyout_next;
  logic       hresp_next;
  logic       ready_held;
  logic       transfer;
  logic       status_core_reset;
  logic       status_access;
  logic       status_clear;
  logic       core_reset_flag_q;

  // NONSEQ or SEQ while the slave is ready. The slave accepts a transfer
  // and loads its held address under this one term, which reads ready_held
  // (below) rather than hreadyout.
  assign transfer = hsel & hready & htrans[1] & ready_held;

  // ==========================================================================
  // Transfer state and response
  // ==========================================================================

  always_comb begin
    state_next     = state;
    hreadyout_next = hreadyout;
    hresp_next     = hresp;
    case (state)
      AHB_FIRST,
      AHB_WAIT: begin
        if (core_reset_flag || (response_done && response_error)) begin
          state_next     = AHB_ERROR;
          hreadyout_next = 1'b0;
          hresp_next     = 1'b1;
        end else if (response_done) begin
          state_next     = AHB_IDLE;
          hreadyout_next = 1'b1;
          hresp_next     = 1'b0;
        end else begin
          state_next     = AHB_WAIT;
        end
      end
      AHB_ERROR: begin
        state_next     = AHB_ERROR_END;
        hreadyout_next = 1'b1;
        hresp_next     = 1'b1;
      end
      default: begin
        if (transfer && core_reset_flag) begin
          state_next     = AHB_ERROR;
          hreadyout_next = 1'b0;
          hresp_next     = 1'b1;
        end else if (transfer) begin
          state_next     = AHB_FIRST;
          hreadyout_next = 1'b0;
          hresp_next     = 1'b0;
        end else begin
          state_next     = AHB_IDLE;
          hreadyout_next = 1'b1;
          hresp_next     = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state     <= AHB_IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      state     <= state_next;
      hreadyout <= hreadyout_next;
      hresp     <= hresp_next;
    end
  end

  assign request = (state == AHB_FIRST) | (state == AHB_WAIT);

  // ==========================================================================
  // Held address and data
  // ==========================================================================

  // hreadyout as of the last hclk edge, which hresetn does not set. The
  // assertion of hresetn raises hreadyout at once, and at the next hclk edge
  // the pins can still carry the address phase that the master held through
  // the wait states. Under this copy, which is still low at that edge, such
  // an address phase is not accepted and cannot change the fields of a
  // request that the core_clk half may still capture before its own reset.
  // Outside reset the copy equals hreadyout. At an edge while hresetn is low
  // it takes the value that the reset state gives: high unless the pins
  // showed a transfer while it was high. It is therefore high after the
  // first edge of the reset, and stays high while the master drives IDLE, as
  // AHB-Lite has masters do in reset.
  always_ff @(posedge hclk) begin
    ready_held <= hreadyout_next;
  end

  // They cross to core_clk under the request and take no reset
  always_ff @(posedge hclk) begin
    if (transfer) begin
      request_addr  <= haddr;
      request_write <= hwrite;
      request_size  <= hsize;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == AHB_FIRST) begin
      request_wdata <= hwdata;
    end
  end

  // ==========================================================================
  // Read data and STATUS.CORE_RESET
  // ==========================================================================

  assign status_access = (request_addr == STATUS_OFFSET);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (response_done && !request_write) begin
      hrdata <= {response_rdata[31] | (status_access & status_core_reset), response_rdata[30:0]};
    end
  end

  assign status_clear = response_done & ~response_error & request_write & status_access & request_wdata[31];

  // Set on the flag's rising edge, so a core reset that overlaps hresetn
  // (power-up) leaves the bit clear. Sticky until software writes 1.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_reset_flag_q <= 1'b1;
    end else begin
      core_reset_flag_q <= core_reset_flag;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_core_reset <= 1'b0;
    end else if (core_reset_flag && !core_reset_flag_q) begin
      status_core_reset <= 1'b1;
    end else if (status_clear) begin
      status_core_reset <= 1'b0;
    end
  end

endmodule
