// Group switch

module group_switch
  import stub_router_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // Route registers of links 4g to 4g+3, lowest link in element 0
  input  route_t [LINKS_PER_GROUP-1:0] route,
  output logic [LINKS_PER_GROUP-1:0][1:0] switch_drops,

  // One stream per sector, sector s in element s
  output forward_t [SECTORS-1:0] forward,
  input  backward_t [SECTORS-1:0] backward
);

endmodule
