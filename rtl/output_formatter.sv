// Output formatter

module output_formatter
  import stub_router_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  input  frame_event_t frame_event,
  input  logic [7:0] header_count,
  input  logic header_truncated,

  input  logic stub_valid,
  input  logic [31:0] stub_data,

  // Sector pins
  output logic [31:0] sector_data,
  output logic sector_valid,
  output logic sector_sof
);

endmodule
