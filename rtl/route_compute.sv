// ============================================================================
// route_compute.sv  Dimension-order output port decode
// ============================================================================

module route_compute
  import router_pkg::*;
(
  input  logic [COORD_BITS-1:0] own_x,
  input  logic [COORD_BITS-1:0] own_y,
  input  logic                  strap_row,
  input  logic [COORD_BITS-1:0] dest_x,
  input  logic [COORD_BITS-1:0] dest_y,
  output logic [NUM_PORTS-1:0]  route
);

  logic go_west;
  logic go_east;
  logic go_north;
  logic go_south;
  logic arrived;

  // X first, then Y
  assign go_west  = dest_x < own_x;
  assign go_east  = dest_x > own_x;
  assign go_north = !go_west && !go_east && (dest_y < own_y);
  assign go_south = !go_west && !go_east && (dest_y > own_y);
  assign arrived  = !go_west && !go_east && (dest_y == own_y);

  // North leaves through outer on row 0 and through inner on row 1
  always_comb begin
    route              = '0;
    route[PORT_WEST]   = go_west;
    route[PORT_EAST]   = go_east;
    route[PORT_OUTER]  = strap_row ? go_south : go_north;
    route[PORT_INNER]  = strap_row ? go_north : go_south;
    route[PORT_DEVICE] = arrived;
  end

endmodule
