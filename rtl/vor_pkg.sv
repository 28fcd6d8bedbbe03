package vor_pkg;

  // sizing
  localparam int NUM_SETS = 2;
  localparam int SLICES = 4;
  localparam int LANES = 32;
  localparam int BANKS = 16;
  localparam int GROUPS_PER_SET = 8;
  localparam int GROUPS = NUM_SETS * GROUPS_PER_SET;
  localparam int MERGE_RECORDS = 4;
  localparam int REQUEST_QUEUE = 4;

  // widths
  localparam int DWORD = 32;
  localparam int SLOT_W = 9;
  localparam int GROUP_W = 4;
  localparam int REF_W = 11;
  localparam int DESC_W = 34;
  localparam int BEAT_W = 512;
  localparam int RECORD_W = 1024;
  localparam int FT_W = 128;
  localparam int ERROR_KINDS = 4;

  // scan chains
  localparam int SLICE_CHAINS = 16;
  localparam int TOP_CHAINS = 32;
  localparam int ALL_CHAINS = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // slice error pulses on st_error
  localparam int ERR_WRITE_UNHELD = 0;
  localparam int ERR_WRITE_MISALIGNED = 1;
  localparam int ERR_READ_FREE = 2;
  localparam int ERR_RELEASE_UNHELD = 3;

endpackage
