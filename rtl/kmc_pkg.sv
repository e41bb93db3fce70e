// Shared sizes and types of Kawarau-MC.
package kmc_pkg;

  localparam int ENGINES = 1;   // 1 or 2

  // RUNNING COUNTS
  typedef logic [15:0] row_t;

  // FRAME DESCRIPTOR
  typedef struct packed {
    logic [9:0] width;
    logic [8:0] height;
    logic [7:0] threshold;
    row_t       base_row;   // input rows, also output rows
    row_t       base_l1;
    row_t       base_l2;
    row_t       base_g0;    // grid rows of levels 0, 1 and 2
    row_t       base_g1;
    row_t       base_g2;
  } frame_t;

  // MEMORY SHAPES
  localparam int BAND_MACROS  = 12;
  localparam int BAND_WIDTH   = 256;
  localparam int BAND_ADDR_W  = 8;
  localparam int LEVEL_MACROS = 4;
  localparam int LEVEL_WIDTH  = 39;
  localparam int LEVEL_ADDR_W = 11;
  localparam int GRID_MACROS  = 3;
  localparam int GRID_WIDTH   = 128;
  localparam int GRID_ADDR_W  = 8;
  localparam int WTAP_MACROS  = 3;
  localparam int WTAP_WIDTH   = 256;
  localparam int WTAP_ADDR_W  = 8;

  // RING DEPTHS
  localparam int BAND_ROWS = 12;
  localparam int L1_ROWS   = 12;
  localparam int L2_ROWS   = 8;

endpackage
