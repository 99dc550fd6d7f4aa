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

  // Drain state after the header cycle
  logic drain_active;
  logic drain_bank;
  logic [7:0] drain_address;
  logic [7:0] drain_last;

  logic drain_start;
  logic drain_state_clk;
  logic drain_address_clk;

  // The other frame events are for the merge and the formatter
  logic unused_event_fields;
  assign unused_event_fields = ^{frame_event.cutoff, frame_event.reopen, frame_event.newest_bank,
                                 frame_event.number};

  // The header cycle reads address 0 when the frame has stubs
  assign drain_start = frame_event.header && (header_count != '0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      drain_active <= 1'b0;
    else if (frame_event.header)
      drain_active <= header_count > 8'd1;
    else if (drain_active)
      drain_active <= drain_address != drain_last;
  end

  // Count and bank, latched in the header cycle
  clock_gate u_drain_state_gate (
    .clk        (core_clk),
    .enable     (frame_event.header),
    .test_enable(scan_en),
    .gated_clk  (drain_state_clk)
  );

  always_ff @(posedge drain_state_clk) begin
    drain_last <= header_count - 8'd1;
    drain_bank <= frame_event.bank;
  end

  clock_gate u_drain_address_gate (
    .clk        (core_clk),
    .enable     (frame_event.header || drain_active),
    .test_enable(scan_en),
    .gated_clk  (drain_address_clk)
  );

  always_ff @(posedge drain_address_clk) begin
    if (frame_event.header)
      drain_address <= 8'd1;
    else
      drain_address <= drain_address + 8'd1;
  end

  logic [1:0] read_valid;
  logic [1:0][31:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid && (write_bank == 1'(b));
    assign read_here = (drain_start && (frame_event.bank == 1'(b)))
                       || (drain_active && (drain_bank == 1'(b)));

    bank_sram u_sram (
      .core_clk  (core_clk),
      .core_rst_n(core_rst_n),
      .scan_en   (scan_en),
      .write     (write_here),
      .read      (read_here),
      .address   (write_here ? write_address : (drain_active ? drain_address : 8'd0)),
      .write_data(write_data),
      .read_valid(read_valid[b]),
      .read_data (read_data[b])
    );
  end

  // One bank drains at a time
  assign stub_valid = |read_valid;
  assign stub_data = (read_data[0] & {32{read_valid[0]}}) | (read_data[1] & {32{read_valid[1]}});

endmodule
