// ============================================================================
// router_pkg.sv  Router region sizes, codes and window defaults
// ============================================================================

package router_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int NUM_VCS      = 2;
  localparam int VC_BITS      = 2;
  localparam int CREDIT_BITS  = 4;
  localparam int FLIT_BITS    = 128;
  localparam int SRAM_WORDS   = 64;
  localparam int SLOTS        = 3;
  localparam int NUM_PORTS    = 5;
  localparam int WINDOW_BITS  = 6;
  localparam int COORD_BITS   = 3;

  // Largest power of two within SRAM_WORDS / NUM_VCS
  function automatic int queue_depth_for(int vcs);
    int depth;
    depth = 1;
    while (depth * 2 <= SRAM_WORDS / vcs) depth = depth * 2;
    return depth;
  endfunction

  localparam int QUEUE_DEPTH  = queue_depth_for(NUM_VCS);
  localparam int QUEUE_BITS   = $clog2(QUEUE_DEPTH);
  localparam int POINTER_BITS = QUEUE_BITS + 1;

  // ==========================================================================
  // Port indices
  // ==========================================================================
  localparam int PORT_OUTER  = 0;
  localparam int PORT_INNER  = 1;
  localparam int PORT_WEST   = 2;
  localparam int PORT_EAST   = 3;
  localparam int PORT_DEVICE = 4;

  // ==========================================================================
  // Frequency steps and window classes
  // ==========================================================================
  localparam int NUM_STEPS   = 4;
  localparam int NUM_CLASSES = 3;

  localparam int CLASS_BOUNDARY = 0;
  localparam int CLASS_INTERNAL = 1;
  localparam int CLASS_DEVICE   = 2;

  // Windows by step (1000, 667, 500, 250 MHz) and class
  function automatic logic [WINDOW_BITS-1:0] window_default(int step, int class_index);
    logic [WINDOW_BITS-1:0] window;
    window = 6'd10;
    if (class_index == CLASS_BOUNDARY) begin
      case (step)
        0:       window = 6'd18;
        1:       window = 6'd14;
        2:       window = 6'd11;
        default: window = 6'd8;
      endcase
    end
    return window;
  endfunction

  // ==========================================================================
  // Flit
  // ==========================================================================
  typedef struct packed {
    logic                 head;
    logic                 tail;
    logic [FLIT_BITS-1:0] data;
  } flit_t;

endpackage
