// Bank SRAM

module bank_sram (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // Access request, at most one of the two (a bank is never written while
  // it drains)
  input  logic write,
  input  logic read,
  input  logic [7:0] address,
  input  logic [31:0] write_data,

  // Capture flop
  output logic read_valid,
  output logic [31:0] read_data
);

  // Registers at the input pins
  logic memory_enable;
  logic write_enable;
  logic read_enable;
  logic [7:0] pin_address;
  logic [31:0] pin_data;

  logic address_clk;
  logic data_clk;
  logic capture_clk;
  logic capture_pending;
  logic [31:0] memory_out;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      capture_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      memory_enable <= write || read;
      write_enable <= write;
      read_enable <= read;
      capture_pending <= read_enable;
      read_valid <= capture_pending;
    end
  end

  clock_gate u_address_gate (
    .clk        (core_clk),
    .enable     (write || read),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    pin_address <= address;
  end

  clock_gate u_data_gate (
    .clk        (core_clk),
    .enable     (write),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pin_data <= write_data;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK      (core_clk),
    .A_MEN      (memory_enable),
    .A_WEN      (write_enable),
    .A_REN      (read_enable),
    .A_ADDR     (pin_address),
    .A_DIN      (pin_data),
    .A_DLY      (1'b1),
    .A_DOUT     (memory_out),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

  // Capture flop: A_DOUT straight into it, in the cycle after the read
  clock_gate u_capture_gate (
    .clk        (core_clk),
    .enable     (capture_pending),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= memory_out;
  end

endmodule
