// ============================================================================
// round_robin_arbiter.sv  One-hot round-robin arbiter
// ============================================================================

module round_robin_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // Priority mask: bit i set when i is at or after the pointer
  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] mask_after_grant;

  assign masked_request = request & priority_mask;

  // First set bit, lowest index first
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;

  assign masked_below[0]  = 1'b0;
  assign request_below[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_below
    assign masked_below[i]  = |masked_request[i-1:0];
    assign request_below[i] = |request[i-1:0];
  end

  assign masked_grant = masked_request & ~masked_below;
  assign plain_grant  = request & ~request_below;

  assign grant = (|masked_request) ? masked_grant : plain_grant;

  // Positions after the winner take priority next
  always_comb begin
    mask_after_grant = '0;
    for (int i = 1; i < WIDTH; i++) begin
      mask_after_grant[i] = mask_after_grant[i-1] || grant[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && (|request)) begin
      priority_mask <= mask_after_grant;
    end
  end

endmodule
