// Scan shift test

`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS and CHAIN_LENGTH, written from the stitched chain order
  `include "scan_chains.svh"

  localparam real HALF_PERIOD_NS = 20.0;
  localparam real DRIVE_DELAY_NS = 2.0;

  // The marker of chain i enters after FLUSH + i zeros, so that a chain of
  // the wrong length and two swapped chains both move it.
  localparam int LONGEST = max_length();
  localparam int FLUSH = LONGEST + 8;
  localparam int MARKER_GAP = CHAINS + 8;
  localparam int DATA_LENGTH = LONGEST + 64;
  localparam int PATTERN_LENGTH = FLUSH + MARKER_GAP + DATA_LENGTH;
  localparam int CYCLES = PATTERN_LENGTH + LONGEST + 1;
  localparam int PROGRESS_STEP = 500;
  localparam int MESSAGE_LIMIT = 10;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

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

  // Resets stay released, because scan_mode hands the pins straight to the
  // asynchronous resets and a low pin would hold the flops
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  stub_router dut (.*);

  // Shift clocks, in phase
  always begin
    #(HALF_PERIOD_NS);
    core_clk = ~core_clk;
    cfg_clk = ~cfg_clk;
  end

  function automatic int max_length();
    int longest = 0;
    for (int i = 0; i < CHAINS; i++)
      if (CHAIN_LENGTH[i] > longest) longest = CHAIN_LENGTH[i];
    return longest;
  endfunction

  // Bit that enters chain i in cycle k
  function automatic logic pattern_bit(int chain, int k);
    logic [31:0] hash;
    if (k < 0 || k >= PATTERN_LENGTH) return 1'b0;
    if (k < FLUSH + chain) return 1'b0;
    if (k == FLUSH + chain) return 1'b1;
    if (k < FLUSH + MARKER_GAP) return 1'b0;
    hash = 32'(k) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[16];
  endfunction

  int mismatches [CHAINS];
  int marker_length [CHAINS];
  logic expected;
  int passed = 0;
  int failed = 0;

  initial begin
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, LONGEST, CYCLES);
    for (int i = 0; i < CHAINS; i++) begin
      mismatches[i] = 0;
      marker_length[i] = -1;
    end

    // Shift, checking every output in the middle of each cycle
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(DRIVE_DELAY_NS);
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = pattern_bit(i, cycle);

      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle < CHAIN_LENGTH[i]) continue;
        expected = pattern_bit(i, cycle - CHAIN_LENGTH[i]);
        if (scan_out[i] === 1'b1 && marker_length[i] < 0)
          marker_length[i] = cycle - FLUSH - i;
        if (scan_out[i] !== expected) begin
          mismatches[i]++;
          if (mismatches[i] <= MESSAGE_LIMIT)
            $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b",
                     i, cycle, scan_out[i], expected);
        end
      end
      if (cycle % PROGRESS_STEP == 0)
        $display("scan_shift_tb: cycle %0d of %0d", cycle, CYCLES);
      @(posedge core_clk);
    end

    // Report each chain
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && marker_length[i] == CHAIN_LENGTH[i]) begin
        passed++;
        $display("scan_shift_tb: chain %0d passed, %0d flops", i, CHAIN_LENGTH[i]);
      end else begin
        failed++;
        if (marker_length[i] < 0)
          $display("scan_shift_tb: chain %0d FAILED, %0d flops, no marker, %0d bad bits",
                   i, CHAIN_LENGTH[i], mismatches[i]);
        else
          $display("scan_shift_tb: chain %0d FAILED, %0d flops, marker after %0d shifts, %0d bad bits",
                   i, CHAIN_LENGTH[i], marker_length[i], mismatches[i]);
      end
    end

    // Fail the run through $error, so that the simulator exits with 1
    if (failed != 0) $error("scan_shift_tb: %0d chains failed", failed);
    $display("scan_shift_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
