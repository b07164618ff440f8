// ============================================================================
// sync_bit.sv  Two-flop synchronizer for one bit
// ============================================================================

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q     <= stage;
  end

endmodule
