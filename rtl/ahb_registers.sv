// ============================================================================
// ahb_registers.sv  AHB-Lite control and status registers
// ============================================================================

module ahb_registers
  import router_pkg::*;
#(
  parameter int NUM_PARTITIONS = 4
) (
  // AHB-Lite
  input  logic                                      hclk,
  input  logic                                      hresetn,
  input  logic                                      hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                               haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                                htrans,
  input  logic                                      hwrite,
  input  logic [2:0]                                hsize,
  input  logic [31:0]                               hwdata,
  input  logic                                      hready,
  output logic                                      hreadyout,
  output logic [31:0]                               hrdata,
  output logic                                      hresp,

  // Raw resets shown in LINK_RESET
  input  logic                                      rst_n,
  input  logic                                      north_rst_n,
  input  logic                                      south_rst_n,
  input  logic                                      east_rst_n,
  input  logic                                      west_rst_n,

  // Region clock side
  input  logic                                      clk,
  input  logic                                      clk_rst_n,
  input  logic [NUM_PARTITIONS-1:0]                 partition_error_credit,
  input  logic [NUM_PARTITIONS-1:0]                 partition_error_closed,
  input  logic [1:0]                                status_state,
  input  logic [1:0]                                status_step,
  input  logic                                      fetch_send,
  input  logic [1:0]                                fetch_step,
  output logic                                      fetch_busy,
  output logic                                      answer_valid,
  output logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0]   answer_windows
);

  localparam logic [31:0] ID_VALUE = {16'h5254, 8'h02, 8'(NUM_VCS)};

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  localparam logic [9:0] INDEX_ID         = 10'h000;
  localparam logic [9:0] INDEX_STEP       = 10'h001;
  localparam logic [9:0] INDEX_STATE      = 10'h002;
  localparam logic [9:0] INDEX_LINK_RESET = 10'h003;
  localparam logic [9:0] INDEX_ERROR      = 10'h004;
  localparam logic [9:0] INDEX_WINDOW     = 10'h010;

  localparam int ERROR_CREDIT = 0;
  localparam int ERROR_CLOSED = 1;
  localparam int ERROR_WINDOW = 2;

  // ==========================================================================
  // Resets in the hclk domain
  // ==========================================================================
  logic bus_rst_n;
  logic crossing_rst_n;
  logic north_running;
  logic south_running;
  logic east_running;
  logic west_running;

  reset_sync u_bus_reset_sync (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .sync_rst_n  (bus_rst_n)
  );

  // The hclk ends of the crossings follow rst_n rather than hresetn, so a bus
  // reset can never cut a window fetch or a status update in half.
  reset_sync u_crossing_reset_sync (
    .clk         (hclk),
    .async_rst_n (rst_n),
    .sync_rst_n  (crossing_rst_n)
  );

  reset_sync u_north_reset_sync (
    .clk         (hclk),
    .async_rst_n (north_rst_n),
    .sync_rst_n  (north_running)
  );

  reset_sync u_south_reset_sync (
    .clk         (hclk),
    .async_rst_n (south_rst_n),
    .sync_rst_n  (south_running)
  );

  reset_sync u_east_reset_sync (
    .clk         (hclk),
    .async_rst_n (east_rst_n),
    .sync_rst_n  (east_running)
  );

  reset_sync u_west_reset_sync (
    .clk         (hclk),
    .async_rst_n (west_rst_n),
    .sync_rst_n  (west_running)
  );

  // ==========================================================================
  // Status from clk
  // ==========================================================================
  logic [3:0] status_word;

  // The source resends as soon as each handshake completes, and dest_data
  // holds the last word, so the arrival pulse is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  handshake_sync #(
    .WIDTH (4)
  ) u_status_crossing (
    .source_clk   (clk),
    .source_rst_n (clk_rst_n),
    .source_send  (1'b1),
    .source_data  ({status_step, status_state}),
    .source_busy  (),
    .dest_clk     (hclk),
    .dest_rst_n   (crossing_rst_n),
    .dest_valid   (),
    .dest_data    (status_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Error events from clk
  // ==========================================================================
  logic [1:0] error_event;
  logic [1:0] error_pending;
  logic       error_busy;
  logic       error_taken;
  logic       error_arrival;
  logic [1:0] error_arrived;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      error_event <= '0;
    end else begin
      error_event[ERROR_CREDIT] <= |partition_error_credit;
      error_event[ERROR_CLOSED] <= |partition_error_closed;
    end
  end

  // Events that meet a busy crossing are merged into the next word, because
  // the flags they set are sticky.
  assign error_taken = (|error_pending) && !error_busy;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      error_pending <= '0;
    end else if (error_taken) begin
      error_pending <= error_event;
    end else begin
      error_pending <= error_pending | error_event;
    end
  end

  handshake_sync #(
    .WIDTH (2)
  ) u_error_crossing (
    .source_clk   (clk),
    .source_rst_n (clk_rst_n),
    .source_send  (|error_pending),
    .source_data  (error_pending),
    .source_busy  (error_busy),
    .dest_clk     (hclk),
    .dest_rst_n   (crossing_rst_n),
    .dest_valid   (error_arrival),
    .dest_data    (error_arrived)
  );

  // ==========================================================================
  // Window fetch
  // ==========================================================================
  logic                                    request_arrival;
  logic [1:0]                              request_step;
  logic                                    answer_pending;
  logic                                    answer_busy;
  logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0] answer_entry;
  logic [WINDOW_BITS-1:0]                  window [NUM_STEPS][NUM_CLASSES];

  handshake_sync #(
    .WIDTH (2)
  ) u_request_crossing (
    .source_clk   (clk),
    .source_rst_n (clk_rst_n),
    .source_send  (fetch_send),
    .source_data  (fetch_step),
    .source_busy  (fetch_busy),
    .dest_clk     (hclk),
    .dest_rst_n   (crossing_rst_n),
    .dest_valid   (request_arrival),
    .dest_data    (request_step)
  );

  always_ff @(posedge hclk) begin
    if (!crossing_rst_n) begin
      answer_pending <= 1'b0;
    end else if (request_arrival) begin
      answer_pending <= 1'b1;
    end else if (!answer_busy) begin
      answer_pending <= 1'b0;
    end
  end

  // The answer crossing captures the entry at the edge that launches it. A
  // WINDOW write whose data phase ends at that edge is left for the next fetch.
  always_comb begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      answer_entry[class_index] = window[request_step][class_index];
    end
  end

  handshake_sync #(
    .WIDTH (NUM_CLASSES * WINDOW_BITS)
  ) u_answer_crossing (
    .source_clk   (hclk),
    .source_rst_n (crossing_rst_n),
    .source_send  (answer_pending),
    .source_data  (answer_entry),
    .source_busy  (answer_busy),
    .dest_clk     (clk),
    .dest_rst_n   (clk_rst_n),
    .dest_valid   (answer_valid),
    .dest_data    (answer_windows)
  );

  // ==========================================================================
  // Address phase
  // ==========================================================================
  logic       transfer;
  logic       word_access;
  logic       size_error;
  logic [9:0] address_index;

  assign transfer      = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
  assign word_access   = transfer && (hsize == HSIZE_WORD);
  assign size_error    = transfer && (hsize != HSIZE_WORD);
  assign address_index = haddr[11:2];

  // ==========================================================================
  // Data phase
  // ==========================================================================
  // These flops have no reset because masters drive IDLE with HREADY high
  // during hresetn. A word transfer taken while bus_rst_n is still low gets one
  // wait state, which carries its data phase past the release of the registers.
  logic       phase_write;
  logic [9:0] phase_index;
  logic       write_enable;
  logic       error_first;

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_write <= word_access && hwrite;
      phase_index <= address_index;
    end
  end

  always_ff @(posedge hclk) begin
    error_first <= size_error;
    hresp       <= size_error || error_first;
    hreadyout   <= !size_error && !(word_access && !bus_rst_n);
  end

  assign write_enable = phase_write && hreadyout;

  // ==========================================================================
  // Register next state
  // ==========================================================================
  logic                   window_write;
  logic                   window_oversized;
  logic                   window_zero;
  logic [WINDOW_BITS-1:0] window_written;
  logic [WINDOW_BITS-1:0] window_next [NUM_STEPS][NUM_CLASSES];
  logic [2:0]             error_flags;
  logic [2:0]             error_set;
  logic [2:0]             error_clear;
  logic [2:0]             error_next;

  assign window_write     = write_enable && (phase_index[9:4] == INDEX_WINDOW[9:4]) &&
                            (phase_index[1:0] != 2'd3);
  assign window_oversized = hwdata > 32'(QUEUE_DEPTH);
  assign window_zero      = hwdata == 32'd0;

  // A written 0 is stored as 1, the window that the buffers load for it, so
  // the table reads back what the buffers use.
  always_comb begin
    if (window_oversized) begin
      window_written = WINDOW_BITS'(QUEUE_DEPTH);
    end else if (window_zero) begin
      window_written = WINDOW_BITS'(1);
    end else begin
      window_written = hwdata[WINDOW_BITS-1:0];
    end
  end

  always_comb begin
    for (int step = 0; step < NUM_STEPS; step++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (window_write && phase_index[3:0] == 4'(4 * step + class_index)) begin
          window_next[step][class_index] = window_written;
        end else begin
          window_next[step][class_index] = window[step][class_index];
        end
      end
    end
  end

  // A new event in the clearing cycle sets its flag again
  assign error_set[ERROR_CREDIT] = bus_rst_n && error_arrival && error_arrived[ERROR_CREDIT];
  assign error_set[ERROR_CLOSED] = bus_rst_n && error_arrival && error_arrived[ERROR_CLOSED];
  assign error_set[ERROR_WINDOW] = window_write && window_oversized;
  assign error_clear             = (write_enable && phase_index == INDEX_ERROR) ? hwdata[2:0] : 3'b000;
  assign error_next              = (error_flags & ~error_clear) | error_set;

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      for (int step = 0; step < NUM_STEPS; step++) begin
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          if (window_default(step, class_index) > WINDOW_BITS'(QUEUE_DEPTH)) begin
            window[step][class_index] <= WINDOW_BITS'(QUEUE_DEPTH);
          end else begin
            window[step][class_index] <= window_default(step, class_index);
          end
        end
      end
    end else begin
      for (int step = 0; step < NUM_STEPS; step++) begin
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          window[step][class_index] <= window_next[step][class_index];
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= error_next;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  // Reads take the next state, so a read right behind a write sees its value.
  logic [31:0] read_value;
  logic [4:0]  link_reset;

  assign link_reset = {!crossing_rst_n, !west_running, !east_running, !south_running, !north_running};

  always_comb begin
    read_value = '0;
    case (address_index)
      INDEX_ID:         read_value = ID_VALUE;
      INDEX_STEP:       read_value[1:0] = status_word[3:2];
      INDEX_STATE:      read_value[1:0] = status_word[1:0];
      INDEX_LINK_RESET: read_value[4:0] = link_reset;
      INDEX_ERROR:      read_value[2:0] = error_next;
      default: begin
        if (address_index[9:4] == INDEX_WINDOW[9:4] && address_index[1:0] != 2'd3) begin
          read_value[WINDOW_BITS-1:0] = window_next[address_index[3:2]][address_index[1:0]];
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (hready) begin
      hrdata <= (word_access && !hwrite) ? read_value : '0;
    end
  end

endmodule
