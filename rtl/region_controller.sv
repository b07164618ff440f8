// ============================================================================
// region_controller.sv  Frequency-change drain and window reload
// ============================================================================

module region_controller
  import router_pkg::*;
#(
  parameter int NUM_PARTITIONS = 4,
  parameter int NUM_STATIONS   = 12
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Frequency handshake
  input  logic                                      freq_req,
  input  logic [1:0]                                freq_target,
  output logic                                      freq_ack,

  // Drain status
  input  logic [NUM_PARTITIONS-1:0]                 partition_drained,
  input  logic [NUM_STATIONS-1:0]                   station_valid,

  // Window fetch from the register block
  output logic                                      fetch_send,
  output logic [1:0]                                fetch_step,
  input  logic                                      fetch_busy,
  input  logic                                      answer_valid,
  input  logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0]   answer_windows,

  // Commands to the partitions
  output logic                                      command_withhold,
  output logic                                      command_load,
  output logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0]   command_windows,

  // Status for the register block
  output logic [1:0]                                status_state,
  output logic [1:0]                                status_step
);

  localparam int EMPTY_CYCLES = 8;
  localparam int COUNT_BITS   = $clog2(EMPTY_CYCLES);

  localparam logic [1:0] STATE_CODE_RUN    = 2'd0;
  localparam logic [1:0] STATE_CODE_DRAIN  = 2'd1;
  localparam logic [1:0] STATE_CODE_ACK    = 2'd2;
  localparam logic [1:0] STATE_CODE_RELOAD = 2'd3;

  typedef enum logic [2:0] {
    FETCH,
    LOAD,
    RUN,
    DRAIN,
    ACK
  } state_t;

  state_t state;
  state_t state_next;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic       request_sampled;
  logic [1:0] target_sampled;

  // No reset, so the fetch that follows rst_n already sees freq_target
  always_ff @(posedge clk) begin
    request_sampled <= freq_req;
    target_sampled  <= freq_target;
  end

  // ==========================================================================
  // Drain detection
  // ==========================================================================
  logic                  region_empty;
  logic [COUNT_BITS-1:0] empty_count;
  logic                  drain_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_empty <= 1'b0;
    end else begin
      region_empty <= (&partition_drained) && !(|station_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != DRAIN || !region_empty) begin
      empty_count <= '0;
    end else begin
      empty_count <= empty_count + 1'b1;
    end
  end

  assign drain_done = region_empty && (empty_count == COUNT_BITS'(EMPTY_CYCLES - 1));

  // ==========================================================================
  // Window fetch
  // ==========================================================================
  logic       fetch_issued;
  logic [1:0] fetch_step_held;
  logic [1:0] target_latched;

  // Target taken at the fall of freq_req, or during rst_n for the reload after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_latched <= target_sampled;
    end else if ((state == DRAIN || state == ACK) && !request_sampled) begin
      target_latched <= target_sampled;
    end
  end

  assign fetch_send = (state == FETCH) && !fetch_issued;
  assign fetch_step = target_latched;

  always_ff @(posedge clk) begin
    if (!rst_n || state != FETCH) begin
      fetch_issued <= 1'b0;
    end else if (fetch_send && !fetch_busy) begin
      fetch_issued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_step_held <= '0;
    end else if (fetch_send && !fetch_busy) begin
      fetch_step_held <= target_latched;
    end
  end

  // ==========================================================================
  // Request seen during a reload
  // ==========================================================================
  logic request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || state != FETCH) begin
      request_seen <= 1'b0;
    end else if (request_sampled) begin
      request_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // State machine
  // ==========================================================================
  // A request seen during a reload is drained once the reload has loaded,
  // and if it is gone by then the drain withdraws it.
  always_comb begin
    state_next = state;
    case (state)
      FETCH: begin
        if (fetch_issued && answer_valid) state_next = LOAD;
      end
      LOAD: begin
        if (request_seen || request_sampled) begin
          state_next = DRAIN;
        end else begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (request_sampled) state_next = DRAIN;
      end
      DRAIN: begin
        if (!request_sampled) begin
          state_next = FETCH;
        end else if (drain_done) begin
          state_next = ACK;
        end
      end
      ACK: begin
        if (!request_sampled) state_next = FETCH;
      end
      default: begin
        state_next = FETCH;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FETCH;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Registered outputs
  // ==========================================================================
  logic withhold_next;
  logic ack_next;
  logic ack_rise_allowed;

  assign withhold_next = (state_next == DRAIN) || (state_next == ACK) ||
                         (state_next == FETCH && command_withhold);
  assign ack_next      = (state_next == ACK) || (state_next == FETCH && freq_ack);

  // freq_ack rises only at an edge that samples freq_req high, so the port
  // itself gates the rise. The state machine reads the registered copy,
  // which is one edge late, and a fall at the edge that completes the drain
  // takes ACK for one cycle with freq_ack low, then FETCH. Only this gate
  // sees the port, which arrives late from the east edge.
  assign ack_rise_allowed = freq_ack || freq_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_withhold <= 1'b0;
      command_load     <= 1'b0;
      freq_ack         <= 1'b0;
    end else begin
      command_withhold <= withhold_next;
      command_load     <= (state_next == LOAD);
      freq_ack         <= ack_next && ack_rise_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_windows <= '0;
      status_step     <= '0;
    end else if (state_next == LOAD && state == FETCH) begin
      command_windows <= answer_windows;
      status_step     <= fetch_step_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_state <= STATE_CODE_RELOAD;
    end else begin
      case (state_next)
        RUN:     status_state <= STATE_CODE_RUN;
        DRAIN:   status_state <= STATE_CODE_DRAIN;
        ACK:     status_state <= STATE_CODE_ACK;
        default: status_state <= STATE_CODE_RELOAD;
      endcase
    end
  end

endmodule
