// ============================================================================
// weq_intake.sv  Sample stream intake and burst framing
// ============================================================================

module weq_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  input  logic        smp_sob,
  input  logic [2:0]  smp_timeslot,
  input  logic [2:0]  smp_tsc,
  input  logic [6:0]  smp_carrier,
  input  logic [2:0]  slot_free,
  output logic        smp_ready,
  output logic [2:0]  wr_en,
  output logic [7:0]  wr_addr,
  output logic [47:0] wr_data,
  output logic        fill_start,
  output logic        fill_abort,
  output logic        fill_done,
  output logic [1:0]  fill_slot,
  output logic [2:0]  hdr_timeslot,
  output logic [2:0]  hdr_tsc,
  output logic [6:0]  hdr_carrier,
  output logic        err_short,
  output logic        err_long,
  output logic        err_headerless
);

  localparam int BURST_BEATS = 156;

  // HEADERLESS and LONG are discard runs, counted once each. START and
  // COMPLETE tell which kind of run a beat without smp_sob opens.
  typedef enum logic [2:0] {
    START,
    FILL,
    COMPLETE,
    LONG,
    HEADERLESS
  } state_t;

  state_t     state;
  logic [7:0] beat_count;
  logic       running;
  logic       accept;
  logic       filling;
  logic [1:0] free_slot;

  // Low in the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign filling   = state == FILL;
  assign smp_ready = running && (filling || (enable && slot_free != 3'b000));
  assign accept    = smp_valid && smp_ready;

  // Lowest free slot
  always_comb begin
    if (slot_free[0]) begin
      free_slot = 2'd0;
    end else if (slot_free[1]) begin
      free_slot = 2'd1;
    end else begin
      free_slot = 2'd2;
    end
  end

  // Framing. A smp_sob during a fill restarts in the same slot, so a short
  // burst never needs a second free slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= START;
      beat_count     <= 8'd0;
      fill_slot      <= 2'd0;
      fill_start     <= 1'b0;
      fill_abort     <= 1'b0;
      fill_done      <= 1'b0;
      err_short      <= 1'b0;
      err_long       <= 1'b0;
      err_headerless <= 1'b0;
      wr_en          <= 3'b000;
    end else begin
      fill_start     <= 1'b0;
      fill_abort     <= 1'b0;
      fill_done      <= 1'b0;
      err_short      <= 1'b0;
      err_long       <= 1'b0;
      err_headerless <= 1'b0;
      wr_en          <= 3'b000;
      if (accept) begin
        if (smp_sob) begin
          fill_start <= 1'b1;
          fill_abort <= filling;
          err_short  <= filling;
          beat_count <= 8'd1;
          wr_en      <= filling ? 3'(1 << fill_slot) : 3'(1 << free_slot);
          state      <= FILL;
          if (!filling) begin
            fill_slot <= free_slot;
          end
        end else begin
          case (state)
            FILL: begin
              beat_count <= beat_count + 8'd1;
              wr_en      <= 3'(1 << fill_slot);
              if (beat_count == 8'(BURST_BEATS - 1)) begin
                fill_done <= 1'b1;
                state     <= COMPLETE;
              end
            end
            START: begin
              err_headerless <= 1'b1;
              state          <= HEADERLESS;
            end
            COMPLETE: begin
              err_long <= 1'b1;
              state    <= LONG;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Write address, data and header take no reset: wr_en and fill_done,
  // which qualify them, do
  always_ff @(posedge clk) begin
    if (accept) begin
      wr_addr <= smp_sob ? 8'd0 : beat_count;
      wr_data <= smp_data;
    end
    if (accept && smp_sob) begin
      hdr_timeslot <= smp_timeslot;
      hdr_tsc      <= smp_tsc;
      hdr_carrier  <= smp_carrier;
    end
  end

endmodule
