// ============================================================================
// link_source.sv  Neighbor or device sender of one inbound link
// ============================================================================

module link_source
  import router_pkg::NUM_VCS;
  import router_model::*;
#(
  parameter int LINK = 0
) (
  input  logic         clock,
  input  logic         rst_n,
  input  logic         receiver_rst_n,
  output logic         valid,
  output logic [1:0]   vc,
  output logic         head,
  output logic         tail,
  output logic [127:0] data,
  input  logic [3:0]   credit
);

  // ==========================================================================
  // Reset views
  // ==========================================================================
  logic own_stage;
  logic own_ready;
  logic receiver_stage;
  logic receiver_ready;

  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      own_stage <= 1'b0;
      own_ready <= 1'b0;
    end else begin
      own_stage <= 1'b1;
      own_ready <= own_stage;
    end
  end

  // The receiver's reset as this sender sees it, through two flops
  always @(posedge clock or negedge receiver_rst_n) begin
    if (!receiver_rst_n) begin
      receiver_stage <= 1'b0;
      receiver_ready <= 1'b0;
    end else begin
      receiver_stage <= 1'b1;
      receiver_ready <= receiver_stage;
    end
  end

  // ==========================================================================
  // Sender
  // ==========================================================================
  localparam int FIRST_EDGES_UNJUDGED = 4;

  // Reset against clock edge
  // A reset that changes in the time step of a clock edge reaches the
  // synchronized stations one edge later than it reaches this model, so the
  // edge counts below would be off by one. Such a tie is a fault of the test.
  realtime edge_ns         = -1.0;
  realtime reset_change_ns = -1.0;

  always @(rst_n) begin
    reset_change_ns = $realtime;
    if ($realtime > 0.0 && $realtime == edge_ns) begin
      error($sformatf("%s: sender reset changes on a clock edge", LINK_NAME[LINK]));
    end
  end

  int     own_reset_edges      = 0;
  int     receiver_reset_edges = 0;
  longint edge_count           = 0;
  longint write_due [$];
  int     write_serial [$];
  int     write_index [$];

  initial begin
    valid = 1'b0;
    vc    = '0;
    head  = 1'b0;
    tail  = 1'b0;
    data  = '0;
  end

  // Credits arriving on the link
  function automatic void take_credits(source_state state);
    for (int line = 0; line < 4; line++) begin
      if (!credit[line]) continue;
      if (line >= NUM_VCS) begin
        error($sformatf("%s: credit on VC %0d, above NUM_VCS", LINK_NAME[LINK], line));
      end else if (own_reset_edges >= 2) begin
        error($sformatf("%s: credit on VC %0d while the sender is in reset", LINK_NAME[LINK], line));
      end else if (receiver_reset_edges >= 5) begin
        error($sformatf("%s: credit on VC %0d while the region is in reset", LINK_NAME[LINK], line));
      end else if (!own_ready) begin
        if (own_reset_edges == 0) begin
          error($sformatf("%s: credit on VC %0d before the sender left reset", LINK_NAME[LINK], line));
        end
      end else begin
        if (acknowledge_active && !(state.serial[line] != 0 && state.credits[line] == 0)) begin
          error($sformatf("%s: credit on VC %0d while acknowledged, VC %s with %0d credits held",
                          LINK_NAME[LINK], line, state.serial[line] != 0 ? "open" : "closed",
                          state.credits[line]));
        end
        state.credits[line]++;
        if (state.credits[line] > window_limit[link_class(LINK)]) begin
          error($sformatf("%s: %0d credits held on VC %0d, above the window of %0d", LINK_NAME[LINK],
                          state.credits[line], line, window_limit[link_class(LINK)]));
        end
      end
    end
  endfunction

  // VC to send on this cycle, or -1
  function automatic int choose_vc(source_state state);
    int candidate;
    for (int offset = 0; offset < NUM_VCS; offset++) begin
      candidate = (state.next_vc + offset) % NUM_VCS;
      if (state.credits[candidate] == 0) continue;
      if (state.serial[candidate] != 0 || state.has_request(candidate)) return candidate;
    end
    return -1;
  endfunction

  task automatic send_flit(source_state state, int channel);
    request_t next;
    int       serial;
    int       position;
    bit       last;

    if (state.serial[channel] == 0) begin
      next = state.next_request(channel);
      state.serial[channel]   = board.new_packet(LINK, channel, next.destination_x, next.destination_y, next.length);
      state.index[channel]    = 0;
      state.length[channel]   = next.length;
      state.packet_x[channel] = next.destination_x;
      state.packet_y[channel] = next.destination_y;
    end
    serial   = state.serial[channel];
    position = state.index[channel];
    last     = position == state.length[channel] - 1;

    valid <= 1'b1;
    vc    <= 2'(channel);
    head  <= position == 0;
    tail  <= last;
    data  <= payload(LINK, serial, position, state.length[channel], state.packet_x[channel], state.packet_y[channel]);

    board.flit_sent(serial, position);
    write_due.push_back(edge_count + 3);
    write_serial.push_back(serial);
    write_index.push_back(position);

    if (credit[channel]) state.credit_with_flit++;
    state.credits[channel]--;
    state.flits_sent++;
    state.index[channel]++;
    if (last) state.serial[channel] = 0;
    state.next_vc = (channel + 1) % NUM_VCS;
  endtask

  // One-flit packet on a VC without a credit, to be dropped
  task automatic send_uncredited(source_state state);
    int serial;
    int x;
    int y;
    x      = 2 * region_x + LINK_COLUMN[LINK];
    y      = 2 * region_y + LINK_ROW[LINK];
    serial = board.new_packet(LINK, state.special_vc, x, y, 1);
    board.expect_dropped(serial);
    board.flit_sent(serial, 0);
    valid <= 1'b1;
    vc    <= 2'(state.special_vc);
    head  <= 1'b1;
    tail  <= 1'b1;
    data  <= payload(LINK, serial, 0, 1, x, y);
    state.send_uncredited = 1'b0;
  endtask

  // Body flit on a closed VC, with a credit
  task automatic send_stray(source_state state);
    logic [127:0] stray;
    stray        = '0;
    stray[47:16] = encode_serial(STRAY_SERIAL);
    valid <= 1'b1;
    vc    <= 2'(state.special_vc);
    head  <= 1'b0;
    tail  <= 1'b0;
    data  <= stray;
    state.credits[state.special_vc]--;
    state.send_stray = 1'b0;
  endtask

  always @(posedge clock) begin
    source_state state;
    int          channel;
    bit          receiver_up;
    bit          first_edge_after;
    state = source[LINK];

    edge_ns = $realtime;
    if ($realtime > 0.0 && $realtime == reset_change_ns) begin
      error($sformatf("%s: sender reset changes on a clock edge", LINK_NAME[LINK]));
    end

    first_edge_after     = receiver_rst_n && receiver_reset_edges > 0;
    own_reset_edges      = rst_n ? 0 : own_reset_edges + 1;
    receiver_reset_edges = receiver_rst_n ? 0 : receiver_reset_edges + 1;
    edge_count++;

    // Writes that reach W2 at this edge
    while (write_due.size() > 0 && write_due[0] <= edge_count) begin
      board.flit_written(write_serial[0], write_index[0]);
      void'(write_due.pop_front());
      void'(write_serial.pop_front());
      void'(write_index.pop_front());
    end

    if (state != null) begin
      receiver_up = state.early_receiver ? receiver_rst_n : receiver_ready;

      // A netlist's outputs hold their power-up state until the first reset
      // has been applied, so the first edges are not judged.
      if (edge_count > FIRST_EDGES_UNJUDGED) take_credits(state);

      if (!own_ready) begin
        valid <= 1'b0;
        state.drop_packets();
        for (int line = 0; line < 4; line++) state.credits[line] = 0;
      end else if (!receiver_up) begin
        valid <= 1'b0;
        if (state.abandon_on_receiver_reset) state.drop_packets();
      end else if (state.send_uncredited && state.credits[state.special_vc] == 0) begin
        send_uncredited(state);
      end else if (state.send_stray && state.credits[state.special_vc] > 0) begin
        send_stray(state);
      end else if (state.paused || state.random.percent(state.idle_percent)) begin
        valid <= 1'b0;
      end else begin
        channel = choose_vc(state);
        if (channel >= 0) begin
          send_flit(state, channel);
          if (first_edge_after && state.early_receiver) state.first_cycle_flits++;
        end else begin
          valid <= 1'b0;
        end
      end
    end
  end

endmodule
