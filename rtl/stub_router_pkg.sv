// Stub router types and sizes

package stub_router_pkg;

  // Block sizes
  localparam int LINKS = 16;
  localparam int GROUPS = 4;
  localparam int LINKS_PER_GROUP = 4;
  localparam int SECTORS = 8;
  localparam int MODULES = 16;
  localparam int MERGE_DEPTH = 8;
  localparam int BANK_WORDS = 256;
  localparam int BANK_CAP_MAX = 240;

  // Frame timing, in core_clk cycles after the frame's last input cycle
  localparam int CUTOFF_CYCLE = 11;
  localparam int HEADER_CYCLE = 12;
  localparam int REOPEN_CYCLE = 20;
  localparam int FRAME_CYCLES = 256;
  localparam int VOTE_WINDOW = 64;
  localparam int VOTE_APPLY = 80;
  localparam int VOTE_EXTENSION = 144;
  localparam int VOTE_SECOND_APPLY = 160;

  // Link table entry
  typedef struct packed {
    logic valid;
    logic [2:0] sector;
    logic overlap;
    logic [2:0] layer;
  } table_entry_t;

  // Route register of one link, after the frame and table checks
  typedef struct packed {
    logic [SECTORS-1:0] sectors;
    logic bank;
    logic [2:0] layer;
    logic [27:0] stub;
  } route_t;

  // One queue entry between a group and a sector
  typedef struct packed {
    logic bank;
    logic [2:0] layer;
    logic [1:0] link;
    logic [27:0] stub;
  } entry_t;

  // Group to sector, one stream per group and sector
  typedef struct packed {
    logic valid;
    entry_t entry;
    logic [2:0] accepted;
    logic dropped;
    logic write_bank;
    logic [3:0] discarded;
    logic discard_bank;
  } forward_t;

  // Sector to group, one stream per group and sector
  typedef struct packed {
    logic [3:0] credits;
    logic [1:0] closed;
  } backward_t;

  // Frame state for the lookup stage
  typedef struct packed {
    logic active;
    logic check;
    logic [3:0] tag;
    logic bank;
  } frame_state_t;

  // Frame events for the sectors
  typedef struct packed {
    logic cutoff;
    logic header;
    logic reopen;
    logic bank;
    logic newest_bank;
    logic [7:0] number;
  } frame_event_t;

endpackage
