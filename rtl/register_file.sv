// Register file

module register_file
  import stub_router_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic cfg_clear,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_clear,
  input  logic scan_en,
  input  logic scan_mode,

  // Write request from the AXI slave
  input  logic write_request,
  input  logic [11:2] write_address,
  input  logic [15:0] write_data,
  input  logic [1:0] write_strobe,
  output logic write_done,
  output logic write_error,

  // Read request from the AXI slave
  input  logic read_request,
  input  logic [11:2] read_address,
  output logic read_done,
  output logic read_error,
  output logic [31:0] read_data,

  // Configuration read by the core
  output logic [LINKS-1:0] link_enable,
  output logic [7:0] cap,

  // Link table writes and entries
  output logic [LINKS-1:0] table_write_enable,
  output logic [3:0] table_write_module,
  output logic [7:0] table_write_data,
  input  logic [LINKS-1:0][MODULES*8-1:0] table_entries,

  // Counter reads from the core units
  output logic [1:0] read_select,
  input  logic [LINKS-1:0][31:0] link_read_data,
  input  logic [SECTORS-1:0][31:0] sector_read_data,
  input  logic [31:0] scheduler_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h5352_0001;
  localparam logic [15:0] ENABLE_RESET = 16'hFFFF;
  localparam logic [7:0] CAP_MAX = 8'(BANK_CAP_MAX);
  localparam logic [7:0] CAP_MIN = 8'd16;

  // Word addresses of the control registers
  localparam logic [2:0] ID_WORD = 3'd0;
  localparam logic [2:0] ENABLE_WORD = 3'd1;
  localparam logic [2:0] CONTROL_WORD = 3'd2;
  localparam logic [2:0] STATUS_WORD = 3'd3;

  // Core units on the read path
  localparam logic [4:0] SECTOR_UNIT = 5'd16;
  localparam logic [4:0] SCHEDULER_UNIT = 5'd24;

  // Core reset seen from cfg_clk
  // Set a flag from the pin itself, because the clear reaches cfg_clk only
  // about 30 ns after the pin falls. The flag passes a synchronizer of its own.
  logic core_pin_released;
  logic core_pin_low;
  logic core_in_reset;
  logic core_reset_state;

  reset_sync u_core_pin_flag (
    .clk      (cfg_clk),
    .rst_n    (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_pin_released)
  );

  bit_sync u_core_pin_status (
    .clk     (cfg_clk),
    .data_in (!core_pin_released),
    .data_out(core_pin_low)
  );

  bit_sync u_core_status (
    .clk     (cfg_clk),
    .data_in (core_clear),
    .data_out(core_in_reset)
  );

  assign core_reset_state = core_pin_low || core_in_reset;

  // Write decode
  logic write_control;
  logic write_table;
  logic write_enable_register;
  logic write_control_register;

  assign write_control = (write_address[11:5] == '0);
  assign write_table = (write_address[11:10] == 2'b01);
  assign write_enable_register = write_control && (write_address[4:2] == ENABLE_WORD);
  assign write_control_register = write_control && (write_address[4:2] == CONTROL_WORD);

  // Write stage without asynchronous reset. It alone drives the registers
  // that the core reads, so that a configuration reset can only stop their
  // writes at a clock edge.
  logic [1:0] enable_byte_write;
  logic cap_write;
  logic [15:0] write_value;

  always_ff @(posedge cfg_clk) begin
    if (cfg_clear) begin
      table_write_enable <= '0;
      enable_byte_write <= '0;
      cap_write <= 1'b0;
      write_done <= 1'b0;
      write_error <= 1'b0;
    end else begin
      for (int link = 0; link < LINKS; link++)
        table_write_enable[link] <= write_request && write_table && write_strobe[0] && (write_address[9:6] == 4'(link));
      enable_byte_write <= {2{write_request && write_enable_register}} & write_strobe;
      cap_write <= write_request && write_control_register && write_strobe[0];
      write_done <= write_request;
      write_error <= write_request && !write_table && !write_enable_register && !write_control_register;
    end
  end

  always_ff @(posedge cfg_clk) begin
    table_write_module <= write_address[5:2];
    write_value <= write_data;
  end

  assign table_write_data = write_value[7:0];

  // Link enables, one clock gate per byte
  for (genvar lane = 0; lane < 2; lane++) begin : g_enable_byte
    logic enable_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk        (cfg_clk),
      .enable     (cfg_clear || enable_byte_write[lane]),
      .test_enable(scan_en),
      .gated_clk  (enable_clk)
    );

    always_ff @(posedge enable_clk) begin
      if (cfg_clear)
        value <= ENABLE_RESET[8*lane+7:8*lane];
      else
        value <= write_value[8*lane+7:8*lane];
    end

    assign link_enable[8*lane+7:8*lane] = value;
  end

  // Sector control, cap stored between 16 and 240
  logic cap_clk;

  clock_gate u_cap_gate (
    .clk        (cfg_clk),
    .enable     (cfg_clear || cap_write),
    .test_enable(scan_en),
    .gated_clk  (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    if (cfg_clear || (write_value[7:0] > CAP_MAX))
      cap <= CAP_MAX;
    else if (write_value[7:0] < CAP_MIN)
      cap <= CAP_MIN;
    else
      cap <= write_value[7:0];
  end

  // Read decode
  logic read_control;
  logic read_table;
  logic read_link_counter;
  logic read_sector_counter;
  logic read_scheduler;
  logic [7:0] table_entry;
  logic [4:0] next_unit;
  logic next_from_core;
  logic next_status;
  logic next_error;
  logic [31:0] next_local_data;

  assign read_control = (read_address[11:5] == '0);
  assign read_table = (read_address[11:10] == 2'b01);
  assign read_link_counter = (read_address[11:8] == 4'h8);
  assign read_sector_counter = (read_address[11:7] == 5'b1001_0);
  assign read_scheduler = read_control && read_address[4];
  assign table_entry = table_entries[read_address[9:6]][8*read_address[5:2] +: 8];

  always_comb begin
    next_from_core = read_link_counter || read_sector_counter || read_scheduler;
    next_status = read_control && !read_scheduler && (read_address[4:2] == STATUS_WORD);
    next_error = !read_control && !read_table && !next_from_core;

    if (read_link_counter)
      next_unit = {1'b0, read_address[7:4]};
    else if (read_sector_counter)
      next_unit = SECTOR_UNIT | {2'b0, read_address[6:4]};
    else
      next_unit = SCHEDULER_UNIT;

    next_local_data = '0;
    if (read_table)
      next_local_data = {24'b0, table_entry};
    else if (read_control && !read_scheduler) begin
      case (read_address[4:2])
        ID_WORD:
          next_local_data = BLOCK_ID;
        ENABLE_WORD:
          next_local_data = {16'b0, link_enable};
        CONTROL_WORD:
          next_local_data = {24'b0, cap};
        default:
          next_local_data = '0;
      endcase
    end
  end

  // Clear the read request registers without an asynchronous reset, because
  // the core samples read_select and the unit number.
  logic request_clk;
  logic [4:0] core_unit;
  logic from_core;
  logic status_read;
  logic request_error;
  logic [31:0] local_data;

  clock_gate u_request_gate (
    .clk        (cfg_clk),
    .enable     (cfg_clear || read_request),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (cfg_clear) begin
      read_select <= '0;
      core_unit <= '0;
      from_core <= 1'b0;
      status_read <= 1'b0;
      request_error <= 1'b0;
      local_data <= '0;
    end else begin
      read_select <= read_address[3:2];
      core_unit <= next_unit;
      from_core <= next_from_core;
      status_read <= next_status;
      request_error <= next_error;
      local_data <= next_local_data;
    end
  end

  // Mux the unit read registers on core_clk
  logic [31:0] core_data;

  always_ff @(posedge core_clk) begin
    if (core_unit < SECTOR_UNIT)
      core_data <= link_read_data[core_unit[3:0]];
    else if (core_unit < SCHEDULER_UNIT)
      core_data <= sector_read_data[core_unit[2:0]];
    else
      core_data <= scheduler_read_data;
  end

  // Capture the core data two cfg edges after the request. The select loads
  // at the request edge, the unit registers and the core mux in the next cfg
  // cycle, so every read has the same latency.
  logic [2:0] read_stage;
  logic capture_clk;
  logic [31:0] core_capture;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      read_stage <= '0;
    else
      read_stage <= {read_stage[1:0], read_request};
  end

  clock_gate u_capture_gate (
    .clk        (cfg_clk),
    .enable     (read_stage[1]),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_capture <= core_data;
  end

  // Decide the response at the edge that loads it, three cfg edges after the
  // request. The synchronizer then shows the pin as it was at the first edge
  // after the request, so a pin that is low when the read is accepted always
  // gives SLVERR, and core data is passed only when no reset could reach it.
  logic core_error;

  assign core_error = from_core && core_reset_state;

  assign read_done = read_stage[2];
  assign read_error = request_error || core_error;

  always_comb begin
    if (from_core)
      read_data = core_error ? '0 : core_capture;
    else
      read_data = {local_data[31:1], local_data[0] || (status_read && core_reset_state)};
  end

endmodule
