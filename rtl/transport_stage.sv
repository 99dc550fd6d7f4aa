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

  logic valid;
  logic [2:0] accepted;
  logic dropped;
  logic [3:0] discarded;
  entry_t entry;
  logic write_bank;
  logic discard_bank;

  // Reset the fields that the far side acts on
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid <= 1'b0;
      accepted <= '0;
      dropped <= 1'b0;
      discarded <= '0;
      backward_out <= '0;
    end else begin
      valid <= forward_in.valid;
      accepted <= forward_in.accepted;
      dropped <= forward_in.dropped;
      discarded <= forward_in.discarded;
      backward_out <= backward_in;
    end
  end

  // Carry the payload without reset
  always_ff @(posedge core_clk) begin
    entry <= forward_in.entry;
    write_bank <= forward_in.write_bank;
    discard_bank <= forward_in.discard_bank;
  end

  assign forward_out.valid = valid;
  assign forward_out.entry = entry;
  assign forward_out.accepted = accepted;
  assign forward_out.dropped = dropped;
  assign forward_out.write_bank = write_bank;
  assign forward_out.discarded = discarded;
  assign forward_out.discard_bank = discard_bank;

endmodule
