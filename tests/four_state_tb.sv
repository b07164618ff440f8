// ============================================================================
// four_state_tb.sv  Unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk       = 1'b0;
  logic clk_north = 1'b0;
  logic clk_south = 1'b0;
  logic clk_east  = 1'b0;
  logic clk_west  = 1'b0;
  logic hclk      = 1'b0;

  always #0.5  clk       = ~clk;
  always #0.55 clk_north = ~clk_north;
  always #0.6  clk_south = ~clk_south;
  always #0.65 clk_east  = ~clk_east;
  always #0.7  clk_west  = ~clk_west;
  always #1.0  hclk      = ~hclk;

  logic rst_n;
  logic north_rst_n;
  logic south_rst_n;
  logic east_rst_n;
  logic west_rst_n;
  logic hresetn;

  // ==========================================================================
  // Links
  // ==========================================================================
`define LINK(prefix) \
  logic         prefix``_rx_valid = 1'b0; \
  logic [1:0]   prefix``_rx_vc    = '0; \
  logic         prefix``_rx_head  = 1'b0; \
  logic         prefix``_rx_tail  = 1'b0; \
  logic [127:0] prefix``_rx_data  = '0; \
  logic [3:0]   prefix``_rx_credit; \
  logic         prefix``_tx_valid; \
  logic [1:0]   prefix``_tx_vc; \
  logic         prefix``_tx_head; \
  logic         prefix``_tx_tail; \
  logic [127:0] prefix``_tx_data; \
  logic [3:0]   prefix``_tx_credit = '0;

  `LINK(nw_north)
  `LINK(ne_north)
  `LINK(sw_south)
  `LINK(se_south)
  `LINK(nw_west)
  `LINK(sw_west)
  `LINK(ne_east)
  `LINK(se_east)
  `LINK(nw_device)
  `LINK(ne_device)
  `LINK(sw_device)
  `LINK(se_device)

  // ==========================================================================
  // Frequency, registers, straps and scan
  // ==========================================================================
  logic        freq_req    = 1'b0;
  logic [1:0]  freq_target = 2'd0;
  logic        freq_ack;
  logic        hsel        = 1'b0;
  logic [31:0] haddr       = '0;
  logic [1:0]  htrans      = '0;
  logic        hwrite      = 1'b0;
  logic [2:0]  hsize       = 3'd2;
  logic [2:0]  hburst      = '0;
  logic [3:0]  hprot       = '0;
  logic [31:0] hwdata      = '0;
  logic        hready      = 1'b1;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [1:0]  region_x    = 2'd1;
  logic [1:0]  region_y    = 2'd2;
  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [37:0] scan_in     = '0;
  logic [37:0] scan_out;

  router_region dut (.*);

  // ==========================================================================
  // Check
  // ==========================================================================
  int unknown;

  task automatic check(input string name, input logic [3:0] value);
    if (^value === 1'bx) begin
      $display("unknown after reset: %s = %b", name, value);
      unknown++;
    end
  endtask

`define CHECK_LINK(prefix) \
  check(`"prefix``_rx_credit`", prefix``_rx_credit); \
  check(`"prefix``_tx_valid`", {3'b000, prefix``_tx_valid}); \
  check(`"prefix``_tx_vc`", {2'b00, prefix``_tx_vc}); \
  check(`"prefix``_tx_head`", {3'b000, prefix``_tx_head}); \
  check(`"prefix``_tx_tail`", {3'b000, prefix``_tx_tail});

  // Resets are held for reset_cycles of the slowest clock; 0 applies none
  initial begin
    int reset_cycles;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    unknown     = 0;
    rst_n       = (reset_cycles == 0);
    north_rst_n = (reset_cycles == 0);
    south_rst_n = (reset_cycles == 0);
    east_rst_n  = (reset_cycles == 0);
    west_rst_n  = (reset_cycles == 0);
    hresetn     = (reset_cycles == 0);
    repeat (reset_cycles) @(posedge hclk);
    rst_n       = 1'b1;
    north_rst_n = 1'b1;
    south_rst_n = 1'b1;
    east_rst_n  = 1'b1;
    west_rst_n  = 1'b1;
    hresetn     = 1'b1;

    repeat (200) @(posedge hclk);
    `CHECK_LINK(nw_north)
    `CHECK_LINK(ne_north)
    `CHECK_LINK(sw_south)
    `CHECK_LINK(se_south)
    `CHECK_LINK(nw_west)
    `CHECK_LINK(sw_west)
    `CHECK_LINK(ne_east)
    `CHECK_LINK(se_east)
    `CHECK_LINK(nw_device)
    `CHECK_LINK(ne_device)
    `CHECK_LINK(sw_device)
    `CHECK_LINK(se_device)
    check("freq_ack", {3'b000, freq_ack});
    check("hreadyout", {3'b000, hreadyout});
    check("hresp", {3'b000, hresp});

    if (unknown == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d control outputs unknown", unknown);
    end
    $finish;
  end

endmodule
