// ============================================================================
// weq_sched.sv  Burst slot states and detection order
// ============================================================================

module weq_sched (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fill_start,
  input  logic       fill_abort,
  input  logic       fill_done,
  input  logic [1:0] fill_slot,
  input  logic [2:0] hdr_timeslot,
  input  logic [2:0] hdr_tsc,
  input  logic [6:0] hdr_carrier,
  input  logic       det_busy,
  input  logic       res_valid,
  input  logic       res_ready,
  input  logic [1:0] res_slot,
  input  logic       tr_release,
  input  logic [1:0] tr_release_slot,
  output logic [2:0] slot_free,
  output logic       det_start,
  output logic [1:0] det_slot,
  output logic [2:0] det_timeslot,
  output logic [2:0] det_tsc,
  output logic [6:0] det_carrier
);

  localparam int SLOTS = 3;

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    FULL,
    DETECTING,
    DETECTED,
    TRELLIS
  } slot_state_t;

  slot_state_t slot_state [SLOTS];

  // Full slots in arrival order, each with its header. Entry 0 is the oldest.
  logic [1:0] queue_slot     [SLOTS];
  logic [2:0] queue_timeslot [SLOTS];
  logic [2:0] queue_tsc      [SLOTS];
  logic [6:0] queue_carrier  [SLOTS];
  logic [1:0] queue_count;
  logic       launch;
  logic       push;

  assign push   = fill_done;
  assign launch = queue_count != 2'd0 && !det_busy && !res_valid && !det_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(launch);
    end
  end

  // Queue entries take no reset: queue_count qualifies them
  always_ff @(posedge clk) begin
    for (int q = 0; q < SLOTS; q++) begin
      if (launch && q < SLOTS - 1) begin
        queue_slot[q]     <= queue_slot[q+1];
        queue_timeslot[q] <= queue_timeslot[q+1];
        queue_tsc[q]      <= queue_tsc[q+1];
        queue_carrier[q]  <= queue_carrier[q+1];
      end
      if (push && 2'(q) == queue_count - 2'(launch)) begin
        queue_slot[q]     <= fill_slot;
        queue_timeslot[q] <= hdr_timeslot;
        queue_tsc[q]      <= hdr_tsc;
        queue_carrier[q]  <= hdr_carrier;
      end
    end
  end

  // Detection start, oldest full slot first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_start <= 1'b0;
      det_slot  <= 2'd0;
    end else begin
      det_start <= launch;
      if (launch) begin
        det_slot <= queue_slot[0];
      end
    end
  end

  // Header of the launched burst; qualified by det_start
  always_ff @(posedge clk) begin
    if (launch) begin
      det_timeslot <= queue_timeslot[0];
      det_tsc      <= queue_tsc[0];
      det_carrier  <= queue_carrier[0];
    end
  end

  // Slot states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= FREE;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        case (slot_state[s])
          FREE: begin
            if (fill_start && fill_slot == 2'(s)) begin
              slot_state[s] <= FILLING;
            end
          end
          FILLING: begin
            if (fill_done && fill_slot == 2'(s)) begin
              slot_state[s] <= FULL;
            end else if (fill_abort && !fill_start && fill_slot == 2'(s)) begin
              slot_state[s] <= FREE;
            end
          end
          FULL: begin
            if (launch && queue_slot[0] == 2'(s)) begin
              slot_state[s] <= DETECTING;
            end
          end
          DETECTING: begin
            if (res_valid && res_ready && res_slot == 2'(s)) begin
              slot_state[s] <= TRELLIS;
            end else if (res_valid && res_slot == 2'(s)) begin
              slot_state[s] <= DETECTED;
            end
          end
          DETECTED: begin
            if (res_valid && res_ready && res_slot == 2'(s)) begin
              slot_state[s] <= TRELLIS;
            end
          end
          TRELLIS: begin
            if (tr_release && tr_release_slot == 2'(s)) begin
              slot_state[s] <= FREE;
            end
          end
          default: begin
            slot_state[s] <= FREE;
          end
        endcase
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_free
    assign slot_free[s] = slot_state[s] == FREE;
  end

endmodule
