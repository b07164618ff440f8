// ============================================================================
// ahb_master.sv  AHB-Lite master for single register transfers
// ============================================================================

module ahb_master
  import router_model::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  int transfers = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = SIZE_WORD;
    hburst = '0;
    hprot  = 4'b0011;
    hwdata = '0;
  end

  // ==========================================================================
  // Read data outside a read
  // ==========================================================================
  // hrdata is 0 outside the data phase of a read (Interface, section 5.1), in
  // every cycle and every run. A read's data phase follows an address phase
  // taken at an edge with hready high, and lasts until an edge with hready
  // high. Checking starts at the first edge with hready high, since hrdata
  // has no reset. Errors after the first eight are counted but not printed.
  bit read_phase  = 1'b0;
  bit phase_known = 1'b0;
  int read_data_errors = 0;

  always @(posedge hclk) begin
    if (hready === 1'b1) begin
      read_phase  <= hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b0;
      phase_known <= 1'b1;
    end
  end

  always @(negedge hclk) begin
    if (phase_known && !read_phase && hrdata !== '0) begin
      read_data_errors++;
      if (read_data_errors <= 8) begin
        error($sformatf("AHB: hrdata is 0x%08h outside the data phase of a read", hrdata));
      end else begin
        error_count++;
      end
    end
  end

  // ==========================================================================
  // One transfer
  // ==========================================================================
  // Signals are driven and sampled at the falling edge of hclk. A value seen
  // there is the one that the next rising edge takes, and Verilator would let
  // the region take a value written by a task at the rising edge itself.
  // A transfer cut by hresetn returns with aborted set.
  task automatic transfer(input bit write, input logic [31:0] address, input logic [2:0] size,
                          inout logic [31:0] value, output bit failed, output bit aborted,
                          input bit at_this_edge = 1'b0);
    bit first_error_cycle;

    failed  = 1'b0;
    aborted = 1'b0;

    // Address phase
    if (!at_this_edge) @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize  = size;
    hburst = '0;
    hprot  = 4'b0011;
    while (!hready) begin
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        hsel    = 1'b0;
        htrans  = IDLE;
        return;
      end
    end

    // Data phase
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    if (write) hwdata = value;
    first_error_cycle = 1'b0;
    forever begin
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
      if (hresp && !hready) begin
        first_error_cycle = 1'b1;
      end else if (hresp && hready) begin
        if (!first_error_cycle) begin
          error($sformatf("AHB: one-cycle ERROR response at 0x%03h", address));
        end
        failed = 1'b1;
        break;
      end else if (hready) begin
        if (first_error_cycle) error($sformatf("AHB: ERROR response at 0x%03h not completed", address));
        break;
      end
      @(negedge hclk);
    end
    if (!write) value = hrdata;
    transfers++;
  endtask

  // ==========================================================================
  // Checked register access
  // ==========================================================================
  task automatic write_register(input logic [31:0] address, input logic [31:0] value,
                                input bit at_this_edge = 1'b0);
    logic [31:0] data;
    bit          failed;
    bit          aborted;
    data = value;
    transfer(1'b1, address, SIZE_WORD, data, failed, aborted, at_this_edge);
    if (failed) error($sformatf("AHB: write of 0x%08h to 0x%03h got an ERROR response", value, address));
    if (aborted) error($sformatf("AHB: write to 0x%03h cut by hresetn", address));
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    bit failed;
    bit aborted;
    value = '0;
    transfer(1'b0, address, SIZE_WORD, value, failed, aborted);
    if (failed) error($sformatf("AHB: read of 0x%03h got an ERROR response", address));
    if (aborted) error($sformatf("AHB: read of 0x%03h cut by hresetn", address));
  endtask

  task automatic expect_register(input logic [31:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      error($sformatf("AHB: %s at 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

endmodule
