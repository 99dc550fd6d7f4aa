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

  for (genvar m = 0; m < MODULES; m++) begin : g_entry
    logic load;
    logic gated_clk;
    logic [7:0] value;

    // Clock the entry on a write or a clear
    assign load = cfg_clear || (write_enable && (write_module == 4'(m)));

    clock_gate u_gate (
      .clk        (cfg_clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (cfg_clear)
        value <= '0;
      else
        value <= write_data;
    end

    assign entries[8*m+7:8*m] = value;
  end

endmodule
