// ============================================================================
// scan_shift_tb.sv  Scan shift through every crosspoint chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;

  logic              clk;
  logic              scan_en;
  logic              scan_mode;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  crosspoint dut (
    .clk         (clk),
    .clk_outer   (clk),
    .clk_west    (clk),
    .clk_east    (clk),
    .rst_n       (1'b1),
    .outer_rst_n (1'b1),
    .west_rst_n  (1'b1),
    .east_rst_n  (1'b1),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shifter #(.Chains(Chains), .MaxCycles(4096)) shifter (.*);

endmodule
