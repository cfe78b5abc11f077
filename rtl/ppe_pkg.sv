package ppe_pkg;

  // flow index
  localparam int INDEX_W = 10;
  localparam int BANK_W  = 3;
  localparam int ROW_W   = 7;
  localparam int BANKS   = 8;
  localparam int ENTRY_W = 64;

  // first beat fields
  localparam int KEY_LSB     = 0;
  localparam int KEY_W       = 128;
  localparam int LENGTH_LSB  = 128;
  localparam int LENGTH_W    = 16;
  localparam int PROFILE_LSB = 144;
  localparam int PROFILE_W   = 4;
  localparam int COLOR_LSB   = 148;
  localparam int COLOR_W     = 2;
  localparam int PACKETS_LSB = 150;
  localparam int PACKETS_W   = 24;
  localparam int BYTES_LSB   = 174;
  localparam int BYTES_W     = 40;

  // colors
  localparam logic [1:0] COLOR_GREEN  = 2'd0;
  localparam logic [1:0] COLOR_YELLOW = 2'd1;
  localparam logic [1:0] COLOR_RED    = 2'd2;
  localparam logic [1:0] COLOR_NONE   = 2'd3;

  // time base and policer entry
  localparam int TIME_W   = 32;
  localparam int LEVEL_W  = 28;
  localparam int LEVEL_FRACTION = 8;
  localparam logic signed [LEVEL_W-1:0] LEVEL_FULL = {1'b0, {(LEVEL_W-1){1'b1}}};

  // profile
  localparam int PROFILES = 16;
  localparam int RATE_W   = 16;
  localparam int BURST_W  = 19;

  typedef struct packed {
    logic               meter;
    logic [RATE_W-1:0]  rate;
    logic [BURST_W-1:0] committed;
    logic [BURST_W-1:0] excess;
  } profile_t;

  // hash
  localparam logic [9:0] CRC10_POLY = 10'h233;

  // token forwarding depths
  localparam int COUNTER_ENTRIES = 3;
  localparam int POLICER_ENTRIES = 4;

  // token entries
  typedef struct packed {
    logic               valid;
    logic [INDEX_W-1:0] index;
    logic [ENTRY_W-1:0] value;
  } write_entry_t;

  typedef struct packed {
    logic               valid;
    logic [INDEX_W-1:0] index;
    logic [2:0]         age;
  } clear_entry_t;

  // element 0 is the newest write
  typedef struct packed {
    logic                               present;
    write_entry_t [COUNTER_ENTRIES-1:0] entry;
    clear_entry_t                       clear;
  } counter_token_t;

  typedef struct packed {
    logic                               present;
    write_entry_t [POLICER_ENTRIES-1:0] entry;
  } policer_token_t;

endpackage
