// Sector merge

module sector_merge
  import stub_router_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_clear,
  input  logic scan_en,

  // One stream per group, group g in element g
  input  forward_t [GROUPS-1:0] forward,
  output backward_t [GROUPS-1:0] backward,

  input  frame_event_t frame_event,

  // Stubs kept per frame, cfg_clk domain, at most 240
  input  logic [7:0] cap,

  // Bank write in the grant cycle
  output logic write_valid,
  output logic write_bank,
  output logic [7:0] write_address,
  output logic [31:0] write_data,

  // Header fields, valid in the header cycle
  output logic [7:0] header_count,
  output logic header_truncated,

  // Counter read: 0 written, 1 bank-full drops, 2 cutoff drops, 3 truncated
  input  logic [1:0] read_select,
  output logic [31:0] read_data
);

endmodule
