// Four-state reset test

`timescale 1ns / 1ps

module four_state_tb;

  localparam real HALF_PERIOD_NS = 3.225;
  localparam int IDLE_CYCLES = 16;
  localparam int RESET_CYCLES = 12;
  localparam int CHECK_FROM = 4;
  localparam int QUIET_CYCLES = 400;
  localparam int FRAME_CYCLES = 256;
  localparam int FRAMES = 4;
  localparam int DRAIN_CYCLES = 300;
  localparam int MESSAGE_LIMIT = 20;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic [511:0] link_data = '0;
  logic [15:0] link_valid = '0;
  logic frame_sync = 1'b0;
  logic [255:0] sector_data;
  logic [7:0] sector_valid;
  logic [7:0] sector_sof;

  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  stub_router dut (.*);

  // Clocks, cfg_clk rising on every other core_clk rising edge
  always begin
    #(HALF_PERIOD_NS);
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #(HALF_PERIOD_NS);
    core_clk = 1'b0;
  end

  string view = "rtl";
  bit checking = 1'b0;
  int cycle = 0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int messages = 0;
  int first_unknown [string];
  int headers [8] = '{default: 0};
  int fewest_headers;

  function automatic bit check_output(string name, logic [31:0] value, int width);
    logic [31:0] mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    string bits = $sformatf("%b", value);
    if (!$isunknown(value & mask)) return 1'b0;
    if (!first_unknown.exists(name)) first_unknown[name] = cycle;
    if (messages < MESSAGE_LIMIT) begin
      messages++;
      $display("four_state_tb: cycle %0d: %s is %s", cycle, name, bits.substr(32 - width, 31));
    end
    return 1'b1;
  endfunction

  // Check the control outputs in the middle of every cycle
  always @(negedge core_clk) begin
    bit unknown;
    cycle++;
    if (checking) begin
      unknown = 1'b0;
      unknown |= check_output("sector_valid", 32'(sector_valid), 8);
      unknown |= check_output("sector_sof", 32'(sector_sof), 8);
      unknown |= check_output("axi_awready", 32'(axi_awready), 1);
      unknown |= check_output("axi_wready", 32'(axi_wready), 1);
      unknown |= check_output("axi_bvalid", 32'(axi_bvalid), 1);
      unknown |= check_output("axi_bresp", 32'(axi_bresp), 2);
      unknown |= check_output("axi_arready", 32'(axi_arready), 1);
      unknown |= check_output("axi_rvalid", 32'(axi_rvalid), 1);
      unknown |= check_output("axi_rresp", 32'(axi_rresp), 2);
      unknown |= check_output("scan_out", scan_out, 32);
      if (unknown) unknown_cycles++;
      checked_cycles++;
      for (int s = 0; s < 8; s++)
        if (sector_valid[s] === 1'b1 && sector_sof[s] === 1'b1) headers[s]++;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Drive inputs a quarter period after the rising edge
  task automatic pulse_frame_sync();
    @(posedge core_clk);
    #(HALF_PERIOD_NS / 2);
    frame_sync = 1'b1;
    @(posedge core_clk);
    #(HALF_PERIOD_NS / 2);
    frame_sync = 1'b0;
  endtask

  int passed = 0;
  int failed = 0;

  task automatic phase_result(string phase);
    if (unknown_cycles == 0) begin
      passed++;
      $display("four_state_tb: %s passed, %0d cycles checked", phase, checked_cycles);
    end else begin
      failed++;
      $display("four_state_tb: %s FAILED, unknown outputs in %0d of %0d cycles", phase, unknown_cycles,
               checked_cycles);
    end
    checked_cycles = 0;
    unknown_cycles = 0;
  endtask

  initial begin
    void'($value$plusargs("view=%s", view));
    $display("four_state_tb: %s, starting from X", view);

    // Run from X, then assert both resets with the clocks running
    wait_cycles(IDLE_CYCLES);
    #(HALF_PERIOD_NS / 2);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    $display("four_state_tb: cycle %0d: resets asserted", cycle);
    wait_cycles(CHECK_FROM);
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - CHECK_FROM);
    phase_result("reset");

    // Release and stay idle
    #(HALF_PERIOD_NS / 2);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("four_state_tb: cycle %0d: resets released", cycle);
    wait_cycles(QUIET_CYCLES);
    phase_result("idle");

    // Start frames with frame_sync, then let the last headers leave
    for (int frame = 0; frame < FRAMES; frame++) begin
      $display("four_state_tb: cycle %0d: frame_sync %0d", cycle, frame);
      pulse_frame_sync();
      wait_cycles(FRAME_CYCLES - 2);
    end
    wait_cycles(DRAIN_CYCLES);
    phase_result("frames");

    // Expect a header on every sector for every frame that was started
    fewest_headers = headers[0];
    foreach (headers[s])
      if (headers[s] < fewest_headers) fewest_headers = headers[s];
    if (fewest_headers >= FRAMES) begin
      passed++;
      $display("four_state_tb: headers passed, at least %0d on every sector", fewest_headers);
    end else begin
      failed++;
      $display("four_state_tb: headers FAILED, %0d on one sector, at least %0d expected",
               fewest_headers, FRAMES);
    end

    foreach (first_unknown[name])
      $display("four_state_tb: %s first unknown in cycle %0d", name, first_unknown[name]);

    // Fail the run through $error, so that the simulator exits with 1
    if (failed != 0) $error("four_state_tb: %0d phases failed", failed);
    $display("four_state_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
