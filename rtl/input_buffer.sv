// ============================================================================
// input_buffer.sv  Two-clock input buffer with per-VC flit slots
// ============================================================================

module input_buffer
  import router_pkg::*;
(
  // Write side, on the sender's clock
  input  logic                                 write_clk,
  input  logic                                 write_rst_n,
  input  logic                                 write_peer_rst_n,

  // Read side, on the region clock
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 peer_rst_n,

  // Straps and test
  input  logic                                 same_clock,
  input  logic                                 withhold_enable,
  input  logic [COORD_BITS-1:0]                own_x,
  input  logic [COORD_BITS-1:0]                own_y,
  input  logic                                 strap_row,
  input  logic                                 scan_mode,

  // Link
  input  logic                                 rx_valid,
  input  logic [VC_BITS-1:0]                   rx_vc,
  input  logic                                 rx_head,
  input  logic                                 rx_tail,
  input  logic [FLIT_BITS-1:0]                 rx_data,
  output logic [CREDIT_BITS-1:0]               rx_credit,

  // Allocation
  output logic [NUM_VCS-1:0]                   front_valid,
  output logic [NUM_VCS-1:0]                   front_head,
  output logic [NUM_VCS-1:0]                   front_tail,
  output logic [NUM_VCS-1:0][NUM_PORTS-1:0]    front_route,
  input  logic [NUM_VCS-1:0]                   packet_open,
  input  logic [NUM_VCS-1:0]                   select_vc,
  input  logic                                 grant,
  input  logic [NUM_PORTS-1:0]                 grant_port,
  input  logic [VC_BITS-1:0]                   grant_vc,

  // Switch register
  output logic [NUM_PORTS-1:0]                 switch_port,
  output logic [VC_BITS-1:0]                   switch_vc,
  output logic                                 switch_head,
  output logic                                 switch_tail,
  output logic [FLIT_BITS-1:0]                 switch_data,

  // Controller, on the region clock
  input  logic                                 withhold,
  input  logic                                 window_load,
  input  logic [WINDOW_BITS-1:0]               window_class_value,
  output logic                                 idle,
  output logic                                 error_credit,
  output logic                                 error_closed
);

  localparam int ENTRIES = NUM_VCS * QUEUE_DEPTH;

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic                                 write_enable;
  logic [5:0]                           write_address;
  logic                                 write_head;
  logic                                 write_tail;
  logic [FLIT_BITS-1:0]                 write_data;
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] accept_pointer;
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] write_gray;
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] read_gray;
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] read_gray_sync;
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] write_gray_sync;
  logic [NUM_VCS-1:0]                   bypass_ready;
  logic [NUM_VCS-1:0]                   bypass;
  logic                                 window_update;
  logic [POINTER_BITS-1:0]              window_value;
  logic                                 window_valid;
  logic [POINTER_BITS-1:0]              window;
  logic                                 withhold_seen;
  logic                                 all_closed;
  logic                                 error_credit_toggle;
  logic                                 error_closed_toggle;

  buffer_write_side u_write (
    .clk                 (write_clk),
    .rst_n               (write_rst_n),
    .peer_rst_n          (write_peer_rst_n),
    .scan_mode           (scan_mode),
    .same_clock          (same_clock),
    .withhold_enable     (withhold_enable),
    .rx_valid            (rx_valid),
    .rx_vc               (rx_vc),
    .rx_head             (rx_head),
    .rx_tail             (rx_tail),
    .rx_data             (rx_data),
    .rx_credit           (rx_credit),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_head          (write_head),
    .write_tail          (write_tail),
    .write_data          (write_data),
    .accept_pointer      (accept_pointer),
    .write_gray          (write_gray),
    .read_gray_raw       (read_gray),
    .read_gray_sync      (read_gray_sync),
    .bypass_ready        (bypass_ready),
    .bypass              (bypass),
    .window_update       (window_update),
    .window_value        (window_value),
    .window_direct_valid (window_valid),
    .window_direct       (window),
    .withhold            (withhold_seen),
    .all_closed          (all_closed),
    .error_credit_toggle (error_credit_toggle),
    .error_closed_toggle (error_closed_toggle)
  );

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic                 read_enable;
  logic [5:0]           read_address;
  logic [FLIT_BITS-1:0] read_data;

  buffer_sram u_sram_low (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  buffer_sram u_sram_high (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

  // Head and tail bits beside the SRAM, written on the write clock
  logic [1:0]                           head_tail_array [ENTRIES];
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] read_pointer;
  logic [NUM_VCS-1:0][1:0]              read_head_tail;

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      head_tail_array[write_address[$clog2(ENTRIES)-1:0]] <= {write_head, write_tail};
    end
  end

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_head_tail
    logic [QUEUE_BITS-1:0] pointer;

    assign pointer           = QUEUE_BITS'(read_pointer[v]);
    assign read_head_tail[v] = head_tail_array[v * QUEUE_DEPTH + int'(pointer)];
  end

  // ==========================================================================
  // Crossings
  // ==========================================================================
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_pointer_sync
    for (genvar b = 0; b < POINTER_BITS; b++) begin : g_bit
      sync_bit u_write_gray_sync (
        .clk (clk),
        .d   (write_gray[v][b]),
        .q   (write_gray_sync[v][b])
      );

      sync_bit u_read_gray_sync (
        .clk (write_clk),
        .d   (read_gray[v][b]),
        .q   (read_gray_sync[v][b])
      );
    end
  end

  sync_bit u_withhold_sync (
    .clk (write_clk),
    .d   (withhold),
    .q   (withhold_seen)
  );

  logic all_closed_seen;
  logic error_credit_seen;
  logic error_closed_seen;

  sync_bit u_all_closed_sync (
    .clk (clk),
    .d   (all_closed),
    .q   (all_closed_seen)
  );

  sync_bit u_error_credit_sync (
    .clk (clk),
    .d   (error_credit_toggle),
    .q   (error_credit_seen)
  );

  sync_bit u_error_closed_sync (
    .clk (clk),
    .d   (error_closed_toggle),
    .q   (error_closed_seen)
  );

  logic window_send;
  logic window_busy;

  handshake_sync #(
    .WIDTH (POINTER_BITS)
  ) u_window_sync (
    .source_clk   (clk),
    .source_rst_n (rst_n),
    .source_send  (window_send),
    .source_data  (window),
    .source_busy  (window_busy),
    .dest_clk     (write_clk),
    .dest_rst_n   (write_rst_n),
    .dest_valid   (window_update),
    .dest_data    (window_value)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================
  buffer_read_side u_read (
    .clk                (clk),
    .rst_n              (rst_n),
    .peer_rst_n         (peer_rst_n),
    .scan_mode          (scan_mode),
    .same_clock         (same_clock),
    .own_x              (own_x),
    .own_y              (own_y),
    .strap_row          (strap_row),
    .accept_pointer     (accept_pointer),
    .write_gray_raw     (write_gray),
    .write_gray_sync    (write_gray_sync),
    .write_pending      (same_clock && write_enable),
    .read_pointer       (read_pointer),
    .read_gray          (read_gray),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .read_head_tail     (read_head_tail),
    .bypass_ready       (bypass_ready),
    .bypass             (bypass),
    .rx_head            (rx_head),
    .rx_tail            (rx_tail),
    .rx_data            (rx_data),
    .front_valid        (front_valid),
    .front_head         (front_head),
    .front_tail         (front_tail),
    .front_route        (front_route),
    .packet_open        (packet_open),
    .select_vc          (select_vc),
    .grant              (grant),
    .grant_port         (grant_port),
    .grant_vc           (grant_vc),
    .switch_port        (switch_port),
    .switch_vc          (switch_vc),
    .switch_head        (switch_head),
    .switch_tail        (switch_tail),
    .switch_data        (switch_data),
    .window_load        (window_load),
    .window_class_value (window_class_value),
    .window_send        (window_send),
    .window_busy        (window_busy),
    .window_valid       (window_valid),
    .window             (window),
    .all_closed_seen    (all_closed_seen),
    .error_credit_seen  (error_credit_seen),
    .error_closed_seen  (error_closed_seen),
    .idle               (idle),
    .error_credit       (error_credit),
    .error_closed       (error_closed)
  );

endmodule
