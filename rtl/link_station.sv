// ============================================================================
// link_station.sv  Link register stage, flits in and credits back
// ============================================================================

module link_station
  import router_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Sender side
  input  logic                   flit_in_valid,
  input  logic [VC_BITS-1:0]     flit_in_vc,
  input  logic                   flit_in_head,
  input  logic                   flit_in_tail,
  input  logic [FLIT_BITS-1:0]   flit_in_data,
  output logic [CREDIT_BITS-1:0] credit_out,

  // Receiver side
  output logic                   flit_out_valid,
  output logic [VC_BITS-1:0]     flit_out_vc,
  output logic                   flit_out_head,
  output logic                   flit_out_tail,
  output logic [FLIT_BITS-1:0]   flit_out_data,
  input  logic [CREDIT_BITS-1:0] credit_in
);

  logic station_rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (station_rst_n)
  );

  // ==========================================================================
  // Flit and credit registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      flit_out_valid <= 1'b0;
      flit_out_vc    <= '0;
      flit_out_head  <= 1'b0;
      flit_out_tail  <= 1'b0;
      credit_out     <= '0;
    end else begin
      flit_out_valid <= flit_in_valid;
      flit_out_vc    <= flit_in_vc;
      flit_out_head  <= flit_in_head;
      flit_out_tail  <= flit_in_tail;
      credit_out     <= credit_in;
    end
  end

  // Payload needs no reset because valid qualifies it
  always_ff @(posedge clk) begin
    flit_out_data <= flit_in_data;
  end

endmodule
