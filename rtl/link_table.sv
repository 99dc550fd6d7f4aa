// Link table

module link_table
  import stub_router_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_clear,
  input  logic scan_en,

  // Entry write from the register file
  input  logic write_enable,
  input  logic [3:0] write_module,
  input  logic [7:0] write_data,

  // All entries, read combinationally by the link input and the register file
  output logic [MODULES*8-1:0] entries
);

endmodule
