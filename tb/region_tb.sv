// ============================================================================
// region_tb.sv  Self-checking testbench of the router region
// ============================================================================

`define REGION_LINK(name, index) \
    .name``_rx_valid  (rx_valid[index]), \
    .name``_rx_vc     (rx_vc[index]), \
    .name``_rx_head   (rx_head[index]), \
    .name``_rx_tail   (rx_tail[index]), \
    .name``_rx_data   (rx_data[index]), \
    .name``_rx_credit (rx_credit[index]), \
    .name``_tx_valid  (tx_valid[index]), \
    .name``_tx_vc     (tx_vc[index]), \
    .name``_tx_head   (tx_head[index]), \
    .name``_tx_tail   (tx_tail[index]), \
    .name``_tx_data   (tx_data[index]), \
    .name``_tx_credit (tx_credit[index]),

module region_tb;

  import router_pkg::NUM_VCS;
  import router_model::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [31:0] ADDRESS_ID         = 32'h000;
  localparam logic [31:0] ADDRESS_STEP       = 32'h004;
  localparam logic [31:0] ADDRESS_STATE      = 32'h008;
  localparam logic [31:0] ADDRESS_LINK_RESET = 32'h00C;
  localparam logic [31:0] ADDRESS_ERROR      = 32'h010;

  localparam int STATE_RUN    = 0;
  localparam int STATE_DRAIN  = 1;
  localparam int STATE_ACK    = 2;
  localparam int STATE_RELOAD = 3;

  localparam int ERROR_CREDIT = 1;
  localparam int ERROR_CLOSED = 2;
  localparam int ERROR_WINDOW = 4;

  function automatic logic [31:0] window_address(int step, int window_class);
    return 32'h040 + 32'(16 * step) + 32'(4 * window_class);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  clk_period          = 1.0;
  real  clk_start           = 5.0;
  real  hclk_period         = 2.0;
  real  hclk_start          = 5.25;
  real  neighbor_period [4] = '{1.0, 1.0, 1.0, 1.0};
  real  neighbor_start [4]  = '{5.37, 5.61, 5.83, 5.19};
  logic clocks_on           = 1'b0;

  logic clk;
  logic hclk;
  logic neighbor_clock [4];

  clock_source u_clk (
    .enable    (clocks_on),
    .period_ns (clk_period),
    .start_ns  (clk_start),
    .clock     (clk)
  );

  clock_source u_hclk (
    .enable    (clocks_on),
    .period_ns (hclk_period),
    .start_ns  (hclk_start),
    .clock     (hclk)
  );

  for (genvar edge_index = 0; edge_index < 4; edge_index++) begin : g_neighbor_clock
    clock_source u_clock (
      .enable    (clocks_on),
      .period_ns (neighbor_period[edge_index]),
      .start_ns  (neighbor_start[edge_index]),
      .clock     (neighbor_clock[edge_index])
    );
  end

  // ==========================================================================
  // Resets, straps and the frequency handshake
  // ==========================================================================
  logic       rst_n              = 1'b0;
  logic       neighbor_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic       hresetn            = 1'b0;
  logic [1:0] strap_x            = 2'd1;
  logic [1:0] strap_y            = 2'd1;
  logic       freq_req           = 1'b0;
  logic [1:0] freq_target        = 2'd0;
  logic       freq_ack;
  logic       scan_mode          = 1'b0;
  logic [37:0] scan_out;

  // ==========================================================================
  // Links
  // ==========================================================================
  logic         rx_valid [NUM_LINKS];
  logic [1:0]   rx_vc [NUM_LINKS];
  logic         rx_head [NUM_LINKS];
  logic         rx_tail [NUM_LINKS];
  logic [127:0] rx_data [NUM_LINKS];
  logic [3:0]   rx_credit [NUM_LINKS];
  logic         tx_valid [NUM_LINKS];
  logic [1:0]   tx_vc [NUM_LINKS];
  logic         tx_head [NUM_LINKS];
  logic         tx_tail [NUM_LINKS];
  logic [127:0] tx_data [NUM_LINKS];
  logic [3:0]   tx_credit [NUM_LINKS];

  // ==========================================================================
  // AHB-Lite
  // ==========================================================================
  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // ==========================================================================
  // Region under test
  // ==========================================================================
  router_region dut (
    .clk         (clk),
    .clk_north   (neighbor_clock[EDGE_NORTH]),
    .clk_south   (neighbor_clock[EDGE_SOUTH]),
    .clk_east    (neighbor_clock[EDGE_EAST]),
    .clk_west    (neighbor_clock[EDGE_WEST]),
    .hclk        (hclk),
    .rst_n       (rst_n),
    .north_rst_n (neighbor_rst_n[EDGE_NORTH]),
    .south_rst_n (neighbor_rst_n[EDGE_SOUTH]),
    .east_rst_n  (neighbor_rst_n[EDGE_EAST]),
    .west_rst_n  (neighbor_rst_n[EDGE_WEST]),
    .hresetn     (hresetn),
    `REGION_LINK(nw_north, NW_NORTH)
    `REGION_LINK(ne_north, NE_NORTH)
    `REGION_LINK(sw_south, SW_SOUTH)
    `REGION_LINK(se_south, SE_SOUTH)
    `REGION_LINK(nw_west, NW_WEST)
    `REGION_LINK(sw_west, SW_WEST)
    `REGION_LINK(ne_east, NE_EAST)
    `REGION_LINK(se_east, SE_EAST)
    `REGION_LINK(nw_device, NW_DEVICE)
    `REGION_LINK(ne_device, NE_DEVICE)
    `REGION_LINK(sw_device, SW_DEVICE)
    `REGION_LINK(se_device, SE_DEVICE)
    .freq_req    (freq_req),
    .freq_target (freq_target),
    .freq_ack    (freq_ack),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .region_x    (strap_x),
    .region_y    (strap_y),
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Link models
  // ==========================================================================
  // A neighbor's sender and receiver use its clock and reset. A device's use
  // clk and rst_n, since its link logic resets with the region.
  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    if (LINK_EDGE[link] == EDGE_DEVICE) begin : g_device
      link_source #(.LINK(link)) u_source (
        .clock          (clk),
        .rst_n          (rst_n),
        .receiver_rst_n (rst_n),
        .valid          (rx_valid[link]),
        .vc             (rx_vc[link]),
        .head           (rx_head[link]),
        .tail           (rx_tail[link]),
        .data           (rx_data[link]),
        .credit         (rx_credit[link])
      );

      link_sink #(.LINK(link)) u_sink (
        .clock        (clk),
        .sender_rst_n (rst_n),
        .rst_n        (rst_n),
        .valid        (tx_valid[link]),
        .vc           (tx_vc[link]),
        .head         (tx_head[link]),
        .tail         (tx_tail[link]),
        .data         (tx_data[link]),
        .credit       (tx_credit[link])
      );
    end else begin : g_neighbor
      link_source #(.LINK(link)) u_source (
        .clock          (neighbor_clock[LINK_EDGE[link]]),
        .rst_n          (neighbor_rst_n[LINK_EDGE[link]]),
        .receiver_rst_n (rst_n),
        .valid          (rx_valid[link]),
        .vc             (rx_vc[link]),
        .head           (rx_head[link]),
        .tail           (rx_tail[link]),
        .data           (rx_data[link]),
        .credit         (rx_credit[link])
      );

      link_sink #(.LINK(link)) u_sink (
        .clock        (clk),
        .sender_rst_n (rst_n),
        .rst_n        (neighbor_rst_n[LINK_EDGE[link]]),
        .valid        (tx_valid[link]),
        .vc           (tx_vc[link]),
        .head         (tx_head[link]),
        .tail         (tx_tail[link]),
        .data         (tx_data[link]),
        .credit       (tx_credit[link])
      );
    end
  end

  ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (hsel),
    .haddr   (haddr),
    .htrans  (htrans),
    .hwrite  (hwrite),
    .hsize   (hsize),
    .hburst  (hburst),
    .hprot   (hprot),
    .hwdata  (hwdata),
    .hready  (hreadyout),
    .hrdata  (hrdata),
    .hresp   (hresp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  random_source random;
  int           current_step;
  int           window_table [4][3];
  int           windows_loaded [3];
  real          watchdog_ns = 20000.0;
  bit           release_pending = 1'b0;

  always @(posedge clk) begin
    if (board != null) board.note_clk_edge();
  end

  // freq_ack rises only on a request and is low while rst_n is asserted. A
  // netlist's controller is defined only once the reset has passed its
  // reset_sync and one register, so the first four edges of a reset are not
  // judged, as the minimum reset pulse allows.
  int rst_edges = 0;

  always @(posedge clk) begin
    rst_edges = rst_n ? 0 : rst_edges + 1;
    if (rst_n && !freq_req && freq_ack && !release_pending) error("freq_ack high while freq_req is low");
    if (rst_edges > 4 && freq_ack) error("freq_ack high while rst_n is asserted");
  end

  // freq_ack may rise only at an edge that samples freq_req high. The bench
  // drives freq_req at falling edges, where the edge's result is settled.
  logic request_at_edge     = 1'b0;
  logic acknowledged_before = 1'b0;

  always @(posedge clk) begin
    request_at_edge <= freq_req;
  end

  always @(negedge clk) begin
    if (rst_n && freq_ack === 1'b1 && acknowledged_before === 1'b0 && request_at_edge === 1'b0) begin
      error("freq_ack rose at an edge that sampled freq_req low");
    end
    acknowledged_before = freq_ack;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic real slowest_period();
    real slowest;
    slowest = clk_period;
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      if (neighbor_period[edge_index] > slowest) slowest = neighbor_period[edge_index];
    end
    return slowest;
  endfunction

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_sources_idle();
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (!source[link].idle()) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every packet delivered and every sender idle
  task automatic wait_quiet(int limit_cycles, string what);
    int cycles;
    cycles = 0;
    while (!all_sources_idle() || board.outstanding() != 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        error($sformatf("%s: %0d flits still outstanding after %0d cycles", what, board.outstanding(), limit_cycles));
        for (int link = 0; link < NUM_LINKS; link++) begin
          if (!source[link].idle()) begin
            $display("  %s sender busy: credits %0d %0d %0d %0d, %0d asked-for packets left", LINK_NAME[link],
                     source[link].credits[0], source[link].credits[1], source[link].credits[2],
                     source[link].credits[3], source[link].requests.size());
          end
        end
        return;
      end
    end
    repeat (30) @(posedge clk);
  endtask

  function automatic void stop_traffic();
    for (int link = 0; link < NUM_LINKS; link++) source[link].generate_count = 0;
  endfunction

  // Idle senders hold exactly the window of their class. Credits above it,
  // left from a larger window, are spent first, since the region recovers
  // them only as the sender uses them.
  task automatic check_windows(string when);
    int  cycles;
    bit  settled;
    bit  spent;
    int  x;
    int  y;
    spent = 1'b0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        for (int extra = windows_loaded[link_class(link)]; extra < source[link].credits[vc]; extra++) begin
          straight_destination(link, x, y);
          source[link].request(vc, x, y, 1);
          spent = 1'b1;
        end
      end
    end
    if (spent) wait_quiet(3000, when);
    cycles = 0;
    do begin
      settled = 1'b1;
      for (int link = 0; link < NUM_LINKS; link++) begin
        for (int vc = 0; vc < NUM_VCS; vc++) begin
          if (source[link].credits[vc] != windows_loaded[link_class(link)]) settled = 1'b0;
        end
      end
      if (!settled) @(posedge clk);
      cycles++;
    end while (!settled && cycles < 600);
    if (!settled) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        for (int vc = 0; vc < NUM_VCS; vc++) begin
          if (source[link].credits[vc] != windows_loaded[link_class(link)]) begin
            error($sformatf("%s: %s holds %0d credits on VC %0d, window %0d", when, LINK_NAME[link],
                            source[link].credits[vc], vc, windows_loaded[link_class(link)]));
          end
        end
      end
    end
  endtask

  // Windows that the next load takes from the table
  task automatic expect_window_load(int step);
    for (int window_class = 0; window_class < 3; window_class++) begin
      int next;
      next = loaded_window(window_table[step][window_class]);
      if (next > window_limit[window_class]) window_limit[window_class] = next;
      windows_loaded[window_class] = next;
    end
  endtask

  // Once a load has reached every write side, the limit is the window itself
  task automatic tighten_window_limits();
    #(40.0 * slowest_period());
    for (int window_class = 0; window_class < 3; window_class++) window_limit[window_class] = windows_loaded[window_class];
  endtask

  task automatic write_window(int step, int window_class, int value);
    u_ahb.write_register(window_address(step, window_class), 32'(value));
    window_table[step][window_class] = stored_window(32'(value));
  endtask

  // ==========================================================================
  // Traffic patterns
  // ==========================================================================
  // Destination that leaves straight across the region from a link
  function automatic void straight_destination(int link, output int x, output int y);
    int column_x;
    int row_y;
    column_x = 2 * region_x + LINK_COLUMN[link];
    row_y    = 2 * region_y + LINK_ROW[link];
    case (LINK_EDGE[link])
      EDGE_WEST: begin
        x = random.range(2 * region_x + 2, 7);
        y = random.below(8);
      end
      EDGE_EAST: begin
        x = random.range(0, 2 * region_x - 1);
        y = random.below(8);
      end
      EDGE_NORTH: begin
        x = column_x;
        y = random.range(2 * region_y + 2, 7);
      end
      EDGE_SOUTH: begin
        x = column_x;
        y = random.range(0, 2 * region_y - 1);
      end
      default: begin
        x = column_x;
        y = row_y;
      end
    endcase
  endfunction

  function automatic void straight_traffic(int link, int count, int long_min, int long_max, int short_max);
    int x;
    int y;
    source[link].destination_x.delete();
    source[link].destination_y.delete();
    for (int choice = 0; choice < 8; choice++) begin
      straight_destination(link, x, y);
      source[link].add_destination(x, y);
    end
    source[link].generate_vc_mask = (1 << NUM_VCS) - 1;
    source[link].length_min[0]    = long_min;
    source[link].length_max[0]    = long_max;
    for (int vc = 1; vc < 4; vc++) begin
      source[link].length_min[vc] = 1;
      source[link].length_max[vc] = short_max;
    end
    source[link].generate_count = count;
  endfunction

  function automatic void random_traffic(int link, int count, int length_min, int length_max, int idle,
                                         int avoided_edge = -1);
    source[link].add_legal_destinations(avoided_edge);
    source[link].generate_vc_mask = (1 << NUM_VCS) - 1;
    for (int vc = 0; vc < 4; vc++) begin
      source[link].length_min[vc] = length_min;
      source[link].length_max[vc] = length_max;
    end
    source[link].idle_percent   = idle;
    source[link].generate_count = count;
  endfunction

  // Every credit that a receiver returned is used by the region
  task automatic check_credits_used(string when);
    int x;
    int y;
    for (int link = 0; link < NUM_LINKS; link++) sink[link].stalled = 1'b1;
    for (int link = 0; link < NUM_LINKS; link++) begin
      for (int packet = 0; packet < 16; packet++) begin
        straight_destination(link, x, y);
        source[link].request(packet % NUM_VCS, x, y, 4);
      end
    end
    run_cycles(400);
    for (int link = 0; link < NUM_LINKS; link++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (sink[link].credits_given[vc] != 0) begin
          error($sformatf("%s: region left %0d credits unused on %s VC %0d with flits waiting", when,
                          sink[link].credits_given[vc], LINK_NAME[link], vc));
        end
      end
    end
    for (int link = 0; link < NUM_LINKS; link++) sink[link].stalled = 1'b0;
    wait_quiet(3000, when);
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  task automatic bring_up(int x, int y);
    region_x = x;
    region_y = y;
    strap_x  = 2'(x);
    strap_y  = 2'(y);
    for (int link = 0; link < NUM_LINKS; link++) board.link_period[link] =
      (LINK_EDGE[link] == EDGE_DEVICE) ? clk_period : neighbor_period[LINK_EDGE[link]];

    current_step = 0;
    for (int step = 0; step < 4; step++) begin
      for (int window_class = 0; window_class < 3; window_class++) begin
        window_table[step][window_class] = DEFAULT_WINDOW[step][window_class];
      end
    end
    for (int window_class = 0; window_class < 3; window_class++) window_limit[window_class] = 0;
    expect_window_load(0);

    clocks_on = 1'b1;
    #(20.0 * slowest_period() + 20.0);

    for (int edge_index = 0; edge_index < 4; edge_index++) neighbor_rst_n[edge_index] = 1'b1;
    #(0.3);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    check_windows("after reset");
  endtask

  // ==========================================================================
  // Frequency change
  // ==========================================================================
  int drain_states_seen;

  task automatic watch_state_during_drain();
    logic [31:0] value;
    int          highest;
    highest = 0;
    while (!freq_ack) begin
      u_ahb.read_register(ADDRESS_STATE, value);
      if (freq_ack) break;
      if (value == STATE_RELOAD) error("STATE reads RELOAD while draining");
      if (int'(value) < highest) error($sformatf("STATE went back from %0d to %0d while draining", highest, value));
      if (int'(value) > highest) highest = int'(value);
      if (value == STATE_DRAIN) drain_states_seen++;
    end
  endtask

  task automatic wait_acknowledge(output bit acknowledged);
    int cycles;
    cycles       = 0;
    acknowledged = 1'b1;
    while (!freq_ack) begin
      @(posedge clk);
      cycles++;
      if (cycles > 5000) begin
        error("freq_ack did not rise within 5000 cycles of freq_req");
        acknowledged = 1'b0;
        return;
      end
    end
  endtask

  task automatic change_frequency(int step, real period, bit watch_registers);
    bit          acknowledged;
    int          cycles;
    logic [31:0] value;

    // Request and drain
    @(negedge clk);
    note($sformatf("freq_req to step %0d, clk period %0.2f ns", step, period));
    freq_target = 2'(step);
    freq_req    = 1'b1;
    if (watch_registers) begin
      fork
        wait_acknowledge(acknowledged);
        watch_state_during_drain();
      join
    end else begin
      wait_acknowledge(acknowledged);
    end
    if (!acknowledged) begin
      @(negedge clk);
      freq_req = 1'b0;
      return;
    end
    note("freq_ack high");
    board.check_drained($realtime, clk_period);

    // Acknowledged: no credit on a closed VC, then the clock changes
    #(4.0 * slowest_period() + 4.0 * clk_period);
    acknowledge_active = 1'b1;
    if (watch_registers) begin
      repeat (16) @(negedge hclk);
      u_ahb.expect_register(ADDRESS_STATE, STATE_ACK, "STATE while acknowledged");
    end
    clk_period = period;
    board.link_period[NW_DEVICE] = period;
    board.link_period[NE_DEVICE] = period;
    board.link_period[SW_DEVICE] = period;
    board.link_period[SE_DEVICE] = period;
    run_cycles(6);
    acknowledge_active = 1'b0;

    // Release and reload
    expect_window_load(step);
    release_pending = 1'b1;
    @(negedge clk);
    freq_req = 1'b0;
    cycles = 0;
    while (freq_ack) begin
      @(posedge clk);
      cycles++;
      if (cycles > 1000) begin
        error("freq_ack did not fall within 1000 cycles of freq_req falling");
        break;
      end
    end
    release_pending = 1'b0;
    current_step    = step;
    note("freq_ack low");
    if (watch_registers) begin
      run_cycles(40);
      u_ahb.expect_register(ADDRESS_STEP, 32'(step), "STEP after the change");
      u_ahb.expect_register(ADDRESS_STATE, STATE_RUN, "STATE after the change");
    end
    tighten_window_limits();
  endtask

  // A request withdrawn before the acknowledge: windows reload, clock stays
  task automatic withdraw_frequency_request(int step, int hold_cycles);
    int cycles;
    @(negedge clk);
    freq_target = 2'(step);
    freq_req    = 1'b1;
    run_cycles(hold_cycles);
    expect_window_load(current_step);
    release_pending = 1'b1;
    @(negedge clk);
    freq_target = 2'(current_step);
    freq_req    = 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (freq_ack && cycles < 1000);
    if (freq_ack) error("freq_ack stays high after a withdrawn request");
    run_cycles(20);
    release_pending = 1'b0;
    tighten_window_limits();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic pulse_region_reset(int hold_cycles);
    logic [31:0] value;
    #((50 + random.below(900)) * 0.001 * clk_period + 0.013);
    note("rst_n asserted");
    rst_n = 1'b0;
    board.region_reset();
    for (int window_class = 0; window_class < 3; window_class++) begin
      int next;
      next = loaded_window(window_table[current_step][window_class]);
      if (next > window_limit[window_class]) window_limit[window_class] = next;
      windows_loaded[window_class] = next;
    end
    run_cycles(4);
    u_ahb.read_register(ADDRESS_LINK_RESET, value);
    if (value[4] !== 1'b1) error($sformatf("LINK_RESET reads 0x%02h during rst_n", value));
    run_cycles(hold_cycles);
    #((50 + random.below(900)) * 0.001 * clk_period + 0.013);
    note("rst_n released");
    rst_n = 1'b1;
    fork
      tighten_window_limits();
    join_none
  endtask

  task automatic pulse_neighbor_reset(int edge_index, int hold_cycles);
    logic [31:0] value;
    #((50 + random.below(900)) * 0.001 * neighbor_period[edge_index] + 0.013);
    note($sformatf("neighbor reset %0d asserted", edge_index));
    neighbor_rst_n[edge_index] = 1'b0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (LINK_EDGE[link] == edge_index) begin
        board.sender_reset(link);
        board.receiver_reset(link);
      end
    end
    #(4.0 * neighbor_period[edge_index]);
    u_ahb.read_register(ADDRESS_LINK_RESET, value);
    if (value[4:0] !== 5'(1 << edge_index)) begin
      error($sformatf("LINK_RESET reads 0x%02h during the reset of edge %0d", value, edge_index));
    end
    #(hold_cycles * neighbor_period[edge_index]);
    #((50 + random.below(900)) * 0.001 * neighbor_period[edge_index] + 0.013);
    note($sformatf("neighbor reset %0d released", edge_index));
    neighbor_rst_n[edge_index] = 1'b1;
    #(4.0 * neighbor_period[edge_index] + 4.0 * hclk_period);
    u_ahb.expect_register(ADDRESS_LINK_RESET, 0, "LINK_RESET after the reset");
  endtask

  // ==========================================================================
  // Error flags of every buffer
  // ==========================================================================
  // Each buffer reports its own events, so every input is made to raise the
  // flag alone, and the flag must stay clear after the W1C.
  task automatic expect_error_alone(int link, int flag, string what);
    u_ahb.expect_register(ADDRESS_ERROR, flag, $sformatf("ERROR after %s on %s", what, LINK_NAME[link]));
    u_ahb.write_register(ADDRESS_ERROR, flag);
    repeat (12) @(negedge hclk);
    u_ahb.expect_register(ADDRESS_ERROR, 0, $sformatf("ERROR cleared after %s on %s", what, LINK_NAME[link]));
  endtask

  // A flit on a VC at or above NUM_VCS never holds a credit
  task automatic sweep_credit_errors();
    if (NUM_VCS == 4) return;
    for (int link = 0; link < NUM_LINKS; link++) begin
      source[link].special_vc      = NUM_VCS;
      source[link].send_uncredited = 1'b1;
      run_cycles(30);
      #(20.0 * slowest_period());
      expect_error_alone(link, ERROR_CREDIT, "a flit above NUM_VCS");
    end
  endtask

  // Body flits on closed VCs of every withheld input, while acknowledged
  task automatic sweep_closed_errors();
    for (int link = 0; link < NUM_LINKS; link++) begin
      source[link].special_vc = NUM_VCS - 1;
      source[link].send_stray = 1'b1;
      run_cycles(30);
      #(20.0 * slowest_period());
      expect_error_alone(link, ERROR_CLOSED, "a body flit on a closed VC");
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic test_workload();
    int  start_count [NUM_LINKS];
    real start_time;
    real window_ns;
    real rate;
    real lowest;
    int  lowest_link;
    real longest_allowed;

    bring_up(1, 1);
    for (int link = 0; link < NUM_LINKS; link++) straight_traffic(link, 100000, 32, 64, 4);
    run_cycles(600);

    // Steady window
    @(negedge clk);
    for (int link = 0; link < NUM_LINKS; link++) start_count[link] = board.flits_per_link[link];
    start_time = $realtime;
    repeat (2000) @(negedge clk);
    window_ns   = $realtime - start_time;
    lowest      = 1.0e9;
    lowest_link = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      rate = 128.0 * real'(board.flits_per_link[link] - start_count[link]) / window_ns;
      $display("port %-9s %6.1f Gb/s", LINK_NAME[link], rate);
      if (rate < lowest) begin
        lowest      = rate;
        lowest_link = link;
      end
    end
    $display("FIGURE port_gbps %0.1f", lowest);
    if (lowest < 128.0) error($sformatf("%s sustains %0.1f Gb/s, below 128", LINK_NAME[lowest_link], lowest));

    stop_traffic();
    wait_quiet(4000, "workload");
    check_windows("after the workload");

    // Without contention a flit waits at most behind what its input buffer
    // may hold, plus about 20 cycles of pipeline and synchronizers, so a
    // longer wait means a VC was passed over.
    longest_allowed = real'(NUM_VCS * windows_loaded[CLASS_BOUNDARY] + 20) * clk_period;
    $display("longest wait from send to delivery %0.1f ns, allowed %0.1f ns", board.longest_wait, longest_allowed);
    if (board.longest_wait > longest_allowed) error("a flit waited longer than its input buffer explains");
  endtask

  task automatic latency_stream(int link);
    int x;
    int y;

    // One at a time
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      straight_destination(link, x, y);
      source[link].request(vc, x, y, 1);
      wait_quiet(200, "latency, single flit");
    end
    straight_destination(link, x, y);
    source[link].request(0, x, y, 5);
    wait_quiet(200, "latency, one packet");

    // Back to back, one-flit packets on alternating VCs
    for (int packet = 0; packet < 8; packet++) begin
      straight_destination(link, x, y);
      source[link].request(packet % NUM_VCS, x, y, 1);
    end
    wait_quiet(200, "latency, back to back");

    // Back to back, longer packets on every VC
    for (int packet = 0; packet < 2 * NUM_VCS; packet++) begin
      straight_destination(link, x, y);
      source[link].request(packet % NUM_VCS, x, y, 1 + packet);
    end
    wait_quiet(300, "latency, packets back to back");
  endtask

  task automatic test_latency(bit column);
    int links [4];
    int bound;

    // Neighbor clocks run at clk's period, 50 ps ahead
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      neighbor_period[edge_index] = clk_period;
      neighbor_start[edge_index]  = clk_start - 0.05;
    end
    if (column) begin
      bring_up(2, 1);
      links = '{NW_NORTH, SW_SOUTH, NE_NORTH, SE_SOUTH};
      bound = 9;
    end else begin
      bring_up(1, 2);
      links = '{NW_WEST, NE_EAST, SW_WEST, SE_EAST};
      bound = 8;
    end

    board.measure_latency = 1'b1;
    foreach (links[position]) latency_stream(links[position]);
    board.measure_latency = 1'b0;

    if (board.latency_samples == 0) error("no latency measured");
    if (column) begin
      $display("FIGURE column_latency_cycles %0d", board.column_latency_max);
      if (board.column_latency_max > bound) begin
        error($sformatf("column latency %0d cycles, above %0d", board.column_latency_max, bound));
      end
    end else begin
      $display("FIGURE row_latency_cycles %0d", board.row_latency_max);
      if (board.row_latency_max > bound) error($sformatf("row latency %0d cycles, above %0d", board.row_latency_max, bound));
    end
  endtask

  task automatic test_contention();
    int target_x;
    int target_y;
    int source_total;
    int sink_total;
    int north_inputs [4]  = '{NW_WEST, NW_DEVICE, SW_SOUTH, NE_EAST};
    int device_inputs [3] = '{NE_NORTH, NE_EAST, NW_DEVICE};

    bring_up(1, 1);

    // Four inputs of u_xp_nw for the north output, more packets than VCs
    target_x = 2 * region_x;
    target_y = 2 * region_y - 1;
    foreach (north_inputs[position]) begin
      int link;
      link = north_inputs[position];
      for (int packet = 0; packet < 24; packet++) begin
        source[link].request(packet % NUM_VCS, target_x, target_y, 1 + random.below(8));
      end
    end
    sink[NW_NORTH].window       = 4;
    sink[NW_NORTH].read_percent = 60;

    // Three inputs of u_xp_ne for its device, one credit at a time
    target_x = 2 * region_x + 1;
    target_y = 2 * region_y;
    foreach (device_inputs[position]) begin
      int link;
      link = device_inputs[position];
      for (int packet = 0; packet < 16; packet++) begin
        source[link].request(random.below(NUM_VCS), target_x, target_y, 1 + random.below(4));
      end
    end
    sink[NE_DEVICE].window = 1;
    sink[SW_DEVICE].window = 2;
    random_traffic(SW_DEVICE, 30, 1, 6, 0);
    wait_quiet(8000, "contention");

    // One-VC stream stalled by its receiver and by its sender in mid-stream
    for (int packet = 0; packet < 30; packet++) begin
      int x;
      int y;
      straight_destination(NW_WEST, x, y);
      source[NW_WEST].request(0, x, y, 8);
    end
    run_cycles(80);
    sink[NE_EAST].stalled = 1'b1;
    run_cycles(150);
    sink[NE_EAST].stalled = 1'b0;
    run_cycles(40);
    source[NW_WEST].paused = 1'b1;
    run_cycles(40);
    source[NW_WEST].paused = 1'b0;
    wait_quiet(3000, "stalled stream");
    if (sink[NE_EAST].flits_received != 240) begin
      error($sformatf("stalled stream delivered %0d flits of 240", sink[NE_EAST].flits_received));
    end

    source_total = 0;
    sink_total   = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      source_total += source[link].credit_with_flit;
      sink_total   += sink[link].credit_with_flit;
    end
    $display("credit and flit of one VC in one cycle: %0d at inputs, %0d at outputs", source_total, sink_total);
    if (source_total == 0 || sink_total == 0) error("a credit and a flit of one VC never met in one cycle");

    sink[NW_NORTH].window = 18;
    sink[NE_DEVICE].window = 10;
    sink[SW_DEVICE].window = 10;
    check_windows("after contention");
  endtask

  task automatic test_freq_change();
    int  steps [4]   = '{1, 2, 3, 0};
    real periods [4] = '{1.5, 2.0, 4.0, 1.0};
    int  waited;

    // Run the north neighbor slowest, so that at step 0 the window loads also
    // cross to a write clock well below clk.
    neighbor_period = '{2.9, 1.3, 1.7, 1.0};
    bring_up(1, 2);
    write_window(2, CLASS_BOUNDARY, 9);
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 100000, 3, 12, 5);
    run_cycles(300);

    foreach (steps[position]) begin
      waited = 0;
      while (waited < 400) begin
        bit every;
        every = 1'b1;
        for (int link = 0; link < NUM_LINKS; link++) every &= source[link].open_on_every_vc();
        if (every) break;
        @(posedge clk);
        waited++;
      end
      if (waited >= 400) $display("note: not every VC in mid-packet at the request to step %0d", steps[position]);
      change_frequency(steps[position], periods[position], 1'b1);
      run_cycles(200);

      // Programmed window in use
      if (steps[position] == 2) begin
        stop_traffic();
        wait_quiet(6000, "step 2");
        check_windows("at step 2");
        for (int link = 0; link < NUM_LINKS; link++) source[link].generate_count = 100000;
        run_cycles(200);
      end
    end
    if (drain_states_seen == 0) error("STATE never read DRAIN");

    // Request withdrawn before the acknowledge
    run_cycles(100);
    withdraw_frequency_request(2, 3);
    run_cycles(200);

    stop_traffic();
    wait_quiet(6000, "frequency change");
    check_windows("after the frequency changes");

    // Withdrawals against the drain and the reloads, on an idle region
    withdraw_sweep();
    change_frequency(3, 4.0, 1'b0);
    reload_sweep(1'b0);
    reload_sweep(1'b1);
    check_windows("after the withdrawals");
  endtask

  // A request withdrawn at each cycle of the drain, up to the cycle that
  // completes it and one past it. The fall is sampled at the edge given by
  // the offset, counted from the first edge that samples freq_req high. A
  // request whose freq_ack rose earlier is a change and is released.
  task automatic withdraw_sweep();
    int target;
    int withdrawn;
    int acknowledged;
    bit was_acknowledged;

    withdrawn    = 0;
    acknowledged = 0;
    for (int offset = 2; offset <= 40 && acknowledged < 2; offset++) begin
      target = (current_step + 1) % 4;
      @(negedge clk);
      freq_target = 2'(target);
      freq_req    = 1'b1;
      repeat (offset - 1) @(negedge clk);

      was_acknowledged = freq_ack;
      if (was_acknowledged) begin
        acknowledged++;
        current_step = target;
      end else begin
        withdrawn++;
      end
      expect_window_load(current_step);
      release_pending = 1'b1;
      freq_target     = 2'(current_step);
      freq_req        = 1'b0;
      run_cycles(60);
      if (freq_ack) error($sformatf("freq_ack high 60 cycles after a fall at offset %0d", offset));
      release_pending = 1'b0;
      u_ahb.expect_register(ADDRESS_STATE, STATE_RUN, $sformatf("STATE after a fall at offset %0d", offset));
      u_ahb.expect_register(ADDRESS_STEP, 32'(current_step), $sformatf("STEP after a fall at offset %0d", offset));
    end
    $display("withdrawal sweep: %0d offsets withdrawn, %0d acknowledged", withdrawn, acknowledged);
    if (acknowledged == 0) error("withdrawal sweep never reached the end of the drain");
    tighten_window_limits();
  endtask

  // A request R1 is withdrawn, or rst_n released, and a reload of step s
  // starts. A WINDOW write of step s then completes during the reload, and a
  // request R2 of 1 to 3 cycles rises and is withdrawn at each offset from
  // the write. R2 must be followed by a reload that takes the new value.
  task automatic reload_sweep(bit after_reset);
    int          step;
    int          value;
    int          met_reload;
    logic [31:0] state;

    step       = current_step;
    value      = window_table[step][CLASS_DEVICE];
    met_reload = 0;
    for (int offset = 0; offset < 10; offset++) begin
      for (int length = 1; length <= 3; length++) begin
        value = (value == 11) ? 10 : 11;

        // Reload of step s
        if (after_reset) begin
          pulse_region_reset(4);
        end else begin
          @(negedge clk);
          freq_target = 2'((step + 1) % 4);
          freq_req    = 1'b1;
          repeat (2) @(negedge clk);
          release_pending = 1'b1;
          freq_target     = 2'(step);
          freq_req        = 1'b0;
        end
        #(20.0);
        write_window(step, CLASS_DEVICE, value);
        expect_window_load(step);

        // R2
        repeat (offset) @(negedge clk);
        u_ahb.read_register(ADDRESS_STATE, state);
        if (state == STATE_RELOAD) met_reload++;
        @(negedge clk);
        freq_target     = 2'((step + 2) % 4);
        freq_req        = 1'b1;
        release_pending = 1'b1;
        repeat (length) @(negedge clk);
        freq_target = 2'(step);
        freq_req    = 1'b0;

        run_cycles(60);
        release_pending = 1'b0;
        check_windows($sformatf("R2 of %0d cycles at offset %0d%s", length, offset,
                                after_reset ? " after rst_n" : ""));
      end
    end
    $display("reload sweep%s: %0d of 30 requests rose during a reload", after_reset ? " after rst_n" : "", met_reload);
    if (met_reload == 0) error("reload sweep: no request rose during a reload");
    tighten_window_limits();
  endtask

  task automatic test_reset_region();
    bring_up(2, 2);
    for (int link = 0; link < NUM_LINKS; link++) begin
      random_traffic(link, 100000, 4, 16, 5);
      source[link].abandon_on_receiver_reset = link % 2;
    end
    run_cycles(400);
    pulse_region_reset(20);
    run_cycles(400);
    stop_traffic();
    wait_quiet(4000, "after rst_n");
    check_windows("after rst_n");

    // Second reset with the region full, then every returned credit must be used
    for (int link = 0; link < NUM_LINKS; link++) source[link].generate_count = 100000;
    run_cycles(300);
    pulse_region_reset(12);
    stop_traffic();
    wait_quiet(4000, "after the second rst_n");
    check_credits_used("after rst_n");
    check_windows("after rst_n and full outputs");

    // rst_n while acknowledged: the region drains and acknowledges again
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 100000, 4, 16, 5);
    run_cycles(200);
    @(negedge clk);
    freq_target = 2'(current_step);
    freq_req    = 1'b1;
    begin
      bit acknowledged;
      wait_acknowledge(acknowledged);
      run_cycles(10);
      pulse_region_reset(15);
      stop_traffic();
      wait_acknowledge(acknowledged);
    end
    expect_window_load(current_step);
    release_pending = 1'b1;
    @(negedge clk);
    freq_req = 1'b0;
    run_cycles(40);
    release_pending = 1'b0;
    wait_quiet(4000, "after rst_n during a change");
    check_windows("after rst_n during a change");
  endtask

  task automatic test_reset_neighbor();
    int load_delays [3] = '{0, 2, 4};

    neighbor_period = '{1.0, 1.25, 1.6, 1.1};
    bring_up(2, 1);
    write_window(2, CLASS_BOUNDARY, 7);
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 100000, 2, 14, 10);

    // Each neighbor alone
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      run_cycles(250);
      pulse_neighbor_reset(edge_index, 12);
    end
    run_cycles(200);

    // A change while the north neighbor is held in reset, with traffic that
    // does not wait for the north outputs
    stop_traffic();
    wait_quiet(4000, "before the north reset");
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 100000, 2, 14, 10, EDGE_NORTH);
    run_cycles(100);
    #(0.383);
    note("north reset asserted and held");
    neighbor_rst_n[EDGE_NORTH] = 1'b0;
    board.sender_reset(NW_NORTH);
    board.sender_reset(NE_NORTH);
    board.receiver_reset(NW_NORTH);
    board.receiver_reset(NE_NORTH);
    run_cycles(20);
    change_frequency(0, 1.0, 1'b0);
    #(0.383);
    note("north reset released");
    neighbor_rst_n[EDGE_NORTH] = 1'b1;
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 100000, 2, 14, 10);
    run_cycles(200);

    stop_traffic();
    wait_quiet(4000, "after the neighbor resets");
    check_windows("after the neighbor resets");
    check_credits_used("after the neighbor resets");

    // After two changes, the west link must come back with the programmed window
    for (int link = 0; link < NUM_LINKS; link++) source[link].generate_count = 100000;
    run_cycles(200);
    change_frequency(1, 1.5, 1'b0);
    run_cycles(200);
    change_frequency(2, 2.0, 1'b0);
    run_cycles(200);
    pulse_neighbor_reset(EDGE_WEST, 10);
    run_cycles(300);
    stop_traffic();
    wait_quiet(6000, "after the west reset");
    check_windows("after the west reset at step 2");

    // East reset while the new windows cross to the write sides
    foreach (load_delays[position]) begin
      for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 100000, 2, 14, 10);
      run_cycles(100);
      fork
        change_frequency(position % 2 ? 2 : 1, position % 2 ? 2.0 : 1.5, 1'b0);
        begin
          wait (freq_ack);
          wait (!freq_ack);
          run_cycles(load_delays[position]);
          pulse_neighbor_reset(EDGE_EAST, 3);
        end
      join
      run_cycles(200);
      stop_traffic();
      wait_quiet(6000, "after an east reset during a window load");
      check_windows("after an east reset during a window load");
    end
  endtask

  task automatic test_reset_registers();
    logic [31:0] value;
    bit          failed;
    bit          aborted;
    bit          reading;

    bring_up(1, 1);

    // Region holds windows that differ from the defaults
    write_window(1, CLASS_BOUNDARY, 12);
    write_window(1, CLASS_DEVICE, 6);
    change_frequency(1, 1.5, 1'b0);
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 60, 2, 10, 5);
    wait_quiet(6000, "before hresetn");
    check_windows("before hresetn");

    // hresetn in mid-traffic and mid-transfer
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 100000, 2, 10, 5);
    run_cycles(200);
    reading = 1'b1;
    fork
      begin
        while (reading) begin
          value = '0;
          u_ahb.transfer(1'b0, window_address(1, CLASS_BOUNDARY), 3'b010, value, failed, aborted);
          if (!aborted && !failed && value != 12) error($sformatf("window reads %0d before hresetn", value));
          if (aborted) reading = 1'b0;
        end
      end
      begin
        #(37.0 * hclk_period + 0.7);
        hresetn = 1'b0;
      end
    join
    repeat (6) @(negedge hclk);

    // Transfer in the first cycle after the reset
    hresetn = 1'b1;
    u_ahb.write_register(window_address(3, CLASS_BOUNDARY), 5, 1'b1);
    u_ahb.expect_register(window_address(3, CLASS_BOUNDARY), 5, "window written in the first cycle after hresetn");
    for (int step = 0; step < 4; step++) begin
      for (int window_class = 0; window_class < 3; window_class++) begin
        window_table[step][window_class] = DEFAULT_WINDOW[step][window_class];
      end
    end
    window_table[3][CLASS_BOUNDARY] = 5;
    for (int step = 0; step < 3; step++) begin
      for (int window_class = 0; window_class < 3; window_class++) begin
        u_ahb.expect_register(window_address(step, window_class), DEFAULT_WINDOW[step][window_class],
                              "window after hresetn");
      end
    end
    u_ahb.expect_register(ADDRESS_ERROR, 0, "ERROR after hresetn");
    u_ahb.expect_register(ADDRESS_STEP, 1, "STEP after hresetn");
    u_ahb.expect_register(ADDRESS_STATE, STATE_RUN, "STATE after hresetn");

    // The region keeps the windows that it holds
    run_cycles(300);
    stop_traffic();
    wait_quiet(4000, "after hresetn");
    check_windows("after hresetn");

    // The next load takes the defaults again
    change_frequency(0, 1.0, 1'b1);
    check_windows("after a load following hresetn");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] expected;
    bit          failed;
    bit          aborted;
    int          depth;
    logic [31:0] unmapped [7] = '{32'h014, 32'h03C, 32'h04C, 32'h07C, 32'h080, 32'h100, 32'hFFC};

    bring_up(2, 2);
    depth = queue_depth();

    // Identification, status and defaults
    u_ahb.expect_register(ADDRESS_ID, ID_VALUE, "ID");
    u_ahb.expect_register(ADDRESS_STEP, 0, "STEP");
    u_ahb.expect_register(ADDRESS_STATE, STATE_RUN, "STATE");
    u_ahb.expect_register(ADDRESS_LINK_RESET, 0, "LINK_RESET");
    u_ahb.expect_register(ADDRESS_ERROR, 0, "ERROR");
    for (int step = 0; step < 4; step++) begin
      for (int window_class = 0; window_class < 3; window_class++) begin
        u_ahb.expect_register(window_address(step, window_class), DEFAULT_WINDOW[step][window_class], "default window");
      end
    end

    // Unmapped offsets and read-only registers
    foreach (unmapped[position]) u_ahb.expect_register(unmapped[position], 0, "unmapped");
    u_ahb.write_register(ADDRESS_ID, 32'hFFFF_FFFF);
    u_ahb.write_register(ADDRESS_STEP, 32'h3);
    u_ahb.write_register(ADDRESS_STATE, 32'h3);
    u_ahb.write_register(ADDRESS_LINK_RESET, 32'h1F);
    u_ahb.write_register(32'h020, 32'hFFFF_FFFF);
    u_ahb.expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    u_ahb.expect_register(ADDRESS_STEP, 0, "STEP after a write");
    u_ahb.expect_register(ADDRESS_STATE, STATE_RUN, "STATE after a write");
    u_ahb.expect_register(ADDRESS_LINK_RESET, 0, "LINK_RESET after a write");
    u_ahb.expect_register(32'h020, 0, "unmapped after a write");

    // Every window field
    for (int step = 0; step < 4; step++) begin
      for (int window_class = 0; window_class < 3; window_class++) begin
        expected = 32'((step * 3 + window_class) % depth + 1);
        u_ahb.write_register(window_address(step, window_class), expected);
        u_ahb.expect_register(window_address(step, window_class), expected, "window readback");
      end
    end
    u_ahb.expect_register(ADDRESS_ERROR, 0, "ERROR after windows within the depth");
    for (int step = 0; step < 4; step++) begin
      for (int window_class = 0; window_class < 3; window_class++) begin
        write_window(step, window_class, DEFAULT_WINDOW[step][window_class]);
      end
    end

    // Oversized window saturates and sets the sticky error
    write_window(3, CLASS_DEVICE, 63);
    u_ahb.expect_register(window_address(3, CLASS_DEVICE), depth, "oversized window");
    u_ahb.expect_register(ADDRESS_ERROR, ERROR_WINDOW, "ERROR after an oversized window");
    u_ahb.write_register(ADDRESS_ERROR, 0);
    u_ahb.expect_register(ADDRESS_ERROR, ERROR_WINDOW, "ERROR after writing zero");
    u_ahb.write_register(ADDRESS_ERROR, ERROR_CREDIT | ERROR_CLOSED);
    u_ahb.expect_register(ADDRESS_ERROR, ERROR_WINDOW, "ERROR after clearing other bits");
    u_ahb.write_register(ADDRESS_ERROR, ERROR_WINDOW);
    u_ahb.expect_register(ADDRESS_ERROR, 0, "ERROR after write-one-to-clear");

    // The whole written word counts, so high bits saturate too
    u_ahb.write_register(window_address(3, CLASS_DEVICE), 32'h0000_0105);
    u_ahb.expect_register(window_address(3, CLASS_DEVICE), depth, "window written with high bits");
    u_ahb.expect_register(ADDRESS_ERROR, ERROR_WINDOW, "ERROR after a window with high bits");
    u_ahb.write_register(ADDRESS_ERROR, ERROR_WINDOW);
    u_ahb.write_register(window_address(3, CLASS_DEVICE), 32'h0000_0040);
    u_ahb.expect_register(window_address(3, CLASS_DEVICE), depth, "window written with 0x40");
    u_ahb.expect_register(ADDRESS_ERROR, ERROR_WINDOW, "ERROR after a window written with 0x40");
    u_ahb.write_register(ADDRESS_ERROR, ERROR_WINDOW);
    write_window(3, CLASS_DEVICE, depth);
    u_ahb.expect_register(window_address(3, CLASS_DEVICE), depth, "window of exactly the depth");
    u_ahb.expect_register(ADDRESS_ERROR, 0, "ERROR after a window of exactly the depth");
    write_window(3, CLASS_DEVICE, DEFAULT_WINDOW[3][CLASS_DEVICE]);

    // Accesses other than a word get the two-cycle ERROR response and no write
    value = 32'd3;
    u_ahb.transfer(1'b1, window_address(1, CLASS_BOUNDARY), 3'b000, value, failed, aborted);
    if (!failed) error("byte write got no ERROR response");
    value = 32'd3;
    u_ahb.transfer(1'b1, window_address(1, CLASS_BOUNDARY), 3'b001, value, failed, aborted);
    if (!failed) error("halfword write got no ERROR response");
    value = 32'd3;
    u_ahb.transfer(1'b1, window_address(1, CLASS_BOUNDARY), 3'b011, value, failed, aborted);
    if (!failed) error("doubleword write got no ERROR response");
    u_ahb.transfer(1'b0, ADDRESS_ID, 3'b000, value, failed, aborted);
    if (!failed) error("byte read got no ERROR response");
    u_ahb.expect_register(window_address(1, CLASS_BOUNDARY), DEFAULT_WINDOW[1][CLASS_BOUNDARY],
                          "window after rejected writes");

    // Table entries reach the buffers: 0 is stored as 1, above the depth as the depth
    write_window(1, CLASS_BOUNDARY, 0);
    u_ahb.expect_register(window_address(1, CLASS_BOUNDARY), 1, "window written with 0");
    u_ahb.expect_register(ADDRESS_ERROR, 0, "ERROR after a window written with 0");
    write_window(1, CLASS_DEVICE, 63);
    u_ahb.write_register(ADDRESS_ERROR, ERROR_WINDOW);
    change_frequency(1, 1.5, 1'b1);
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 12, 1, 6, 0);
    wait_quiet(8000, "windows of one credit");
    check_windows("after traffic with windows of one credit");
    change_frequency(0, 1.0, 1'b1);
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 12, 1, 6, 0);
    wait_quiet(4000, "back at step 0");
    check_windows("back at step 0");

    // Flit without a credit: dropped and flagged
    sink[NW_DEVICE].stalled = 1'b1;
    for (int packet = 0; packet < 40; packet++) source[NW_DEVICE].request(0, 2 * region_x, 2 * region_y, 1);
    run_cycles(200);
    if (source[NW_DEVICE].credits[0] != 0) error("device sender still holds credits against a full buffer");
    source[NW_DEVICE].special_vc      = 0;
    source[NW_DEVICE].send_uncredited = 1'b1;
    run_cycles(40);
    u_ahb.expect_register(ADDRESS_ERROR, ERROR_CREDIT, "ERROR after a flit without a credit");
    sink[NW_DEVICE].stalled = 1'b0;
    wait_quiet(3000, "after the flit without a credit");
    check_windows("after the flit without a credit");
    u_ahb.write_register(ADDRESS_ERROR, ERROR_CREDIT);
    u_ahb.expect_register(ADDRESS_ERROR, 0, "ERROR after clearing the credit error");

    // W1C swept across the arrival of a new event: once cleared after it, never set again
    sink[NW_DEVICE].stalled = 1'b1;
    for (int packet = 0; packet < 40; packet++) source[NW_DEVICE].request(0, 2 * region_x, 2 * region_y, 1);
    run_cycles(200);
    begin
      bit seen_clear;
      seen_clear = 1'b0;
      for (int offset = 0; offset < 16; offset++) begin
        u_ahb.write_register(ADDRESS_ERROR, ERROR_CREDIT);
        u_ahb.expect_register(ADDRESS_ERROR, 0, "ERROR before an event");
        @(negedge hclk);
        source[NW_DEVICE].send_uncredited = 1'b1;
        repeat (offset) @(negedge hclk);
        u_ahb.write_register(ADDRESS_ERROR, ERROR_CREDIT, 1'b1);
        repeat (20) @(negedge hclk);
        u_ahb.read_register(ADDRESS_ERROR, value);
        if (value[0] && seen_clear) error($sformatf("ERROR[0] survives a later clear at offset %0d", offset));
        if (!value[0]) seen_clear = 1'b1;
      end
      if (!seen_clear) error("ERROR[0] never cleared after its event");
    end
    sink[NW_DEVICE].stalled = 1'b0;
    wait_quiet(3000, "after the clear sweep");
    u_ahb.write_register(ADDRESS_ERROR, ERROR_CREDIT);
    sweep_credit_errors();

    // Body flits on closed VCs while acknowledged, then rst_n clears the region
    @(negedge clk);
    freq_target = 2'(current_step);
    freq_req    = 1'b1;
    begin
      bit acknowledged;
      wait_acknowledge(acknowledged);
    end
    stray_flit_allowed = 1'b1;
    sweep_closed_errors();
    expect_window_load(current_step);
    release_pending = 1'b1;
    @(negedge clk);
    freq_req = 1'b0;
    run_cycles(100);
    release_pending = 1'b0;
    pulse_region_reset(10);
    run_cycles(100);
    stray_flit_allowed = 1'b0;
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 10, 1, 6, 0);
    wait_quiet(4000, "after the closed-VC error");
    check_windows("after the closed-VC error");
  endtask

  task automatic test_random(int seed);
    bring_up(seed % 2 ? 3 : 0, seed % 2 ? 0 : 3);
    for (int link = 0; link < NUM_LINKS; link++) begin
      random_traffic(link, 100000, 1, random.range(2, 20), random.below(40));
      sink[link].window       = random.range(1, 18);
      sink[link].read_percent = random.range(30, 100);
      sink[link].read_delay   = random.range(1, 6);
    end
    run_cycles(500);
    change_frequency(random.range(1, 3), 2.0, 1'b0);
    run_cycles(300);
    withdraw_frequency_request(random.below(4), random.range(1, 6));
    run_cycles(300);
    pulse_neighbor_reset(random.below(4), random.range(3, 20));
    run_cycles(300);
    change_frequency(0, 1.0, 1'b0);
    run_cycles(300);
    stop_traffic();
    wait_quiet(8000, "random");
    for (int link = 0; link < NUM_LINKS; link++) sink[link].window = 18;
    check_windows("after random traffic");
  endtask

  // ==========================================================================
  // Windows of one credit
  // ==========================================================================
  // Every WINDOW register written with 0 or 1 holds 1. The table is loaded
  // by rst_n at step 0 and by a change to each other step, and traffic must
  // move on windows of one credit after each load. The stalled row paths
  // show the internal class, which no sender sees.
  task automatic test_window_one(int written);
    bring_up(1, 1);
    u_ahb.expect_register(ADDRESS_ID, ID_VALUE, "ID");

    // Every register written
    for (int step = 0; step < 4; step++) begin
      for (int window_class = 0; window_class < 3; window_class++) begin
        write_window(step, window_class, written);
        u_ahb.expect_register(window_address(step, window_class), 1, $sformatf("window written with %0d", written));
      end
    end
    u_ahb.expect_register(ADDRESS_ERROR, 0, $sformatf("ERROR after windows written with %0d", written));
    check_windows("after the WINDOW writes, before a load");

    // Load after rst_n
    pulse_region_reset(12);
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 12, 1, 6, 0);
    wait_quiet(8000, "windows of one credit after rst_n");
    check_windows("windows of one credit after rst_n");
    stalled_path(NW_WEST, NE_EAST);

    // Load after each frequency change
    change_frequency(1, 1.5, 1'b1);
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 12, 1, 6, 0);
    wait_quiet(8000, "windows of one credit at step 1");
    check_windows("windows of one credit at step 1");
    change_frequency(2, 2.0, 1'b0);
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 12, 1, 6, 0);
    wait_quiet(8000, "windows of one credit at step 2");
    check_windows("windows of one credit at step 2");
    change_frequency(3, 4.0, 1'b0);
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 12, 1, 6, 0);
    wait_quiet(8000, "windows of one credit at step 3");
    check_windows("windows of one credit at step 3");
    stalled_path(NE_EAST, NW_WEST);

    for (int step = 0; step < 4; step++) begin
      for (int window_class = 0; window_class < 3; window_class++) begin
        u_ahb.expect_register(window_address(step, window_class), 1, "window after the loads");
      end
    end
  endtask

  // ==========================================================================
  // First credits after rst_n
  // ==========================================================================
  // A device write side returns its first window after rst_n as one unbroken
  // run, one credit a cycle on each VC.
  bit credit_run_check = 1'b0;
  int credit_run_count [4][4];
  bit credit_run_open [4][4];
  bit credit_run_done [4][4];
  int credit_runs_seen = 0;

  initial begin
    for (int device = 0; device < 4; device++) begin
      for (int vc = 0; vc < 4; vc++) credit_run_done[device][vc] = 1'b1;
    end
  end

  always @(posedge clk) begin
    for (int device = 0; device < 4; device++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (!rst_n) begin
          credit_run_count[device][vc] = 0;
          credit_run_open[device][vc]  = 1'b0;
          credit_run_done[device][vc]  = !credit_run_check;
        end else if (credit_run_check && !credit_run_done[device][vc]) begin
          if (rx_credit[NW_DEVICE + device][vc]) begin
            credit_run_open[device][vc] = 1'b1;
            credit_run_count[device][vc]++;
            if (credit_run_count[device][vc] == windows_loaded[CLASS_DEVICE]) begin
              credit_run_done[device][vc] = 1'b1;
              credit_runs_seen++;
            end
          end else if (credit_run_open[device][vc]) begin
            error($sformatf("%s VC %0d: gap after %0d of the first %0d credits after rst_n", LINK_NAME[NW_DEVICE + device],
                            vc, credit_run_count[device][vc], windows_loaded[CLASS_DEVICE]));
            credit_run_done[device][vc] = 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Single resets with an access in the first cycle after them
  // ==========================================================================
  // Resets change 313 ps after a clk edge. The clock edges of these runs lie
  // on a 10 ps grid, so no reset meets an edge of any clock.
  localparam real RESET_OFFSET = 0.313;

  // LINK_RESET read with its address phase at the first hclk edge after a
  // release, where the bit still reads set, and again two edges later
  task automatic expect_link_reset_release(int bit_index, string what);
    logic [31:0] value;
    bit          failed;
    bit          aborted;
    if (hclk) @(negedge hclk);
    value = '0;
    u_ahb.transfer(1'b0, ADDRESS_LINK_RESET, 3'b010, value, failed, aborted, 1'b1);
    if (failed || aborted) begin
      error($sformatf("LINK_RESET read in the first hclk cycle after %s failed", what));
    end else if (value !== 32'(1 << bit_index)) begin
      error($sformatf("LINK_RESET reads 0x%02h in the first hclk cycle after %s", value, what));
    end
    u_ahb.expect_register(ADDRESS_LINK_RESET, 0, $sformatf("LINK_RESET from the third hclk edge after %s", what));
  endtask

  function automatic int minimum_hold(real period, int cycles);
    int hold;
    hold = int'(4.0 * slowest_period() / period) + 1;
    return (cycles > hold) ? cycles : hold;
  endfunction

  task automatic assert_region_reset();
    @(posedge clk);
    #(RESET_OFFSET);
    note("rst_n asserted");
    rst_n = 1'b0;
    board.region_reset();
    for (int window_class = 0; window_class < 3; window_class++) begin
      int next;
      next = loaded_window(window_table[current_step][window_class]);
      if (next > window_limit[window_class]) window_limit[window_class] = next;
      windows_loaded[window_class] = next;
    end
  endtask

  task automatic release_region_reset(int hold_cycles, real release_offset);
    run_cycles(minimum_hold(clk_period, hold_cycles));
    #(release_offset);
    note("rst_n released");
    rst_n = 1'b1;
    fork
      tighten_window_limits();
    join_none
    expect_link_reset_release(4, "rst_n");
  endtask

  task automatic region_reset_first_access(int hold_cycles);
    assert_region_reset();
    release_region_reset(hold_cycles, RESET_OFFSET);
  endtask

  task automatic neighbor_reset_first_access(int edge_index, int hold_cycles);
    @(posedge clk);
    #(RESET_OFFSET);
    note($sformatf("neighbor reset %0d asserted", edge_index));
    neighbor_rst_n[edge_index] = 1'b0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (LINK_EDGE[link] == edge_index) begin
        board.sender_reset(link);
        board.receiver_reset(link);
      end
    end
    run_cycles(minimum_hold(clk_period, hold_cycles));
    #(RESET_OFFSET);
    note($sformatf("neighbor reset %0d released", edge_index));
    neighbor_rst_n[edge_index] = 1'b1;
    expect_link_reset_release(edge_index, $sformatf("the reset of edge %0d", edge_index));
  endtask

  // One reset alone in mid-traffic. After rst_n every neighbor that kept its
  // credits offers a head in the first cycle of its clock. After a neighbor
  // reset, that neighbor's receivers return credits from the first clk edge.
  task automatic test_reset_alone(string which);
    neighbor_period = '{1.3, 1.0, 1.7, 1.1};
    bring_up(1, 2);
    reset_alone(which);
  endtask

  task automatic reset_alone(string which);
    int edge_index;
    int first_flits;
    int runs_before;

    runs_before = credit_runs_seen;
    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 100000, 2, 12, 10);
    run_cycles(300);

    case (which)
      "north":  edge_index = EDGE_NORTH;
      "south":  edge_index = EDGE_SOUTH;
      "east":   edge_index = EDGE_EAST;
      "west":   edge_index = EDGE_WEST;
      "rst_n":  edge_index = EDGE_DEVICE;
      default: begin
        error($sformatf("unknown reset %s", which));
        return;
      end
    endcase

    if (edge_index == EDGE_DEVICE) begin
      credit_run_check = 1'b1;
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (LINK_EDGE[link] != EDGE_DEVICE) begin
          source[link].early_receiver            = 1'b1;
          source[link].abandon_on_receiver_reset = 1'b1;
        end
      end
      first_flits = 0;
      for (int link = 0; link < NUM_LINKS; link++) first_flits -= source[link].first_cycle_flits;
      region_reset_first_access(12);
      run_cycles(100);
      for (int link = 0; link < NUM_LINKS; link++) first_flits += source[link].first_cycle_flits;
      $display("heads offered in the first cycle after rst_n: %0d", first_flits);
      if (first_flits == 0) error("no neighbor offered a flit in the first cycle after rst_n");
    end else begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (LINK_EDGE[link] == edge_index) sink[link].early_read = 1'b1;
      end
      neighbor_reset_first_access(edge_index, 12);
    end

    run_cycles(300);
    stop_traffic();
    wait_quiet(4000, $sformatf("after %s alone", which));
    check_windows($sformatf("after %s alone", which));
    check_credits_used($sformatf("after %s alone", which));
    if (edge_index == EDGE_DEVICE && credit_runs_seen - runs_before != 4 * NUM_VCS) begin
      error($sformatf("%0d of %0d device credit runs seen after rst_n", credit_runs_seen - runs_before,
                      4 * NUM_VCS));
    end

    for (int link = 0; link < NUM_LINKS; link++) begin
      source[link].early_receiver            = 1'b0;
      source[link].abandon_on_receiver_reset = 1'b0;
      sink[link].early_read                  = 1'b0;
    end
  endtask

  // ==========================================================================
  // rst_n across a window handshake
  // ==========================================================================
  // rst_n falls 0 to 28 clk cycles after the load, so that it meets the
  // request, the acknowledge and the return to idle of the handshake of
  // some boundary buffer. The north neighbor runs slowest, so its handshake
  // spans the whole sweep. At every other delay the table entry is rewritten
  // as the load leaves, so the reload after rst_n carries another window than
  // the cut handshake. At the others it carries the same one.
  task automatic test_window_reset();
    neighbor_period = '{2.9, 1.3, 1.7, 1.1};
    bring_up(1, 1);
    window_reset();
  endtask

  task automatic window_reset();
    int delays [11] = '{0, 2, 4, 6, 8, 10, 13, 16, 20, 24, 28};
    int step;
    int reload_window;
    int runs_before;

    runs_before = credit_runs_seen;
    write_window(2, CLASS_BOUNDARY, 7);
    credit_run_check = 1'b1;

    foreach (delays[position]) begin
      step          = (position % 2 == 0) ? 2 : 0;
      reload_window = (position % 2) ? 9 + position : window_table[step][CLASS_BOUNDARY];
      for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 100000, 2, 10, 30);
      run_cycles(100);
      fork
        change_frequency(step, 1.0, 1'b0);
        begin
          wait (freq_ack);
          wait (!freq_ack);
          current_step = step;
          window_table[step][CLASS_BOUNDARY] = reload_window;
          fork
            u_ahb.write_register(window_address(step, CLASS_BOUNDARY), 32'(reload_window));
          join_none
          run_cycles(delays[position]);
          region_reset_first_access(13);
        end
      join
      run_cycles(100);
      stop_traffic();
      wait_quiet(6000, $sformatf("rst_n %0d cycles after a load", delays[position]));
      check_windows($sformatf("rst_n %0d cycles after a load", delays[position]));
    end
    if (credit_runs_seen - runs_before != 11 * 4 * NUM_VCS) begin
      error($sformatf("%0d of %0d device credit runs seen after rst_n", credit_runs_seen - runs_before,
                      11 * 4 * NUM_VCS));
    end
  endtask

  // ==========================================================================
  // Read order after rst_n
  // ==========================================================================
  // At 250 MHz, two flits that a neighbor sends in its first two cycles after
  // rst_n usually become readable at one clk edge. The read arbiter starts at
  // VC 0, so the VC 0 flit leaves first although it was sent second.
  task automatic test_read_order();
    bring_up(1, 1);
    read_order();
  endtask

  task automatic read_order();
    int  links [8]   = '{NW_NORTH, NE_NORTH, SW_SOUTH, SE_SOUTH, NW_WEST, SW_WEST, NE_EAST, SE_EAST};
    real offsets [4] = '{0.313, 1.313, 2.313, 3.313};
    int  attempts;
    int  runs_before;

    runs_before = credit_runs_seen;
    change_frequency(3, 4.0, 1'b0);
    credit_run_check = 1'b1;
    attempts = 0;

    foreach (links[position]) begin
      int link;
      int same_edge;
      int x;
      int y;
      link      = links[position];
      x         = 2 * region_x + LINK_COLUMN[link];
      y         = 2 * region_y + LINK_ROW[link];
      same_edge = 0;
      source[link].early_receiver = 1'b1;

      foreach (offsets[attempt]) begin
        int           first;
        int           cycles;
        packet_record packet [2];
        longint       visible [2];

        assert_region_reset();
        source[link].next_vc = 1;
        source[link].request(1, x, y, 1);
        source[link].request(0, x, y, 1);
        first = board.next_serial;
        release_region_reset(5, offsets[attempt]);
        attempts++;

        cycles = 0;
        while ((!all_sources_idle() || board.outstanding() != 0) && cycles < 300) begin
          @(posedge clk);
          cycles++;
        end
        if (cycles >= 300 || !board.packets.exists(first + 1)) begin
          error($sformatf("%s: the two packets after rst_n were not delivered", LINK_NAME[link]));
          continue;
        end

        // VC 1 was sent first
        packet[1] = board.packets[first];
        packet[0] = board.packets[first + 1];
        if (packet[1].vc != 1 || packet[0].vc != 0) begin
          error($sformatf("%s: the packets after rst_n were sent on VCs %0d and %0d", LINK_NAME[link],
                          packet[1].vc, packet[0].vc));
          continue;
        end
        for (int vc = 0; vc < 2; vc++) visible[vc] = board.edge_after(packet[vc].write_time[0]);
        if (visible[0] < 0 || visible[1] < 0) begin
          error($sformatf("%s: write edges after rst_n left the clk edge record", LINK_NAME[link]));
        end else if (visible[0] == visible[1]) begin
          same_edge++;
          if (packet[1].head_time < packet[0].head_time) begin
            error($sformatf("%s: VC 1 left before VC 0 although both became readable at one edge after rst_n",
                            LINK_NAME[link]));
          end
        end
        run_cycles(30);
      end

      source[link].early_receiver = 1'b0;
      $display("%-9s both VCs readable at one edge after %0d of %0d resets", LINK_NAME[link], same_edge, $size(offsets));
      if (same_edge == 0) error($sformatf("%s: both VCs never became readable at one edge", LINK_NAME[link]));
    end

    if (credit_runs_seen - runs_before != attempts * 4 * NUM_VCS) begin
      error($sformatf("%0d of %0d device credit runs seen after rst_n", credit_runs_seen - runs_before,
                      attempts * 4 * NUM_VCS));
    end
    check_windows("after the read order resets");
  endtask

  // ==========================================================================
  // Device bypass latency
  // ==========================================================================
  // On an idle region a one-flit packet from a device takes the bypass on
  // every VC. Sent at edge k, it is captured into its slots at k + 1 (E0)
  // and leaves the output register at E2, so its own device takes it at
  // k + 4, and a receiver behind the outbound edge station at k + 5.
  task automatic test_device_latency();
    bring_up(1, 1);
    device_latency();
  endtask

  task automatic device_latency();
    for (int device = 0; device < 4; device++) begin
      int link;
      int latency [2][4];
      link = NW_DEVICE + device;
      for (int outer = 0; outer < 2; outer++) begin
        int x;
        int y;
        x = 2 * region_x + LINK_COLUMN[link];
        y = 2 * region_y + LINK_ROW[link];
        if (outer) y = (LINK_ROW[link] == 0) ? y - 1 : y + 1;
        for (int vc = 0; vc < NUM_VCS; vc++) begin
          int           first;
          packet_record packet;
          first = board.next_serial;
          source[link].request(vc, x, y, 1);
          wait_quiet(200, "device latency");
          latency[outer][vc] = -1;
          if (!board.packets.exists(first)) begin
            error($sformatf("%s: no packet on VC %0d", LINK_NAME[link], vc));
            continue;
          end
          packet = board.packets[first];
          latency[outer][vc] = int'((packet.head_time - packet.send_time[0]) / clk_period);
          if (latency[outer][vc] != 4 + outer) begin
            error($sformatf("%s VC %0d to %s: %0d cycles from send to receipt, %0d through the bypass",
                            LINK_NAME[link], vc, LINK_NAME[packet.exit], latency[outer][vc], 4 + outer));
          end
        end
      end
      $display("%-9s %0d cycles to its own device, %0d to its outer edge", LINK_NAME[link], latency[0][0], latency[1][0]);
    end
  endtask

  // ==========================================================================
  // Concurrent requests
  // ==========================================================================
  // Boundary senders all settle on one credit count, which must be one of
  // the two windows that the load may take
  task automatic settle_boundary_window(int older, int newer, output int taken, input string when);
    int stable;
    int cycles;
    int value;
    bit same;
    stable = 0;
    cycles = 0;
    value  = -1;
    while (stable < 50 && cycles < 1000) begin
      @(posedge clk);
      cycles++;
      same = 1'b1;
      for (int link = 0; link < NUM_LINKS; link++) begin
        for (int vc = 0; vc < NUM_VCS; vc++) begin
          if (LINK_EDGE[link] != EDGE_DEVICE && source[link].credits[vc] != source[NW_NORTH].credits[0]) same = 1'b0;
        end
      end
      if (same && source[NW_NORTH].credits[0] == value) begin
        stable++;
      end else begin
        stable = 0;
        value  = same ? source[NW_NORTH].credits[0] : -1;
      end
    end
    taken = value;
    if (value != older && value != newer) begin
      error($sformatf("%s: boundary senders hold %0d credits, neither the old window %0d nor the new %0d", when,
                      value, older, newer));
    end
  endtask

  task automatic test_concurrent();
    neighbor_period = '{2.9, 1.3, 1.7, 1.1};
    bring_up(2, 1);
    concurrent();
  endtask

  task automatic concurrent();
    int older_seen;
    int newer_seen;

    // WINDOW write swept across the fetch: the old or the new value, whole
    write_window(1, CLASS_BOUNDARY, 4);
    change_frequency(1, 1.0, 1'b0);
    check_windows("before the WINDOW writes");
    older_seen = 0;
    newer_seen = 0;
    for (int offset = 0; offset < 10; offset++) begin
      int step;
      int older;
      int newer;
      int taken;
      step  = (offset % 2 == 0) ? 2 : 1;
      older = 5 + 2 * offset;
      newer = older + 1;
      write_window(step, CLASS_BOUNDARY, older);
      if (newer > window_limit[CLASS_BOUNDARY]) window_limit[CLASS_BOUNDARY] = newer;
      fork
        change_frequency(step, 1.0, 1'b0);
        begin
          wait (freq_ack);
          wait (!freq_req);
          @(negedge hclk);
          repeat (offset) @(negedge hclk);
          u_ahb.write_register(window_address(step, CLASS_BOUNDARY), 32'(newer), 1'b1);
          window_table[step][CLASS_BOUNDARY] = newer;
          windows_loaded[CLASS_BOUNDARY]     = newer;
        end
      join
      settle_boundary_window(older, newer, taken, $sformatf("WINDOW write %0d hclk cycles after freq_req fell", offset));
      windows_loaded[CLASS_BOUNDARY] = taken;
      window_limit[CLASS_BOUNDARY]   = taken;
      if (taken == older) older_seen++;
      if (taken == newer) newer_seen++;
    end
    $display("WINDOW writes during a fetch: %0d loads took the old value, %0d the new", older_seen, newer_seen);
    if (older_seen == 0 || newer_seen == 0) error("the WINDOW writes did not straddle the fetch");
    check_windows("after the WINDOW writes");

    // hresetn while draining, then while acknowledged: the load takes the default
    for (int variant = 0; variant < 2; variant++) begin
      int step;
      step = variant ? 2 : 3;
      write_window(step, CLASS_BOUNDARY, 5 + variant);
      for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 100000, 2, 10, 30);
      run_cycles(100);
      fork
        change_frequency(step, 1.0, 1'b0);
        begin
          if (variant == 0) wait (freq_req);
          else wait (freq_ack);
          run_cycles(2);
          @(negedge hclk);
          note("hresetn asserted during a change");
          hresetn = 1'b0;
          for (int table_step = 0; table_step < 4; table_step++) begin
            for (int window_class = 0; window_class < 3; window_class++) begin
              window_table[table_step][window_class] = DEFAULT_WINDOW[table_step][window_class];
            end
          end
          repeat (4) @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      stop_traffic();
      wait_quiet(6000, "after hresetn during a change");
      check_windows($sformatf("after hresetn while %s", variant ? "acknowledged" : "draining"));
    end

    // A request raised again while the reload of a withdrawn one runs
    for (int gap = 1; gap <= 3; gap += 2) begin
      int step;
      step = (current_step == 1) ? 0 : 1;
      for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 100000, 2, 10, 30);
      run_cycles(100);
      @(negedge clk);
      freq_target = 2'(step);
      freq_req    = 1'b1;
      run_cycles(3);
      expect_window_load(current_step);
      @(negedge clk);
      freq_target = 2'(current_step);
      freq_req    = 1'b0;
      run_cycles(gap);
      change_frequency(step, 1.0, 1'b0);
      stop_traffic();
      wait_quiet(6000, "after a request during a reload");
      check_windows($sformatf("after a request %0d cycles into a reload", gap));
    end

    // A second load while the first window handshake to the north neighbor,
    // now at 5.9 ns, is still under way: the newer window stays
    neighbor_period[EDGE_NORTH] = 5.9;
    for (int delay = 0; delay < 2; delay++) begin
      int step;
      step = (current_step == 1) ? 2 : 1;
      fork
        change_frequency(step, 1.0, 1'b0);
        begin
          wait (freq_ack);
          wait (!freq_ack);
          run_cycles(3 * delay);
          write_window(step, CLASS_BOUNDARY, 9 + delay);
          @(negedge clk);
          freq_target = 2'(step);
          freq_req    = 1'b1;
          run_cycles(2);
          expect_window_load(step);
          @(negedge clk);
          freq_req = 1'b0;
        end
      join
      run_cycles(100);
      check_windows($sformatf("after a load %0d cycles behind another", 3 * delay));
    end
  endtask

  // ==========================================================================
  // Flits held behind a stalled receiver
  // ==========================================================================
  // A row path crosses the pair link into a buffer whose window is of the
  // internal class. With the receiver at the far edge stalled, the sender
  // gets exactly as many flits into the region as the path holds: the
  // receiver's window, and on each buffer the window of its class plus the
  // slots of every VC.
  localparam int SLOTS_PER_VC = 3;

  task automatic stalled_path(int from, int to);
    string path;
    int    sent_before;
    int    held;
    int    expected;
    int    x;
    int    y;

    path = $sformatf("row path from %s stalled at %s", LINK_NAME[from], LINK_NAME[to]);
    wait_quiet(3000, $sformatf("before the %s", path));
    sink[to].stalled = 1'b1;
    sent_before = source[from].flits_sent;
    for (int packet = 0; packet < 32; packet++) begin
      straight_destination(from, x, y);
      source[from].request(packet % NUM_VCS, x, y, 8);
    end
    run_cycles(800);

    held     = source[from].flits_sent - sent_before;
    expected = NUM_VCS * (sink[to].window + windows_loaded[CLASS_BOUNDARY] + windows_loaded[CLASS_INTERNAL]
                          + 2 * SLOTS_PER_VC);
    $display("%s holds %0d flits, expected %0d", path, held, expected);
    if (held != expected) error($sformatf("%s holds %0d flits, expected %0d", path, held, expected));

    sink[to].stalled = 1'b0;
    wait_quiet(3000, $sformatf("after the %s", path));
  endtask

  // ==========================================================================
  // Extra runs in one
  // ==========================================================================
  // The scenarios of the read-order, bypass, single-reset, window-reset and
  // concurrent runs, and the stalled paths, after one bring-up. Neighbor
  // clocks change only while the region is quiet, and each scenario leaves
  // it quiet.
  task automatic retime_neighbors(real periods [4]);
    neighbor_period = periods;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (LINK_EDGE[link] != EDGE_DEVICE) board.link_period[link] = neighbor_period[LINK_EDGE[link]];
    end
    run_cycles(20);
  endtask

  task automatic test_sequence();
    string resets [5] = '{"rst_n", "north", "south", "east", "west"};

    // Read order comes first, straight after the bring-up of its own run.
    // Whether both VCs become readable at one edge depends on the phase of
    // the neighbor clocks, which the later scenarios shift.
    bring_up(1, 1);
    note("read order after rst_n");
    read_order();
    change_frequency(0, 1.0, 1'b0);

    note("device bypass");
    device_latency();
    note("stalled row paths");
    stalled_path(NW_WEST, NE_EAST);
    stalled_path(NE_EAST, NW_WEST);

    retime_neighbors('{1.3, 1.0, 1.7, 1.1});
    foreach (resets[position]) begin
      note($sformatf("%s alone", resets[position]));
      reset_alone(resets[position]);
    end

    retime_neighbors('{2.9, 1.3, 1.7, 1.1});
    note("rst_n across the window handshake");
    window_reset();

    note("concurrent requests");
    concurrent();
  endtask

  // ==========================================================================
  // Run selection and verdict
  // ==========================================================================
  // A run cut short leaves packets in flight, so only a full run is checked for completeness
  task automatic finish_run(bit complete);
    int discarded;
    discarded = 0;
    for (int link = 0; link < NUM_LINKS; link++) discarded += sink[link].flits_discarded;
    if (complete) board.final_check();
    else $display("run stopped at %0.3f ns", $realtime);
    $display("flits sent %0d, delivered %0d, discarded by receivers in reset %0d", board.flits_sent,
             board.flits_delivered, discarded);
    $display("packets complete %0d, zero-payload tails %0d, AHB transfers %0d", board.packets_done,
             board.zero_tails, u_ahb.transfers);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  initial begin
    forever begin
      #500.0;
      if ($realtime > watchdog_ns) begin
        error($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        finish_run(1'b0);
      end
      if (error_count > 40) finish_run(1'b0);
    end
  end

  // The run that the main initial block selects, and its arguments
  int    selected_run = -1;
  int    run_seed;
  int    run_written;
  string run_reset_name;

  initial begin
    string test;
    string reset_name;
    int    seed;
    int    written;
    real   period;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset=%s", reset_name)) reset_name = "rst_n";
    if (!$value$plusargs("written=%d", written)) written = 0;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    create_models(word_t'(seed));
    random = new(word_t'(seed) + 1000);
    acknowledge_active = 1'b0;
    stray_flit_allowed = 1'b0;
    drain_states_seen  = 0;
    error_count        = 0;
    $display("run %s, seed %0d, clk period %0.3f ns, NUM_VCS %0d", test, seed, clk_period, NUM_VCS);

    // Watchdogs at about three times each run's length
    case (test)
      "workload":        watchdog_ns = 10000.0;
      "row_latency":     watchdog_ns = 5000.0;
      "column_latency":  watchdog_ns = 5000.0;
      "contention":      watchdog_ns = 5000.0;
      "freq_change":     watchdog_ns = 60000.0;
      "reset_region":    watchdog_ns = 10000.0;
      "reset_neighbor":  watchdog_ns = 20000.0;
      "reset_registers": watchdog_ns = 10000.0;
      "registers":       watchdog_ns = 10000.0;
      "random":          watchdog_ns = 15000.0;
      "reset_alone":     watchdog_ns = 8000.0;
      "window_reset":    watchdog_ns = 60000.0;
      "read_order":      watchdog_ns = 20000.0;
      "concurrent":      watchdog_ns = 30000.0;
      "device_latency":  watchdog_ns = 5000.0;
      "window_one":      watchdog_ns = 35000.0;
      "sequence":        watchdog_ns = 80000.0;
      default:           watchdog_ns = 1000.0;
    endcase

    run_seed       = seed;
    run_written    = written;
    run_reset_name = reset_name;
    case (test)
      "workload":        selected_run = 0;
      "row_latency":     selected_run = 1;
      "column_latency":  selected_run = 2;
      "contention":      selected_run = 3;
      "freq_change":     selected_run = 4;
      "reset_region":    selected_run = 5;
      "reset_neighbor":  selected_run = 6;
      "reset_registers": selected_run = 7;
      "registers":       selected_run = 8;
      "random":          selected_run = 9;
      "reset_alone":     selected_run = 10;
      "window_reset":    selected_run = 11;
      "read_order":      selected_run = 12;
      "concurrent":      selected_run = 13;
      "device_latency":  selected_run = 14;
      "window_one":      selected_run = 15;
      "sequence":        selected_run = 16;
      default:           begin
        error($sformatf("unknown run %s", test));
        finish_run(1'b1);
      end
    endcase
  end

  // Each run is an initial block of its own, which the selection above
  // starts. Verilator then gives each run a coroutine of its own, so that the
  // bench's C++ is split into parts that compile side by side.
  initial begin wait (selected_run == 0); test_workload(); finish_run(1'b1); end
  initial begin wait (selected_run == 1); test_latency(1'b0); finish_run(1'b1); end
  initial begin wait (selected_run == 2); test_latency(1'b1); finish_run(1'b1); end
  initial begin wait (selected_run == 3); test_contention(); finish_run(1'b1); end
  initial begin wait (selected_run == 4); test_freq_change(); finish_run(1'b1); end
  initial begin wait (selected_run == 5); test_reset_region(); finish_run(1'b1); end
  initial begin wait (selected_run == 6); test_reset_neighbor(); finish_run(1'b1); end
  initial begin wait (selected_run == 7); test_reset_registers(); finish_run(1'b1); end
  initial begin wait (selected_run == 8); test_registers(); finish_run(1'b1); end
  initial begin wait (selected_run == 9); test_random(run_seed); finish_run(1'b1); end
  initial begin wait (selected_run == 10); test_reset_alone(run_reset_name); finish_run(1'b1); end
  initial begin wait (selected_run == 11); test_window_reset(); finish_run(1'b1); end
  initial begin wait (selected_run == 12); test_read_order(); finish_run(1'b1); end
  initial begin wait (selected_run == 13); test_concurrent(); finish_run(1'b1); end
  initial begin wait (selected_run == 14); test_device_latency(); finish_run(1'b1); end
  initial begin wait (selected_run == 15); test_window_one(run_written); finish_run(1'b1); end
  initial begin wait (selected_run == 16); test_sequence(); finish_run(1'b1); end

endmodule
