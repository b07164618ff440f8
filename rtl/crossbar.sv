// ============================================================================
// crossbar.sv  Five-by-five crossbar from switch registers
// ============================================================================

module crossbar
  import router_pkg::*;
(
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  switch_port,
  input  logic [NUM_PORTS-1:0][VC_BITS-1:0]    switch_vc,
  input  logic [NUM_PORTS-1:0]                 switch_head,
  input  logic [NUM_PORTS-1:0]                 switch_tail,
  input  logic [NUM_PORTS-1:0][FLIT_BITS-1:0]  switch_data,

  output logic [NUM_PORTS-1:0]                 out_load,
  output logic [NUM_PORTS-1:0][VC_BITS-1:0]    out_vc,
  output logic [NUM_PORTS-1:0]                 out_head,
  output logic [NUM_PORTS-1:0]                 out_tail,
  output logic [NUM_PORTS-1:0][FLIT_BITS-1:0]  out_data
);

  // At most one switch register holds a flit for each output, and an idle
  // switch register holds no port bit, so the selects are one-hot.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    logic [NUM_PORTS-1:0] select;
    logic [VC_BITS-1:0]   vc;
    logic                 head;
    logic                 tail;
    logic [FLIT_BITS-1:0] data;

    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_select
      assign select[i] = switch_port[i][o];
    end

    always_comb begin
      vc   = '0;
      head = 1'b0;
      tail = 1'b0;
      data = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        vc   = vc | (switch_vc[i] & {VC_BITS{select[i]}});
        head = head | (switch_head[i] & select[i]);
        tail = tail | (switch_tail[i] & select[i]);
        data = data | (switch_data[i] & {FLIT_BITS{select[i]}});
      end
    end

    assign out_load[o] = |select;
    assign out_vc[o]   = vc;
    assign out_head[o] = head;
    assign out_tail[o] = tail;
    assign out_data[o] = data;
  end

endmodule
