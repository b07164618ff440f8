// ============================================================================
// crosspoint.sv  Crosspoint partition: five buffers, allocator, crossbar
// ============================================================================

module crosspoint
  import router_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         clk_outer,
  input  logic         clk_west,
  input  logic         clk_east,
  input  logic         rst_n,
  input  logic         outer_rst_n,
  input  logic         west_rst_n,
  input  logic         east_rst_n,

  // Straps
  input  logic         strap_column,
  input  logic         strap_row,
  input  logic [1:0]   strap_region_x,
  input  logic [1:0]   strap_region_y,
  input  logic         strap_west_pair,
  input  logic         strap_east_pair,

  // Outer link
  input  logic         outer_rx_valid,
  input  logic [1:0]   outer_rx_vc,
  input  logic         outer_rx_head,
  input  logic         outer_rx_tail,
  input  logic [127:0] outer_rx_data,
  output logic [3:0]   outer_rx_credit,
  output logic         outer_tx_valid,
  output logic [1:0]   outer_tx_vc,
  output logic         outer_tx_head,
  output logic         outer_tx_tail,
  output logic [127:0] outer_tx_data,
  input  logic [3:0]   outer_tx_credit,

  // Inner link
  input  logic         inner_rx_valid,
  input  logic [1:0]   inner_rx_vc,
  input  logic         inner_rx_head,
  input  logic         inner_rx_tail,
  input  logic [127:0] inner_rx_data,
  output logic [3:0]   inner_rx_credit,
  output logic         inner_tx_valid,
  output logic [1:0]   inner_tx_vc,
  output logic         inner_tx_head,
  output logic         inner_tx_tail,
  output logic [127:0] inner_tx_data,
  input  logic [3:0]   inner_tx_credit,

  // West link
  input  logic         west_rx_valid,
  input  logic [1:0]   west_rx_vc,
  input  logic         west_rx_head,
  input  logic         west_rx_tail,
  input  logic [127:0] west_rx_data,
  output logic [3:0]   west_rx_credit,
  output logic         west_tx_valid,
  output logic [1:0]   west_tx_vc,
  output logic         west_tx_head,
  output logic         west_tx_tail,
  output logic [127:0] west_tx_data,
  input  logic [3:0]   west_tx_credit,

  // East link
  input  logic         east_rx_valid,
  input  logic [1:0]   east_rx_vc,
  input  logic         east_rx_head,
  input  logic         east_rx_tail,
  input  logic [127:0] east_rx_data,
  output logic [3:0]   east_rx_credit,
  output logic         east_tx_valid,
  output logic [1:0]   east_tx_vc,
  output logic         east_tx_head,
  output logic         east_tx_tail,
  output logic [127:0] east_tx_data,
  input  logic [3:0]   east_tx_credit,

  // Device link
  input  logic         device_rx_valid,
  input  logic [1:0]   device_rx_vc,
  input  logic         device_rx_head,
  input  logic         device_rx_tail,
  input  logic [127:0] device_rx_data,
  output logic [3:0]   device_rx_credit,
  output logic         device_tx_valid,
  output logic [1:0]   device_tx_vc,
  output logic         device_tx_head,
  output logic         device_tx_tail,
  output logic [127:0] device_tx_data,
  input  logic [3:0]   device_tx_credit,

  // Controller
  input  logic         ctrl_withhold,
  input  logic         ctrl_load,
  input  logic [5:0]   ctrl_window_boundary,
  input  logic [5:0]   ctrl_window_internal,
  input  logic [5:0]   ctrl_window_device,
  output logic         ctrl_drained,
  output logic         ctrl_error_credit,
  output logic         ctrl_error_closed,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic region_rst_n;
  logic outer_seen_rst_n;
  logic west_seen_rst_n;
  logic east_seen_rst_n;
  logic outer_write_rst_n;
  logic outer_write_peer_rst_n;
  logic west_write_rst_n;
  logic west_write_peer_rst_n;
  logic east_write_rst_n;
  logic east_write_peer_rst_n;

  reset_sync u_region_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (region_rst_n)
  );

  reset_sync u_outer_seen_rst_sync (
    .clk         (clk),
    .async_rst_n (outer_rst_n),
    .sync_rst_n  (outer_seen_rst_n)
  );

  reset_sync u_west_seen_rst_sync (
    .clk         (clk),
    .async_rst_n (west_rst_n),
    .sync_rst_n  (west_seen_rst_n)
  );

  reset_sync u_east_seen_rst_sync (
    .clk         (clk),
    .async_rst_n (east_rst_n),
    .sync_rst_n  (east_seen_rst_n)
  );

  reset_sync u_outer_write_rst_sync (
    .clk         (clk_outer),
    .async_rst_n (outer_rst_n),
    .sync_rst_n  (outer_write_rst_n)
  );

  reset_sync u_outer_peer_rst_sync (
    .clk         (clk_outer),
    .async_rst_n (rst_n),
    .sync_rst_n  (outer_write_peer_rst_n)
  );

  reset_sync u_west_write_rst_sync (
    .clk         (clk_west),
    .async_rst_n (west_rst_n),
    .sync_rst_n  (west_write_rst_n)
  );

  reset_sync u_west_peer_rst_sync (
    .clk         (clk_west),
    .async_rst_n (rst_n),
    .sync_rst_n  (west_write_peer_rst_n)
  );

  reset_sync u_east_write_rst_sync (
    .clk         (clk_east),
    .async_rst_n (east_rst_n),
    .sync_rst_n  (east_write_rst_n)
  );

  reset_sync u_east_peer_rst_sync (
    .clk         (clk_east),
    .async_rst_n (rst_n),
    .sync_rst_n  (east_write_peer_rst_n)
  );

  // ==========================================================================
  // Controller inputs
  // ==========================================================================
  logic                   withhold;
  logic                   window_load;
  logic [WINDOW_BITS-1:0] window_boundary;
  logic [WINDOW_BITS-1:0] window_internal;
  logic [WINDOW_BITS-1:0] window_device;

  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      withhold        <= 1'b0;
      window_load     <= 1'b0;
      window_boundary <= '0;
      window_internal <= '0;
      window_device   <= '0;
    end else begin
      withhold        <= ctrl_withhold;
      window_load     <= ctrl_load;
      window_boundary <= ctrl_window_boundary;
      window_internal <= ctrl_window_internal;
      window_device   <= ctrl_window_device;
    end
  end

  // ==========================================================================
  // Port bundles
  // ==========================================================================
  logic [COORD_BITS-1:0]               own_x;
  logic [COORD_BITS-1:0]               own_y;
  logic [NUM_PORTS-1:0]                write_clock;
  logic [NUM_PORTS-1:0]                write_rst;
  logic [NUM_PORTS-1:0]                write_peer_rst;
  logic [NUM_PORTS-1:0]                read_peer_rst;
  logic [NUM_PORTS-1:0]                same_clock;
  logic [NUM_PORTS-1:0]                withhold_enable;
  logic [NUM_PORTS-1:0]                output_enable;
  logic [NUM_PORTS-1:0][WINDOW_BITS-1:0] class_window;

  logic [NUM_PORTS-1:0]                  rx_valid;
  logic [NUM_PORTS-1:0][VC_BITS-1:0]     rx_vc;
  logic [NUM_PORTS-1:0]                  rx_head;
  logic [NUM_PORTS-1:0]                  rx_tail;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0]   rx_data;
  logic [NUM_PORTS-1:0][CREDIT_BITS-1:0] rx_credit;
  logic [NUM_PORTS-1:0]                  tx_valid;
  logic [NUM_PORTS-1:0][VC_BITS-1:0]     tx_vc;
  logic [NUM_PORTS-1:0]                  tx_head;
  logic [NUM_PORTS-1:0]                  tx_tail;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0]   tx_data;
  logic [NUM_PORTS-1:0][CREDIT_BITS-1:0] tx_credit;

  assign own_x = {strap_region_x, strap_column};
  assign own_y = {strap_region_y, strap_row};

  // Clocking and reset by port
  assign write_clock[PORT_OUTER]     = clk_outer;
  assign write_clock[PORT_INNER]     = clk;
  assign write_clock[PORT_WEST]      = clk_west;
  assign write_clock[PORT_EAST]      = clk_east;
  assign write_clock[PORT_DEVICE]    = clk;

  assign write_rst[PORT_OUTER]       = outer_write_rst_n;
  assign write_rst[PORT_INNER]       = region_rst_n;
  assign write_rst[PORT_WEST]        = west_write_rst_n;
  assign write_rst[PORT_EAST]        = east_write_rst_n;
  assign write_rst[PORT_DEVICE]      = region_rst_n;

  assign write_peer_rst[PORT_OUTER]  = outer_write_peer_rst_n;
  assign write_peer_rst[PORT_INNER]  = region_rst_n;
  assign write_peer_rst[PORT_WEST]   = west_write_peer_rst_n;
  assign write_peer_rst[PORT_EAST]   = east_write_peer_rst_n;
  assign write_peer_rst[PORT_DEVICE] = region_rst_n;

  assign read_peer_rst[PORT_OUTER]   = outer_seen_rst_n;
  assign read_peer_rst[PORT_INNER]   = region_rst_n;
  assign read_peer_rst[PORT_WEST]    = west_seen_rst_n;
  assign read_peer_rst[PORT_EAST]    = east_seen_rst_n;
  assign read_peer_rst[PORT_DEVICE]  = region_rst_n;

  // Receivers whose read side may be in reset alone
  assign output_enable[PORT_OUTER]   = outer_seen_rst_n;
  assign output_enable[PORT_INNER]   = 1'b1;
  assign output_enable[PORT_WEST]    = west_seen_rst_n;
  assign output_enable[PORT_EAST]    = east_seen_rst_n;
  assign output_enable[PORT_DEVICE]  = 1'b1;

  // Buffer modes and window classes
  assign same_clock[PORT_OUTER]      = 1'b0;
  assign same_clock[PORT_INNER]      = 1'b1;
  assign same_clock[PORT_WEST]       = strap_west_pair;
  assign same_clock[PORT_EAST]       = strap_east_pair;
  assign same_clock[PORT_DEVICE]     = 1'b1;

  assign withhold_enable[PORT_OUTER]  = 1'b1;
  assign withhold_enable[PORT_INNER]  = 1'b0;
  assign withhold_enable[PORT_WEST]   = !strap_west_pair;
  assign withhold_enable[PORT_EAST]   = !strap_east_pair;
  assign withhold_enable[PORT_DEVICE] = 1'b1;

  assign class_window[PORT_OUTER]    = window_boundary;
  assign class_window[PORT_INNER]    = window_internal;
  assign class_window[PORT_WEST]     = strap_west_pair ? window_internal : window_boundary;
  assign class_window[PORT_EAST]     = strap_east_pair ? window_internal : window_boundary;
  assign class_window[PORT_DEVICE]   = window_device;

  // Link fields
  assign rx_valid[PORT_OUTER]  = outer_rx_valid;
  assign rx_vc[PORT_OUTER]     = outer_rx_vc;
  assign rx_head[PORT_OUTER]   = outer_rx_head;
  assign rx_tail[PORT_OUTER]   = outer_rx_tail;
  assign rx_data[PORT_OUTER]   = outer_rx_data;
  assign tx_credit[PORT_OUTER] = outer_tx_credit;
  assign outer_rx_credit       = rx_credit[PORT_OUTER];
  assign outer_tx_valid        = tx_valid[PORT_OUTER];
  assign outer_tx_vc           = tx_vc[PORT_OUTER];
  assign outer_tx_head         = tx_head[PORT_OUTER];
  assign outer_tx_tail         = tx_tail[PORT_OUTER];
  assign outer_tx_data         = tx_data[PORT_OUTER];

  assign rx_valid[PORT_INNER]  = inner_rx_valid;
  assign rx_vc[PORT_INNER]     = inner_rx_vc;
  assign rx_head[PORT_INNER]   = inner_rx_head;
  assign rx_tail[PORT_INNER]   = inner_rx_tail;
  assign rx_data[PORT_INNER]   = inner_rx_data;
  assign tx_credit[PORT_INNER] = inner_tx_credit;
  assign inner_rx_credit       = rx_credit[PORT_INNER];
  assign inner_tx_valid        = tx_valid[PORT_INNER];
  assign inner_tx_vc           = tx_vc[PORT_INNER];
  assign inner_tx_head         = tx_head[PORT_INNER];
  assign inner_tx_tail         = tx_tail[PORT_INNER];
  assign inner_tx_data         = tx_data[PORT_INNER];

  assign rx_valid[PORT_WEST]   = west_rx_valid;
  assign rx_vc[PORT_WEST]      = west_rx_vc;
  assign rx_head[PORT_WEST]    = west_rx_head;
  assign rx_tail[PORT_WEST]    = west_rx_tail;
  assign rx_data[PORT_WEST]    = west_rx_data;
  assign tx_credit[PORT_WEST]  = west_tx_credit;
  assign west_rx_credit        = rx_credit[PORT_WEST];
  assign west_tx_valid         = tx_valid[PORT_WEST];
  assign west_tx_vc            = tx_vc[PORT_WEST];
  assign west_tx_head          = tx_head[PORT_WEST];
  assign west_tx_tail          = tx_tail[PORT_WEST];
  assign west_tx_data          = tx_data[PORT_WEST];

  assign rx_valid[PORT_EAST]   = east_rx_valid;
  assign rx_vc[PORT_EAST]      = east_rx_vc;
  assign rx_head[PORT_EAST]    = east_rx_head;
  assign rx_tail[PORT_EAST]    = east_rx_tail;
  assign rx_data[PORT_EAST]    = east_rx_data;
  assign tx_credit[PORT_EAST]  = east_tx_credit;
  assign east_rx_credit        = rx_credit[PORT_EAST];
  assign east_tx_valid         = tx_valid[PORT_EAST];
  assign east_tx_vc            = tx_vc[PORT_EAST];
  assign east_tx_head          = tx_head[PORT_EAST];
  assign east_tx_tail          = tx_tail[PORT_EAST];
  assign east_tx_data          = tx_data[PORT_EAST];

  assign rx_valid[PORT_DEVICE]  = device_rx_valid;
  assign rx_vc[PORT_DEVICE]     = device_rx_vc;
  assign rx_head[PORT_DEVICE]   = device_rx_head;
  assign rx_tail[PORT_DEVICE]   = device_rx_tail;
  assign rx_data[PORT_DEVICE]   = device_rx_data;
  assign tx_credit[PORT_DEVICE] = device_tx_credit;
  assign device_rx_credit       = rx_credit[PORT_DEVICE];
  assign device_tx_valid        = tx_valid[PORT_DEVICE];
  assign device_tx_vc           = tx_vc[PORT_DEVICE];
  assign device_tx_head         = tx_head[PORT_DEVICE];
  assign device_tx_tail         = tx_tail[PORT_DEVICE];
  assign device_tx_data         = tx_data[PORT_DEVICE];

  // ==========================================================================
  // Input buffers
  // ==========================================================================
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                front_valid;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                front_head;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                front_tail;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] front_route;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                packet_open;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                select_vc;
  logic [NUM_PORTS-1:0]                             grant;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              grant_port;
  logic [NUM_PORTS-1:0][VC_BITS-1:0]                grant_vc;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              switch_port;
  logic [NUM_PORTS-1:0][VC_BITS-1:0]                switch_vc;
  logic [NUM_PORTS-1:0]                             switch_head;
  logic [NUM_PORTS-1:0]                             switch_tail;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0]              switch_data;
  logic [NUM_PORTS-1:0]                             buffer_idle;
  logic [NUM_PORTS-1:0]                             buffer_error_credit;
  logic [NUM_PORTS-1:0]                             buffer_error_closed;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_buffer
    input_buffer u_buffer (
      .write_clk          (write_clock[p]),
      .write_rst_n        (write_rst[p]),
      .write_peer_rst_n   (write_peer_rst[p]),
      .clk                (clk),
      .rst_n              (region_rst_n),
      .peer_rst_n         (read_peer_rst[p]),
      .same_clock         (same_clock[p]),
      .withhold_enable    (withhold_enable[p]),
      .own_x              (own_x),
      .own_y              (own_y),
      .strap_row          (strap_row),
      .scan_mode          (scan_mode),
      .rx_valid           (rx_valid[p]),
      .rx_vc              (rx_vc[p]),
      .rx_head            (rx_head[p]),
      .rx_tail            (rx_tail[p]),
      .rx_data            (rx_data[p]),
      .rx_credit          (rx_credit[p]),
      .front_valid        (front_valid[p]),
      .front_head         (front_head[p]),
      .front_tail         (front_tail[p]),
      .front_route        (front_route[p]),
      .packet_open        (packet_open[p]),
      .select_vc          (select_vc[p]),
      .grant              (grant[p]),
      .grant_port         (grant_port[p]),
      .grant_vc           (grant_vc[p]),
      .switch_port        (switch_port[p]),
      .switch_vc          (switch_vc[p]),
      .switch_head        (switch_head[p]),
      .switch_tail        (switch_tail[p]),
      .switch_data        (switch_data[p]),
      .withhold           (withhold),
      .window_load        (window_load),
      .window_class_value (class_window[p]),
      .idle               (buffer_idle[p]),
      .error_credit       (buffer_error_credit[p]),
      .error_closed       (buffer_error_closed[p])
    );
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================
  switch_allocator u_allocator (
    .clk           (clk),
    .rst_n         (region_rst_n),
    .front_valid   (front_valid),
    .front_head    (front_head),
    .front_tail    (front_tail),
    .front_route   (front_route),
    .output_enable (output_enable),
    .tx_credit     (tx_credit),
    .select_vc     (select_vc),
    .grant         (grant),
    .grant_port    (grant_port),
    .grant_vc      (grant_vc),
    .packet_open   (packet_open)
  );

  // ==========================================================================
  // Crossbar and output registers
  // ==========================================================================
  logic [NUM_PORTS-1:0]                out_load;
  logic [NUM_PORTS-1:0][VC_BITS-1:0]   out_vc;
  logic [NUM_PORTS-1:0]                out_head;
  logic [NUM_PORTS-1:0]                out_tail;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] out_data;

  crossbar u_crossbar (
    .switch_port (switch_port),
    .switch_vc   (switch_vc),
    .switch_head (switch_head),
    .switch_tail (switch_tail),
    .switch_data (switch_data),
    .out_load    (out_load),
    .out_vc      (out_vc),
    .out_head    (out_head),
    .out_tail    (out_tail),
    .out_data    (out_data)
  );

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    output_port u_output (
      .clk       (clk),
      .rst_n     (region_rst_n),
      .scan_mode (scan_mode),
      .load      (out_load[o]),
      .vc        (out_vc[o]),
      .head      (out_head[o]),
      .tail      (out_tail[o]),
      .data      (out_data[o]),
      .tx_valid  (tx_valid[o]),
      .tx_vc     (tx_vc[o]),
      .tx_head   (tx_head[o]),
      .tx_tail   (tx_tail[o]),
      .tx_data   (tx_data[o])
    );
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      ctrl_drained      <= 1'b0;
      ctrl_error_credit <= 1'b0;
      ctrl_error_closed <= 1'b0;
    end else begin
      ctrl_drained      <= (&buffer_idle) && !(|tx_valid);
      ctrl_error_credit <= |buffer_error_credit;
      ctrl_error_closed <= |buffer_error_closed;
    end
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
