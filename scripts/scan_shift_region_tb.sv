// ============================================================================
// scan_shift_region_tb.sv  Scan shift through every region chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_region_tb;

  localparam int Chains = 38;

  logic              clk;
  logic              scan_en;
  logic              scan_mode;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  // No chain crosses a clock, so one source serves all six clock ports.
  router_region dut (
    .clk         (clk),
    .clk_north   (clk),
    .clk_south   (clk),
    .clk_east    (clk),
    .clk_west    (clk),
    .hclk        (clk),
    .rst_n       (1'b1),
    .north_rst_n (1'b1),
    .south_rst_n (1'b1),
    .east_rst_n  (1'b1),
    .west_rst_n  (1'b1),
    .hresetn     (1'b1),
    .region_x    (2'b00),
    .region_y    (2'b00),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shifter #(.Chains(Chains), .MaxCycles(8192)) shifter (.*);

endmodule
