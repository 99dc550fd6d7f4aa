// Stub router

module stub_router
  import stub_router_pkg::*;
#(
  parameter int BUFFER_DEPTH = 4
) (
  // Links and frame sync
  input  logic [511:0] link_data,
  input  logic [15:0] link_valid,
  input  logic frame_sync,

  // Sector outputs
  output logic [255:0] sector_data,
  output logic [7:0] sector_valid,
  output logic [7:0] sector_sof,

  // AXI4-Lite
  input  logic [11:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,

  // Clocks and resets
  input  logic core_clk,
  input  logic cfg_clk,
  // Each reset pin clears one domain asynchronously through its reset_sync
  // and is sampled as data by its clear_sync.
  // verilator lint_off SYNCASYNCNET
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  // verilator lint_on SYNCASYNCNET

  // Scan
  input  logic scan_en,
  input  logic scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] scan_out
);

  // Tie the chains low until the flow stitches them
  assign scan_out = '0;

  // Core resets
  logic core_reset_n;
  logic core_clear;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  clear_sync u_core_clear (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .clear(core_clear)
  );

  // Configuration resets
  logic cfg_reset_n;
  logic cfg_clear;

  reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(cfg_reset_n)
  );

  clear_sync u_cfg_clear (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .clear(cfg_clear)
  );

  // Configuration and counter reads
  logic [LINKS-1:0] link_enable;
  logic [7:0] cap;
  logic [LINKS-1:0] table_write_enable;
  logic [3:0] table_write_module;
  logic [7:0] table_write_data;
  logic [LINKS-1:0][MODULES*8-1:0] table_entries;
  logic [1:0] read_select;
  logic [LINKS-1:0][31:0] link_read_data;
  logic [SECTORS-1:0][31:0] sector_read_data;
  logic [31:0] scheduler_read_data;

  // Frame timing
  frame_state_t frame_state;
  frame_event_t frame_event;
  logic [LINKS-1:0] link_s1_valid;
  logic [LINKS-1:0][3:0] link_s1_tag;

  // Links to groups
  route_t [LINKS-1:0] link_route;
  logic [LINKS-1:0][1:0] link_switch_drops;

  // Transport, forward and backward
  forward_t [GROUPS-1:0][SECTORS-1:0] group_forward;
  forward_t [GROUPS-1:0][SECTORS-1:0] near_forward;
  forward_t [SECTORS-1:0][GROUPS-1:0] merge_forward;
  backward_t [SECTORS-1:0][GROUPS-1:0] merge_backward;
  backward_t [GROUPS-1:0][SECTORS-1:0] mid_backward;
  backward_t [GROUPS-1:0][SECTORS-1:0] group_backward;

  // Link inputs and tables
  for (genvar i = 0; i < LINKS; i++) begin : g_link
    link_input #(
      .LINK(i)
    ) u_input (
      .core_clk     (core_clk),
      .core_rst_n   (core_reset_n),
      .core_clear   (core_clear),
      .scan_en      (scan_en),
      .link_data    (link_data[32*i+31:32*i]),
      .link_valid   (link_valid[i]),
      .enable       (link_enable[i]),
      .table_entries(table_entries[i]),
      .frame_state  (frame_state),
      .s1_valid     (link_s1_valid[i]),
      .s1_tag       (link_s1_tag[i]),
      .route        (link_route[i]),
      .switch_drops (link_switch_drops[i]),
      .read_select  (read_select),
      .read_data    (link_read_data[i])
    );

    link_table u_table (
      .cfg_clk     (cfg_clk),
      .cfg_clear   (cfg_clear),
      .scan_en     (scan_en),
      .write_enable(table_write_enable[i]),
      .write_module(table_write_module),
      .write_data  (table_write_data),
      .entries     (table_entries[i])
    );
  end

  // Group switches and their transport to every sector
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    group_switch #(
      .DEPTH(BUFFER_DEPTH)
    ) u_switch (
      .core_clk    (core_clk),
      .core_rst_n  (core_reset_n),
      .scan_en     (scan_en),
      .route       (link_route[LINKS_PER_GROUP*g+LINKS_PER_GROUP-1:LINKS_PER_GROUP*g]),
      .switch_drops(link_switch_drops[LINKS_PER_GROUP*g+LINKS_PER_GROUP-1:LINKS_PER_GROUP*g]),
      .forward     (group_forward[g]),
      .backward    (group_backward[g])
    );

    for (genvar s = 0; s < SECTORS; s++) begin : g_sector
      transport_stage u_near (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .forward_in  (group_forward[g][s]),
        .forward_out (near_forward[g][s]),
        .backward_in (mid_backward[g][s]),
        .backward_out(group_backward[g][s])
      );

      transport_stage u_mid (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .forward_in  (near_forward[g][s]),
        .forward_out (merge_forward[s][g]),
        .backward_in (merge_backward[s][g]),
        .backward_out(mid_backward[g][s])
      );
    end
  end

  // Sector merges, banks and formatters
  for (genvar s = 0; s < SECTORS; s++) begin : g_sector
    logic bank_write_valid;
    logic bank_write_bank;
    logic [7:0] bank_write_address;
    logic [31:0] bank_write_data;
    logic [7:0] header_count;
    logic header_truncated;
    logic stub_valid;
    logic [31:0] stub_data;

    sector_merge u_merge (
      .core_clk        (core_clk),
      .core_rst_n      (core_reset_n),
      .core_clear      (core_clear),
      .scan_en         (scan_en),
      .forward         (merge_forward[s]),
      .backward        (merge_backward[s]),
      .frame_event     (frame_event),
      .cap             (cap),
      .write_valid     (bank_write_valid),
      .write_bank      (bank_write_bank),
      .write_address   (bank_write_address),
      .write_data      (bank_write_data),
      .header_count    (header_count),
      .header_truncated(header_truncated),
      .read_select     (read_select),
      .read_data       (sector_read_data[s])
    );

    sector_bank u_bank (
      .core_clk     (core_clk),
      .core_rst_n   (core_reset_n),
      .scan_en      (scan_en),
      .write_valid  (bank_write_valid),
      .write_bank   (bank_write_bank),
      .write_address(bank_write_address),
      .write_data   (bank_write_data),
      .frame_event  (frame_event),
      .header_count (header_count),
      .stub_valid   (stub_valid),
      .stub_data    (stub_data)
    );

    output_formatter u_formatter (
      .core_clk        (core_clk),
      .core_rst_n      (core_reset_n),
      .frame_event     (frame_event),
      .header_count    (header_count),
      .header_truncated(header_truncated),
      .stub_valid      (stub_valid),
      .stub_data       (stub_data),
      .sector_data     (sector_data[32*s+31:32*s]),
      .sector_valid    (sector_valid[s]),
      .sector_sof      (sector_sof[s])
    );
  end

  // Frame scheduler
  frame_scheduler u_scheduler (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .core_clear   (core_clear),
    .scan_en      (scan_en),
    .frame_sync   (frame_sync),
    .link_s1_valid(link_s1_valid),
    .link_s1_tag  (link_s1_tag),
    .frame_state  (frame_state),
    .frame_event  (frame_event),
    .read_select  (read_select),
    .read_data    (scheduler_read_data)
  );

  // Configuration
  logic write_request;
  logic [11:2] write_address;
  logic [15:0] write_data;
  logic [1:0] write_strobe;
  logic write_done;
  logic write_error;
  logic read_request;
  logic [11:2] read_address;
  logic read_done;
  logic read_error;
  logic [31:0] read_data;

  axi_slave u_axi (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_reset_n),
    .scan_en      (scan_en),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .write_request(write_request),
    .write_address(write_address),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .write_done   (write_done),
    .write_error  (write_error),
    .read_request (read_request),
    .read_address (read_address),
    .read_done    (read_done),
    .read_error   (read_error),
    .read_data    (read_data)
  );

  register_file u_registers (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_reset_n),
    .cfg_clear          (cfg_clear),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .core_clear         (core_clear),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .write_request      (write_request),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .write_done         (write_done),
    .write_error        (write_error),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_done          (read_done),
    .read_error         (read_error),
    .read_data          (read_data),
    .link_enable        (link_enable),
    .cap                (cap),
    .table_write_enable (table_write_enable),
    .table_write_module (table_write_module),
    .table_write_data   (table_write_data),
    .table_entries      (table_entries),
    .read_select        (read_select),
    .link_read_data     (link_read_data),
    .sector_read_data   (sector_read_data),
    .scheduler_read_data(scheduler_read_data)
  );

endmodule
