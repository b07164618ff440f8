// ============================================================================
// buffer_write_side.sv  Input buffer write side and credit return
// ============================================================================

module buffer_write_side
  import router_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     peer_rst_n,
  input  logic                                     scan_mode,
  input  logic                                     same_clock,
  input  logic                                     withhold_enable,

  // Link
  input  logic                                     rx_valid,
  input  logic [VC_BITS-1:0]                       rx_vc,
  input  logic                                     rx_head,
  input  logic                                     rx_tail,
  input  logic [FLIT_BITS-1:0]                     rx_data,
  output logic [CREDIT_BITS-1:0]                   rx_credit,

  // SRAM write registers
  output logic                                     write_enable,
  output logic [5:0]                               write_address,
  output logic                                     write_head,
  output logic                                     write_tail,
  output logic [FLIT_BITS-1:0]                     write_data,

  // Pointers
  output logic [NUM_VCS-1:0][POINTER_BITS-1:0]     accept_pointer,
  output logic [NUM_VCS-1:0][POINTER_BITS-1:0]     write_gray,
  input  logic [NUM_VCS-1:0][POINTER_BITS-1:0]     read_gray_raw,
  input  logic [NUM_VCS-1:0][POINTER_BITS-1:0]     read_gray_sync,

  // Same-clock bypass
  input  logic [NUM_VCS-1:0]                       bypass_ready,
  output logic [NUM_VCS-1:0]                       bypass,

  // Window
  input  logic                                     window_update,
  input  logic [POINTER_BITS-1:0]                  window_value,
  input  logic                                     window_direct_valid,
  input  logic [POINTER_BITS-1:0]                  window_direct,

  // Controller
  input  logic                                     withhold,
  output logic                                     all_closed,
  output logic                                     error_credit_toggle,
  output logic                                     error_closed_toggle
);

  localparam int VC_FIELD_BITS = 6 - QUEUE_BITS;

  // ==========================================================================
  // Window
  // ==========================================================================
  logic                    window_loaded;
  logic [POINTER_BITS-1:0] window_held;
  logic                    window_ready;
  logic [POINTER_BITS-1:0] window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_loaded <= 1'b0;
      window_held   <= '0;
    end else if (window_update) begin
      window_loaded <= 1'b1;
      window_held   <= window_value;
    end
  end

  assign window_ready = same_clock ? window_direct_valid : window_loaded;
  assign window       = same_clock ? window_direct : window_held;

  // ==========================================================================
  // Arriving flit
  // ==========================================================================
  // The port only meets registered flags here. Credit counters take the
  // flit one edge later from consumed and not_stored, and credit_ok allows
  // for a credit consumed but not yet counted.
  logic                 withhold_active;
  logic [NUM_VCS-1:0]   hit;
  logic [NUM_VCS-1:0]   credit_ok;
  logic [NUM_VCS-1:0]   discard;
  logic [NUM_VCS-1:0]   consume;
  logic [NUM_VCS-1:0]   accept;
  logic [NUM_VCS-1:0]   open_packet;
  logic [NUM_VCS-1:0]   open_next;
  logic [NUM_VCS-1:0]   drop_body;
  logic [NUM_VCS-1:0]   consumed;
  logic [NUM_VCS-1:0]   not_stored;
  logic [NUM_VCS-1:0]   held_some;
  logic [NUM_VCS-1:0]   held_two;
  logic                 credit_fault;
  logic                 closed_fault;

  assign withhold_active = withhold && withhold_enable;

  always_comb begin
    credit_fault = rx_valid;
    closed_fault = 1'b0;
    for (int v = 0; v < NUM_VCS; v++) begin
      hit[v]       = rx_valid && (rx_vc == VC_BITS'(v));
      credit_ok[v] = consumed[v] ? held_two[v] : held_some[v];
      discard[v]   = !peer_rst_n || (drop_body[v] && !rx_head);
      consume[v]   = hit[v] && credit_ok[v];
      bypass[v]    = consume[v] && !discard[v] && same_clock && bypass_ready[v];
      accept[v]    = consume[v] && !discard[v] && !(same_clock && bypass_ready[v]);
      if (consume[v]) begin
        credit_fault = 1'b0;
      end
      if (hit[v] && withhold_active && !open_packet[v] && !rx_head) begin
        closed_fault = 1'b1;
      end
      open_next[v] = open_packet[v];
      if (hit[v] && rx_tail) begin
        open_next[v] = 1'b0;
      end else if (hit[v] && rx_head) begin
        open_next[v] = 1'b1;
      end
    end
  end

  // Packet state and body drop after a read-side reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_packet <= '0;
      drop_body   <= '0;
      consumed    <= '0;
      not_stored  <= '0;
    end else begin
      open_packet <= open_next;
      consumed    <= consume;
      not_stored  <= consume & ~accept;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (!peer_rst_n) begin
          drop_body[v] <= open_next[v];
        end else if (hit[v] && rx_head) begin
          drop_body[v] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // SRAM write registers
  // ==========================================================================
  logic [5:0]              address_next;
  logic [QUEUE_BITS-1:0]   hit_pointer;
  logic                    data_clock;

  // Each VC owns QUEUE_DEPTH entries
  always_comb begin
    hit_pointer = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (hit[v]) begin
        hit_pointer = QUEUE_BITS'(accept_pointer[v]);
      end
    end
  end

  assign address_next = {rx_vc[VC_FIELD_BITS-1:0], hit_pointer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_address <= '0;
      write_head    <= 1'b0;
      write_tail    <= 1'b0;
    end else begin
      write_enable  <= |accept;
      write_address <= address_next;
      write_head    <= rx_head;
      write_tail    <= rx_tail;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_mode),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= rx_data;
  end

  // ==========================================================================
  // Credit accounting
  // ==========================================================================
  // issued counts credits held by the sender plus flits accepted, so it does
  // not move on an accepted flit. limit is the read count plus the window,
  // registered, so a read shows up one cycle late and errs on the safe side.
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] held;
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] held_next;
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] issued;
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] limit;
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] headroom;
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] read_seen;
  logic [NUM_VCS-1:0]                   below_window;
  logic [NUM_VCS-1:0]                   sender_empty;
  logic [NUM_VCS-1:0]                   issue;
  logic [NUM_VCS-1:0]                   credit;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      read_seen[v]    = gray_to_binary(same_clock ? read_gray_raw[v] : read_gray_sync[v]);
      headroom[v]     = limit[v] - issued[v];
      below_window[v] = (headroom[v] != '0) && (headroom[v] <= POINTER_BITS'(QUEUE_DEPTH));
      sender_empty[v] = !credit_ok[v];
      issue[v] = peer_rst_n && window_ready && below_window[v]
              && (!withhold_active || (open_packet[v] && sender_empty[v]));
      held_next[v] = held[v];
      if (issue[v] && !consumed[v]) begin
        held_next[v] = held[v] + 1'b1;
      end else if (consumed[v] && !issue[v]) begin
        held_next[v] = held[v] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= '0;
      held_some <= '0;
      held_two  <= '0;
      issued    <= '0;
      limit     <= '0;
      credit    <= '0;
    end else begin
      held   <= held_next;
      credit <= issue;
      for (int v = 0; v < NUM_VCS; v++) begin
        held_some[v] <= held_next[v] != '0;
        held_two[v]  <= held_next[v] > POINTER_BITS'(1);
        limit[v]     <= read_seen[v] + window;
        if (!peer_rst_n) begin
          issued[v] <= held_next[v];
        end else if (issue[v] && !not_stored[v]) begin
          issued[v] <= issued[v] + 1'b1;
        end else if (not_stored[v] && !issue[v]) begin
          issued[v] <= issued[v] - 1'b1;
        end
      end
    end
  end

  assign rx_credit = CREDIT_BITS'(credit);

  // ==========================================================================
  // Write pointers
  // ==========================================================================
  // The Gray copy follows the binary pointer one edge later, so it moves
  // with the SRAM write and changes one bit per edge.
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] accept_next;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      accept_next[v] = accept_pointer[v] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_pointer <= '0;
      write_gray     <= '0;
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (!peer_rst_n) begin
          accept_pointer[v] <= '0;
          write_gray[v]     <= '0;
        end else begin
          write_gray[v] <= accept_pointer[v] ^ (accept_pointer[v] >> 1);
          if (accept[v]) begin
            accept_pointer[v] <= accept_next[v];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Status and errors
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_closed          <= 1'b0;
      error_credit_toggle <= 1'b0;
      error_closed_toggle <= 1'b0;
    end else begin
      all_closed <= !withhold_enable
                 || (withhold && !(|open_packet) && !(|consumed) && !write_enable);
      if (credit_fault) begin
        error_credit_toggle <= !error_credit_toggle;
      end
      if (closed_fault) begin
        error_closed_toggle <= !error_closed_toggle;
      end
    end
  end

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int b = POINTER_BITS - 2; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

endmodule
