// Field positions and sizes shared by the slice and the top.
package msa_pkg;

  // LANE REQUEST (96 bits)
  localparam int REQ_W            = 96;
  localparam int REQ_SESSION_LSB  = 86;   // [95:86]
  localparam int REQ_LENGTH_LSB   = 72;   // [85:72]
  localparam int REQ_HANDLE_LSB   = 48;   // [71:48]

  // SESSION DESCRIPTOR (64 bits)
  localparam int DESC_ENABLE      = 63;
  localparam int DESC_INTERVAL_LSB = 32;  // [47:32]
  localparam int DESC_SNAP_LSB    = 18;   // [31:18]
  localparam int DESC_DEST_LSB    = 0;    // [11:0], enqueue port in [11:10]

  // COPY FROM A SLICE (62 bits)
  localparam int COPY_W           = 62;
  localparam int COPY_SESSION_LSB = 52;   // [61:52]
  localparam int COPY_LENGTH_LSB  = 38;   // [51:38]
  localparam int COPY_HANDLE_LSB  = 14;   // [37:14]
  localparam int COPY_DEST_LSB    = 2;    // [13:2]
  localparam int COPY_TRUNCATED   = 1;
  localparam int COPY_LANE        = 0;

  // BANK ENTRY (64 bits)
  localparam int BANK_CREDIT_LSB  = 44;   // [63:44], bytes
  localparam int BANK_BURST_LSB   = 28;   // [43:28], 16-byte units
  localparam int BANK_RATE_LSB    = 16;   // [27:16], 16-byte units per visit
  localparam int BANK_DROP_LSB    = 0;    // [15:0], saturating

  // SLICE CONFIGURATION ADDRESS
  localparam int CFG_ADDR_W       = 11;   // [10] region, [9:0] session or counter

endpackage
