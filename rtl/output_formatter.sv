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

  // The other frame events are for the merge and the bank
  logic unused_event_fields;
  assign unused_event_fields = ^{frame_event.cutoff, frame_event.reopen, frame_event.bank,
                                 frame_event.newest_bank};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sector_data <= '0;
      sector_valid <= 1'b0;
      sector_sof <= 1'b0;
    end else if (frame_event.header) begin
      sector_data <= {frame_event.number, header_truncated, 15'd0, header_count};
      sector_valid <= 1'b1;
      sector_sof <= 1'b1;
    end else if (stub_valid) begin
      sector_data <= stub_data;
      sector_valid <= 1'b1;
      sector_sof <= 1'b0;
    end else begin
      sector_data <= '0;
      sector_valid <= 1'b0;
      sector_sof <= 1'b0;
    end
  end

endmodule
