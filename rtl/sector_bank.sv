// Sector bank

module sector_bank
  import stub_router_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // Bank write in the grant cycle
  input  logic write_valid,
  input  logic write_bank,
  input  logic [7:0] write_address,
  input  logic [31:0] write_data,

  // Drain start
  input  frame_event_t frame_event,
  input  logic [7:0] header_count,

  // Read capture flops
  output logic stub_valid,
  output logic [31:0] stub_data
);

endmodule
