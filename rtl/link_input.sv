// Link input

module link_input
  import stub_router_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_clear,
  input  logic scan_en,

  // Link pins
  input  logic [31:0] link_data,
  input  logic link_valid,

  // Configuration, cfg_clk domain
  input  logic enable,
  input  logic [MODULES*8-1:0] table_entries,

  // Frame state for the word in the route stage
  input  frame_state_t frame_state,

  // Input register to the tag vote: valid word of an enabled link in S1
  output logic s1_valid,
  output logic [3:0] s1_tag,

  // Route register to the group switch, and its drops in the same cycle
  output route_t route,
  input  logic [1:0] switch_drops,

  // Counter read: 0 received, 1 tag errors, 2 unmapped, 3 switch drops
  input  logic [1:0] read_select,
  output logic [31:0] read_data
);

endmodule
