// ============================================================================
// buffer_read_side.sv  Input buffer read side, slots and switch register
// ============================================================================

module buffer_read_side
  import router_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         peer_rst_n,
  input  logic                                         scan_mode,
  input  logic                                         same_clock,

  // Position
  input  logic [COORD_BITS-1:0]                        own_x,
  input  logic [COORD_BITS-1:0]                        own_y,
  input  logic                                         strap_row,

  // Pointers
  input  logic [NUM_VCS-1:0][POINTER_BITS-1:0]         accept_pointer,
  input  logic [NUM_VCS-1:0][POINTER_BITS-1:0]         write_gray_raw,
  input  logic [NUM_VCS-1:0][POINTER_BITS-1:0]         write_gray_sync,
  input  logic                                         write_pending,
  output logic [NUM_VCS-1:0][POINTER_BITS-1:0]         read_pointer,
  output logic [NUM_VCS-1:0][POINTER_BITS-1:0]         read_gray,

  // SRAM read port and head/tail array
  output logic                                         read_enable,
  output logic [5:0]                                   read_address,
  input  logic [FLIT_BITS-1:0]                         read_data,
  input  logic [NUM_VCS-1:0][1:0]                      read_head_tail,

  // Same-clock bypass
  output logic [NUM_VCS-1:0]                           bypass_ready,
  input  logic [NUM_VCS-1:0]                           bypass,
  input  logic                                         rx_head,
  input  logic                                         rx_tail,
  input  logic [FLIT_BITS-1:0]                         rx_data,

  // Allocation
  output logic [NUM_VCS-1:0]                           front_valid,
  output logic [NUM_VCS-1:0]                           front_head,
  output logic [NUM_VCS-1:0]                           front_tail,
  output logic [NUM_VCS-1:0][NUM_PORTS-1:0]            front_route,
  input  logic [NUM_VCS-1:0]                           packet_open,
  input  logic [NUM_VCS-1:0]                           select_vc,
  input  logic                                         grant,
  input  logic [NUM_PORTS-1:0]                         grant_port,
  input  logic [VC_BITS-1:0]                           grant_vc,

  // Switch register
  output logic [NUM_PORTS-1:0]                         switch_port,
  output logic [VC_BITS-1:0]                           switch_vc,
  output logic                                         switch_head,
  output logic                                         switch_tail,
  output logic [FLIT_BITS-1:0]                         switch_data,

  // Window
  input  logic                                         window_load,
  input  logic [WINDOW_BITS-1:0]                       window_class_value,
  output logic                                         window_send,
  input  logic                                         window_busy,
  output logic                                         window_valid,
  output logic [POINTER_BITS-1:0]                      window,

  // Status
  input  logic                                         all_closed_seen,
  input  logic                                         error_credit_seen,
  input  logic                                         error_closed_seen,
  output logic                                         idle,
  output logic                                         error_credit,
  output logic                                         error_closed
);

  localparam int VC_FIELD_BITS = 6 - QUEUE_BITS;

  logic active;

  // Write side out of reset
  assign active = peer_rst_n;

  // ==========================================================================
  // Read issue
  // ==========================================================================
  logic [NUM_VCS-1:0]                   queue_filled;
  logic [NUM_VCS-1:0]                   eligible;
  logic [NUM_VCS-1:0]                   issue;
  logic [NUM_VCS-1:0]                   landing;
  logic [NUM_VCS-1:0][1:0]              used;
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] write_seen;
  logic [1:0]                           landing_head_tail;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      write_seen[v]   = same_clock ? write_gray_raw[v] : write_gray_sync[v];
      queue_filled[v] = write_seen[v] != read_gray[v];
      eligible[v]     = active && queue_filled[v] && ({1'b0, used[v]} + {2'b00, landing[v]} < 3'(SLOTS));
    end
  end

  round_robin_arbiter #(
    .WIDTH (NUM_VCS)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (1'b1),
    .grant   (issue)
  );

  logic [VC_FIELD_BITS-1:0] issue_index;
  logic [QUEUE_BITS-1:0]    issue_pointer;

  // Each VC owns QUEUE_DEPTH entries
  always_comb begin
    issue_index   = '0;
    issue_pointer = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (issue[v]) begin
        issue_index   = VC_FIELD_BITS'(v);
        issue_pointer = QUEUE_BITS'(read_pointer[v]);
      end
    end
  end

  assign read_address = {issue_index, issue_pointer};

  assign read_enable = |issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      landing      <= '0;
    end else if (!active) begin
      read_pointer <= '0;
      read_gray    <= '0;
      landing      <= '0;
    end else begin
      landing <= issue;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (issue[v]) begin
          read_pointer[v] <= read_pointer[v] + 1'b1;
          read_gray[v]    <= (read_pointer[v] + 1'b1) ^ ((read_pointer[v] + 1'b1) >> 1);
        end
      end
    end
  end

  // Head and tail bits travel beside the SRAM read
  always_ff @(posedge clk) begin
    landing_head_tail <= '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (issue[v]) begin
        landing_head_tail <= read_head_tail[v];
      end
    end
  end

  // ==========================================================================
  // Route decode of arriving flits
  // ==========================================================================
  logic [NUM_PORTS-1:0] port_route;
  logic [NUM_PORTS-1:0] sram_route;

  route_compute u_port_route (
    .own_x     (own_x),
    .own_y     (own_y),
    .strap_row (strap_row),
    .dest_x    (rx_data[2:0]),
    .dest_y    (rx_data[5:3]),
    .route     (port_route)
  );

  route_compute u_sram_route (
    .own_x     (own_x),
    .own_y     (own_y),
    .strap_row (strap_row),
    .dest_x    (read_data[2:0]),
    .dest_y    (read_data[5:3]),
    .route     (sram_route)
  );

  // ==========================================================================
  // Slots
  // ==========================================================================
  logic [NUM_VCS-1:0]                front_full;
  logic [NUM_VCS-1:0]                pop;
  logic [NUM_VCS-1:0][FLIT_BITS-1:0] front_data;

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    // A body flit with no packet behind it came from a faulty sender, and is
    // dropped here so it cannot block the VC.
    assign pop[v] = (grant && select_vc[v]) || (front_valid[v] && !front_head[v] && !packet_open[v]);

    vc_slots u_slots (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .load_port   (bypass[v]),
      .port_head   (rx_head),
      .port_tail   (rx_tail),
      .port_route  (port_route),
      .port_data   (rx_data),
      .load_sram   (landing[v] && active),
      .sram_head   (landing_head_tail[1]),
      .sram_tail   (landing_head_tail[0]),
      .sram_route  (sram_route),
      .sram_data   (read_data),
      .discard     (!active),
      .packet_open (packet_open[v]),
      .pop         (pop[v]),
      .used        (used[v]),
      .front_valid (front_valid[v]),
      .front_head  (front_head[v]),
      .front_tail  (front_tail[v]),
      .front_route (front_route[v]),
      .front_data  (front_data[v])
    );

    assign front_full[v] = used[v] == 2'(SLOTS);

    // Nothing of this VC queued, in the write registers or in flight
    assign bypass_ready[v] = same_clock && active && !landing[v] && !front_full[v]
                          && (accept_pointer[v] == read_pointer[v]);
  end

  // ==========================================================================
  // Switch register
  // ==========================================================================
  logic                 switch_valid;
  logic                 select_head;
  logic                 select_tail;
  logic [FLIT_BITS-1:0] select_data;

  always_comb begin
    select_head = 1'b0;
    select_tail = 1'b0;
    select_data = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (select_vc[v]) begin
        select_head = front_head[v];
        select_tail = front_tail[v];
        select_data = front_data[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_valid <= 1'b0;
      switch_port  <= '0;
      switch_vc    <= '0;
      switch_head  <= 1'b0;
      switch_tail  <= 1'b0;
    end else begin
      switch_valid <= grant;
      switch_port  <= grant ? grant_port : '0;
      switch_vc    <= grant_vc;
      switch_head  <= select_head;
      switch_tail  <= select_tail;
    end
  end

  // Plain enable: the choice of VC settles late in the allocation cycle
  always_ff @(posedge clk) begin
    if (|select_vc) begin
      switch_data <= select_data;
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================
  logic                    send_pending;
  logic                    peer_was_up;
  logic [POINTER_BITS-1:0] window_saturated;

  always_comb begin
    if (window_class_value == '0) begin
      window_saturated = POINTER_BITS'(1);
    end else if (window_class_value > WINDOW_BITS'(QUEUE_DEPTH)) begin
      window_saturated = POINTER_BITS'(QUEUE_DEPTH);
    end else begin
      window_saturated = POINTER_BITS'(window_class_value);
    end
  end

  // Resend after the write side leaves reset, once a window is known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window       <= POINTER_BITS'(1);
      window_valid <= 1'b0;
      send_pending <= 1'b0;
      peer_was_up  <= 1'b0;
    end else begin
      peer_was_up <= active;
      if (window_load) begin
        window       <= window_saturated;
        window_valid <= 1'b1;
      end
      if (window_load || (active && !peer_was_up && window_valid)) begin
        send_pending <= 1'b1;
      end else if (!window_busy) begin
        send_pending <= 1'b0;
      end
    end
  end

  assign window_send = send_pending;

  // ==========================================================================
  // Status and errors
  // ==========================================================================
  logic credit_seen_before;
  logic closed_seen_before;
  logic queues_empty;

  always_comb begin
    queues_empty = !write_pending;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (queue_filled[v] || landing[v] || (used[v] != 2'd0)) begin
        queues_empty = 1'b0;
      end
    end
  end

  // A write side held in reset takes no flit, so it counts as closed
  assign idle = (all_closed_seen || !active) && queues_empty && !switch_valid;

  // The toggles are followed through reset, so no edge is seen on release
  always_ff @(posedge clk) begin
    credit_seen_before <= error_credit_seen;
    closed_seen_before <= error_closed_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_credit <= 1'b0;
      error_closed <= 1'b0;
    end else begin
      error_credit <= active && (error_credit_seen != credit_seen_before);
      error_closed <= active && (error_closed_seen != closed_seen_before);
    end
  end

endmodule
