// ============================================================================
// weq_cdc_bridge.sv  Four-phase register bridge between hclk and core_clk
// ============================================================================

module weq_cdc_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        request,
  input  logic [11:0] request_addr,
  input  logic        request_write,
  input  logic [2:0]  request_size,
  input  logic [31:0] request_wdata,
  output logic        response_done,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        core_reset_flag,

  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic [11:0] reg_addr,
  output logic        reg_write,
  output logic [2:0]  reg_size,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  // ==========================================================================
  // Core reset flag in the hclk domain
  // ==========================================================================

  logic core_ready;
  logic core_ready_hclk;

  // Falls with core_rst_n, rises two hclk edges after its release
  weq_rst_sync u_flag_sync (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ready)
  );

  // core_ready falls asynchronously, so it passes a second synchronizer
  // before the AHB and bridge logic read it. Its low level lasts past the
  // second hclk edge after core_rst_n rises, so even a short reset reaches
  // the flag. The synchronizer has no reset: it follows core_ready while
  // hresetn is low, so that after hresetn alone the flag stays clear and
  // after both resets it is already set.
  weq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_hclk)
  );

  assign core_reset_flag = ~core_ready_hclk;

  // ==========================================================================
  // Handshake signals
  // ==========================================================================

  logic req;
  logic req_core;
  logic ack;
  logic ack_hclk;
  logic echo_hclk;

  // ==========================================================================
  // hclk half
  // ==========================================================================

  // Both read high from reset, so the half waits for the core half's state
  weq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_hclk)
  );

  weq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_echo_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (req_core),
    .q     (echo_hclk)
  );

  // A new request waits until the core half has seen the last one fall
  // (echo low) and has dropped its acknowledge
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      req <= 1'b0;
    end else if (req) begin
      if (ack_hclk || core_reset_flag) begin
        req <= 1'b0;
      end
    end else if (request && !core_reset_flag && !ack_hclk && !echo_hclk) begin
      req <= 1'b1;
    end
  end

  assign response_done = req & ack_hclk & ~core_reset_flag;

  // ==========================================================================
  // core_clk half
  // ==========================================================================

  logic hclk_ready;
  logic hclk_ready_sync;
  logic core_half_rst_n;

  // hresetn also resets this half, through a two-register synchronizer on
  // core_clk that the core reset clears, so that hresetn reaches this half
  // only at core_clk edges, both when it is asserted and when it is released.
  // A register write whose strobe reg_req has been raised thus always
  // completes in u_regs, and the reset of this half is timed as a core_clk
  // path. The assertion clears a request still inside u_req_sync, which the
  // hclk half could not see through the echo, so after hresetn the echo reads
  // low only once this half has sampled the new, low request.
  weq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_hclk_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hresetn),
    .q     (hclk_ready_sync)
  );

  // Scan controls the reset directly
  assign hclk_ready = test_mode ? hresetn : hclk_ready_sync;

  assign core_half_rst_n = rst_n & hclk_ready;

  typedef enum logic [1:0] {
    CORE_WAIT,
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;

  // Reads high from reset, so the half waits for the request to fall
  weq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (core_half_rst_n),
    .d     (req),
    .q     (req_core)
  );

  // The hclk half learns of a core reset only from its flag, two or three
  // hclk cycles late, and until then it can still raise a request that the
  // flag will end with ERROR. After a core reset this half therefore accepts
  // nothing until the flag has been set and cleared again, by which time
  // such a request has been dropped. Every core reset sets the flag, however
  // short. The flag's synchronizer has no reset, so that it follows the flag
  // through the core reset.
  logic flag_core;
  logic flag_wait;

  weq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_flag_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_reset_flag),
    .q     (flag_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_wait <= 1'b1;
    end else if (flag_core) begin
      flag_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      core_state <= CORE_WAIT;
      reg_req    <= 1'b0;
      ack        <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      case (core_state)
        CORE_WAIT: begin
          if (!req_core && !flag_wait && !flag_core) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (req_core) begin
            core_state <= CORE_BUSY;
            reg_req    <= 1'b1;
          end
        end
        CORE_BUSY: begin
          if (reg_ack) begin
            core_state <= CORE_DONE;
            ack        <= 1'b1;
          end
        end
        default: begin
          if (!req_core) begin
            core_state <= CORE_IDLE;
            ack        <= 1'b0;
          end
        end
      endcase
    end
  end

  // Request capture, qualified by the synchronized request. Held data
  // needs no reset.
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && req_core) begin
      reg_addr  <= request_addr;
      reg_write <= request_write;
      reg_size  <= request_size;
      reg_wdata <= request_wdata;
    end
  end

  // Response, stable before the acknowledge rises
  always_ff @(posedge clk) begin
    if (core_state == CORE_BUSY && reg_ack) begin
      response_rdata <= reg_rdata;
      response_error <= reg_err;
    end
  end

endmodule
