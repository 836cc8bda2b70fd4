// =============================================================================
// lunette_dsk_pkg.sv : sizes, register map and reset values
// =============================================================================

package lunette_dsk_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // Offsets compared per word, set from the trial synthesis count (8 to 32)
  localparam int SEARCH_OFFSETS = 12;
  localparam int SEARCH_GROUPS  = (64 + SEARCH_OFFSETS - 1) / SEARCH_OFFSETS;
  localparam int GROUP_BITS     = (SEARCH_GROUPS > 1) ? $clog2(SEARCH_GROUPS) : 1;

  localparam int LANES          = 8;
  localparam int WORD_BITS      = 64;
  localparam int LANE_BITS      = 3;
  localparam int FIFO_DEPTH     = 128;
  localparam int FIFO_ADDR_BITS = 7;
  localparam int POINTER_BITS   = 8;

  // Deskew rules
  localparam int CLUSTER_GAP      = 128;
  localparam int MAX_SKEW_WORDS   = 96;
  localparam int SKEW_CHECK_WORDS = 100;
  localparam int MIN_MARKER_PERIOD = 256;

  // ---------------------------------------------------------------------------
  // Ring flit
  // ---------------------------------------------------------------------------

  localparam int FLIT_BITS      = 48;
  localparam int FLIT_WRITE     = 47;
  localparam int FLIT_ACK       = 46;
  localparam int FLIT_NODE_LSB  = 40;
  localparam int FLIT_ADDR_LSB  = 32;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_PATTERN_LO    = 8'h02;
  localparam logic [7:0] ADDR_PATTERN_HI    = 8'h03;
  localparam logic [7:0] ADDR_MARKER_PERIOD = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLDS    = 8'h05;
  localparam logic [7:0] ADDR_LANE_MAP      = 8'h06;
  localparam logic [7:0] ADDR_SNAPSHOT      = 8'h07;
  localparam logic [7:0] ADDR_STATUS        = 8'h08;
  localparam logic [7:0] ADDR_SNAP_MAP      = 8'h10;
  localparam logic [7:0] ADDR_SNAP_OVERFLOW = 8'h11;
  localparam logic [7:0] ADDR_SNAP_EVENTS   = 8'h12;
  localparam logic [7:0] ADDR_SNAP_WORDS    = 8'h13;
  localparam logic [7:0] ADDR_SNAP_BAD_BASE = 8'h18;

  // ---------------------------------------------------------------------------
  // Reset values
  // ---------------------------------------------------------------------------

  localparam logic [31:0] BLOCK_ID             = 32'h4C44_534B;
  localparam logic [63:0] RESET_PATTERN        = 64'hD5B3_2F1C_8A6E_4907;
  localparam logic [15:0] RESET_MARKER_PERIOD  = 16'd256;
  localparam logic [6:0]  RESET_ERROR_THRESHOLD = 7'd4;
  localparam logic [3:0]  RESET_LOCK_COUNT     = 4'd3;
  localparam logic [3:0]  RESET_UNLOCK_COUNT   = 4'd5;
  localparam logic [23:0] RESET_LANE_MAP       = 24'hFA_C688;

  // Lane word of the marker
  localparam logic [55:0] LANE_WORD_FIXED      = 56'h45_54_54_45_4E_55_4C;
  localparam logic [1:0]  LANE_WORD_FLAGS      = 2'b10;

endpackage
