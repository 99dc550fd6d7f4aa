// Transport stage

module transport_stage
  import stub_router_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  input  forward_t forward_in,
  output forward_t forward_out,

  input  backward_t backward_in,
  output backward_t backward_out
);

endmodule
