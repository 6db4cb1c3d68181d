package uoc_pkg;

  // line size: 6 to 8 accepted, 8 planned
  localparam int SLOTS = 8;

  // addresses
  localparam int VA_W = 48;
  localparam int PPN_W = 28;
  localparam int CTX_W = 12;

  // micro-op formats
  localparam int UOP_W = 64;
  localparam int XUOP_W = 96;
  localparam int COUNT_W = 4;

  // cache geometry
  localparam int BANKS = 4;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int SET_W = 6;
  localparam int WAY_W = 2;
  localparam int LINE_W = SET_W + WAY_W;
  localparam int TAG_W = 39;
  localparam int ENTRY_W = 64;

  // page inclusion table
  localparam int PT_ENTRIES = 128;
  localparam int PTE_W = 7;

  // fill bus
  localparam int BEAT_W = 256;

  // scan chains per level
  localparam int BANK_CHAINS = 6;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + TOP_CHAINS;

endpackage
