// ============================================================================
// vc_slots.sv  Three flit slots of one virtual channel
// ============================================================================

module vc_slots
  import router_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  // Arrivals, at most one per cycle
  input  logic                 load_port,
  input  logic                 port_head,
  input  logic                 port_tail,
  input  logic [NUM_PORTS-1:0] port_route,
  input  logic [FLIT_BITS-1:0] port_data,
  input  logic                 load_sram,
  input  logic                 sram_head,
  input  logic                 sram_tail,
  input  logic [NUM_PORTS-1:0] sram_route,
  input  logic [FLIT_BITS-1:0] sram_data,

  // Write side in reset
  input  logic                 discard,
  input  logic                 packet_open,

  // Head flit leaves
  input  logic                 pop,

  output logic [1:0]           used,
  output logic                 front_valid,
  output logic                 front_head,
  output logic                 front_tail,
  output logic [NUM_PORTS-1:0] front_route,
  output logic [FLIT_BITS-1:0] front_data
);

  localparam int SLOT_BITS = NUM_PORTS + 2 + FLIT_BITS;

  // ==========================================================================
  // Slot storage
  // ==========================================================================
  // The slots form a ring, so a landing flit goes to a position known from
  // registered state and the late grant only moves the head index.
  logic [1:0]           head_index;
  logic [1:0]           after_head;
  logic [1:0]           tail_index;
  logic                 land;
  logic [SLOT_BITS-1:0] incoming;
  logic [SLOT_BITS-1:0] slot_input;
  logic [SLOT_BITS-1:0] slot [SLOTS];
  logic [SLOTS-1:0]     slot_enable;
  logic [SLOTS-1:0]     slot_clock;

  assign after_head = (head_index == 2'd2) ? 2'd0 : head_index + 2'd1;

  always_comb begin
    case (used)
      2'd0:    tail_index = head_index;
      2'd1:    tail_index = after_head;
      default: tail_index = (after_head == 2'd2) ? 2'd0 : after_head + 2'd1;
    endcase
  end

  assign land     = load_port || load_sram;
  assign incoming = load_port ? {port_route, port_head, port_tail, port_data}
                              : {sram_route, sram_head, sram_tail, sram_data};

  // Closing flit after a write-side reset: tail only, zero payload
  assign slot_input = discard ? {{NUM_PORTS{1'b0}}, 1'b0, 1'b1, {FLIT_BITS{1'b0}}} : incoming;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_enable[s] = discard || (land && (tail_index == 2'(s)));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable[s]),
      .test_enable (scan_mode),
      .gated_clk   (slot_clock[s])
    );

    logic [SLOT_BITS-1:0] stored;

    always_ff @(posedge slot_clock[s]) begin
      stored <= slot_input;
    end

    assign slot[s] = stored;
  end

  assign front_data = slot[head_index][FLIT_BITS-1:0];

  // ==========================================================================
  // Occupancy and head flit
  // ==========================================================================
  logic                 closing;
  logic [1:0]           used_next;
  logic [SLOT_BITS-1:FLIT_BITS] behind_head;

  assign closing     = packet_open && !(pop && front_tail);
  assign behind_head = slot[after_head][SLOT_BITS-1:FLIT_BITS];

  always_comb begin
    used_next = used;
    if (land && !pop) begin
      used_next = used + 2'd1;
    end else if (pop && !land) begin
      used_next = used - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used        <= '0;
      head_index  <= '0;
      front_valid <= 1'b0;
      front_head  <= 1'b0;
      front_tail  <= 1'b0;
      front_route <= '0;
    end else if (discard) begin
      used        <= {1'b0, closing};
      head_index  <= '0;
      front_valid <= closing;
      front_head  <= 1'b0;
      front_tail  <= 1'b1;
      front_route <= '0;
    end else begin
      used <= used_next;
      if (pop) begin
        head_index <= after_head;
      end
      if (pop && (used >= 2'd2)) begin
        front_valid <= 1'b1;
        {front_route, front_head, front_tail} <= behind_head;
      end else if ((pop || !front_valid) && land) begin
        front_valid <= 1'b1;
        {front_route, front_head, front_tail} <= incoming[SLOT_BITS-1:FLIT_BITS];
      end else if (pop) begin
        front_valid <= 1'b0;
      end
    end
  end

endmodule
