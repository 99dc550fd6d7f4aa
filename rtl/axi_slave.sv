// AXI4-Lite slave

module axi_slave (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic scan_en,

  // Write address and data
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic axi_awvalid,
  output logic axi_awready,
  // Only the two low bytes hold register bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic axi_wvalid,
  output logic axi_wready,

  // Write response
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,

  // Read address
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic axi_arvalid,
  output logic axi_arready,

  // Read data
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,

  // Write request to the register file
  output logic write_request,
  output logic [11:2] write_address,
  output logic [15:0] write_data,
  output logic [1:0] write_strobe,
  input  logic write_done,
  input  logic write_error,

  // Read request to the register file
  output logic read_request,
  output logic [11:2] read_address,
  input  logic read_done,
  input  logic read_error,
  input  logic [31:0] read_data
);

  // Input registers at the pins
  logic aw_valid;
  logic w_valid;
  logic ar_valid;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      aw_valid <= axi_awvalid;
      w_valid <= axi_wvalid;
      ar_valid <= axi_arvalid;
    end
  end

  // The master holds these until the handshake, so the registers show the
  // accepted transfer in the cycle of the ready pulse.
  always_ff @(posedge cfg_clk) begin
    write_address <= axi_awaddr[11:2];
    write_data <= axi_wdata[15:0];
    write_strobe <= axi_wstrb[1:0];
    read_address <= axi_araddr[11:2];
  end

  // Write acceptance
  logic write_busy;
  logic write_accept;
  logic write_ready;

  assign write_accept = aw_valid && w_valid && !write_busy;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_busy <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_accept;
      if (write_accept)
        write_busy <= 1'b1;
      else if (axi_bvalid && axi_bready)
        write_busy <= 1'b0;
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign write_request = write_ready;

  // Write response, dropped by the pin's bready in the same cycle
  logic write_response_clk;
  logic bresp_error;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      axi_bvalid <= 1'b0;
    else if (write_done)
      axi_bvalid <= 1'b1;
    else if (axi_bready)
      axi_bvalid <= 1'b0;
  end

  clock_gate u_write_response_gate (
    .clk        (cfg_clk),
    .enable     (write_done),
    .test_enable(scan_en),
    .gated_clk  (write_response_clk)
  );

  always_ff @(posedge write_response_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      bresp_error <= 1'b0;
    else
      bresp_error <= write_error;
  end

  assign axi_bresp = {bresp_error, 1'b0};

  // Read acceptance
  logic read_busy;
  logic read_accept;
  logic read_ready;

  assign read_accept = ar_valid && !read_busy;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      read_busy <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_accept;
      if (read_accept)
        read_busy <= 1'b1;
      else if (axi_rvalid && axi_rready)
        read_busy <= 1'b0;
    end
  end

  assign axi_arready = read_ready;
  assign read_request = read_ready;

  // Read response, dropped by the pin's rready in the same cycle
  logic read_response_clk;
  logic rresp_error;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      axi_rvalid <= 1'b0;
    else if (read_done)
      axi_rvalid <= 1'b1;
    else if (axi_rready)
      axi_rvalid <= 1'b0;
  end

  clock_gate u_read_response_gate (
    .clk        (cfg_clk),
    .enable     (read_done),
    .test_enable(scan_en),
    .gated_clk  (read_response_clk)
  );

  always_ff @(posedge read_response_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      axi_rdata <= '0;
      rresp_error <= 1'b0;
    end else begin
      axi_rdata <= read_data;
      rresp_error <= read_error;
    end
  end

  assign axi_rresp = {rresp_error, 1'b0};

endmodule
