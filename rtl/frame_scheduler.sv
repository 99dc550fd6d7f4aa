// Frame scheduler

module frame_scheduler
  import stub_router_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_clear,
  input  logic scan_en,

  input  logic frame_sync,

  // Input registers of every link, for the tag vote
  input  logic [LINKS-1:0] link_s1_valid,
  input  logic [LINKS-1:0][3:0] link_s1_tag,

  // To every link input, for the word in the route stage
  output frame_state_t frame_state,

  // To every sector
  output frame_event_t frame_event,

  // Register read: 0 FRAME_STATUS, 1 SYNC_ERRORS, 2 MISSING_SYNCS, 3 RESYNCS
  input  logic [1:0] read_select,
  output logic [31:0] read_data
);

endmodule
