// ----------------------------------------------------------------------
// pearl_pkg.sv    Shared sizes, tag bits and header offsets
// ----------------------------------------------------------------------

package pearl_pkg;

  // Sizes
  localparam int LANES          = 12;
  localparam int VALUES_PER_PRB = 24;
  localparam int RECORD_BITS    = 384;
  localparam int TAG_BITS       = 32;
  localparam int BEAT_BYTES     = 32;
  localparam int HEADER_BYTES   = 16;
  localparam int MAX_PRB_BYTES  = 49;
  localparam int RULES          = 48;

  // Record tag bits
  localparam int TAG_HEADER     = 31;
  localparam int TAG_LAST       = 30;
  localparam int TAG_SHORT      = 29;
  localparam int TAG_SLOT_VALID = 28;

  // Header byte positions
  localparam int HDR_START_HIGH = 5;
  localparam int HDR_START_LOW  = 6;
  localparam int HDR_COUNT      = 7;
  localparam int HDR_BEAM_HIGH  = 8;
  localparam int HDR_BEAM_LOW   = 9;
  localparam int HDR_COMP       = 10;

  // Widths
  localparam int WIDTH_MIN      = 8;
  localparam int WIDTH_MAX      = 16;
  localparam int WIDTH_DEFAULT  = 8;

  // AXI4-Lite responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Register map
  localparam logic [31:0] REGISTER_ID = 32'h50524C31;
  localparam int BEAM_BITS      = 15;
  localparam int PRB_BITS       = 10;

  // Event counters
  localparam int EVENT_KINDS     = 6;
  localparam int COUNTERS        = 2 * EVENT_KINDS;
  localparam int TX_SOURCES      = 2;
  localparam int DISCARD_SOURCES = 7;
  localparam int SHORT_SOURCES   = 2;
  localparam int EVENT_BITS      = 3 + TX_SOURCES + DISCARD_SOURCES + SHORT_SOURCES;

endpackage
