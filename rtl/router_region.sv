// ============================================================================
// router_region.sv  Router region top, four crosspoints and their links
// ============================================================================

module router_region
  import router_pkg::*;
(
  // Clocks and resets
  input  logic                           clk,
  input  logic                           clk_north,
  input  logic                           clk_south,
  input  logic                           clk_east,
  input  logic                           clk_west,
  input  logic                           hclk,
  input  logic                           rst_n,
  input  logic                           north_rst_n,
  input  logic                           south_rst_n,
  input  logic                           east_rst_n,
  input  logic                           west_rst_n,
  input  logic                           hresetn,

  // Column links, north and south edges
  input  logic                           nw_north_rx_valid,
  input  logic [VC_BITS-1:0]             nw_north_rx_vc,
  input  logic                           nw_north_rx_head,
  input  logic                           nw_north_rx_tail,
  input  logic [FLIT_BITS-1:0]           nw_north_rx_data,
  output logic [CREDIT_BITS-1:0]         nw_north_rx_credit,
  output logic                           nw_north_tx_valid,
  output logic [VC_BITS-1:0]             nw_north_tx_vc,
  output logic                           nw_north_tx_head,
  output logic                           nw_north_tx_tail,
  output logic [FLIT_BITS-1:0]           nw_north_tx_data,
  input  logic [CREDIT_BITS-1:0]         nw_north_tx_credit,
  input  logic                           ne_north_rx_valid,
  input  logic [VC_BITS-1:0]             ne_north_rx_vc,
  input  logic                           ne_north_rx_head,
  input  logic                           ne_north_rx_tail,
  input  logic [FLIT_BITS-1:0]           ne_north_rx_data,
  output logic [CREDIT_BITS-1:0]         ne_north_rx_credit,
  output logic                           ne_north_tx_valid,
  output logic [VC_BITS-1:0]             ne_north_tx_vc,
  output logic                           ne_north_tx_head,
  output logic                           ne_north_tx_tail,
  output logic [FLIT_BITS-1:0]           ne_north_tx_data,
  input  logic [CREDIT_BITS-1:0]         ne_north_tx_credit,
  input  logic                           sw_south_rx_valid,
  input  logic [VC_BITS-1:0]             sw_south_rx_vc,
  input  logic                           sw_south_rx_head,
  input  logic                           sw_south_rx_tail,
  input  logic [FLIT_BITS-1:0]           sw_south_rx_data,
  output logic [CREDIT_BITS-1:0]         sw_south_rx_credit,
  output logic                           sw_south_tx_valid,
  output logic [VC_BITS-1:0]             sw_south_tx_vc,
  output logic                           sw_south_tx_head,
  output logic                           sw_south_tx_tail,
  output logic [FLIT_BITS-1:0]           sw_south_tx_data,
  input  logic [CREDIT_BITS-1:0]         sw_south_tx_credit,
  input  logic                           se_south_rx_valid,
  input  logic [VC_BITS-1:0]             se_south_rx_vc,
  input  logic                           se_south_rx_head,
  input  logic                           se_south_rx_tail,
  input  logic [FLIT_BITS-1:0]           se_south_rx_data,
  output logic [CREDIT_BITS-1:0]         se_south_rx_credit,
  output logic                           se_south_tx_valid,
  output logic [VC_BITS-1:0]             se_south_tx_vc,
  output logic                           se_south_tx_head,
  output logic                           se_south_tx_tail,
  output logic [FLIT_BITS-1:0]           se_south_tx_data,
  input  logic [CREDIT_BITS-1:0]         se_south_tx_credit,

  // Row links, west and east edges
  input  logic                           nw_west_rx_valid,
  input  logic [VC_BITS-1:0]             nw_west_rx_vc,
  input  logic                           nw_west_rx_head,
  input  logic                           nw_west_rx_tail,
  input  logic [FLIT_BITS-1:0]           nw_west_rx_data,
  output logic [CREDIT_BITS-1:0]         nw_west_rx_credit,
  output logic                           nw_west_tx_valid,
  output logic [VC_BITS-1:0]             nw_west_tx_vc,
  output logic                           nw_west_tx_head,
  output logic                           nw_west_tx_tail,
  output logic [FLIT_BITS-1:0]           nw_west_tx_data,
  input  logic [CREDIT_BITS-1:0]         nw_west_tx_credit,
  input  logic                           sw_west_rx_valid,
  input  logic [VC_BITS-1:0]             sw_west_rx_vc,
  input  logic                           sw_west_rx_head,
  input  logic                           sw_west_rx_tail,
  input  logic [FLIT_BITS-1:0]           sw_west_rx_data,
  output logic [CREDIT_BITS-1:0]         sw_west_rx_credit,
  output logic                           sw_west_tx_valid,
  output logic [VC_BITS-1:0]             sw_west_tx_vc,
  output logic                           sw_west_tx_head,
  output logic                           sw_west_tx_tail,
  output logic [FLIT_BITS-1:0]           sw_west_tx_data,
  input  logic [CREDIT_BITS-1:0]         sw_west_tx_credit,
  input  logic                           ne_east_rx_valid,
  input  logic [VC_BITS-1:0]             ne_east_rx_vc,
  input  logic                           ne_east_rx_head,
  input  logic                           ne_east_rx_tail,
  input  logic [FLIT_BITS-1:0]           ne_east_rx_data,
  output logic [CREDIT_BITS-1:0]         ne_east_rx_credit,
  output logic                           ne_east_tx_valid,
  output logic [VC_BITS-1:0]             ne_east_tx_vc,
  output logic                           ne_east_tx_head,
  output logic                           ne_east_tx_tail,
  output logic [FLIT_BITS-1:0]           ne_east_tx_data,
  input  logic [CREDIT_BITS-1:0]         ne_east_tx_credit,
  input  logic                           se_east_rx_valid,
  input  logic [VC_BITS-1:0]             se_east_rx_vc,
  input  logic                           se_east_rx_head,
  input  logic                           se_east_rx_tail,
  input  logic [FLIT_BITS-1:0]           se_east_rx_data,
  output logic [CREDIT_BITS-1:0]         se_east_rx_credit,
  output logic                           se_east_tx_valid,
  output logic [VC_BITS-1:0]             se_east_tx_vc,
  output logic                           se_east_tx_head,
  output logic                           se_east_tx_tail,
  output logic [FLIT_BITS-1:0]           se_east_tx_data,
  input  logic [CREDIT_BITS-1:0]         se_east_tx_credit,

  // Device ports
  input  logic                           nw_device_rx_valid,
  input  logic [VC_BITS-1:0]             nw_device_rx_vc,
  input  logic                           nw_device_rx_head,
  input  logic                           nw_device_rx_tail,
  input  logic [FLIT_BITS-1:0]           nw_device_rx_data,
  output logic [CREDIT_BITS-1:0]         nw_device_rx_credit,
  output logic                           nw_device_tx_valid,
  output logic [VC_BITS-1:0]             nw_device_tx_vc,
  output logic                           nw_device_tx_head,
  output logic                           nw_device_tx_tail,
  output logic [FLIT_BITS-1:0]           nw_device_tx_data,
  input  logic [CREDIT_BITS-1:0]         nw_device_tx_credit,
  input  logic                           ne_device_rx_valid,
  input  logic [VC_BITS-1:0]             ne_device_rx_vc,
  input  logic                           ne_device_rx_head,
  input  logic                           ne_device_rx_tail,
  input  logic [FLIT_BITS-1:0]           ne_device_rx_data,
  output logic [CREDIT_BITS-1:0]         ne_device_rx_credit,
  output logic                           ne_device_tx_valid,
  output logic [VC_BITS-1:0]             ne_device_tx_vc,
  output logic                           ne_device_tx_head,
  output logic                           ne_device_tx_tail,
  output logic [FLIT_BITS-1:0]           ne_device_tx_data,
  input  logic [CREDIT_BITS-1:0]         ne_device_tx_credit,
  input  logic                           sw_device_rx_valid,
  input  logic [VC_BITS-1:0]             sw_device_rx_vc,
  input  logic                           sw_device_rx_head,
  input  logic                           sw_device_rx_tail,
  input  logic [FLIT_BITS-1:0]           sw_device_rx_data,
  output logic [CREDIT_BITS-1:0]         sw_device_rx_credit,
  output logic                           sw_device_tx_valid,
  output logic [VC_BITS-1:0]             sw_device_tx_vc,
  output logic                           sw_device_tx_head,
  output logic                           sw_device_tx_tail,
  output logic [FLIT_BITS-1:0]           sw_device_tx_data,
  input  logic [CREDIT_BITS-1:0]         sw_device_tx_credit,
  input  logic                           se_device_rx_valid,
  input  logic [VC_BITS-1:0]             se_device_rx_vc,
  input  logic                           se_device_rx_head,
  input  logic                           se_device_rx_tail,
  input  logic [FLIT_BITS-1:0]           se_device_rx_data,
  output logic [CREDIT_BITS-1:0]         se_device_rx_credit,
  output logic                           se_device_tx_valid,
  output logic [VC_BITS-1:0]             se_device_tx_vc,
  output logic                           se_device_tx_head,
  output logic                           se_device_tx_tail,
  output logic [FLIT_BITS-1:0]           se_device_tx_data,
  input  logic [CREDIT_BITS-1:0]         se_device_tx_credit,

  // Frequency change
  input  logic                           freq_req,
  input  logic [1:0]                     freq_target,
  output logic                           freq_ack,

  // AHB-Lite
  input  logic                           hsel,
  input  logic [31:0]                    haddr,
  input  logic [1:0]                     htrans,
  input  logic                           hwrite,
  input  logic [2:0]                     hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                     hburst,
  input  logic [3:0]                     hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                    hwdata,
  input  logic                           hready,
  output logic                           hreadyout,
  output logic [31:0]                    hrdata,
  output logic                           hresp,

  // Straps
  input  logic [1:0]                     region_x,
  input  logic [1:0]                     region_y,

  // Scan
  input  logic                           scan_en,
  input  logic                           scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [37:0]                    scan_out
);

  localparam int NUM_PARTITIONS = 4;
  localparam int NUM_STATIONS   = 12;

  // Boundary links between stations and crosspoints
  logic                   nw_north_in_valid;
  logic [VC_BITS-1:0]     nw_north_in_vc;
  logic                   nw_north_in_head;
  logic                   nw_north_in_tail;
  logic [FLIT_BITS-1:0]   nw_north_in_data;
  logic [CREDIT_BITS-1:0] nw_north_in_credit;
  logic                   nw_north_out_valid;
  logic [VC_BITS-1:0]     nw_north_out_vc;
  logic                   nw_north_out_head;
  logic                   nw_north_out_tail;
  logic [FLIT_BITS-1:0]   nw_north_out_data;
  logic [CREDIT_BITS-1:0] nw_north_out_credit;
  logic                   ne_north_in_valid;
  logic [VC_BITS-1:0]     ne_north_in_vc;
  logic                   ne_north_in_head;
  logic                   ne_north_in_tail;
  logic [FLIT_BITS-1:0]   ne_north_in_data;
  logic [CREDIT_BITS-1:0] ne_north_in_credit;
  logic                   ne_north_out_valid;
  logic [VC_BITS-1:0]     ne_north_out_vc;
  logic                   ne_north_out_head;
  logic                   ne_north_out_tail;
  logic [FLIT_BITS-1:0]   ne_north_out_data;
  logic [CREDIT_BITS-1:0] ne_north_out_credit;
  logic                   sw_south_in_valid;
  logic [VC_BITS-1:0]     sw_south_in_vc;
  logic                   sw_south_in_head;
  logic                   sw_south_in_tail;
  logic [FLIT_BITS-1:0]   sw_south_in_data;
  logic [CREDIT_BITS-1:0] sw_south_in_credit;
  logic                   sw_south_out_valid;
  logic [VC_BITS-1:0]     sw_south_out_vc;
  logic                   sw_south_out_head;
  logic                   sw_south_out_tail;
  logic [FLIT_BITS-1:0]   sw_south_out_data;
  logic [CREDIT_BITS-1:0] sw_south_out_credit;
  logic                   se_south_in_valid;
  logic [VC_BITS-1:0]     se_south_in_vc;
  logic                   se_south_in_head;
  logic                   se_south_in_tail;
  logic [FLIT_BITS-1:0]   se_south_in_data;
  logic [CREDIT_BITS-1:0] se_south_in_credit;
  logic                   se_south_out_valid;
  logic [VC_BITS-1:0]     se_south_out_vc;
  logic                   se_south_out_head;
  logic                   se_south_out_tail;
  logic [FLIT_BITS-1:0]   se_south_out_data;
  logic [CREDIT_BITS-1:0] se_south_out_credit;
  logic                   nw_west_in_valid;
  logic [VC_BITS-1:0]     nw_west_in_vc;
  logic                   nw_west_in_head;
  logic                   nw_west_in_tail;
  logic [FLIT_BITS-1:0]   nw_west_in_data;
  logic [CREDIT_BITS-1:0] nw_west_in_credit;
  logic                   nw_west_out_valid;
  logic [VC_BITS-1:0]     nw_west_out_vc;
  logic                   nw_west_out_head;
  logic                   nw_west_out_tail;
  logic [FLIT_BITS-1:0]   nw_west_out_data;
  logic [CREDIT_BITS-1:0] nw_west_out_credit;
  logic                   sw_west_in_valid;
  logic [VC_BITS-1:0]     sw_west_in_vc;
  logic                   sw_west_in_head;
  logic                   sw_west_in_tail;
  logic [FLIT_BITS-1:0]   sw_west_in_data;
  logic [CREDIT_BITS-1:0] sw_west_in_credit;
  logic                   sw_west_out_valid;
  logic [VC_BITS-1:0]     sw_west_out_vc;
  logic                   sw_west_out_head;
  logic                   sw_west_out_tail;
  logic [FLIT_BITS-1:0]   sw_west_out_data;
  logic [CREDIT_BITS-1:0] sw_west_out_credit;
  logic                   ne_east_in_valid;
  logic [VC_BITS-1:0]     ne_east_in_vc;
  logic                   ne_east_in_head;
  logic                   ne_east_in_tail;
  logic [FLIT_BITS-1:0]   ne_east_in_data;
  logic [CREDIT_BITS-1:0] ne_east_in_credit;
  logic                   ne_east_out_valid;
  logic [VC_BITS-1:0]     ne_east_out_vc;
  logic                   ne_east_out_head;
  logic                   ne_east_out_tail;
  logic [FLIT_BITS-1:0]   ne_east_out_data;
  logic [CREDIT_BITS-1:0] ne_east_out_credit;
  logic                   se_east_in_valid;
  logic [VC_BITS-1:0]     se_east_in_vc;
  logic                   se_east_in_head;
  logic                   se_east_in_tail;
  logic [FLIT_BITS-1:0]   se_east_in_data;
  logic [CREDIT_BITS-1:0] se_east_in_credit;
  logic                   se_east_out_valid;
  logic [VC_BITS-1:0]     se_east_out_vc;
  logic                   se_east_out_head;
  logic                   se_east_out_tail;
  logic [FLIT_BITS-1:0]   se_east_out_data;
  logic [CREDIT_BITS-1:0] se_east_out_credit;

  // Column links between crosspoints and spine stations
  logic                   nw_inner_rx_valid;
  logic [VC_BITS-1:0]     nw_inner_rx_vc;
  logic                   nw_inner_rx_head;
  logic                   nw_inner_rx_tail;
  logic [FLIT_BITS-1:0]   nw_inner_rx_data;
  logic [CREDIT_BITS-1:0] nw_inner_rx_credit;
  logic                   nw_inner_tx_valid;
  logic [VC_BITS-1:0]     nw_inner_tx_vc;
  logic                   nw_inner_tx_head;
  logic                   nw_inner_tx_tail;
  logic [FLIT_BITS-1:0]   nw_inner_tx_data;
  logic [CREDIT_BITS-1:0] nw_inner_tx_credit;
  logic                   ne_inner_rx_valid;
  logic [VC_BITS-1:0]     ne_inner_rx_vc;
  logic                   ne_inner_rx_head;
  logic                   ne_inner_rx_tail;
  logic [FLIT_BITS-1:0]   ne_inner_rx_data;
  logic [CREDIT_BITS-1:0] ne_inner_rx_credit;
  logic                   ne_inner_tx_valid;
  logic [VC_BITS-1:0]     ne_inner_tx_vc;
  logic                   ne_inner_tx_head;
  logic                   ne_inner_tx_tail;
  logic [FLIT_BITS-1:0]   ne_inner_tx_data;
  logic [CREDIT_BITS-1:0] ne_inner_tx_credit;
  logic                   sw_inner_rx_valid;
  logic [VC_BITS-1:0]     sw_inner_rx_vc;
  logic                   sw_inner_rx_head;
  logic                   sw_inner_rx_tail;
  logic [FLIT_BITS-1:0]   sw_inner_rx_data;
  logic [CREDIT_BITS-1:0] sw_inner_rx_credit;
  logic                   sw_inner_tx_valid;
  logic [VC_BITS-1:0]     sw_inner_tx_vc;
  logic                   sw_inner_tx_head;
  logic                   sw_inner_tx_tail;
  logic [FLIT_BITS-1:0]   sw_inner_tx_data;
  logic [CREDIT_BITS-1:0] sw_inner_tx_credit;
  logic                   se_inner_rx_valid;
  logic [VC_BITS-1:0]     se_inner_rx_vc;
  logic                   se_inner_rx_head;
  logic                   se_inner_rx_tail;
  logic [FLIT_BITS-1:0]   se_inner_rx_data;
  logic [CREDIT_BITS-1:0] se_inner_rx_credit;
  logic                   se_inner_tx_valid;
  logic [VC_BITS-1:0]     se_inner_tx_vc;
  logic                   se_inner_tx_head;
  logic                   se_inner_tx_tail;
  logic [FLIT_BITS-1:0]   se_inner_tx_data;
  logic [CREDIT_BITS-1:0] se_inner_tx_credit;

  // Row links within each pair
  logic                   nw_east_tx_valid;
  logic [VC_BITS-1:0]     nw_east_tx_vc;
  logic                   nw_east_tx_head;
  logic                   nw_east_tx_tail;
  logic [FLIT_BITS-1:0]   nw_east_tx_data;
  logic [CREDIT_BITS-1:0] nw_east_rx_credit;
  logic                   ne_west_tx_valid;
  logic [VC_BITS-1:0]     ne_west_tx_vc;
  logic                   ne_west_tx_head;
  logic                   ne_west_tx_tail;
  logic [FLIT_BITS-1:0]   ne_west_tx_data;
  logic [CREDIT_BITS-1:0] ne_west_rx_credit;
  logic                   sw_east_tx_valid;
  logic [VC_BITS-1:0]     sw_east_tx_vc;
  logic                   sw_east_tx_head;
  logic                   sw_east_tx_tail;
  logic [FLIT_BITS-1:0]   sw_east_tx_data;
  logic [CREDIT_BITS-1:0] sw_east_rx_credit;
  logic                   se_west_tx_valid;
  logic [VC_BITS-1:0]     se_west_tx_vc;
  logic                   se_west_tx_head;
  logic                   se_west_tx_tail;
  logic [FLIT_BITS-1:0]   se_west_tx_data;
  logic [CREDIT_BITS-1:0] se_west_rx_credit;

  // Controller, register block and spine register
  logic                                    region_rst_n;
  logic [NUM_PARTITIONS-1:0]               partition_drained;
  logic [NUM_PARTITIONS-1:0]               partition_error_credit;
  logic [NUM_PARTITIONS-1:0]               partition_error_closed;
  logic [NUM_STATIONS-1:0]                 station_valid;
  logic                                    fetch_send;
  logic [1:0]                              fetch_step;
  logic                                    fetch_busy;
  logic                                    answer_valid;
  logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0] answer_windows;
  logic                                    command_withhold;
  logic                                    command_load;
  logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0] command_windows;
  logic [1:0]                              status_state;
  logic [1:0]                              status_step;
  logic                                    ctrl_withhold;
  logic                                    ctrl_load;
  logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0] ctrl_windows;

  // ==========================================================================
  // Edge stations
  // ==========================================================================
  link_station u_edge_in_nw_north (
    .clk            (clk_north),
    .rst_n          (north_rst_n),
    .flit_in_valid  (nw_north_rx_valid),
    .flit_in_vc     (nw_north_rx_vc),
    .flit_in_head   (nw_north_rx_head),
    .flit_in_tail   (nw_north_rx_tail),
    .flit_in_data   (nw_north_rx_data),
    .credit_out     (nw_north_rx_credit),
    .flit_out_valid (nw_north_in_valid),
    .flit_out_vc    (nw_north_in_vc),
    .flit_out_head  (nw_north_in_head),
    .flit_out_tail  (nw_north_in_tail),
    .flit_out_data  (nw_north_in_data),
    .credit_in      (nw_north_in_credit)
  );

  link_station u_edge_in_ne_north (
    .clk            (clk_north),
    .rst_n          (north_rst_n),
    .flit_in_valid  (ne_north_rx_valid),
    .flit_in_vc     (ne_north_rx_vc),
    .flit_in_head   (ne_north_rx_head),
    .flit_in_tail   (ne_north_rx_tail),
    .flit_in_data   (ne_north_rx_data),
    .credit_out     (ne_north_rx_credit),
    .flit_out_valid (ne_north_in_valid),
    .flit_out_vc    (ne_north_in_vc),
    .flit_out_head  (ne_north_in_head),
    .flit_out_tail  (ne_north_in_tail),
    .flit_out_data  (ne_north_in_data),
    .credit_in      (ne_north_in_credit)
  );

  link_station u_edge_in_sw_south (
    .clk            (clk_south),
    .rst_n          (south_rst_n),
    .flit_in_valid  (sw_south_rx_valid),
    .flit_in_vc     (sw_south_rx_vc),
    .flit_in_head   (sw_south_rx_head),
    .flit_in_tail   (sw_south_rx_tail),
    .flit_in_data   (sw_south_rx_data),
    .credit_out     (sw_south_rx_credit),
    .flit_out_valid (sw_south_in_valid),
    .flit_out_vc    (sw_south_in_vc),
    .flit_out_head  (sw_south_in_head),
    .flit_out_tail  (sw_south_in_tail),
    .flit_out_data  (sw_south_in_data),
    .credit_in      (sw_south_in_credit)
  );

  link_station u_edge_in_se_south (
    .clk            (clk_south),
    .rst_n          (south_rst_n),
    .flit_in_valid  (se_south_rx_valid),
    .flit_in_vc     (se_south_rx_vc),
    .flit_in_head   (se_south_rx_head),
    .flit_in_tail   (se_south_rx_tail),
    .flit_in_data   (se_south_rx_data),
    .credit_out     (se_south_rx_credit),
    .flit_out_valid (se_south_in_valid),
    .flit_out_vc    (se_south_in_vc),
    .flit_out_head  (se_south_in_head),
    .flit_out_tail  (se_south_in_tail),
    .flit_out_data  (se_south_in_data),
    .credit_in      (se_south_in_credit)
  );

  link_station u_edge_in_nw_west (
    .clk            (clk_west),
    .rst_n          (west_rst_n),
    .flit_in_valid  (nw_west_rx_valid),
    .flit_in_vc     (nw_west_rx_vc),
    .flit_in_head   (nw_west_rx_head),
    .flit_in_tail   (nw_west_rx_tail),
    .flit_in_data   (nw_west_rx_data),
    .credit_out     (nw_west_rx_credit),
    .flit_out_valid (nw_west_in_valid),
    .flit_out_vc    (nw_west_in_vc),
    .flit_out_head  (nw_west_in_head),
    .flit_out_tail  (nw_west_in_tail),
    .flit_out_data  (nw_west_in_data),
    .credit_in      (nw_west_in_credit)
  );

  link_station u_edge_in_sw_west (
    .clk            (clk_west),
    .rst_n          (west_rst_n),
    .flit_in_valid  (sw_west_rx_valid),
    .flit_in_vc     (sw_west_rx_vc),
    .flit_in_head   (sw_west_rx_head),
    .flit_in_tail   (sw_west_rx_tail),
    .flit_in_data   (sw_west_rx_data),
    .credit_out     (sw_west_rx_credit),
    .flit_out_valid (sw_west_in_valid),
    .flit_out_vc    (sw_west_in_vc),
    .flit_out_head  (sw_west_in_head),
    .flit_out_tail  (sw_west_in_tail),
    .flit_out_data  (sw_west_in_data),
    .credit_in      (sw_west_in_credit)
  );

  link_station u_edge_in_ne_east (
    .clk            (clk_east),
    .rst_n          (east_rst_n),
    .flit_in_valid  (ne_east_rx_valid),
    .flit_in_vc     (ne_east_rx_vc),
    .flit_in_head   (ne_east_rx_head),
    .flit_in_tail   (ne_east_rx_tail),
    .flit_in_data   (ne_east_rx_data),
    .credit_out     (ne_east_rx_credit),
    .flit_out_valid (ne_east_in_valid),
    .flit_out_vc    (ne_east_in_vc),
    .flit_out_head  (ne_east_in_head),
    .flit_out_tail  (ne_east_in_tail),
    .flit_out_data  (ne_east_in_data),
    .credit_in      (ne_east_in_credit)
  );

  link_station u_edge_in_se_east (
    .clk            (clk_east),
    .rst_n          (east_rst_n),
    .flit_in_valid  (se_east_rx_valid),
    .flit_in_vc     (se_east_rx_vc),
    .flit_in_head   (se_east_rx_head),
    .flit_in_tail   (se_east_rx_tail),
    .flit_in_data   (se_east_rx_data),
    .credit_out     (se_east_rx_credit),
    .flit_out_valid (se_east_in_valid),
    .flit_out_vc    (se_east_in_vc),
    .flit_out_head  (se_east_in_head),
    .flit_out_tail  (se_east_in_tail),
    .flit_out_data  (se_east_in_data),
    .credit_in      (se_east_in_credit)
  );

  link_station u_edge_out_nw_north (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_in_valid  (nw_north_out_valid),
    .flit_in_vc     (nw_north_out_vc),
    .flit_in_head   (nw_north_out_head),
    .flit_in_tail   (nw_north_out_tail),
    .flit_in_data   (nw_north_out_data),
    .credit_out     (nw_north_out_credit),
    .flit_out_valid (nw_north_tx_valid),
    .flit_out_vc    (nw_north_tx_vc),
    .flit_out_head  (nw_north_tx_head),
    .flit_out_tail  (nw_north_tx_tail),
    .flit_out_data  (nw_north_tx_data),
    .credit_in      (nw_north_tx_credit)
  );

  link_station u_edge_out_ne_north (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_in_valid  (ne_north_out_valid),
    .flit_in_vc     (ne_north_out_vc),
    .flit_in_head   (ne_north_out_head),
    .flit_in_tail   (ne_north_out_tail),
    .flit_in_data   (ne_north_out_data),
    .credit_out     (ne_north_out_credit),
    .flit_out_valid (ne_north_tx_valid),
    .flit_out_vc    (ne_north_tx_vc),
    .flit_out_head  (ne_north_tx_head),
    .flit_out_tail  (ne_north_tx_tail),
    .flit_out_data  (ne_north_tx_data),
    .credit_in      (ne_north_tx_credit)
  );

  link_station u_edge_out_sw_south (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_in_valid  (sw_south_out_valid),
    .flit_in_vc     (sw_south_out_vc),
    .flit_in_head   (sw_south_out_head),
    .flit_in_tail   (sw_south_out_tail),
    .flit_in_data   (sw_south_out_data),
    .credit_out     (sw_south_out_credit),
    .flit_out_valid (sw_south_tx_valid),
    .flit_out_vc    (sw_south_tx_vc),
    .flit_out_head  (sw_south_tx_head),
    .flit_out_tail  (sw_south_tx_tail),
    .flit_out_data  (sw_south_tx_data),
    .credit_in      (sw_south_tx_credit)
  );

  link_station u_edge_out_se_south (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_in_valid  (se_south_out_valid),
    .flit_in_vc     (se_south_out_vc),
    .flit_in_head   (se_south_out_head),
    .flit_in_tail   (se_south_out_tail),
    .flit_in_data   (se_south_out_data),
    .credit_out     (se_south_out_credit),
    .flit_out_valid (se_south_tx_valid),
    .flit_out_vc    (se_south_tx_vc),
    .flit_out_head  (se_south_tx_head),
    .flit_out_tail  (se_south_tx_tail),
    .flit_out_data  (se_south_tx_data),
    .credit_in      (se_south_tx_credit)
  );

  link_station u_edge_out_nw_west (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_in_valid  (nw_west_out_valid),
    .flit_in_vc     (nw_west_out_vc),
    .flit_in_head   (nw_west_out_head),
    .flit_in_tail   (nw_west_out_tail),
    .flit_in_data   (nw_west_out_data),
    .credit_out     (nw_west_out_credit),
    .flit_out_valid (nw_west_tx_valid),
    .flit_out_vc    (nw_west_tx_vc),
    .flit_out_head  (nw_west_tx_head),
    .flit_out_tail  (nw_west_tx_tail),
    .flit_out_data  (nw_west_tx_data),
    .credit_in      (nw_west_tx_credit)
  );

  link_station u_edge_out_sw_west (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_in_valid  (sw_west_out_valid),
    .flit_in_vc     (sw_west_out_vc),
    .flit_in_head   (sw_west_out_head),
    .flit_in_tail   (sw_west_out_tail),
    .flit_in_data   (sw_west_out_data),
    .credit_out     (sw_west_out_credit),
    .flit_out_valid (sw_west_tx_valid),
    .flit_out_vc    (sw_west_tx_vc),
    .flit_out_head  (sw_west_tx_head),
    .flit_out_tail  (sw_west_tx_tail),
    .flit_out_data  (sw_west_tx_data),
    .credit_in      (sw_west_tx_credit)
  );

  link_station u_edge_out_ne_east (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_in_valid  (ne_east_out_valid),
    .flit_in_vc     (ne_east_out_vc),
    .flit_in_head   (ne_east_out_head),
    .flit_in_tail   (ne_east_out_tail),
    .flit_in_data   (ne_east_out_data),
    .credit_out     (ne_east_out_credit),
    .flit_out_valid (ne_east_tx_valid),
    .flit_out_vc    (ne_east_tx_vc),
    .flit_out_head  (ne_east_tx_head),
    .flit_out_tail  (ne_east_tx_tail),
    .flit_out_data  (ne_east_tx_data),
    .credit_in      (ne_east_tx_credit)
  );

  link_station u_edge_out_se_east (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_in_valid  (se_east_out_valid),
    .flit_in_vc     (se_east_out_vc),
    .flit_in_head   (se_east_out_head),
    .flit_in_tail   (se_east_out_tail),
    .flit_in_data   (se_east_out_data),
    .credit_out     (se_east_out_credit),
    .flit_out_valid (se_east_tx_valid),
    .flit_out_vc    (se_east_tx_vc),
    .flit_out_head  (se_east_tx_head),
    .flit_out_tail  (se_east_tx_tail),
    .flit_out_data  (se_east_tx_data),
    .credit_in      (se_east_tx_credit)
  );

  link_station u_spine_nw_to_sw (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_in_valid  (nw_inner_tx_valid),
    .flit_in_vc     (nw_inner_tx_vc),
    .flit_in_head   (nw_inner_tx_head),
    .flit_in_tail   (nw_inner_tx_tail),
    .flit_in_data   (nw_inner_tx_data),
    .credit_out     (nw_inner_tx_credit),
    .flit_out_valid (sw_inner_rx_valid),
    .flit_out_vc    (sw_inner_rx_vc),
    .flit_out_head  (sw_inner_rx_head),
    .flit_out_tail  (sw_inner_rx_tail),
    .flit_out_data  (sw_inner_rx_data),
    .credit_in      (sw_inner_rx_credit)
  );

  link_station u_spine_sw_to_nw (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_in_valid  (sw_inner_tx_valid),
    .flit_in_vc     (sw_inner_tx_vc),
    .flit_in_head   (sw_inner_tx_head),
    .flit_in_tail   (sw_inner_tx_tail),
    .flit_in_data   (sw_inner_tx_data),
    .credit_out     (sw_inner_tx_credit),
    .flit_out_valid (nw_inner_rx_valid),
    .flit_out_vc    (nw_inner_rx_vc),
    .flit_out_head  (nw_inner_rx_head),
    .flit_out_tail  (nw_inner_rx_tail),
    .flit_out_data  (nw_inner_rx_data),
    .credit_in      (nw_inner_rx_credit)
  );

  link_station u_spine_ne_to_se (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_in_valid  (ne_inner_tx_valid),
    .flit_in_vc     (ne_inner_tx_vc),
    .flit_in_head   (ne_inner_tx_head),
    .flit_in_tail   (ne_inner_tx_tail),
    .flit_in_data   (ne_inner_tx_data),
    .credit_out     (ne_inner_tx_credit),
    .flit_out_valid (se_inner_rx_valid),
    .flit_out_vc    (se_inner_rx_vc),
    .flit_out_head  (se_inner_rx_head),
    .flit_out_tail  (se_inner_rx_tail),
    .flit_out_data  (se_inner_rx_data),
    .credit_in      (se_inner_rx_credit)
  );

  link_station u_spine_se_to_ne (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_in_valid  (se_inner_tx_valid),
    .flit_in_vc     (se_inner_tx_vc),
    .flit_in_head   (se_inner_tx_head),
    .flit_in_tail   (se_inner_tx_tail),
    .flit_in_data   (se_inner_tx_data),
    .credit_out     (se_inner_tx_credit),
    .flit_out_valid (ne_inner_rx_valid),
    .flit_out_vc    (ne_inner_rx_vc),
    .flit_out_head  (ne_inner_rx_head),
    .flit_out_tail  (ne_inner_rx_tail),
    .flit_out_data  (ne_inner_rx_data),
    .credit_in      (ne_inner_rx_credit)
  );

  // ==========================================================================
  // Crosspoints
  // ==========================================================================
  crosspoint u_xp_nw (
    .clk                   (clk),
    .clk_outer             (clk_north),
    .clk_west              (clk_west),
    .clk_east              (clk),
    .rst_n                 (rst_n),
    .outer_rst_n           (north_rst_n),
    .west_rst_n            (west_rst_n),
    .east_rst_n            (rst_n),

    .strap_column          (1'b0),
    .strap_row             (1'b0),
    .strap_region_x        (region_x),
    .strap_region_y        (region_y),
    .strap_west_pair       (1'b0),
    .strap_east_pair       (1'b1),

    .outer_rx_valid        (nw_north_in_valid),
    .outer_rx_vc           (nw_north_in_vc),
    .outer_rx_head         (nw_north_in_head),
    .outer_rx_tail         (nw_north_in_tail),
    .outer_rx_data         (nw_north_in_data),
    .outer_rx_credit       (nw_north_in_credit),
    .outer_tx_valid        (nw_north_out_valid),
    .outer_tx_vc           (nw_north_out_vc),
    .outer_tx_head         (nw_north_out_head),
    .outer_tx_tail         (nw_north_out_tail),
    .outer_tx_data         (nw_north_out_data),
    .outer_tx_credit       (nw_north_out_credit),

    .inner_rx_valid        (nw_inner_rx_valid),
    .inner_rx_vc           (nw_inner_rx_vc),
    .inner_rx_head         (nw_inner_rx_head),
    .inner_rx_tail         (nw_inner_rx_tail),
    .inner_rx_data         (nw_inner_rx_data),
    .inner_rx_credit       (nw_inner_rx_credit),
    .inner_tx_valid        (nw_inner_tx_valid),
    .inner_tx_vc           (nw_inner_tx_vc),
    .inner_tx_head         (nw_inner_tx_head),
    .inner_tx_tail         (nw_inner_tx_tail),
    .inner_tx_data         (nw_inner_tx_data),
    .inner_tx_credit       (nw_inner_tx_credit),

    .west_rx_valid         (nw_west_in_valid),
    .west_rx_vc            (nw_west_in_vc),
    .west_rx_head          (nw_west_in_head),
    .west_rx_tail          (nw_west_in_tail),
    .west_rx_data          (nw_west_in_data),
    .west_rx_credit        (nw_west_in_credit),
    .west_tx_valid         (nw_west_out_valid),
    .west_tx_vc            (nw_west_out_vc),
    .west_tx_head          (nw_west_out_head),
    .west_tx_tail          (nw_west_out_tail),
    .west_tx_data          (nw_west_out_data),
    .west_tx_credit        (nw_west_out_credit),

    .east_rx_valid         (ne_west_tx_valid),
    .east_rx_vc            (ne_west_tx_vc),
    .east_rx_head          (ne_west_tx_head),
    .east_rx_tail          (ne_west_tx_tail),
    .east_rx_data          (ne_west_tx_data),
    .east_rx_credit        (nw_east_rx_credit),
    .east_tx_valid         (nw_east_tx_valid),
    .east_tx_vc            (nw_east_tx_vc),
    .east_tx_head          (nw_east_tx_head),
    .east_tx_tail          (nw_east_tx_tail),
    .east_tx_data          (nw_east_tx_data),
    .east_tx_credit        (ne_west_rx_credit),

    .device_rx_valid       (nw_device_rx_valid),
    .device_rx_vc          (nw_device_rx_vc),
    .device_rx_head        (nw_device_rx_head),
    .device_rx_tail        (nw_device_rx_tail),
    .device_rx_data        (nw_device_rx_data),
    .device_rx_credit      (nw_device_rx_credit),
    .device_tx_valid       (nw_device_tx_valid),
    .device_tx_vc          (nw_device_tx_vc),
    .device_tx_head        (nw_device_tx_head),
    .device_tx_tail        (nw_device_tx_tail),
    .device_tx_data        (nw_device_tx_data),
    .device_tx_credit      (nw_device_tx_credit),

    .ctrl_withhold         (ctrl_withhold),
    .ctrl_load             (ctrl_load),
    .ctrl_window_boundary  (ctrl_windows[CLASS_BOUNDARY]),
    .ctrl_window_internal  (ctrl_windows[CLASS_INTERNAL]),
    .ctrl_window_device    (ctrl_windows[CLASS_DEVICE]),
    .ctrl_drained          (partition_drained[0]),
    .ctrl_error_credit     (partition_error_credit[0]),
    .ctrl_error_closed     (partition_error_closed[0]),

    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[7:0]),
    .scan_out              (scan_out[7:0])
  );

  crosspoint u_xp_ne (
    .clk                   (clk),
    .clk_outer             (clk_north),
    .clk_west              (clk),
    .clk_east              (clk_east),
    .rst_n                 (rst_n),
    .outer_rst_n           (north_rst_n),
    .west_rst_n            (rst_n),
    .east_rst_n            (east_rst_n),

    .strap_column          (1'b1),
    .strap_row             (1'b0),
    .strap_region_x        (region_x),
    .strap_region_y        (region_y),
    .strap_west_pair       (1'b1),
    .strap_east_pair       (1'b0),

    .outer_rx_valid        (ne_north_in_valid),
    .outer_rx_vc           (ne_north_in_vc),
    .outer_rx_head         (ne_north_in_head),
    .outer_rx_tail         (ne_north_in_tail),
    .outer_rx_data         (ne_north_in_data),
    .outer_rx_credit       (ne_north_in_credit),
    .outer_tx_valid        (ne_north_out_valid),
    .outer_tx_vc           (ne_north_out_vc),
    .outer_tx_head         (ne_north_out_head),
    .outer_tx_tail         (ne_north_out_tail),
    .outer_tx_data         (ne_north_out_data),
    .outer_tx_credit       (ne_north_out_credit),

    .inner_rx_valid        (ne_inner_rx_valid),
    .inner_rx_vc           (ne_inner_rx_vc),
    .inner_rx_head         (ne_inner_rx_head),
    .inner_rx_tail         (ne_inner_rx_tail),
    .inner_rx_data         (ne_inner_rx_data),
    .inner_rx_credit       (ne_inner_rx_credit),
    .inner_tx_valid        (ne_inner_tx_valid),
    .inner_tx_vc           (ne_inner_tx_vc),
    .inner_tx_head         (ne_inner_tx_head),
    .inner_tx_tail         (ne_inner_tx_tail),
    .inner_tx_data         (ne_inner_tx_data),
    .inner_tx_credit       (ne_inner_tx_credit),

    .west_rx_valid         (nw_east_tx_valid),
    .west_rx_vc            (nw_east_tx_vc),
    .west_rx_head          (nw_east_tx_head),
    .west_rx_tail          (nw_east_tx_tail),
    .west_rx_data          (nw_east_tx_data),
    .west_rx_credit        (ne_west_rx_credit),
    .west_tx_valid         (ne_west_tx_valid),
    .west_tx_vc            (ne_west_tx_vc),
    .west_tx_head          (ne_west_tx_head),
    .west_tx_tail          (ne_west_tx_tail),
    .west_tx_data          (ne_west_tx_data),
    .west_tx_credit        (nw_east_rx_credit),

    .east_rx_valid         (ne_east_in_valid),
    .east_rx_vc            (ne_east_in_vc),
    .east_rx_head          (ne_east_in_head),
    .east_rx_tail          (ne_east_in_tail),
    .east_rx_data          (ne_east_in_data),
    .east_rx_credit        (ne_east_in_credit),
    .east_tx_valid         (ne_east_out_valid),
    .east_tx_vc            (ne_east_out_vc),
    .east_tx_head          (ne_east_out_head),
    .east_tx_tail          (ne_east_out_tail),
    .east_tx_data          (ne_east_out_data),
    .east_tx_credit        (ne_east_out_credit),

    .device_rx_valid       (ne_device_rx_valid),
    .device_rx_vc          (ne_device_rx_vc),
    .device_rx_head        (ne_device_rx_head),
    .device_rx_tail        (ne_device_rx_tail),
    .device_rx_data        (ne_device_rx_data),
    .device_rx_credit      (ne_device_rx_credit),
    .device_tx_valid       (ne_device_tx_valid),
    .device_tx_vc          (ne_device_tx_vc),
    .device_tx_head        (ne_device_tx_head),
    .device_tx_tail        (ne_device_tx_tail),
    .device_tx_data        (ne_device_tx_data),
    .device_tx_credit      (ne_device_tx_credit),

    .ctrl_withhold         (ctrl_withhold),
    .ctrl_load             (ctrl_load),
    .ctrl_window_boundary  (ctrl_windows[CLASS_BOUNDARY]),
    .ctrl_window_internal  (ctrl_windows[CLASS_INTERNAL]),
    .ctrl_window_device    (ctrl_windows[CLASS_DEVICE]),
    .ctrl_drained          (partition_drained[1]),
    .ctrl_error_credit     (partition_error_credit[1]),
    .ctrl_error_closed     (partition_error_closed[1]),

    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[15:8]),
    .scan_out              (scan_out[15:8])
  );

  crosspoint u_xp_sw (
    .clk                   (clk),
    .clk_outer             (clk_south),
    .clk_west              (clk_west),
    .clk_east              (clk),
    .rst_n                 (rst_n),
    .outer_rst_n           (south_rst_n),
    .west_rst_n            (west_rst_n),
    .east_rst_n            (rst_n),

    .strap_column          (1'b0),
    .strap_row             (1'b1),
    .strap_region_x        (region_x),
    .strap_region_y        (region_y),
    .strap_west_pair       (1'b0),
    .strap_east_pair       (1'b1),

    .outer_rx_valid        (sw_south_in_valid),
    .outer_rx_vc           (sw_south_in_vc),
    .outer_rx_head         (sw_south_in_head),
    .outer_rx_tail         (sw_south_in_tail),
    .outer_rx_data         (sw_south_in_data),
    .outer_rx_credit       (sw_south_in_credit),
    .outer_tx_valid        (sw_south_out_valid),
    .outer_tx_vc           (sw_south_out_vc),
    .outer_tx_head         (sw_south_out_head),
    .outer_tx_tail         (sw_south_out_tail),
    .outer_tx_data         (sw_south_out_data),
    .outer_tx_credit       (sw_south_out_credit),

    .inner_rx_valid        (sw_inner_rx_valid),
    .inner_rx_vc           (sw_inner_rx_vc),
    .inner_rx_head         (sw_inner_rx_head),
    .inner_rx_tail         (sw_inner_rx_tail),
    .inner_rx_data         (sw_inner_rx_data),
    .inner_rx_credit       (sw_inner_rx_credit),
    .inner_tx_valid        (sw_inner_tx_valid),
    .inner_tx_vc           (sw_inner_tx_vc),
    .inner_tx_head         (sw_inner_tx_head),
    .inner_tx_tail         (sw_inner_tx_tail),
    .inner_tx_data         (sw_inner_tx_data),
    .inner_tx_credit       (sw_inner_tx_credit),

    .west_rx_valid         (sw_west_in_valid),
    .west_rx_vc            (sw_west_in_vc),
    .west_rx_head          (sw_west_in_head),
    .west_rx_tail          (sw_west_in_tail),
    .west_rx_data          (sw_west_in_data),
    .west_rx_credit        (sw_west_in_credit),
    .west_tx_valid         (sw_west_out_valid),
    .west_tx_vc            (sw_west_out_vc),
    .west_tx_head          (sw_west_out_head),
    .west_tx_tail          (sw_west_out_tail),
    .west_tx_data          (sw_west_out_data),
    .west_tx_credit        (sw_west_out_credit),

    .east_rx_valid         (se_west_tx_valid),
    .east_rx_vc            (se_west_tx_vc),
    .east_rx_head          (se_west_tx_head),
    .east_rx_tail          (se_west_tx_tail),
    .east_rx_data          (se_west_tx_data),
    .east_rx_credit        (sw_east_rx_credit),
    .east_tx_valid         (sw_east_tx_valid),
    .east_tx_vc            (sw_east_tx_vc),
    .east_tx_head          (sw_east_tx_head),
    .east_tx_tail          (sw_east_tx_tail),
    .east_tx_data          (sw_east_tx_data),
    .east_tx_credit        (se_west_rx_credit),

    .device_rx_valid       (sw_device_rx_valid),
    .device_rx_vc          (sw_device_rx_vc),
    .device_rx_head        (sw_device_rx_head),
    .device_rx_tail        (sw_device_rx_tail),
    .device_rx_data        (sw_device_rx_data),
    .device_rx_credit      (sw_device_rx_credit),
    .device_tx_valid       (sw_device_tx_valid),
    .device_tx_vc          (sw_device_tx_vc),
    .device_tx_head        (sw_device_tx_head),
    .device_tx_tail        (sw_device_tx_tail),
    .device_tx_data        (sw_device_tx_data),
    .device_tx_credit      (sw_device_tx_credit),

    .ctrl_withhold         (ctrl_withhold),
    .ctrl_load             (ctrl_load),
    .ctrl_window_boundary  (ctrl_windows[CLASS_BOUNDARY]),
    .ctrl_window_internal  (ctrl_windows[CLASS_INTERNAL]),
    .ctrl_window_device    (ctrl_windows[CLASS_DEVICE]),
    .ctrl_drained          (partition_drained[2]),
    .ctrl_error_credit     (partition_error_credit[2]),
    .ctrl_error_closed     (partition_error_closed[2]),

    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[23:16]),
    .scan_out              (scan_out[23:16])
  );

  crosspoint u_xp_se (
    .clk                   (clk),
    .clk_outer             (clk_south),
    .clk_west              (clk),
    .clk_east              (clk_east),
    .rst_n                 (rst_n),
    .outer_rst_n           (south_rst_n),
    .west_rst_n            (rst_n),
    .east_rst_n            (east_rst_n),

    .strap_column          (1'b1),
    .strap_row             (1'b1),
    .strap_region_x        (region_x),
    .strap_region_y        (region_y),
    .strap_west_pair       (1'b1),
    .strap_east_pair       (1'b0),

    .outer_rx_valid        (se_south_in_valid),
    .outer_rx_vc           (se_south_in_vc),
    .outer_rx_head         (se_south_in_head),
    .outer_rx_tail         (se_south_in_tail),
    .outer_rx_data         (se_south_in_data),
    .outer_rx_credit       (se_south_in_credit),
    .outer_tx_valid        (se_south_out_valid),
    .outer_tx_vc           (se_south_out_vc),
    .outer_tx_head         (se_south_out_head),
    .outer_tx_tail         (se_south_out_tail),
    .outer_tx_data         (se_south_out_data),
    .outer_tx_credit       (se_south_out_credit),

    .inner_rx_valid        (se_inner_rx_valid),
    .inner_rx_vc           (se_inner_rx_vc),
    .inner_rx_head         (se_inner_rx_head),
    .inner_rx_tail         (se_inner_rx_tail),
    .inner_rx_data         (se_inner_rx_data),
    .inner_rx_credit       (se_inner_rx_credit),
    .inner_tx_valid        (se_inner_tx_valid),
    .inner_tx_vc           (se_inner_tx_vc),
    .inner_tx_head         (se_inner_tx_head),
    .inner_tx_tail         (se_inner_tx_tail),
    .inner_tx_data         (se_inner_tx_data),
    .inner_tx_credit       (se_inner_tx_credit),

    .west_rx_valid         (sw_east_tx_valid),
    .west_rx_vc            (sw_east_tx_vc),
    .west_rx_head          (sw_east_tx_head),
    .west_rx_tail          (sw_east_tx_tail),
    .west_rx_data          (sw_east_tx_data),
    .west_rx_credit        (se_west_rx_credit),
    .west_tx_valid         (se_west_tx_valid),
    .west_tx_vc            (se_west_tx_vc),
    .west_tx_head          (se_west_tx_head),
    .west_tx_tail          (se_west_tx_tail),
    .west_tx_data          (se_west_tx_data),
    .west_tx_credit        (sw_east_rx_credit),

    .east_rx_valid         (se_east_in_valid),
    .east_rx_vc            (se_east_in_vc),
    .east_rx_head          (se_east_in_head),
    .east_rx_tail          (se_east_in_tail),
    .east_rx_data          (se_east_in_data),
    .east_rx_credit        (se_east_in_credit),
    .east_tx_valid         (se_east_out_valid),
    .east_tx_vc            (se_east_out_vc),
    .east_tx_head          (se_east_out_head),
    .east_tx_tail          (se_east_out_tail),
    .east_tx_data          (se_east_out_data),
    .east_tx_credit        (se_east_out_credit),

    .device_rx_valid       (se_device_rx_valid),
    .device_rx_vc          (se_device_rx_vc),
    .device_rx_head        (se_device_rx_head),
    .device_rx_tail        (se_device_rx_tail),
    .device_rx_data        (se_device_rx_data),
    .device_rx_credit      (se_device_rx_credit),
    .device_tx_valid       (se_device_tx_valid),
    .device_tx_vc          (se_device_tx_vc),
    .device_tx_head        (se_device_tx_head),
    .device_tx_tail        (se_device_tx_tail),
    .device_tx_data        (se_device_tx_data),
    .device_tx_credit      (se_device_tx_credit),

    .ctrl_withhold         (ctrl_withhold),
    .ctrl_load             (ctrl_load),
    .ctrl_window_boundary  (ctrl_windows[CLASS_BOUNDARY]),
    .ctrl_window_internal  (ctrl_windows[CLASS_INTERNAL]),
    .ctrl_window_device    (ctrl_windows[CLASS_DEVICE]),
    .ctrl_drained          (partition_drained[3]),
    .ctrl_error_credit     (partition_error_credit[3]),
    .ctrl_error_closed     (partition_error_closed[3]),

    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[31:24]),
    .scan_out              (scan_out[31:24])
  );

  // ==========================================================================
  // Region controller
  // ==========================================================================
  reset_sync u_region_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (region_rst_n)
  );

  // Outbound edge stations, then spine stations
  assign station_valid = {
    nw_north_tx_valid,
    ne_north_tx_valid,
    sw_south_tx_valid,
    se_south_tx_valid,
    nw_west_tx_valid,
    sw_west_tx_valid,
    ne_east_tx_valid,
    se_east_tx_valid,
    nw_inner_rx_valid,
    ne_inner_rx_valid,
    sw_inner_rx_valid,
    se_inner_rx_valid
  };

  region_controller #(
    .NUM_PARTITIONS (NUM_PARTITIONS),
    .NUM_STATIONS   (NUM_STATIONS)
  ) u_controller (
    .clk               (clk),
    .rst_n             (region_rst_n),
    .freq_req          (freq_req),
    .freq_target       (freq_target),
    .freq_ack          (freq_ack),
    .partition_drained (partition_drained),
    .station_valid     (station_valid),
    .fetch_send        (fetch_send),
    .fetch_step        (fetch_step),
    .fetch_busy        (fetch_busy),
    .answer_valid      (answer_valid),
    .answer_windows    (answer_windows),
    .command_withhold  (command_withhold),
    .command_load      (command_load),
    .command_windows   (command_windows),
    .status_state      (status_state),
    .status_step       (status_step)
  );

  // Spine command register
  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      ctrl_withhold <= 1'b0;
      ctrl_load     <= 1'b0;
      ctrl_windows  <= '0;
    end else begin
      ctrl_withhold <= command_withhold;
      ctrl_load     <= command_load;
      ctrl_windows  <= command_windows;
    end
  end

  // ==========================================================================
  // AHB-Lite registers
  // ==========================================================================
  ahb_registers #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_registers (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hwdata                 (hwdata),
    .hready                 (hready),
    .hreadyout              (hreadyout),
    .hrdata                 (hrdata),
    .hresp                  (hresp),
    .rst_n                  (rst_n),
    .north_rst_n            (north_rst_n),
    .south_rst_n            (south_rst_n),
    .east_rst_n             (east_rst_n),
    .west_rst_n             (west_rst_n),
    .clk                    (clk),
    .clk_rst_n              (region_rst_n),
    .partition_error_credit (partition_error_credit),
    .partition_error_closed (partition_error_closed),
    .status_state           (status_state),
    .status_step            (status_step),
    .fetch_send             (fetch_send),
    .fetch_step             (fetch_step),
    .fetch_busy             (fetch_busy),
    .answer_valid           (answer_valid),
    .answer_windows         (answer_windows)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains 32 to 37 hold the top's own flops and are stitched after synthesis
  assign scan_out[37:32] = '0;

endmodule
