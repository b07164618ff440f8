// ============================================================================
// output_port.sv  Output register driving one link
// ============================================================================

module output_port
  import router_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  input  logic                 load,
  input  logic [VC_BITS-1:0]   vc,
  input  logic                 head,
  input  logic                 tail,
  input  logic [FLIT_BITS-1:0] data,

  output logic                 tx_valid,
  output logic [VC_BITS-1:0]   tx_vc,
  output logic                 tx_head,
  output logic                 tx_tail,
  output logic [FLIT_BITS-1:0] tx_data
);

  logic data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_vc    <= '0;
      tx_head  <= 1'b0;
      tx_tail  <= 1'b0;
    end else begin
      tx_valid <= load;
      tx_vc    <= load ? vc : '0;
      tx_head  <= load && head;
      tx_tail  <= load && tail;
    end
  end

  // Payload holds between flits
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_mode),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    tx_data <= data;
  end

endmodule
