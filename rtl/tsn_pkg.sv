package tsn_pkg;

  // Bus word control bits
  localparam int CTRL_VALID   = 0;
  localparam int CTRL_EXPRESS = 1;
  localparam int CTRL_FIRST   = 2;
  localparam int CTRL_LAST    = 3;
  localparam int CTRL_BYTES   = 4;
  localparam int CTRL_ERROR   = 7;

  // Descriptor word fields
  localparam int DESC_CYCLES_LSB = 0;
  localparam int DESC_CLASS_LSB  = 32;
  localparam int DESC_PTP        = 35;
  localparam int DESC_TAGGED     = 36;
  localparam int DESC_QUEUED     = 37;
  localparam int DESC_LANE4      = 38;

  // Lookup decisions
  localparam logic [1:0] ACTION_DROP    = 2'd0;
  localparam logic [1:0] ACTION_FORWARD = 2'd1;
  localparam logic [1:0] ACTION_QUEUE   = 2'd2;

  // XGMII control characters
  localparam logic [7:0] XGMII_IDLE      = 8'h07;
  localparam logic [7:0] XGMII_START     = 8'hFB;
  localparam logic [7:0] XGMII_TERMINATE = 8'hFD;
  localparam logic [7:0] XGMII_ERROR     = 8'hFE;

  // 802.3br start and fragment codes
  localparam logic [7:0] SMD_E  = 8'hD5;
  localparam logic [7:0] SMD_S0 = 8'hE6;
  localparam logic [7:0] SMD_S1 = 8'h4C;
  localparam logic [7:0] SMD_S2 = 8'h7F;
  localparam logic [7:0] SMD_S3 = 8'hB3;
  localparam logic [7:0] SMD_C0 = 8'h61;
  localparam logic [7:0] SMD_C1 = 8'h52;
  localparam logic [7:0] SMD_C2 = 8'h9E;
  localparam logic [7:0] SMD_C3 = 8'h2A;
  localparam logic [7:0] FRAG_COUNT0 = 8'hE6;
  localparam logic [7:0] FRAG_COUNT1 = 8'h4C;
  localparam logic [7:0] FRAG_COUNT2 = 8'h7F;
  localparam logic [7:0] FRAG_COUNT3 = 8'hB3;
  localparam logic [7:0] PREAMBLE    = 8'h55;

  // Egress buffer geometry
  localparam int PAGE_WORDS   = 16;
  localparam int PAGE_COUNT   = 64;
  localparam int MAX_FRAME_PAGES = 13;
  localparam int EXPRESS_RESERVE_PAGES = 26;

  // Allocator: cycles between two grants to one output
  localparam int GRANT_SPACING = 6;

endpackage
