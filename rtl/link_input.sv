// Link input

module link_input
  import stub_router_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int LINK = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_clear,
  input  logic scan_en,

  // Link pins
  input  logic [31:0] link_data,
  input  logic link_valid,

  // Configuration, cfg_clk domain
  input  logic enable,
  input  logic [MODULES*8-1:0] table_entries,

  // Frame state for the word in the route stage
  input  frame_state_t frame_state,

  // Input register to the tag vote: valid word of an enabled link in S1
  output logic s1_valid,
  output logic [3:0] s1_tag,

  // Route register to the group switch, and its drops in the same cycle
  output route_t route,
  input  logic [1:0] switch_drops,

  // Counter read: 0 received, 1 tag errors, 2 unmapped, 3 switch drops
  input  logic [1:0] read_select,
  output logic [31:0] read_data
);

  logic input_valid;
  logic [31:0] input_word;
  table_entry_t entry;
  logic [SECTORS-1:0] home_sector;
  logic [SECTORS-1:0] next_sector;

  logic route_valid;
  logic route_mapped;
  logic [SECTORS-1:0] route_sectors;
  logic [3:0] route_tag;
  logic [2:0] route_layer;
  logic [27:0] route_stub;
  logic frame_pass;

  logic tag_error;
  logic unmapped;
  logic received_event;
  logic tag_error_event;
  logic unmapped_event;
  logic [1:0] switch_drop_event;
  logic [31:0] received_count;
  logic [31:0] tag_error_count;
  logic [31:0] unmapped_count;
  logic [31:0] switch_drop_count;

  // Input register at the pins
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= link_valid;
  end

  always_ff @(posedge core_clk) begin
    input_word <= link_data;
  end

  assign s1_valid = input_valid && enable;
  assign s1_tag = input_word[31:28];

  // Look the module up
  assign entry = table_entry_t'(table_entries[8*input_word[27:24] +: 8]);
  assign home_sector = SECTORS'(1) << entry.sector;
  assign next_sector = entry.overlap ? SECTORS'(1) << (entry.sector + 3'd1) : '0;

  // Route register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      route_valid <= 1'b0;
      route_sectors <= '0;
    end else begin
      route_valid <= s1_valid;
      route_sectors <= (s1_valid && entry.valid) ? (home_sector | next_sector) : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    route_mapped <= entry.valid;
    route_tag <= input_word[31:28];
    route_layer <= entry.layer;
    route_stub <= input_word[27:0];
  end

  // Apply the frame and tag check after the route register, because the
  // frame state of a word arrives only when the word is in the route stage.
  assign frame_pass = frame_state.active && (!frame_state.check || (route_tag == frame_state.tag));

  assign route.sectors = frame_pass ? route_sectors : '0;
  assign route.bank = frame_state.bank;
  assign route.layer = route_layer;
  assign route.stub = route_stub;

  // Classify the word in the route stage
  assign tag_error = route_valid && !frame_pass;
  assign unmapped = route_valid && frame_pass && !route_mapped;

  // Register the events one cycle before counting them, because the frame
  // check and the group queue write leave no time for the counter adders.
  // Clear them with the counters and not asynchronously, so that a core reset
  // can never change a counter's step inside its setup window.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      received_event <= 1'b0;
      tag_error_event <= 1'b0;
      unmapped_event <= 1'b0;
      switch_drop_event <= 2'd0;
    end else begin
      received_event <= route_valid;
      tag_error_event <= tag_error;
      unmapped_event <= unmapped;
      switch_drop_event <= switch_drops;
    end
  end

  // Count the link events

  event_counter u_received (
    .clk    (core_clk),
    .clear  (core_clear),
    .scan_en(scan_en),
    .step   (received_event),
    .count  (received_count)
  );

  event_counter u_tag_errors (
    .clk    (core_clk),
    .clear  (core_clear),
    .scan_en(scan_en),
    .step   (tag_error_event),
    .count  (tag_error_count)
  );

  event_counter u_unmapped (
    .clk    (core_clk),
    .clear  (core_clear),
    .scan_en(scan_en),
    .step   (unmapped_event),
    .count  (unmapped_count)
  );

  event_counter #(
    .STEP_WIDTH(2)
  ) u_switch_drops (
    .clk    (core_clk),
    .clear  (core_clear),
    .scan_en(scan_en),
    .step   (switch_drop_event),
    .count  (switch_drop_count)
  );

  // Register the selected counter
  always_ff @(posedge core_clk) begin
    case (read_select)
      2'd0:
        read_data <= received_count;
      2'd1:
        read_data <= tag_error_count;
      2'd2:
        read_data <= unmapped_count;
      default:
        read_data <= switch_drop_count;
    endcase
  end

endmodule
