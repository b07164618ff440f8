// ============================================================================
// link_sink.sv  Neighbor or device receiver of one outbound link
// ============================================================================

module link_sink
  import router_pkg::NUM_VCS;
  import router_model::*;
#(
  parameter int LINK = 0
) (
  input  logic         clock,
  input  logic         sender_rst_n,
  input  logic         rst_n,
  input  logic         valid,
  input  logic [1:0]   vc,
  input  logic         head,
  input  logic         tail,
  input  logic [127:0] data,
  output logic [3:0]   credit
);

  // ==========================================================================
  // Reset views
  // ==========================================================================
  // The write side runs on clk and resets with the sender, the read side
  // with the receiving neighbor or device.
  logic write_stage;
  logic write_ready;
  logic read_stage;
  logic read_ready;
  logic read_ready_before;
  logic write_ready_before;

  always @(posedge clock or negedge sender_rst_n) begin
    if (!sender_rst_n) begin
      write_stage <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      write_stage <= 1'b1;
      write_ready <= write_stage;
    end
  end

  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      read_stage <= 1'b1;
      read_ready <= read_stage;
    end
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================
  localparam int FIRST_EDGES_UNJUDGED = 4;

  int     sender_reset_edges = 0;
  int     read_reset_edges   = 0;
  longint edge_count         = 0;
  logic   read_up            = 1'b0;

  initial begin
    credit             = '0;
    read_ready_before  = 1'b0;
    write_ready_before = 1'b0;
  end

  function automatic void take_flit(sink_state state);
    int channel;
    channel = int'(vc);

    if (!write_ready) begin
      if (sender_reset_edges != 1) begin
        error($sformatf("%s: flit on VC %0d while the region is in reset", LINK_NAME[LINK], channel));
      end
      return;
    end
    if (channel >= NUM_VCS) begin
      error($sformatf("%s: flit on VC %0d, above NUM_VCS", LINK_NAME[LINK], channel));
      return;
    end
    if (state.credits_given[channel] == 0) begin
      error($sformatf("%s: flit on VC %0d without a credit", LINK_NAME[LINK], channel));
    end else begin
      state.credits_given[channel]--;
    end
    if (credit[channel]) state.credit_with_flit++;

    // Read side in reset: the flit is not stored and its credit is spent
    if (!read_up) begin
      if (read_reset_edges >= 8 || read_reset_edges == 0) begin
        error($sformatf("%s: flit on VC %0d while the receiver is in reset", LINK_NAME[LINK], channel));
      end
      state.dropping[channel] = !tail;
      state.open[channel]     = 1'b0;
      state.flits_discarded++;
      return;
    end

    // Rest of a packet that was open when the read side was reset
    if (state.dropping[channel] && !head) begin
      if (tail) state.dropping[channel] = 1'b0;
      state.flits_discarded++;
      return;
    end

    state.dropping[channel] = 1'b0;
    if (head) state.open[channel] = !tail;
    else if (tail) state.open[channel] = 1'b0;
    state.stored[channel]++;
    state.arrival[channel].push_back(edge_count);
    state.flits_received++;
    board.flit_received(LINK, channel, head, tail, data);
  endfunction

  always @(posedge clock) begin
    sink_state  state;
    logic [3:0] pulses;
    state = sink[LINK];

    sender_reset_edges = sender_rst_n ? 0 : sender_reset_edges + 1;
    read_reset_edges   = rst_n ? 0 : read_reset_edges + 1;
    edge_count++;
    pulses = '0;

    if (state != null) begin
      read_up = state.early_read ? rst_n : read_ready;

      // Read side reset: packets open at that moment are dropped until their VC's next head
      if (write_ready && !read_up && read_ready_before) begin
        for (int line = 0; line < 4; line++) begin
          state.dropping[line] = state.open[line];
          state.open[line]     = 1'b0;
        end
        board.close_open(LINK);
      end
      if (!write_ready && write_ready_before) board.close_open(LINK);

      // A netlist's outputs hold their power-up state until the first reset
      // has been applied, so the first edges are not judged.
      if (valid && edge_count > FIRST_EDGES_UNJUDGED) take_flit(state);

      if (!write_ready) begin
        state.clear();
      end else begin
        if (!read_up) state.discard_stored();

        // Reads, after a delay and at a rate
        if (read_up && !state.stalled) begin
          for (int line = 0; line < NUM_VCS; line++) begin
            if (state.arrival[line].size() > 0 && state.arrival[line][0] + state.read_delay <= edge_count &&
                state.random.percent(state.read_percent)) begin
              void'(state.arrival[line].pop_front());
              state.stored[line]--;
            end
          end
        end

        // One credit a cycle per VC while held plus stored is below the window
        if (read_up) begin
          for (int line = 0; line < NUM_VCS; line++) begin
            if (state.credits_given[line] + state.stored[line] < state.window) begin
              pulses[line] = 1'b1;
              state.credits_given[line]++;
            end
          end
        end
      end
    end

    read_ready_before  = read_up;
    write_ready_before = write_ready;
    credit <= pulses;
  end

endmodule
