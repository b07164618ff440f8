// ============================================================================
// handshake_sync.sv  Four-phase held-data clock crossing
// ============================================================================

module handshake_sync #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_busy,

  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic             dest_valid,
  output logic [WIDTH-1:0] dest_data
);

  // ==========================================================================
  // Source side
  // ==========================================================================
  logic             request;
  logic [WIDTH-1:0] held_data;
  logic             acknowledge;
  logic             acknowledge_seen;

  sync_bit u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_send && !source_busy) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Held data has no reset. A request seen by the destination just before a
  // source reset is then answered with the value it was raised for, not zero.
  always_ff @(posedge source_clk) begin
    if (source_rst_n && source_send && !source_busy) begin
      held_data <= source_data;
    end
  end

  assign source_busy = request || acknowledge_seen;

  // ==========================================================================
  // Destination side
  // ==========================================================================
  logic request_seen;

  sync_bit u_request_sync (
    .clk (dest_clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      acknowledge <= 1'b0;
      dest_valid  <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      dest_valid  <= request_seen && !acknowledge;
    end
  end

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      dest_data <= '0;
    end else if (request_seen && !acknowledge) begin
      dest_data <= held_data;
    end
  end

endmodule
