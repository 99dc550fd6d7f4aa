// Stub router testbench

module stub_router_tb;

  import stub_router_model_pkg::*;

  // The model is built with the design's default BUFFER_DEPTH, because the
  // bench may not override the design's parameters. Change both together.
  localparam int BUFFER_DEPTH = 4;
  localparam int LINKS = 16;
  localparam int SECTORS = 8;
  localparam int MODULES = 16;
  localparam int HEADER_LATENCY = 13;
  localparam int VOTE_APPLY = 80;
  localparam int VOTE_SECOND_APPLY = 160;
  localparam int BANK_CAP = 240;
  localparam int CAP_MIN = 16;
  localparam int COMPARE_FROM = 4;
  localparam int CYCLE_LIMIT = 15000;
  localparam int MESSAGE_LIMIT = 40;
  localparam int SWEEP_FRAMES = 12;
  localparam int LONG_RUN_CYCLES = 65600;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] LINK_ENABLE_ADDRESS = 12'h004;
  localparam logic [11:0] SECTOR_CONTROL_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] FRAME_STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] SYNC_ERRORS_ADDRESS = 12'h014;
  localparam logic [11:0] MISSING_SYNCS_ADDRESS = 12'h018;
  localparam logic [11:0] RESYNCS_ADDRESS = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5352_0001;

  // Link counters, in address order
  localparam int RECEIVED = 0;
  localparam int TAG_ERRORS = 1;
  localparam int UNMAPPED = 2;
  localparam int SWITCH_DROPS = 3;

  // Sector counters, in address order
  localparam int WRITTEN = 0;
  localparam int FULL_DROPS = 1;
  localparam int CUTOFF_DROPS = 2;
  localparam int TRUNCATED = 3;

  // Clocks and resets
  real period_ns = 6.45;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // Links, frame sync and sectors
  logic [511:0] link_data = '0;
  logic [15:0] link_valid = '0;
  logic frame_sync = 1'b0;
  logic [255:0] sector_data;
  logic [7:0] sector_valid;
  logic [7:0] sector_sof;

  // AXI4-Lite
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

  // Scan, held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  stub_router dut (
    .link_data(link_data),
    .link_valid(link_valid),
    .frame_sync(frame_sync),
    .sector_data(sector_data),
    .sector_valid(sector_valid),
    .sector_sof(sector_sof),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generation
  // cfg_clk toggles on every core_clk rising edge in the same process and time
  // step, so its rising edges coincide with every other core_clk rising edge
  // and neither clock can race the other.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.45;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Run options
  string test_name = "workload";
  int seed = 1;
  int cycle = -1;
  int cycle_limit = CYCLE_LIMIT;
  int error_count = 0;
  int mismatch_count = 0;

  // Reference model, one copy for each core_clk edge at which the design
  // may have taken each configuration write that is still in its window
  class model_candidate;
    stub_router_model model;
    int first_new_step [int];
    int last_new_step [int];
    int born;
    bit read_matched;
  endclass
  model_candidate candidates [$];

  // Configuration writes. The design may take each one at any core_clk
  // edge from its handshake to the fourth edge after axi_bvalid rises. A
  // step of the model is the cycle after such an edge.
  localparam int WINDOW_AFTER_RESPONSE = 4;
  localparam int CANDIDATE_LIMIT = 64;
  localparam int MERGE_INTERVAL = 32;
  typedef struct {
    int number;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [7:0] old_entry;
    logic [15:0] old_enable;
    int first_step;
    int response_cycle;
    int last_step;
  } config_write_t;
  config_write_t open_writes [$];
  config_write_t closed_writes [int];
  int write_count = 0;
  bit handshake_seen = 1'b0;
  logic response_seen = 1'b0;
  bit candidate_overflow = 1'b0;

  // Configuration as the core sees it
  logic [7:0] table_mirror [LINKS][MODULES];
  logic [15:0] enable_mirror = 16'hFFFF;
  logic [7:0] cap_mirror = 8'd240;

  // Traffic settings, changed by the test sequence at rising edges
  bit traffic_on = 1'b0;
  logic [15:0] quiet_links = '0;
  int link_rate [LINKS];
  int module_count [LINKS];
  logic [3:0] module_list [LINKS][MODULES];
  int mirror_link [LINKS];
  bit random_modules = 1'b0;
  int traffic_first_position = 0;
  int traffic_last_position = 511;
  logic [15:0] bad_tag_next = '0;
  int bad_tag_rate = 0;
  bit core_reset_hold = 1'b1;
  int reset_answers_slverr = 0;
  int reset_answers_okay = 0;
  bit restart_after_reset = 1'b0;
  bit all_links_after_reset = 1'b0;

  // Scripted traffic: by source position, the links that send, the value
  // added to the source's tag, and whether the word is expected to be lost
  bit script_on = 1'b0;
  logic [15:0] script_links [256];
  logic [3:0] script_step [256];
  bit script_lost [256];

  // Frame source
  bit source_running = 1'b0;
  int source_position = -1;
  int source_end = 255;
  logic [7:0] source_number = 8'h35;
  bit source_skip_pulse = 1'b0;
  int source_slip_at = 0;
  int source_restart_cycle = -1;
  int all_links_cycle = -1;

  // Frame tracker, following the pins as the specification defines frames
  logic [2:0] core_pin_history = 3'b111;
  bit core_live = 1'b0;
  bit in_frame = 1'b0;
  int frame_position = 0;
  int frame_last = 255;
  logic [7:0] frame_id = 8'd0;
  int sync_errors_seen = 0;
  int missing_syncs_seen = 0;
  int release_cycle = -1;
  logic [7:0] release_frame = 8'd0;

  // Words sent, by frame, position and link. A word looked up inside the
  // windows of open writes keeps the sectors of every value that it may
  // have met, the last with all of those writes taken.
  localparam int OPTION_LIMIT = 4;
  typedef struct packed {
    logic [OPTION_LIMIT-1:0][7:0] masks;
    logic [2:0] option_count;
    logic [7:0] delivered;
    logic [27:0] word;
  } sent_word_t;
  sent_word_t sent_words [int];
  int pin_links [$];
  logic [31:0] pin_words [$];
  logic [3:0] chosen_module [LINKS];
  logic [31:0] traffic_random_state = 32'h1234_5678;
  logic [31:0] test_random_state = 32'h8765_4321;

  // Input accounting since the last core reset
  longint sent_valid [LINKS];
  longint outframe_words [LINKS];
  longint single_words [LINKS];
  longint double_words [LINKS];
  longint unmapped_words [LINKS];

  // What one valid word leads to under one enable and one table entry
  typedef struct packed {
    bit counted;
    bit outside;
    bit unmapped;
    logic [1:0] copies;
    logic [7:0] mask;
  } word_outcome_t;

  // Words that met writes in their windows, counted once the writes' steps
  // are known. Outcome j holds for a candidate that took the first j writes.
  typedef struct {
    int write_total;
    int write_numbers [OPTION_LIMIT-1];
    int read_step;
    int link;
    word_outcome_t outcomes [OPTION_LIMIT];
  } deferred_word_t;
  deferred_word_t deferred_words [$];
  int offered [int];
  int early_words [int];

  // Expected headers and the frames on each sector port
  typedef struct {
    int last_cycle;
    logic [7:0] frame;
    bit late;
  } expected_header_t;
  expected_header_t expected_headers [SECTORS][$];
  bit segment_open [SECTORS];
  bit segment_aborted [SECTORS];
  logic [7:0] segment_frame [SECTORS];
  int segment_expected [SECTORS];
  int segment_seen [SECTORS];
  int max_latency = 0;
  int headers_seen = 0;

  // Output accounting since the last core reset
  int delivered [SECTORS];
  int delivered_from [SECTORS][LINKS];
  int truncated_headers [SECTORS];
  int frame_total [int];
  int frame_headers [int];
  int header_count_of [int];
  bit header_flag_of [int];
  int min_position_of [int];
  logic [7:0] header_number_of [int];
  logic [3:0] source_tag_of [int];
  int lost_of [int];

  // Counters read at the end of the run
  logic [31:0] link_counter [LINKS][4];
  logic [31:0] sector_counter [SECTORS][4];
  logic [31:0] sync_errors_read = '0;
  logic [31:0] missing_syncs_read = '0;

  // Register read window, sampled from the model every core cycle
  bit window_open = 1'b0;
  logic [11:0] window_address = '0;
  logic [31:0] window_values [$];
  model_candidate window_owners [$];
  bit window_in_reset [$];
  int window_start = 0;

  // AXI monitor history
  bit monitor_valid = 1'b0;
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [1:0] previous_rresp = '0;
  logic [31:0] previous_rdata = '0;

  // Frames that the run checks at its end
  int workload_first_frame = -1;
  int burst_frame = -1;
  int empty_frame = -1;
  int small_frame = -1;
  int first_frame = -1;
  int second_frame = -1;
  int unmapped_frame = -1;
  int restored_frame = -1;
  int jump_frame = -1;
  int lone_frame = -1;
  int vote_case_errors = 0;
  int sweep_frame = -1;
  bit expect_no_tag_errors = 1'b1;
  bit expect_complete_delivery = 1'b0;
  int stubs_per_frame = 0;

  // Error reporting
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT) $display("ERROR [cycle %0d] %s", cycle, message);
    if (error_count == MESSAGE_LIMIT) $display("ERROR further messages suppressed");
  endfunction

  function automatic void announce(input string message);
    $display("[cycle %0d] %s: %s", cycle, test_name, message);
  endfunction

  // Random numbers, one stream per process
  function automatic logic [31:0] traffic_random();
    traffic_random_state ^= traffic_random_state << 13;
    traffic_random_state ^= traffic_random_state >> 17;
    traffic_random_state ^= traffic_random_state << 5;
    return traffic_random_state;
  endfunction

  function automatic int test_random(input int range);
    test_random_state ^= test_random_state << 13;
    test_random_state ^= test_random_state >> 17;
    test_random_state ^= test_random_state << 5;
    return int'(test_random_state % range);
  endfunction

  // Register addresses and table entries
  function automatic logic [11:0] table_address(input int link, input int module_index);
    return 12'h400 + 12'(link * 64) + 12'(module_index * 4);
  endfunction

  function automatic logic [11:0] link_counter_address(input int link, input int counter);
    return 12'h800 + 12'(link * 16) + 12'(counter * 4);
  endfunction

  function automatic logic [11:0] sector_counter_address(input int sector, input int counter);
    return 12'h900 + 12'(sector * 16) + 12'(counter * 4);
  endfunction

  function automatic bit is_writable(input logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    if (word_address == LINK_ENABLE_ADDRESS || word_address == SECTOR_CONTROL_ADDRESS) return 1'b1;
    if (word_address >= 12'h400 && word_address <= 12'h7FC) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [7:0] table_entry(input bit valid, input int sector, input bit overlap, input int layer);
    return {valid, 3'(sector), overlap, 3'(layer)};
  endfunction

  function automatic logic [7:0] sector_mask(input logic [7:0] entry);
    logic [7:0] mask;
    mask = '0;
    if (entry[7]) begin
      mask[entry[6:4]] = 1'b1;
      if (entry[3]) mask[3'(entry[6:4] + 3'd1)] = 1'b1;
    end
    return mask;
  endfunction

  // Configuration reset in the bench mirror and the model
  function automatic void reset_configuration();
    foreach (table_mirror[l, m]) table_mirror[l][m] = 8'h00;
    enable_mirror = 16'hFFFF;
    cap_mirror = 8'd240;
    foreach (candidates[k]) candidates[k].model.cfg_reset();
    open_writes.delete();
    handshake_seen = 1'b0;
  endfunction

  // Apply an accepted write to the bench's view of the registers
  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [11:0] word_address;
    int link;
    int module_index;
    word_address = {address[11:2], 2'b00};
    if (word_address == LINK_ENABLE_ADDRESS) begin
      if (strobe[0]) enable_mirror[7:0] = data[7:0];
      if (strobe[1]) enable_mirror[15:8] = data[15:8];
    end else if (word_address == SECTOR_CONTROL_ADDRESS) begin
      if (strobe[0]) cap_mirror = data[7:0];
      if (cap_mirror > 8'(BANK_CAP)) cap_mirror = 8'(BANK_CAP);
      if (cap_mirror < 8'(CAP_MIN)) cap_mirror = 8'(CAP_MIN);
    end else if (word_address >= 12'h400 && word_address <= 12'h7FC) begin
      link = int'(word_address[9:6]);
      module_index = int'(word_address[5:2]);
      if (strobe[0]) table_mirror[link][module_index] = data[7:0];
    end
  endfunction

  // Expected value of a configuration register
  function automatic logic [31:0] cfg_register_value(input logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    if (word_address == ID_ADDRESS) return ID_VALUE;
    if (word_address == LINK_ENABLE_ADDRESS) return {16'h0000, enable_mirror};
    if (word_address == SECTOR_CONTROL_ADDRESS) return {24'h000000, cap_mirror};
    if (word_address >= 12'h400 && word_address <= 12'h7FC)
      return {24'h000000, table_mirror[int'(word_address[9:6])][int'(word_address[5:2])]};
    return 32'h0000_0000;
  endfunction

  // Clear what the bench counts when the core reset pin falls
  function automatic void core_reset_fell();
    for (int s = 0; s < SECTORS; s++) begin
      for (int i = expected_headers[s].size() - 1; i >= 0; i--) begin
        if (expected_headers[s][i].last_cycle + HEADER_LATENCY >= cycle) expected_headers[s].delete(i);
      end
      if (segment_open[s]) segment_aborted[s] = 1'b1;
      delivered[s] = 0;
      truncated_headers[s] = 0;
      for (int l = 0; l < LINKS; l++) delivered_from[s][l] = 0;
    end
    for (int l = 0; l < LINKS; l++) begin
      sent_valid[l] = 0;
      outframe_words[l] = 0;
      single_words[l] = 0;
      double_words[l] = 0;
      unmapped_words[l] = 0;
    end
    sync_errors_seen = 0;
    missing_syncs_seen = 0;
    sent_words.delete();
    deferred_words.delete();
  endfunction

  // Frame source, one step per cycle
  function automatic logic advance_source();
    logic pulse;
    if (!source_running) begin
      source_position = -1;
      return 1'b0;
    end
    if (source_position < 0) begin
      source_position = 0;
    end else if (cycle == source_restart_cycle) begin
      source_position = 0;
      source_number++;
    end else if (source_slip_at > 0 && source_position + 1 == source_slip_at) begin
      source_position = 0;
      source_number++;
      source_slip_at = 0;
    end else if (source_position >= source_end) begin
      source_position = 0;
      source_number++;
    end else begin
      source_position++;
    end
    pulse = 1'b0;
    if (source_position == 0) begin
      source_end = 255;
      pulse = !source_skip_pulse;
      source_skip_pulse = 1'b0;
    end
    return pulse;
  endfunction

  // Frame tracker, one step per cycle
  function automatic void start_frame();
    in_frame = 1'b1;
    frame_position = 0;
    frame_last = 255;
    frame_id++;
  endfunction

  function automatic void track_frame();
    if (!core_live) begin
      in_frame = 1'b0;
    end else if (!in_frame) begin
      if (frame_sync) start_frame();
    end else begin
      frame_position++;
      if (frame_position > frame_last) begin
        start_frame();
        if (!frame_sync) missing_syncs_seen++;
      end else if (frame_sync) begin
        sync_errors_seen++;
        frame_last = frame_position + 255;
      end
    end
    if (core_live && in_frame && cycle == release_cycle + 2) release_frame = frame_id;
    if (in_frame && frame_position == frame_last) begin
      for (int s = 0; s < SECTORS; s++) expected_headers[s].push_back('{cycle, frame_id, 1'b0});
    end
  endfunction

  function automatic word_outcome_t word_outcome(input bit enabled, input logic [7:0] entry);
    word_outcome_t outcome;
    outcome = '0;
    if (!enabled) return outcome;
    outcome.counted = 1'b1;
    if (!in_frame) begin
      outcome.outside = 1'b1;
      return outcome;
    end
    outcome.mask = sector_mask(entry);
    if (!entry[7]) outcome.unmapped = 1'b1;
    else outcome.copies = entry[3] ? 2'd2 : 2'd1;
    return outcome;
  endfunction

  function automatic void add_outcome(input int link, input word_outcome_t outcome,
                                      ref longint received [LINKS], ref longint outside [LINKS],
                                      ref longint unmapped [LINKS], ref longint one_copy [LINKS],
                                      ref longint two_copies [LINKS]);
    if (outcome.counted) received[link]++;
    if (outcome.outside) outside[link]++;
    if (outcome.unmapped) unmapped[link]++;
    if (outcome.copies == 2'd1) one_copy[link]++;
    if (outcome.copies == 2'd2) two_copies[link]++;
  endfunction

  // Sectors of a sent word
  function automatic bit option_routes(input sent_word_t sent, input int sector);
    for (int k = 0; k < int'(sent.option_count); k++) begin
      if (sent.masks[k][sector]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // True when one value that the word may have met routes it to every sector
  // in delivered, or to exactly those sectors when exact is set
  function automatic bit option_covers(input sent_word_t sent, input bit exact);
    for (int k = 0; k < int'(sent.option_count); k++) begin
      if (exact && sent.masks[k] == sent.delivered) return 1'b1;
      if (!exact && (sent.delivered & ~sent.masks[k]) == 8'h00) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Record one valid link word at the pins. The link input reads the enable
  // and the table entry in the next cycle, the model's step of that cycle,
  // so this runs after the writes of the cycle are tracked.
  function automatic void record_word(input int link, input logic [31:0] word);
    word_outcome_t outcomes [$];
    logic [7:0] masks [$];
    int numbers [$];
    int first_taken;
    int last_taken;
    int read_step;
    int key;
    bit enabled;
    logic [7:0] entry;
    bit single;
    sent_word_t sent;
    deferred_word_t deferred;
    if (!core_live) return;
    read_step = cycle + 1;

    // Open writes are in order. Those whose window ended by the lookup are
    // taken, then come those still in their window, and those that start
    // later are not taken yet.
    first_taken = 0;
    last_taken = 0;
    foreach (open_writes[i]) begin
      if (read_step >= open_writes[i].first_step) last_taken = i + 1;
      if (open_writes[i].last_step >= 0 && read_step >= open_writes[i].last_step) first_taken = i + 1;
    end
    if (last_taken - first_taken >= OPTION_LIMIT) begin
      fail($sformatf("link %0d word meets %0d configuration writes in their windows", link, last_taken - first_taken));
      first_taken = last_taken - OPTION_LIMIT + 1;
    end

    // Undo the writes from the last, keeping the value after each number of
    // writes taken that the lookup may have met
    enabled = enable_mirror[link];
    entry = table_mirror[link][word[27:24]];
    for (int k = open_writes.size() - 1; k >= first_taken; k--) begin
      if (k < last_taken) begin
        outcomes.push_front(word_outcome(enabled, entry));
        numbers.push_front(open_writes[k].number);
      end
      if (open_writes[k].address == LINK_ENABLE_ADDRESS) enabled = open_writes[k].old_enable[link];
      if (open_writes[k].address == table_address(link, int'(word[27:24]))) entry = open_writes[k].old_entry;
    end
    outcomes.push_front(word_outcome(enabled, entry));
    single = 1'b1;
    foreach (outcomes[j]) begin
      if (outcomes[j] != outcomes[0]) single = 1'b0;
      masks.push_back(outcomes[j].mask);
    end

    if (single) begin
      if (!outcomes[0].counted) return;
      add_outcome(link, outcomes[0], sent_valid, outframe_words, unmapped_words, single_words, double_words);
    end else begin
      deferred.write_total = numbers.size();
      foreach (numbers[j]) deferred.write_numbers[j] = numbers[j];
      foreach (outcomes[j]) deferred.outcomes[j] = outcomes[j];
      deferred.read_step = read_step;
      deferred.link = link;
      deferred_words.push_back(deferred);
    end
    if (!in_frame) return;

    if (frame_position < VOTE_APPLY) early_words[int'(frame_id)] += 1;
    key = {9'd0, word[23:16], word[15:5], 4'(link)};
    sent = '0;
    foreach (masks[k]) sent.masks[k] = masks[k];
    sent.option_count = 3'(masks.size());
    sent.word = word[27:0];
    sent_words[key] = sent;
    if (!single) return;
    for (int s = 0; s < SECTORS; s++) begin
      if (outcomes[0].mask[s]) offered[int'(frame_id) * SECTORS + s] += 1;
    end
  endfunction

  // Source positions that carry traffic, which may wrap into the next frame
  function automatic bit in_traffic_window();
    if (traffic_first_position <= traffic_last_position)
      return source_position >= traffic_first_position && source_position <= traffic_last_position;
    return source_position >= traffic_first_position || source_position <= traffic_last_position;
  endfunction

  // Drive the pins for one core cycle, at the falling edge
  function automatic void drive_cycle();
    logic [511:0] data;
    logic [15:0] valid;
    bit send;
    logic [3:0] module_index;
    logic [3:0] tag;
    logic [31:0] word;
    logic [31:0] draw;
    logic [7:0] lost_mask;

    cycle++;

    // Core reset pin
    core_rst_n = !core_reset_hold;
    core_pin_history = {core_pin_history[1:0], core_rst_n};
    if (core_pin_history[1:0] == 2'b10) core_reset_fell();
    if (core_pin_history[1:0] == 2'b01) begin
      release_cycle = cycle;
      if (restart_after_reset) source_restart_cycle = cycle + 2;
      if (all_links_after_reset) all_links_cycle = cycle + 2;
    end
    core_live = &core_pin_history;

    // Frame sync and frame tracking
    frame_sync = advance_source();
    track_frame();

    // Link words
    data = '0;
    valid = '0;
    for (int l = 0; l < LINKS; l++) begin
      draw = traffic_random();
      if (mirror_link[l] >= 0) begin
        send = valid[mirror_link[l]];
        module_index = chosen_module[mirror_link[l]];
      end else begin
        send = (link_rate[l] >= 100) || (int'(draw % 100) < link_rate[l]);
        if (random_modules) module_index = module_list[l][int'(draw[23:16]) % module_count[l]];
        else module_index = module_list[l][(cycle + l) % module_count[l]];
      end
      if (script_on) send = source_position >= 0 && script_links[source_position][l];
      if (!traffic_on || quiet_links[l] || !in_traffic_window()) send = 1'b0;
      if (cycle == all_links_cycle) send = 1'b1;
      chosen_module[l] = module_index;
      if (send) begin
        tag = source_number[3:0];
        if (core_live && in_frame && (bad_tag_next[l] || int'(draw[31:18]) < bad_tag_rate)) begin
          tag = tag ^ 4'h9;
          bad_tag_next[l] = 1'b0;
        end
        if (script_on && source_position >= 0) begin
          tag = tag + script_step[source_position];
          lost_mask = sector_mask(table_mirror[l][module_index]);
          if (core_live && in_frame && script_lost[source_position]) begin
            for (int s = 0; s < SECTORS; s++) begin
              if (lost_mask[s]) lost_of[int'(frame_id) * SECTORS + s] += 1;
            end
          end
        end
        // Carry the frame and position, which a lengthened frame takes past 511
        word = {tag, module_index, in_frame ? frame_id : 8'h00, in_frame ? 11'(frame_position) : 11'd0, 5'(cycle)};
        pin_links.push_back(l);
        pin_words.push_back(word);
      end else begin
        word = traffic_random();
      end
      data[32*l +: 32] = word;
      valid[l] = send;
    end
    link_data = data;
    link_valid = valid;
    if (core_live && in_frame && source_position >= 0) source_tag_of[int'(frame_id)] = source_number[3:0];
  endfunction

  always @(negedge core_clk) drive_cycle();

  // Header on a sector port
  function automatic void take_header(input int sector, input logic [31:0] word);
    expected_header_t expected;
    int latency;
    int key;
    if (word[22:8] != 15'd0) fail($sformatf("sector %0d header 0x%08h has bits [22:8] set", sector, word));
    if (segment_open[sector] && !segment_aborted[sector] && segment_seen[sector] != segment_expected[sector])
      fail($sformatf("sector %0d frame %0d: header count %0d but %0d stubs followed", sector, segment_frame[sector],
                     segment_expected[sector], segment_seen[sector]));
    if (expected_headers[sector].size() == 0) begin
      fail($sformatf("sector %0d header 0x%08h with no frame ended before it", sector, word));
      segment_open[sector] = 1'b0;
      return;
    end
    expected = expected_headers[sector].pop_front();
    latency = cycle - expected.last_cycle;
    if (latency > max_latency) max_latency = latency;
    if (latency != HEADER_LATENCY && !expected.late)
      fail($sformatf("sector %0d frame %0d header %0d cycles after its last input cycle", sector, expected.frame, latency));
    headers_seen++;
    segment_open[sector] = 1'b1;
    segment_aborted[sector] = 1'b0;
    segment_frame[sector] = expected.frame;
    segment_expected[sector] = int'(word[7:0]);
    segment_seen[sector] = 0;
    if (word[7:0] > 8'(BANK_CAP)) fail($sformatf("sector %0d header count %0d above %0d", sector, word[7:0], BANK_CAP));
    if (word[23]) truncated_headers[sector]++;
    key = int'(expected.frame) * SECTORS + sector;
    header_count_of[key] = int'(word[7:0]);
    header_flag_of[key] = word[23];
    header_number_of[key] = word[31:24];
    frame_total[int'(expected.frame)] += int'(word[7:0]);
    frame_headers[int'(expected.frame)] += 1;
  endfunction

  // Stub on a sector port
  function automatic void take_stub(input int sector, input logic [31:0] word);
    int link;
    int key;
    int position;
    sent_word_t sent;
    if (!segment_open[sector]) begin
      fail($sformatf("sector %0d stub 0x%08h without a header", sector, word));
      return;
    end
    segment_seen[sector]++;
    if (segment_seen[sector] == segment_expected[sector] + 1 && !segment_aborted[sector])
      fail($sformatf("sector %0d frame %0d: more stubs than the header count %0d", sector, segment_frame[sector],
                     segment_expected[sector]));
    delivered[sector]++;
    link = int'(word[31:28]);
    delivered_from[sector][link]++;
    position = int'(word[15:5]);
    key = {9'd0, word[23:16], word[15:5], word[31:28]};
    if (!sent_words.exists(key)) begin
      fail($sformatf("sector %0d stub 0x%08h matches no routed word of link %0d", sector, word, link));
      return;
    end
    sent = sent_words[key];
    if (sent.word != word[27:0])
      fail($sformatf("sector %0d stub 0x%08h differs from the sent word 0x%07h", sector, word, sent.word));
    if (!option_routes(sent, sector))
      fail($sformatf("sector %0d stub 0x%08h of link %0d is not routed to this sector", sector, word, link));
    if (sent.delivered[sector])
      fail($sformatf("sector %0d stub 0x%08h delivered twice", sector, word));
    if (word[23:16] != segment_frame[sector])
      fail($sformatf("sector %0d stub of frame %0d inside frame %0d", sector, word[23:16], segment_frame[sector]));
    sent.delivered[sector] = 1'b1;
    if (!option_covers(sent, 1'b0))
      fail($sformatf("stub 0x%08h of link %0d on sectors 0x%02h, which mixes the sectors 0x%0h of its %0d possible entries",
                     word, link, sent.delivered, sent.masks, sent.option_count));
    sent_words[key] = sent;
    if (!min_position_of.exists(int'(word[23:16])) || position < min_position_of[int'(word[23:16])])
      min_position_of[int'(word[23:16])] = position;
  endfunction

  // Checks of the sector ports
  function automatic void check_ports();
    logic [31:0] word;
    for (int s = 0; s < SECTORS; s++) begin
      word = sector_data[32*s +: 32];
      if (sector_valid[s] && sector_sof[s]) begin
        take_header(s, word);
      end else if (sector_valid[s]) begin
        take_stub(s, word);
      end else if (sector_sof[s] || word != 32'h0) begin
        fail($sformatf("sector %0d idle but sof %0b data 0x%08h", s, sector_sof[s], word));
      end
      if (sector_valid[s] && !core_pin_history[0])
        fail($sformatf("sector %0d valid while the core is in reset", s));
      if (expected_headers[s].size() > 0) begin
        if (!expected_headers[s][0].late && cycle >= expected_headers[s][0].last_cycle + HEADER_LATENCY) begin
          fail($sformatf("sector %0d: no header %0d cycles after frame %0d ended", s, HEADER_LATENCY,
                         expected_headers[s][0].frame));
          expected_headers[s][0].late = 1'b1;
        end
        if (cycle > expected_headers[s][0].last_cycle + HEADER_LATENCY + 64) begin
          if (cycle - expected_headers[s][0].last_cycle > max_latency)
            max_latency = cycle - expected_headers[s][0].last_cycle;
          void'(expected_headers[s].pop_front());
        end
      end
    end
  endfunction

  // AXI protocol monitor, once per cfg_clk cycle
  function automatic void monitor_axi();
    if (!cfg_rst_n) begin
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
        fail("AXI ready or valid output high while cfg_rst_n is low");
      monitor_valid = 1'b0;
      return;
    end
    if (axi_awready != axi_wready) fail("axi_awready and axi_wready differ");
    if (axi_bvalid && axi_awvalid && axi_awready) fail("write accepted while axi_bvalid is high");
    if (axi_rvalid && axi_arvalid && axi_arready) fail("read accepted while axi_rvalid is high");
    if (monitor_valid && previous_bvalid && !previous_bready && (!axi_bvalid || axi_bresp != previous_bresp))
      fail("write response changed before axi_bready");
    if (monitor_valid && previous_rvalid && !previous_rready &&
        (!axi_rvalid || axi_rresp != previous_rresp || axi_rdata != previous_rdata))
      fail("read response changed before axi_rready");
    if (axi_rvalid && axi_rresp == SLVERR && axi_rdata != 32'h0) fail("read data not zero with SLVERR");
    if (monitor_valid && previous_bvalid && previous_bready && axi_bvalid) fail("axi_bvalid still high after its handshake");
    if (monitor_valid && previous_rvalid && previous_rready && axi_rvalid) fail("axi_rvalid still high after its handshake");
    monitor_valid = 1'b1;
    previous_bvalid = axi_bvalid;
    previous_bready = axi_bready;
    previous_bresp = axi_bresp;
    previous_rvalid = axi_rvalid;
    previous_rready = axi_rready;
    previous_rresp = axi_rresp;
    previous_rdata = axi_rdata;
  endfunction

  // Open a window for each accepted write of a configuration register, and
  // end it four cycles after its response
  function automatic void track_config_writes();
    config_write_t write;
    if (!cfg_rst_n) begin
      handshake_seen = 1'b0;
      response_seen = 1'b0;
      return;
    end

    // The handshake completes at the next cfg_clk rising edge, the first
    // edge at which the design may take the write
    if (axi_awvalid && axi_awready && axi_wvalid && axi_wready) begin
      if (!handshake_seen && is_writable(axi_awaddr)) begin
        write.number = write_count;
        write.address = {axi_awaddr[11:2], 2'b00};
        write.data = axi_wdata;
        write.strobe = axi_wstrb;
        write.old_entry = table_mirror[int'(axi_awaddr[9:6])][int'(axi_awaddr[5:2])];
        write.old_enable = enable_mirror;
        write.first_step = cycle + (cfg_clk ? 2 : 1);
        write.response_cycle = -1;
        write.last_step = -1;
        open_writes.push_back(write);
        write_count++;
        apply_write(axi_awaddr, axi_wdata, axi_wstrb);
      end
      handshake_seen = 1'b1;
    end else begin
      handshake_seen = 1'b0;
    end

    // axi_bvalid rose at the edge that began this cycle
    if (axi_bvalid && !response_seen) begin
      foreach (open_writes[i]) begin
        if (open_writes[i].response_cycle < 0) begin
          open_writes[i].response_cycle = cycle;
          open_writes[i].last_step = cycle + WINDOW_AFTER_RESPONSE;
          break;
        end
      end
    end
    response_seen = axi_bvalid;
  endfunction

  function automatic model_candidate copy_candidate(input model_candidate original);
    model_candidate duplicate;
    duplicate = new;
    duplicate.model = original.model.copy();
    duplicate.first_new_step = original.first_new_step;
    duplicate.last_new_step = original.last_new_step;
    duplicate.born = cycle;
    return duplicate;
  endfunction

  // Before this cycle's step, let every candidate that still holds the old
  // value of an open write either keep it or take the new one, as a copy of
  // its own. Writes are taken in order, and at the window's end by all.
  function automatic void split_candidates();
    model_candidate candidate;
    model_candidate duplicate;
    int count;
    bit closed;
    closed = 1'b0;
    foreach (open_writes[i]) begin
      if (cycle < open_writes[i].first_step) continue;
      count = candidates.size();
      for (int k = 0; k < count; k++) begin
        candidate = candidates[k];
        if (candidate.first_new_step.exists(open_writes[i].number)) continue;
        if (i > 0 && !candidate.first_new_step.exists(open_writes[i - 1].number)) continue;
        if (open_writes[i].last_step >= 0 && cycle >= open_writes[i].last_step) begin
          candidate.model.write_register(open_writes[i].address, open_writes[i].data, open_writes[i].strobe);
          candidate.first_new_step[open_writes[i].number] = cycle;
          candidate.last_new_step[open_writes[i].number] = cycle;
        end else if (candidates.size() < CANDIDATE_LIMIT) begin
          duplicate = copy_candidate(candidate);
          duplicate.model.write_register(open_writes[i].address, open_writes[i].data, open_writes[i].strobe);
          duplicate.first_new_step[open_writes[i].number] = cycle;
          duplicate.last_new_step[open_writes[i].number] = cycle;
          candidates.push_back(duplicate);
        end else if (!candidate_overflow) begin
          candidate_overflow = 1'b1;
          fail($sformatf("more than %0d model candidates, write %0d not split further", CANDIDATE_LIMIT,
                         open_writes[i].number));
        end
      end
    end

    // Close the windows that every candidate has passed
    while (open_writes.size() > 0 && open_writes[0].last_step >= 0 && cycle >= open_writes[0].last_step) begin
      closed_writes[open_writes[0].number] = open_writes[0];
      void'(open_writes.pop_front());
      closed = 1'b1;
    end
    if (closed || (candidates.size() > 1 && cycle % MERGE_INTERVAL == 0)) merge_candidates();
  endfunction

  // Keep one of each group of candidates whose states are equal. The one
  // kept stands for the steps of all of them, which the traffic did not
  // tell apart.
  function automatic void merge_candidates();
    model_candidate kept [$];
    int match;
    foreach (candidates[k]) begin
      match = -1;
      foreach (kept[j]) begin
        if (match < 0 && kept[j].model.same_state(candidates[k].model)) match = j;
      end
      if (match < 0) begin
        kept.push_back(candidates[k]);
      end else begin
        foreach (candidates[k].first_new_step[number]) begin
          if (!kept[match].first_new_step.exists(number)) continue;
          if (candidates[k].first_new_step[number] < kept[match].first_new_step[number])
            kept[match].first_new_step[number] = candidates[k].first_new_step[number];
          if (candidates[k].last_new_step[number] > kept[match].last_new_step[number])
            kept[match].last_new_step[number] = candidates[k].last_new_step[number];
        end
      end
    end
    candidates = kept;
  endfunction

  // Step every candidate, compare with the model and check the ports, just
  // before each rising edge. Candidates that differ from the design are
  // dropped, and the design fails when none is left.
  task automatic check_cycle();
    logic [255:0] expected_data [$];
    logic [7:0] expected_valid [$];
    logic [7:0] expected_sof [$];
    logic [255:0] data;
    logic [7:0] valid;
    logic [7:0] sof;
    model_candidate kept [$];
    track_config_writes();
    foreach (pin_words[i]) record_word(pin_links[i], pin_words[i]);
    pin_links.delete();
    pin_words.delete();
    split_candidates();
    foreach (candidates[k]) begin
      candidates[k].model.step(core_rst_n, link_data, link_valid, frame_sync, data, valid, sof);
      expected_data.push_back(data);
      expected_valid.push_back(valid);
      expected_sof.push_back(sof);
    end
    if (cycle >= COMPARE_FROM) begin
      foreach (candidates[k]) begin
        if (sector_valid === expected_valid[k] && sector_sof === expected_sof[k] && sector_data === expected_data[k])
          kept.push_back(candidates[k]);
      end
      if (kept.size() > 0) begin
        candidates = kept;
      end else begin
        if (candidates.size() > 1 && mismatch_count < 12)
          fail($sformatf("none of the %0d model candidates for the configuration writes matches the design",
                         candidates.size()));
        for (int s = 0; s < SECTORS; s++) begin
          if (sector_valid[s] !== expected_valid[0][s] || sector_sof[s] !== expected_sof[0][s] ||
              sector_data[32*s +: 32] !== expected_data[0][32*s +: 32]) begin
            mismatch_count++;
            if (mismatch_count <= 12)
              fail($sformatf("sector %0d: valid %0b sof %0b data 0x%08h, model valid %0b sof %0b data 0x%08h", s,
                             sector_valid[s], sector_sof[s], sector_data[32*s +: 32], expected_valid[0][s],
                             expected_sof[0][s], expected_data[0][32*s +: 32]));
            else
              error_count++;
          end
        end
      end
      check_ports();
    end
    if (window_open) begin
      foreach (candidates[k]) begin
        window_values.push_back(candidates[k].model.read_register(window_address));
        window_owners.push_back(candidates[k]);
        window_in_reset.push_back(candidates[k].model.core_in_reset());
      end
    end
    if (cfg_clk) monitor_axi();
  endtask

  initial begin
    model_candidate first;
    first = new;
    first.model = new(BUFFER_DEPTH);
    first.born = 0;
    candidates.push_back(first);
  end

  always @(negedge core_clk) begin
    #(period_ns * 0.375);
    check_cycle();
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      $display("FIGURE header_latency_cycles %0d", max_latency);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Pin level at each core_clk edge, with the edges of the last read request
  // and acceptance, sampled before the edge
  localparam int EDGE_HISTORY = 64;
  bit pin_at_edge [EDGE_HISTORY];
  int edge_count = 0;
  int request_edge = -1;
  int accept_edge = -1;
  int fall_edge = -1;
  bit request_seen = 1'b0;
  logic [1:0] core_read_response;

  always @(negedge core_clk) begin
    #(period_ns * 0.4);
    edge_count++;
    pin_at_edge[edge_count % EDGE_HISTORY] = core_rst_n;
    if (core_rst_n === 1'b0 && pin_at_edge[(edge_count - 1) % EDGE_HISTORY]) fall_edge = edge_count;
    if (axi_arvalid && !request_seen) request_edge = edge_count;
    request_seen = axi_arvalid;
    if (!cfg_clk && axi_arvalid && axi_arready) accept_edge = edge_count;
  end

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_edge();
    do @(negedge core_clk); while (cfg_clk !== 1'b1);
  endtask

  task automatic wait_source_frame_start();
    do wait_cycles(1); while (source_position != source_end);
  endtask

  task automatic wait_source_position(input int position);
    do wait_cycles(1); while (source_position != position - 1);
  endtask

  // AXI write; a positive offset presents the data that many cycles before
  // the address, a negative one the address before the data
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int bready_delay = 0, input int offset = 0);
    int waited;
    response = 2'b11;
    cfg_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = (offset <= 0);
    axi_wvalid = (offset >= 0);

    // Present one channel alone, which must not be accepted
    for (int i = 0; i < ((offset < 0) ? -offset : offset); i++) begin
      cfg_edge();
      if (axi_awready || axi_wready) fail($sformatf("write to 0x%03h accepted with one channel valid", address));
    end
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;

    // Wait for the address and data handshake
    waited = 0;
    while (!(axi_awready && axi_wready) && waited < 16) begin
      cfg_edge();
      waited++;
    end
    if (!(axi_awready && axi_wready)) begin
      fail($sformatf("write to 0x%03h not accepted within 16 cycles", address));
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      @(posedge core_clk);
      return;
    end
    cfg_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = (bready_delay == 0);

    // Wait for the response, within 8 cycles
    waited = 1;
    while (!axi_bvalid && waited < 8) begin
      cfg_edge();
      waited++;
    end
    if (!axi_bvalid) begin
      fail($sformatf("no write response for 0x%03h within 8 cycles", address));
      @(posedge core_clk);
      return;
    end

    // Hold bready low as asked, then take the response. The bench's view of
    // the registers changed at the handshake (see track_config_writes).
    response = axi_bresp;
    repeat (bready_delay) cfg_edge();
    axi_bready = 1'b1;
    if (axi_bresp != response) fail($sformatf("write response for 0x%03h changed while held", address));
    @(posedge core_clk);
  endtask

  // AXI read; the model is sampled every core cycle while it is in flight
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int delay = 0);
    int waited;
    data = '0;
    response = 2'b11;
    cfg_edge();
    repeat (delay) @(negedge core_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    window_address = {address[11:2], 2'b00};
    window_values.delete();
    window_owners.delete();
    window_in_reset.delete();
    window_start = cycle;
    window_open = 1'b1;

    // Wait for the address handshake
    waited = 0;
    while (!axi_arready && waited < 16) begin
      cfg_edge();
      waited++;
    end
    if (!axi_arready) begin
      fail($sformatf("read of 0x%03h not accepted within 16 cycles", address));
      axi_arvalid = 1'b0;
      window_open = 1'b0;
      @(posedge core_clk);
      return;
    end
    cfg_edge();
    axi_arvalid = 1'b0;

    // Wait for the data, within 8 cycles
    waited = 1;
    while (!axi_rvalid && waited < 8) begin
      cfg_edge();
      waited++;
    end
    if (!axi_rvalid) begin
      fail($sformatf("no read data for 0x%03h within 8 cycles", address));
      window_open = 1'b0;
      @(posedge core_clk);
      return;
    end
    data = axi_rdata;
    response = axi_rresp;

    // Let the window include this cycle
    @(posedge core_clk);
    window_open = 1'b0;
  endtask

  // Checked accesses
  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected_response);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != expected_response)
      fail($sformatf("write 0x%08h to 0x%03h: response %0d, expected %0d", data, address, response, expected_response));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != expected_response || data != expected)
      fail($sformatf("read of 0x%03h: 0x%08h response %0d, expected 0x%08h response %0d", address, data, response,
                     expected, expected_response));
  endtask

  task automatic check_cfg_read(input logic [11:0] address);
    check_read(address, cfg_register_value(address), OKAY);
  endtask

  // Drop the candidates that held the read value in none of the read's cycles
  function automatic void drop_unread_candidates();
    model_candidate kept [$];
    foreach (candidates[k]) begin
      if (candidates[k].read_matched || candidates[k].born > window_start) kept.push_back(candidates[k]);
    end
    candidates = kept;
  endfunction

  // Read a core register and check it against the model over the read's window
  task automatic check_core_read(input logic [11:0] address, output logic [31:0] data, input int delay = 0);
    logic [1:0] response;
    bit any_reset;
    bit all_reset;
    bit matched;
    axi_read(address, data, response, delay);
    core_read_response = response;
    if (response == 2'b11) return;
    any_reset = 1'b0;
    all_reset = 1'b1;
    foreach (window_in_reset[i]) begin
      any_reset |= window_in_reset[i];
      all_reset &= window_in_reset[i];
    end
    matched = 1'b0;
    foreach (candidates[k]) candidates[k].read_matched = 1'b0;
    foreach (window_values[i]) begin
      if (window_values[i] == data) begin
        matched = 1'b1;
        window_owners[i].read_matched = 1'b1;
      end
    end
    if (response == SLVERR) begin
      if (!any_reset) fail($sformatf("read of 0x%03h: SLVERR while the core is out of reset", address));
      if (data != 32'h0) fail($sformatf("read of 0x%03h: SLVERR with data 0x%08h", address, data));
    end else if (response == OKAY) begin
      if (all_reset && window_in_reset.size() > 0)
        fail($sformatf("read of 0x%03h: OKAY while the core is in reset", address));
      else if (!matched)
        fail($sformatf("read of 0x%03h: 0x%08h, model 0x%08h", address, data,
                       window_values.size() > 0 ? window_values[window_values.size() - 1] : 32'h0));
      else
        drop_unread_candidates();
    end else begin
      fail($sformatf("read of 0x%03h: response %0d", address, response));
    end
  endtask

  task automatic write_table(input int link, input int module_index, input logic [7:0] entry);
    check_write(table_address(link, module_index), {24'h000000, entry}, 4'hF, OKAY);
  endtask

  // Table value with one bit clear, which differs between neighbouring entries
  function automatic logic [7:0] table_pattern(input int index);
    return 8'hFF ^ (8'h01 << ((index + index / MODULES) % 8));
  endfunction

  // Traffic set-up
  task automatic set_modules(input int link, input int count, input int first = 0);
    module_count[link] = count;
    for (int m = 0; m < count; m++) module_list[link][m] = 4'(first + m);
  endtask

  // Every link maps modules 0 to 3 to four sectors of its own parity
  task automatic spread_tables(input int first_link, input int last_link);
    for (int l = first_link; l <= last_link; l++) begin
      for (int m = 0; m < 4; m++) write_table(l, m, table_entry(1'b1, (l + 2 * m) % SECTORS, 1'b0, m));
      set_modules(l, 4);
    end
  endtask

  // Every link maps modules 0 to 7 to every sector once
  task automatic spread_tables_wide(input int first_link, input int last_link);
    for (int l = first_link; l <= last_link; l++) begin
      for (int m = 0; m < SECTORS; m++) write_table(l, m, table_entry(1'b1, (l + m) % SECTORS, 1'b0, m));
      set_modules(l, SECTORS);
    end
  endtask

  task automatic set_rates(input int first_link, input int last_link, input int rate);
    for (int l = first_link; l <= last_link; l++) link_rate[l] = rate;
  endtask

  // Quiet the given links around a configuration write
  task automatic quiet_write(input logic [15:0] links, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe);
    @(posedge core_clk);
    quiet_links = quiet_links | links;
    wait_cycles(3);
    check_write(address, data, strobe, is_writable(address) ? OKAY : SLVERR);
    wait_cycles(5);
    quiet_links = quiet_links & ~links;
  endtask

  // Reset both domains at the start of the run
  task automatic reset_both();
    cfg_edge();
    cfg_rst_n = 1'b0;
    reset_configuration();
    repeat (6) cfg_edge();
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    core_reset_hold = 1'b0;
    repeat (4) cfg_edge();
    @(posedge core_clk);
    announce("out of reset");
  endtask

  // Read STATUS until bit 0 shows the given value
  task automatic wait_status(input logic in_reset);
    logic [31:0] data;
    logic [1:0] response;
    for (int attempt = 0; attempt < 12; attempt++) begin
      axi_read(STATUS_ADDRESS, data, response);
      if (response != OKAY) fail($sformatf("STATUS read response %0d", response));
      if (data[31:1] != 31'd0) fail($sformatf("STATUS reserved bits set: 0x%08h", data));
      if (data[0] == in_reset) return;
    end
    fail($sformatf("STATUS bit 0 never became %0b", in_reset));
  endtask

  // Header and frame lookups for the checks below
  function automatic int header_count(input int frame, input int sector);
    int key;
    key = (frame % 256) * SECTORS + sector;
    if (!header_count_of.exists(key)) begin
      fail($sformatf("no header of frame %0d on sector %0d", frame % 256, sector));
      return -1;
    end
    return header_count_of[key];
  endfunction

  function automatic bit header_flag(input int frame, input int sector);
    int key;
    key = (frame % 256) * SECTORS + sector;
    if (!header_flag_of.exists(key)) return 1'b0;
    return header_flag_of[key];
  endfunction

  function automatic int total_of(input int frame);
    if (!frame_total.exists(frame % 256)) return 0;
    return frame_total[frame % 256];
  endfunction

  // Let every frame with traffic leave the sector ports
  task automatic drain();
    logic [7:0] last_frame;
    traffic_on = 1'b0;
    bad_tag_rate = 0;
    source_slip_at = 0;
    wait_cycles(1);
    last_frame = frame_id;
    while (in_frame && frame_id == last_frame) wait_cycles(1);
    wait_cycles(272);
    announce("drained");
  endtask

  // Read every counter and compare with the model
  task automatic read_counters();
    logic [31:0] data;
    announce("reading counters");
    for (int l = 0; l < LINKS; l++) begin
      for (int c = 0; c < 4; c++) check_core_read(link_counter_address(l, c), link_counter[l][c]);
    end
    for (int s = 0; s < SECTORS; s++) begin
      for (int c = 0; c < 4; c++) check_core_read(sector_counter_address(s, c), sector_counter[s][c]);
    end
    check_core_read(FRAME_STATUS_ADDRESS, data);
    check_core_read(SYNC_ERRORS_ADDRESS, sync_errors_read);
    check_core_read(MISSING_SYNCS_ADDRESS, missing_syncs_read);
    check_core_read(RESYNCS_ADDRESS, data);
    check_read(STATUS_ADDRESS, 32'h0, OKAY);
  endtask

  // Accounting identity over the counters read at the end. A word that met a
  // write in its window is counted with the value that the candidate's step
  // for that write gives it. Errors are printed only when report is set.
  function automatic int accounting_errors(input model_candidate candidate, input bit report);
    longint received_words [LINKS];
    longint outside_words [LINKS];
    longint unmapped_sent [LINKS];
    longint one_copy [LINKS];
    longint two_copies [LINKS];
    longint copies_low;
    longint copies_high;
    longint outcomes;
    longint received;
    longint tag_errors;
    longint unmapped;
    longint routed;
    longint overlap_low;
    longint overlap_high;
    bit exact;
    int taken;
    int number;
    string problems [$];

    received_words = sent_valid;
    outside_words = outframe_words;
    unmapped_sent = unmapped_words;
    one_copy = single_words;
    two_copies = double_words;
    foreach (deferred_words[i]) begin
      taken = 0;
      for (int j = 0; j < deferred_words[i].write_total; j++) begin
        number = deferred_words[i].write_numbers[j];
        if (!candidate.first_new_step.exists(number) || deferred_words[i].read_step < candidate.first_new_step[number]) break;
        taken = j + 1;
      end
      add_outcome(deferred_words[i].link, deferred_words[i].outcomes[taken], received_words, outside_words, unmapped_sent,
                  one_copy, two_copies);
    end

    copies_low = 0;
    copies_high = 0;
    outcomes = 0;
    exact = 1'b1;
    for (int l = 0; l < LINKS; l++) begin
      received = longint'(link_counter[l][RECEIVED]);
      tag_errors = longint'(link_counter[l][TAG_ERRORS]);
      unmapped = longint'(link_counter[l][UNMAPPED]);
      if (received != received_words[l])
        problems.push_back($sformatf("link %0d received %0d, bench sent %0d counted words", l, received, received_words[l]));
      if (tag_errors < outside_words[l])
        problems.push_back($sformatf("link %0d tag errors %0d below its %0d words outside a frame", l, tag_errors,
                                     outside_words[l]));
      if (tag_errors + unmapped > received)
        problems.push_back($sformatf("link %0d tag errors %0d and unmapped %0d exceed received %0d", l, tag_errors,
                                     unmapped, received));
      if (expect_no_tag_errors && tag_errors != outside_words[l])
        problems.push_back($sformatf("link %0d tag errors %0d, expected only its %0d words outside a frame", l,
                                     tag_errors, outside_words[l]));
      routed = received - tag_errors - unmapped;
      if (tag_errors == outside_words[l]) begin
        if (unmapped != unmapped_sent[l])
          problems.push_back($sformatf("link %0d unmapped %0d, bench sent %0d unmapped words", l, unmapped,
                                       unmapped_sent[l]));
        copies_low += one_copy[l] + 2 * two_copies[l];
        copies_high += one_copy[l] + 2 * two_copies[l];
      end else begin
        if (unmapped > unmapped_sent[l] || unmapped < unmapped_sent[l] - (tag_errors - outside_words[l]))
          problems.push_back($sformatf("link %0d unmapped %0d out of range for %0d unmapped words sent", l, unmapped,
                                       unmapped_sent[l]));
        overlap_low = routed - one_copy[l];
        if (overlap_low < 0) overlap_low = 0;
        overlap_high = (two_copies[l] < routed) ? two_copies[l] : routed;
        if (overlap_low != overlap_high) exact = 1'b0;
        copies_low += routed + overlap_low;
        copies_high += routed + overlap_high;
      end
      outcomes += longint'(link_counter[l][SWITCH_DROPS]);
    end
    for (int s = 0; s < SECTORS; s++) begin
      outcomes += longint'(sector_counter[s][WRITTEN]);
      outcomes += longint'(sector_counter[s][FULL_DROPS]);
      outcomes += longint'(sector_counter[s][CUTOFF_DROPS]);
      if (sector_counter[s][WRITTEN] != delivered[s])
        problems.push_back($sformatf("sector %0d written %0d, but %0d stubs left its port", s, sector_counter[s][WRITTEN],
                                     delivered[s]));
      if (sector_counter[s][TRUNCATED] != truncated_headers[s])
        problems.push_back($sformatf("sector %0d truncated %0d, but %0d headers carried the flag", s,
                                     sector_counter[s][TRUNCATED], truncated_headers[s]));
    end
    if (outcomes < copies_low || outcomes > copies_high)
      problems.push_back($sformatf("routed copies %0d to %0d, but written and dropped add up to %0d", copies_low,
                                   copies_high, outcomes));
    if (report) begin
      foreach (problems[i]) fail(problems[i]);
      announce($sformatf("accounting: %0d routed copies%s, %0d written or dropped", copies_low,
                         exact ? "" : $sformatf(" (up to %0d)", copies_high), outcomes));
    end
    return problems.size();
  endfunction

  // Take the first candidate whose write cycles make the sums add up
  task automatic check_accounting();
    int chosen;
    chosen = 0;
    if (deferred_words.size() > 0) begin
      announce($sformatf("%0d words met a write in its window, %0d model candidates left", deferred_words.size(),
                         candidates.size()));
      foreach (candidates[k]) begin
        if (accounting_errors(candidates[k], 1'b0) == 0) begin
          chosen = k;
          break;
        end
      end
    end
    void'(accounting_errors(candidates[chosen], 1'b1));
    announce($sformatf("%0d sync errors and %0d missing pulses", sync_errors_read, missing_syncs_read));
    if (sync_errors_read != sync_errors_seen)
      fail($sformatf("SYNC_ERRORS %0d, bench saw %0d misplaced pulses", sync_errors_read, sync_errors_seen));
    if (missing_syncs_read != missing_syncs_seen)
      fail($sformatf("MISSING_SYNCS %0d, bench saw %0d frames without a pulse", missing_syncs_read, missing_syncs_seen));
  endtask

  // Every routed copy reached its sector
  function automatic void check_complete_delivery();
    int missing;
    missing = 0;
    foreach (sent_words[key]) begin
      if (!option_covers(sent_words[key], 1'b1)) missing++;
    end
    if (missing > 0) fail($sformatf("%0d routed words did not reach every sector of their entry", missing));
  endfunction

  // End of every run
  task automatic finish_run();
    drain();
    read_counters();
    check_accounting();
    if (expect_complete_delivery) check_complete_delivery();
    case (test_name)
      "overlap": check_overlap();
      "group_burst": check_group_burst();
      "single_group": check_single_group();
      "bank_full": check_bank_full();
      "core_reset": check_core_reset();
      "cfg_reset": check_cfg_reset();
      "tags": check_tags();
      "config_window": check_config_window();
      default: ;
    endcase
    for (int s = 0; s < SECTORS; s++) begin
      if (segment_open[s] && !segment_aborted[s] && segment_seen[s] != segment_expected[s])
        fail($sformatf("sector %0d frame %0d: header count %0d but %0d stubs followed", s, segment_frame[s],
                       segment_expected[s], segment_seen[s]));
    end
    if (headers_seen == 0) fail("no header seen");
    if (workload_first_frame >= 0) begin
      stubs_per_frame = total_of(workload_first_frame + 2);
      for (int f = workload_first_frame + 2; f < workload_first_frame + 10; f++) begin
        if (frame_headers[f % 256] != SECTORS) fail($sformatf("frame %0d has %0d headers", f % 256, frame_headers[f % 256]));
        if (total_of(f) < stubs_per_frame) stubs_per_frame = total_of(f);
        announce($sformatf("frame %0d: %0d stubs on the sector ports", f % 256, total_of(f)));
      end
      $display("FIGURE stubs_per_frame %0d", stubs_per_frame);
      if (stubs_per_frame < SECTORS * BANK_CAP)
        fail($sformatf("%0d stubs per frame under full load, below %0d", stubs_per_frame, SECTORS * BANK_CAP));
    end
    $display("FIGURE header_latency_cycles %0d", max_latency);
    announce($sformatf("%0d headers, %0d model mismatches, %0d errors", headers_seen, mismatch_count, error_count));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Sustained full load
  task automatic run_workload();
    announce("writing link tables");
    spread_tables(0, LINKS - 1);
    set_rates(0, LINKS - 1, 100);
    source_running = 1'b1;
    wait_source_frame_start();
    traffic_on = 1'b1;
    announce("every link valid every cycle");
    wait_cycles(1);
    workload_first_frame = int'(frame_id);
    for (int f = 0; f < 10; f++) begin
      wait_source_frame_start();
      announce($sformatf("frame %0d of 10 sent", f + 1));
    end
  endtask

  // Overlap copies and two links with one module index on one sector
  task automatic run_overlap();
    announce("writing overlap tables");
    write_table(0, 5, table_entry(1'b1, 2, 1'b1, 1));
    write_table(1, 5, table_entry(1'b1, 2, 1'b1, 2));
    write_table(2, 1, table_entry(1'b1, 7, 1'b1, 0));
    write_table(3, 2, 8'h7F);
    write_table(3, 4, table_entry(1'b1, 1, 1'b0, 4));
    write_table(5, 9, table_entry(1'b1, 4, 1'b0, 3));
    write_table(9, 5, table_entry(1'b1, 2, 1'b0, 5));
    write_table(12, 14, table_entry(1'b1, 6, 1'b1, 6));
    set_modules(0, 1, 5);
    mirror_link[1] = 0;
    set_modules(2, 1, 1);
    module_list[3][0] = 4'd2;
    module_list[3][1] = 4'd4;
    module_count[3] = 2;
    set_modules(5, 1, 9);
    set_modules(9, 1, 5);
    module_list[12][0] = 4'd14;
    module_list[12][1] = 4'd5;
    module_count[12] = 2;
    link_rate[0] = 10;
    link_rate[2] = 30;
    link_rate[3] = 30;
    link_rate[5] = 30;
    link_rate[9] = 10;
    link_rate[12] = 30;
    traffic_last_position = 200;
    expect_complete_delivery = 1'b1;
    source_running = 1'b1;
    wait_source_frame_start();
    traffic_on = 1'b1;
    announce("overlap traffic");
    repeat (4) wait_source_frame_start();
  endtask

  task automatic check_overlap();
    announce($sformatf("sectors 2 and 3 got %0d copies from each of links 0 and 1", delivered_from[2][0]));
    if (delivered_from[2][0] == 0 || delivered_from[2][0] != delivered_from[2][1] ||
        delivered_from[3][0] != delivered_from[2][0] || delivered_from[3][1] != delivered_from[2][0])
      fail($sformatf("links 0 and 1 on sectors 2 and 3: %0d %0d %0d %0d stubs", delivered_from[2][0],
                     delivered_from[2][1], delivered_from[3][0], delivered_from[3][1]));
    if (delivered_from[7][2] == 0 || delivered_from[0][2] != delivered_from[7][2])
      fail($sformatf("link 2 on sectors 7 and 0: %0d and %0d stubs", delivered_from[7][2], delivered_from[0][2]));
    if (delivered_from[6][12] == 0 || delivered_from[7][12] != delivered_from[6][12])
      fail($sformatf("link 12 on sectors 6 and 7: %0d and %0d stubs", delivered_from[6][12], delivered_from[7][12]));
    if (delivered_from[2][9] == 0 || delivered_from[3][9] != 0)
      fail($sformatf("link 9 on sectors 2 and 3: %0d and %0d stubs", delivered_from[2][9], delivered_from[3][9]));
  endtask

  // A burst of one group into one sector overflows the group queue
  task automatic run_group_burst();
    announce("writing tables");
    for (int l = 4; l < 8; l++) begin
      write_table(l, 0, table_entry(1'b1, 3, 1'b0, 2));
      set_modules(l, 1);
      link_rate[l] = 0;
    end
    write_table(0, 0, table_entry(1'b1, 0, 1'b0, 1));
    write_table(8, 0, table_entry(1'b1, 5, 1'b0, 1));
    write_table(12, 0, table_entry(1'b1, 6, 1'b0, 1));
    set_modules(0, 1);
    set_modules(8, 1);
    set_modules(12, 1);
    link_rate[0] = 30;
    link_rate[8] = 30;
    link_rate[12] = 30;
    source_running = 1'b1;
    wait_source_frame_start();
    traffic_on = 1'b1;
    wait_source_frame_start();

    // Burst of eight cycles from links 4 to 7
    wait_cycles(20);
    burst_frame = int'(frame_id);
    announce("burst of links 4 to 7 into sector 3");
    set_rates(4, 7, 100);
    wait_cycles(8);
    set_rates(4, 7, 0);
    wait_source_frame_start();
    wait_cycles(1);
    empty_frame = int'(frame_id);

    // Two stubs only, which every queue depth holds
    wait_source_frame_start();
    wait_cycles(30);
    small_frame = int'(frame_id);
    announce("two stubs into sector 3");
    set_rates(4, 5, 100);
    wait_cycles(1);
    set_rates(4, 5, 0);

    // Four stubs in one cycle into the empty sector 0 queue of group 1, once
    // in each bank
    for (int l = 4; l < 8; l++) begin
      write_table(l, 3, table_entry(1'b1, 0, 1'b0, 3));
      set_modules(l, 1, 3);
    end

    // Let the last write's window pass, so that the offered count holds all four
    wait_cycles(WINDOW_AFTER_RESPONSE);
    for (int bank = 0; bank < 2; bank++) begin
      if (bank > 0) begin
        wait_source_frame_start();
        wait_cycles(100);
      end
      announce("links 4 to 7 into sector 0 in one cycle");
      set_rates(4, 7, 100);
      wait_cycles(1);
      set_rates(4, 7, 0);
    end
    wait_source_frame_start();

    // Every link at full rate from late in a frame to position 40 of the
    // next, so that the cutoff finds queues holding two frames, with a
    // different share of the older frame for each window
    announce("full load across the frame boundary");
    for (int l = 0; l < LINKS; l++) begin
      write_table(l, 1, table_entry(1'b1, l % SECTORS, 1'b0, 1));
      write_table(l, 2, table_entry(1'b1, (l + 4) % SECTORS, 1'b0, 2));
      set_modules(l, 2, 1);
    end
    traffic_last_position = 40;
    set_rates(0, LINKS - 1, 100);
    for (int window = 52; window <= 76; window += 12) begin
      traffic_first_position = 256 - window;
      wait_source_frame_start();
      wait_source_position(60);
    end
    traffic_on = 1'b0;
  endtask

  task automatic check_group_burst();
    for (int s = 0; s < SECTORS; s++) begin
      if (sector_counter[s][CUTOFF_DROPS] == 0) fail($sformatf("sector %0d counted no cutoff drops", s));
    end
    announce($sformatf("sector 3: burst frame %0d stubs flag %0b, then %0d and %0d stubs", header_count(burst_frame, 3),
                       header_flag(burst_frame, 3), header_count(empty_frame, 3), header_count(small_frame, 3)));
    if (!header_flag(burst_frame, 3) || header_count(burst_frame, 3) < 1 || header_count(burst_frame, 3) > 31)
      fail($sformatf("burst frame on sector 3: count %0d flag %0b, expected a truncated frame", header_count(burst_frame, 3),
                     header_flag(burst_frame, 3)));
    if (header_flag(empty_frame, 3) || header_count(empty_frame, 3) != 0)
      fail("frame after the burst is not empty and clear on sector 3");
    if (header_flag(small_frame, 3) || header_count(small_frame, 3) != 2)
      fail($sformatf("two-stub frame on sector 3: count %0d flag %0b", header_count(small_frame, 3),
                     header_flag(small_frame, 3)));
    for (int f = small_frame; f < small_frame + 2; f++) begin
      if (header_count(f, 0) != offered[(f % 256) * SECTORS] - ((BUFFER_DEPTH < 4) ? 4 - BUFFER_DEPTH : 0))
        fail($sformatf("frame %0d sector 0: count %0d with %0d offered, four of them in one cycle from group 1", f % 256,
                       header_count(f, 0), offered[(f % 256) * SECTORS]));
    end
  endtask

  // One group alone feeds one sector at full rate
  task automatic run_single_group();
    announce("writing tables");
    for (int l = 8; l < 12; l++) begin
      for (int m = 0; m < 4; m++) write_table(l, m, table_entry(1'b1, 5, 1'b0, m));
      set_modules(l, 4);
    end
    set_rates(8, 11, 100);
    source_running = 1'b1;
    wait_source_frame_start();
    traffic_on = 1'b1;
    wait_cycles(1);
    first_frame = int'(frame_id);
    announce("links 8 to 11 into sector 5 at full rate");
    repeat (5) wait_source_frame_start();
  endtask

  task automatic check_single_group();
    announce($sformatf("sector 5: %0d %0d %0d %0d stubs in the steady frames", header_count(first_frame + 1, 5),
                       header_count(first_frame + 2, 5), header_count(first_frame + 3, 5), header_count(first_frame + 4, 5)));
    for (int f = first_frame + 1; f < first_frame + 5; f++) begin
      if (header_count(f, 5) != BANK_CAP)
        fail($sformatf("frame %0d: %0d stubs on sector 5, expected %0d", f % 256, header_count(f, 5), BANK_CAP));
    end
  endtask

  // A sector offered more than a lowered cap
  task automatic run_bank_full();
    logic [31:0] data;
    announce("cap above 240 and reserved bits");
    check_cfg_read(SECTOR_CONTROL_ADDRESS);
    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_07FF, 4'b0011, OKAY);
    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, OKAY);
    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0064, 4'hF, OKAY);
    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_0064, OKAY);
    announce("writing tables");
    for (int l = 0; l < 8; l++) begin
      write_table(l, 0, table_entry(1'b1, 1, 1'b0, 0));
      set_modules(l, 1);
    end
    write_table(12, 0, table_entry(1'b1, 6, 1'b0, 0));
    set_modules(12, 1);
    set_rates(0, 7, 50);
    link_rate[12] = 20;
    source_running = 1'b1;
    wait_source_frame_start();
    traffic_on = 1'b1;
    wait_cycles(1);
    first_frame = int'(frame_id);
    announce("sector 1 offered about 1000 stubs a frame with cap 100");
    repeat (3) wait_source_frame_start();

    // Raise the cap while no stub is in flight
    traffic_on = 1'b0;
    wait_cycles(40);
    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, 4'hF, OKAY);
    wait_source_frame_start();
    traffic_on = 1'b1;
    wait_cycles(1);
    second_frame = int'(frame_id);
    announce("cap back at 240");
    repeat (2) wait_source_frame_start();

    // Sector 2 fed by one link of every group, cap 120
    announce("sector 2 fed by every group with cap 120");
    traffic_on = 1'b0;
    set_rates(0, LINKS - 1, 0);
    wait_cycles(40);
    check_write(SECTOR_CONTROL_ADDRESS, 32'd120, 4'hF, OKAY);
    for (int l = 2; l < LINKS; l += 4) begin
      write_table(l, 1, table_entry(1'b1, 2, 1'b0, 1));
      set_modules(l, 1, 1);
      link_rate[l] = 100;
    end
    traffic_first_position = 0;
    traffic_last_position = 200;
    wait_source_frame_start();
    traffic_on = 1'b1;
    wait_cycles(1);
    sweep_frame = int'(frame_id);

    // Start the traffic a cycle later in each frame, so that the bank fills a
    // cycle later, and read the bank-full counter while it fills. A read
    // returns the counter at a single edge, so only the sweep lines that edge
    // up with the large step of the discard.
    for (int f = 0; f < SWEEP_FRAMES; f++) begin
      wait_source_position(100);
      while (source_position < 200) check_core_read(sector_counter_address(2, FULL_DROPS), data);
      wait_source_frame_start();
      traffic_first_position = f + 1;
    end
    traffic_first_position = 0;
    traffic_last_position = 511;
  endtask

  task automatic check_bank_full();
    announce($sformatf("sector 1: %0d stubs with cap 100, %0d with cap 240, %0d bank-full drops", header_count(first_frame, 1),
                       header_count(second_frame, 1), sector_counter[1][FULL_DROPS]));
    for (int f = first_frame; f < first_frame + 3; f++) begin
      if (header_count(f, 1) != 100 || !header_flag(f, 1))
        fail($sformatf("frame %0d sector 1: count %0d flag %0b, expected 100 and truncated", f % 256, header_count(f, 1),
                       header_flag(f, 1)));
      if (header_count(f, 6) != offered[(f % 256) * SECTORS + 6] || header_flag(f, 6))
        fail($sformatf("frame %0d sector 6: count %0d flag %0b, %0d offered", f % 256, header_count(f, 6),
                       header_flag(f, 6), offered[(f % 256) * SECTORS + 6]));
    end
    for (int f = second_frame; f < second_frame + 2; f++) begin
      if (header_count(f, 1) != BANK_CAP)
        fail($sformatf("frame %0d sector 1: count %0d, expected %0d", f % 256, header_count(f, 1), BANK_CAP));
    end
    if (sector_counter[1][FULL_DROPS] == 0) fail("sector 1 counted no bank-full drops");
    for (int f = sweep_frame; f < sweep_frame + SWEEP_FRAMES; f++) begin
      if (header_count(f, 2) != 120 || !header_flag(f, 2))
        fail($sformatf("frame %0d sector 2: count %0d flag %0b, expected 120 and truncated", f % 256, header_count(f, 2),
                       header_flag(f, 2)));
    end
  endtask

  // frame_sync early, late, missing and before the first frame
  task automatic run_sync();
    expect_no_tag_errors = 1'b0;
    announce("writing link tables");
    spread_tables_wide(0, LINKS - 1);
    set_rates(0, LINKS - 1, 25);
    traffic_on = 1'b1;
    announce("words before the first frame_sync");
    wait_cycles(40);
    source_running = 1'b1;
    repeat (2) wait_source_frame_start();

    // One cycle late
    wait_cycles(10);
    announce("next pulse one cycle late");
    source_end = 256;
    repeat (2) wait_source_frame_start();

    // Missing
    wait_cycles(10);
    announce("next pulse missing");
    source_skip_pulse = 1'b1;
    repeat (2) wait_source_frame_start();

    // Slipped source starts a frame at position 100
    wait_cycles(1);
    announce("source starts a new frame at position 100");
    source_slip_at = 100;
    repeat (2) wait_source_frame_start();

    // Six cycles early
    wait_cycles(1);
    announce("source starts a new frame at position 250");
    source_slip_at = 250;
    repeat (2) wait_source_frame_start();
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    logic [31:0] data;
    int reset_start;
    announce("writing link tables");
    spread_tables(0, LINKS - 1);
    set_rates(0, LINKS - 1, 50);
    source_running = 1'b1;
    wait_source_frame_start();
    traffic_on = 1'b1;
    repeat (2) wait_source_frame_start();
    reads_around_short_resets();
    wait_source_frame_start();
    wait_source_position(30);

    // Assert the core reset inside the vote window, with links and frame_sync still running
    announce("core reset asserted");
    reset_start = cycle;
    core_reset_hold = 1'b1;
    wait_status(1'b1);
    check_read(link_counter_address(0, RECEIVED), 32'h0, SLVERR);
    check_read(sector_counter_address(3, WRITTEN), 32'h0, SLVERR);
    check_read(FRAME_STATUS_ADDRESS, 32'h0, SLVERR);
    check_write(link_counter_address(0, RECEIVED), 32'h1, 4'hF, SLVERR);
    check_cfg_read(LINK_ENABLE_ADDRESS);
    check_cfg_read(table_address(5, 2));
    while (cycle < reset_start + 60) wait_cycles(1);

    // Release, with a word and a pulse in the first cycle after the reset ends
    restart_after_reset = 1'b1;
    all_links_after_reset = 1'b1;
    core_reset_hold = 1'b0;
    announce("core reset released");
    wait_cycles(4);
    first_frame = int'(release_frame);
    restart_after_reset = 1'b0;
    all_links_after_reset = 1'b0;
    wait_status(1'b0);
    check_core_read(link_counter_address(0, RECEIVED), data);
    repeat (3) wait_source_frame_start();
  endtask

  // Check the answer of the last core register read against the pin. A read
  // accepted at cfg_clk edge A ends in SLVERR with data 0 exactly when the pin
  // is low at some time between edges A-1 and A+1, which are two core_clk
  // edges away from A.
  task automatic check_reset_answer(input logic [11:0] address, input logic [31:0] data, input string label);
    bit pin_low;
    pin_low = 1'b0;
    for (int e = accept_edge - 2; e <= accept_edge + 2; e++) pin_low |= !pin_at_edge[e % EDGE_HISTORY];
    if (pin_low && (core_read_response != SLVERR || data != 32'h0))
      fail($sformatf("%s: read of 0x%03h accepted %0d core_clk edges after the pin fell: 0x%08h response %0d, expected SLVERR",
                     label, address, accept_edge - fall_edge, data, core_read_response));
    if (!pin_low && core_read_response != OKAY)
      fail($sformatf("%s: read of 0x%03h accepted %0d core_clk edges after the pin fell, with the pin high: response %0d",
                     label, address, accept_edge - fall_edge, core_read_response));
    if (pin_low) reset_answers_slverr++;
    else reset_answers_okay++;
  endtask

  // Core register reads presented 0 to 7 core_clk cycles before a short core
  // reset, at both cfg_clk phases, then read again after the reset
  task automatic reads_around_short_resets();
    logic [11:0] addresses [4];
    logic [11:0] address;
    logic [31:0] data;
    int holds [2];
    string label;
    addresses[0] = FRAME_STATUS_ADDRESS;
    addresses[1] = link_counter_address(2, RECEIVED);
    addresses[2] = sector_counter_address(5, WRITTEN);
    addresses[3] = link_counter_address(9, TAG_ERRORS);
    holds[0] = 6;
    holds[1] = 40;
    announce("reads around short core resets");
    foreach (holds[h]) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int lead = 0; lead < 8; lead++) begin
          address = addresses[lead % 4];
          label = $sformatf("reset of %0d cycles, phase %0d, lead %0d", holds[h], phase, lead);
          wait_source_frame_start();
          wait_source_position(90 + 16 * (lead % 4));

          // Fall lead cycles after the request, which the read presents two negative edges after this one
          cfg_edge();
          fork
            begin
              check_core_read(address, data, phase);
              check_reset_answer(address, data, label);
            end
            begin
              repeat (2 + phase + lead) @(posedge core_clk);
              core_reset_hold = 1'b1;
              repeat (holds[h]) @(posedge core_clk);
              core_reset_hold = 1'b0;
            end
          join
          if (fall_edge - request_edge != lead)
            fail($sformatf("%s: the pin fell %0d cycles after the request", label, fall_edge - request_edge));

          // Read after the flag has cleared
          repeat (4) cfg_edge();
          check_core_read(address, data);
          check_reset_answer(address, data, {label, ", after the reset"});
        end
      end
    end
    announce($sformatf("reads around short core resets: %0d SLVERR and %0d OKAY answers", reset_answers_slverr,
                       reset_answers_okay));
  endtask

  task automatic check_core_reset();
    announce($sformatf("frames %0d and %0d after the reset: %0d and %0d stubs", first_frame, (first_frame + 1) % 256,
                       total_of(first_frame), total_of(first_frame + 1)));
    if (total_of(first_frame) == 0 || total_of(first_frame + 1) == 0)
      fail($sformatf("frames %0d and %0d after the reset delivered %0d and %0d stubs", first_frame,
                     (first_frame + 1) % 256, total_of(first_frame), total_of(first_frame + 1)));
  endtask

  // Configuration reset alone in mid-traffic
  task automatic run_cfg_reset();
    announce("writing link tables, cap 200, link 15 disabled");
    spread_tables(0, LINKS - 1);
    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_00C8, 4'hF, OKAY);
    check_write(LINK_ENABLE_ADDRESS, 32'h0000_7FFF, 4'hF, OKAY);
    set_rates(0, LINKS - 1, 25);
    source_running = 1'b1;
    wait_source_frame_start();
    traffic_on = 1'b1;
    repeat (2) wait_source_frame_start();
    wait_source_position(100);

    // Pause the links around the clear, so that no word meets the tables as they change
    quiet_links = 16'hFFFF;
    wait_cycles(4);
    cfg_edge();
    cfg_rst_n = 1'b0;
    announce("configuration reset asserted");
    repeat (3) cfg_edge();
    reset_configuration();
    @(posedge core_clk);
    wait_cycles(4);
    quiet_links = 16'h0000;

    // A read waits through the reset, and a write starts in the first cycle after it
    fork
      check_read(table_address(0, 0), 32'h0, OKAY);
      begin
        repeat (5) cfg_edge();
        cfg_rst_n = 1'b1;
        announce("configuration reset released");
        cfg_edge();
        check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, 4'hF, OKAY);
      end
    join
    check_cfg_read(LINK_ENABLE_ADDRESS);
    check_cfg_read(SECTOR_CONTROL_ADDRESS);
    check_cfg_read(table_address(9, 3));
    wait_source_frame_start();
    wait_cycles(1);
    unmapped_frame = int'(frame_id);
    announce("every stub unmapped");
    wait_source_frame_start();

    // Restore links 0 to 3 while they are quiet
    announce("restoring tables of links 0 to 3");
    @(posedge core_clk);
    quiet_links = 16'h000F;
    wait_cycles(3);
    spread_tables(0, 3);
    wait_cycles(5);
    quiet_links = 16'h0000;
    wait_source_frame_start();
    wait_cycles(1);
    restored_frame = int'(frame_id);
    repeat (2) wait_source_frame_start();
  endtask

  task automatic check_cfg_reset();
    announce($sformatf("%0d stubs while unmapped, %0d after the tables were restored", total_of(unmapped_frame),
                       total_of(restored_frame)));
    if (total_of(unmapped_frame) != 0)
      fail($sformatf("frame %0d delivered %0d stubs with every entry invalid", unmapped_frame, total_of(unmapped_frame)));
    if (frame_headers[unmapped_frame % 256] != SECTORS)
      fail($sformatf("frame %0d has %0d headers during the unmapped period", unmapped_frame, frame_headers[unmapped_frame % 256]));
    if (total_of(restored_frame) == 0)
      fail($sformatf("frame %0d after the tables were restored delivered no stub", restored_frame));
  endtask

  // Register classes, strobes, errors and concurrent accesses
  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [31:0] read_data;
    logic [1:0] read_response;

    // Identifier and status
    announce("identifier and status");
    check_read(ID_ADDRESS, ID_VALUE, OKAY);
    check_write(ID_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    check_read(ID_ADDRESS, ID_VALUE, OKAY);
    check_read(STATUS_ADDRESS, 32'h0, OKAY);
    check_write(STATUS_ADDRESS, 32'h1, 4'hF, SLVERR);
    check_read(STATUS_ADDRESS, 32'h0, OKAY);

    // Link enables with strobes, and address bits [1:0] ignored
    announce("link enables");
    check_cfg_read(LINK_ENABLE_ADDRESS);
    check_write(LINK_ENABLE_ADDRESS, 32'hFFFF_5AA5, 4'b0001, OKAY);
    check_read(LINK_ENABLE_ADDRESS, 32'h0000_FFA5, OKAY);
    check_write(LINK_ENABLE_ADDRESS, 32'h1234_0000, 4'b1100, OKAY);
    check_read(LINK_ENABLE_ADDRESS, 32'h0000_FFA5, OKAY);
    check_write(LINK_ENABLE_ADDRESS | 12'h003, 32'h0000_F7FF, 4'b0011, OKAY);
    check_read(LINK_ENABLE_ADDRESS | 12'h002, 32'h0000_F7FF, OKAY);
    check_write(LINK_ENABLE_ADDRESS, 32'h0000_FFFF, 4'b0000, OKAY);
    check_read(LINK_ENABLE_ADDRESS, 32'h0000_F7FF, OKAY);
    check_write(LINK_ENABLE_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(LINK_ENABLE_ADDRESS, 32'h0000_FFFF, OKAY);

    // Sector control, cap saturation and reserved bits
    announce("sector control");
    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, OKAY);
    check_write(SECTOR_CONTROL_ADDRESS, 32'hFFFF_FFF1, 4'hF, OKAY);
    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, OKAY);
    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0735, 4'b0011, OKAY);
    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_0035, OKAY);
    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0000, 4'b0010, OKAY);
    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_0035, OKAY);
    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0005, 4'b0001, OKAY);
    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_0010, OKAY);
    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, 4'b0001, OKAY);
    check_cfg_read(SECTOR_CONTROL_ADDRESS);

    // Link table entries
    announce("link tables");
    check_cfg_read(table_address(15, 15));
    check_write(table_address(6, 9), 32'hFFFF_FF9A, 4'hF, OKAY);
    check_read(table_address(6, 9), 32'h0000_009A, OKAY);
    check_write(table_address(6, 9), 32'h0000_00FF, 4'b1110, OKAY);
    check_read(table_address(6, 9), 32'h0000_009A, OKAY);
    check_write(table_address(15, 15) | 12'h001, 32'h0000_00C5, 4'h1, OKAY);
    check_read(table_address(15, 15), 32'h0000_00C5, OKAY);
    check_read(table_address(0, 0), 32'h0, OKAY);

    // Unmapped addresses
    announce("unmapped addresses");
    check_read(12'h020, 32'h0, SLVERR);
    check_read(12'h3FC, 32'h0, SLVERR);
    check_read(12'h980, 32'h0, SLVERR);
    check_read(12'hFFC, 32'h0, SLVERR);
    check_write(12'h024, 32'hFFFF_FFFF, 4'hF, SLVERR);
    check_write(12'hA00, 32'hFFFF_FFFF, 4'hF, SLVERR);

    // Read and write accepted in the same cycle
    announce("read and write in the same cycle");
    fork
      axi_write(table_address(2, 9), 32'h0000_0081, 4'hF, write_response);
      axi_read(table_address(2, 9), read_data, read_response);
    join
    if (write_response != OKAY) fail("concurrent table write not OKAY");
    if (read_response != OKAY || (read_data != 32'h0 && read_data != 32'h81))
      fail($sformatf("concurrent table read 0x%08h response %0d, expected 0 or 0x81", read_data, read_response));
    check_read(table_address(2, 9), 32'h0000_0081, OKAY);
    fork
      axi_write(table_address(2, 10), 32'h0000_0082, 4'hF, write_response);
      axi_read(SECTOR_CONTROL_ADDRESS, read_data, read_response);
    join
    if (write_response != OKAY || read_response != OKAY || read_data != 32'h0000_00F0)
      fail($sformatf("concurrent write and SECTOR_CONTROL read: 0x%08h responses %0d %0d", read_data, write_response,
                     read_response));

    // No second write while the first response waits for bready
    announce("write held behind a pending response");
    fork
      axi_write(table_address(4, 10), 32'h0000_0092, 4'hF, write_response, 5);
      begin
        repeat (3) cfg_edge();
        check_write(table_address(4, 11), 32'h0000_0093, 4'hF, OKAY);
      end
    join
    if (write_response != OKAY) fail("held write not OKAY");
    check_read(table_address(4, 10), 32'h0000_0092, OKAY);
    check_read(table_address(4, 11), 32'h0000_0093, OKAY);

    // Address and data presented in different cycles
    announce("address and data apart");
    axi_write(table_address(7, 12), 32'h0000_00B3, 4'hF, write_response, 0, 3);
    if (write_response != OKAY) fail("write with the data first not OKAY");
    axi_write(table_address(7, 13), 32'h0000_00B4, 4'hF, write_response, 0, -3);
    if (write_response != OKAY) fail("write with the address first not OKAY");
    check_read(table_address(7, 12), 32'h0000_00B3, OKAY);
    check_read(table_address(7, 13), 32'h0000_00B4, OKAY);
    check_read(table_address(7, 11), 32'h0000_0000, OKAY);

    // Every table entry, each write overlapped with the read of the entry before
    announce("every link table entry");
    for (int i = 0; i <= LINKS * MODULES; i++) begin
      fork
        if (i < LINKS * MODULES) write_table(i / MODULES, i % MODULES, table_pattern(i));
        if (i > 0) check_read(table_address((i - 1) / MODULES, (i - 1) % MODULES), {24'h0, table_pattern(i - 1)}, OKAY);
      join
    end

    // Configuration reset with the core idle, which clears every entry
    announce("configuration reset clears every entry");
    cfg_edge();
    cfg_rst_n = 1'b0;
    repeat (3) cfg_edge();
    reset_configuration();
    repeat (3) cfg_edge();
    cfg_rst_n = 1'b1;
    for (int i = 0; i < LINKS * MODULES; i++) check_read(table_address(i / MODULES, i % MODULES), 32'h0, OKAY);
    check_cfg_read(LINK_ENABLE_ADDRESS);
    check_cfg_read(SECTOR_CONTROL_ADDRESS);

    // Traffic for the core registers
    announce("light traffic on links 0 to 3");
    for (int l = 0; l < 4; l++) begin
      for (int m = 0; m < 4; m++) write_table(l, m, table_entry(1'b1, (2 * l + m) % SECTORS, 1'b0, l));
      set_modules(l, 4);
    end
    set_rates(0, 3, 30);
    source_running = 1'b1;
    wait_source_frame_start();
    traffic_on = 1'b1;
    wait_source_frame_start();

    // Core registers while traffic runs, and writes to them
    announce("core registers");
    check_core_read(FRAME_STATUS_ADDRESS, data);
    if (!data[8]) fail($sformatf("FRAME_STATUS 0x%08h shows no frame in progress", data));
    check_core_read(SYNC_ERRORS_ADDRESS, data);
    check_core_read(MISSING_SYNCS_ADDRESS, data);
    check_core_read(RESYNCS_ADDRESS, data);
    check_core_read(link_counter_address(1, RECEIVED), data);
    check_core_read(sector_counter_address(2, WRITTEN), data);
    check_core_read(FRAME_STATUS_ADDRESS | 12'h003, data);
    check_write(FRAME_STATUS_ADDRESS, 32'h0, 4'hF, SLVERR);
    check_write(RESYNCS_ADDRESS, 32'h0, 4'hF, SLVERR);
    check_write(link_counter_address(3, SWITCH_DROPS), 32'h0, 4'hF, SLVERR);
    check_write(sector_counter_address(7, TRUNCATED), 32'h0, 4'hF, SLVERR);
    check_core_read(sector_counter_address(7, TRUNCATED), data);

    // A disabled link is ignored
    announce("link 3 disabled under traffic");
    quiet_write(16'h0008, LINK_ENABLE_ADDRESS, 32'h0000_FFF7, 4'hF);
    wait_source_frame_start();
    quiet_write(16'h0008, LINK_ENABLE_ADDRESS, 32'h0000_FFFF, 4'hF);
    wait_source_frame_start();
    check_cfg_read(LINK_ENABLE_ADDRESS);

    // Carry a link counter into bit 16, with link 7 unmapped
    announce($sformatf("link 7 alone for %0d cycles", LONG_RUN_CYCLES));
    set_rates(0, 3, 0);
    link_rate[7] = 100;
    cycle_limit += LONG_RUN_CYCLES;
    wait_cycles(LONG_RUN_CYCLES);
    check_core_read(link_counter_address(7, RECEIVED), data);
    if (data < 32'h0001_0000) fail($sformatf("link 7 received %0d words after %0d cycles", data, LONG_RUN_CYCLES));
    check_core_read(link_counter_address(7, UNMAPPED), data);
  endtask

  // Tag check after a core reset, and a source whose tags jump
  // Scripted patterns of the vote cases
  function automatic void script_clear();
    for (int p = 0; p < 256; p++) begin
      script_links[p] = '0;
      script_step[p] = '0;
      script_lost[p] = 1'b0;
    end
  endfunction

  function automatic void script_word(input int position, input int link, input int step = 0, input bit lost = 1'b0);
    script_links[position][link] = 1'b1;
    script_step[position] = 4'(step);
    script_lost[position] = lost;
  endfunction

  // Sparse frame: words at positions 5, 20 and 40, then one every 8 cycles from 64 to 232
  function automatic void script_sparse(input bit window_words = 1'b1);
    script_clear();
    if (window_words) begin
      script_word(5, 1);
      script_word(20, 2);
      script_word(40, 3);
    end
    for (int p = 64; p <= 232; p += 8) script_word(p, 1 + (p / 8) % 7);
  endfunction

  // Late frame: one word every 4 cycles from 80 to 239, none in the window
  function automatic void script_late();
    script_clear();
    for (int p = 80; p <= 239; p += 4) script_word(p, (p / 4) % 8);
  endfunction

  // Mark the words before the first decision point as lost
  function automatic void script_lose_early();
    for (int p = 0; p < VOTE_APPLY; p++) begin
      if (script_links[p] != '0) script_lost[p] = 1'b1;
    end
  endfunction

  // Sum of the tag error counters, and RESYNCS
  task automatic read_vote_counters(output int tag_errors, output int resyncs);
    logic [31:0] data;
    tag_errors = 0;
    for (int l = 0; l < LINKS; l++) begin
      check_core_read(link_counter_address(l, TAG_ERRORS), data);
      tag_errors += int'(data);
    end
    check_core_read(RESYNCS_ADDRESS, data);
    resyncs = int'(data);
  endtask

  // Every sector of each frame delivers the words offered to it less those
  // expected lost, under a header that carries the source's tag
  function automatic void check_vote_frames(input string name, input int first, input int count);
    int key;
    int expected;
    int total;
    for (int f = first; f < first + count; f++) begin
      total = 0;
      for (int s = 0; s < SECTORS; s++) begin
        key = (f % 256) * SECTORS + s;
        expected = (offered.exists(key) ? offered[key] : 0) - (lost_of.exists(key) ? lost_of[key] : 0);
        total += header_count(f, s);
        if (header_count(f, s) != expected)
          fail($sformatf("%s: frame %0d sector %0d delivered %0d stubs, expected %0d", name, f % 256, s, header_count(f, s),
                         expected));
        if (!header_number_of.exists(key) || header_number_of[key][3:0] != source_tag_of[f % 256])
          fail($sformatf("%s: frame %0d sector %0d header number 0x%02h, source tag %0d", name, f % 256, s,
                         header_number_of.exists(key) ? header_number_of[key] : 8'hxx, source_tag_of[f % 256]));
      end
      announce($sformatf("%s: frame %0d delivered %0d stubs under source tag %0d", name, f % 256, total,
                         source_tag_of[f % 256]));
    end
  endfunction

  // Compare the counter changes of one case with the rule's numbers
  function automatic void check_vote_counts(input string name, input int tag_errors, input int tag_errors_limit,
                                            input bit exact, input int resyncs, input int resyncs_expected);
    announce($sformatf("%s: %0d tag errors, %0d resyncs", name, tag_errors, resyncs));
    if ((exact && tag_errors != tag_errors_limit) || tag_errors > tag_errors_limit)
      fail($sformatf("%s: %0d tag errors, expected %s%0d", name, tag_errors, exact ? "" : "at most ", tag_errors_limit));
    if (resyncs != resyncs_expected)
      fail($sformatf("%s: %0d resyncs, expected %0d", name, resyncs, resyncs_expected));
  endfunction

  // Core reset under sparse traffic, then a lone word with a corrupted tag
  // at the given position of the acquire frame, nothing else in the window
  // and a correct word every 8 cycles from position 64
  task automatic lone_word_after_reset(input int reset_cycles, input int position, input int step);
    string name;
    int acquire_frame;
    int tag_errors;
    int resyncs;
    name = $sformatf("reset for %0d cycles, lone tag +%0d at %0d", reset_cycles, step, position);
    script_sparse();
    script_on = 1'b1;
    wait_source_frame_start();
    wait_source_position(100);
    announce(name);
    core_reset_hold = 1'b1;
    wait_cycles(reset_cycles);
    script_sparse(1'b0);
    script_word(position, 3, step);
    restart_after_reset = 1'b1;
    core_reset_hold = 1'b0;
    wait_cycles(4);
    restart_after_reset = 1'b0;
    acquire_frame = int'(release_frame);
    wait_source_frame_start();
    script_sparse();
    repeat (2) wait_source_frame_start();
    read_vote_counters(tag_errors, resyncs);
    check_vote_counts(name, tag_errors, 1, 1'b0, resyncs, 1);
    check_vote_frames(name, acquire_frame, 2);
  endtask

  task automatic run_tags();
    logic [31:0] data;
    int steps [3] = '{1, 8, 15};
    int first;
    int tag_errors;
    int resyncs;
    int tag_errors_after;
    int resyncs_after;
    announce("writing link tables");
    expect_no_tag_errors = 1'b0;
    spread_tables(0, 7);
    set_rates(0, 7, 50);
    source_running = 1'b1;
    wait_source_frame_start();
    traffic_on = 1'b1;
    repeat (2) wait_source_frame_start();

    // A lone corrupted tag in the acquire frame's window costs at most one stub
    set_rates(0, 7, 0);
    lone_word_after_reset(6, 0, 1);
    lone_word_after_reset(16, 20, 15);
    script_on = 1'b0;
    set_rates(0, 7, 50);
    wait_source_frame_start();
    wait_source_position(120);

    // Core reset, then one bad tag in each of the first two frames
    announce("core reset");
    core_reset_hold = 1'b1;
    wait_cycles(20);
    restart_after_reset = 1'b1;
    all_links_after_reset = 1'b1;
    bad_tag_next = 16'h0001;
    core_reset_hold = 1'b0;
    wait_cycles(4);
    restart_after_reset = 1'b0;
    all_links_after_reset = 1'b0;
    announce("one bad tag in the acquire frame and one in the first checked frame");
    wait_source_frame_start();
    bad_tag_next = 16'h0001;
    wait_source_position(150);
    check_core_read(link_counter_address(0, TAG_ERRORS), data);
    if (data != 32'd1) fail($sformatf("link 0 counted %0d tag errors for one bad tag", data));
    check_core_read(link_counter_address(1, TAG_ERRORS), data);
    if (data != 32'd0) fail($sformatf("link 1 counted %0d tag errors", data));

    // Tags jump by six frames
    wait_source_frame_start();
    announce("source tags jump");
    source_number = source_number + 8'd5;
    wait_cycles(1);
    jump_frame = int'(frame_id);
    repeat (2) wait_source_frame_start();

    // Tags jump to 3, and link 1 alone fills the vote window
    announce($sformatf("source tags jump from %0d to 3, link 1 alone", 4'(source_number + 8'd1)));
    if (source_number[3:0] == 4'd2) fail("the source tag would reach 3 without a jump");
    quiet_links = 16'hFFFD;
    link_rate[1] = 100;
    source_number[3:0] = 4'd2;
    wait_cycles(1);
    lone_frame = int'(frame_id);
    repeat (2) wait_source_frame_start();

    // Sparse frames for the cases of the vote's two decision points
    announce("sparse frames: words at positions 5, 20 and 40, then one every 8 cycles");
    quiet_links = 16'h0000;
    set_rates(0, 7, 0);
    script_sparse();
    script_on = 1'b1;
    repeat (2) wait_source_frame_start();
    read_vote_counters(tag_errors, resyncs);

    // One bad tag alone in a quiet window costs that word only
    foreach (steps[i]) begin
      wait_source_frame_start();
      script_sparse(1'b0);
      script_word(10, 0, steps[i], 1'b1);
      wait_cycles(1);
      first = int'(frame_id);
      announce($sformatf("frame %0d: lone window word with tag +%0d", first, steps[i]));
      wait_source_frame_start();
      script_sparse();
      wait_source_position(200);
      check_vote_frames($sformatf("lone bad tag +%0d", steps[i]), first, 1);
    end
    wait_source_frame_start();
    read_vote_counters(tag_errors_after, resyncs_after);
    check_vote_counts("three lone bad tags", tag_errors_after - tag_errors, 3, 1'b1, resyncs_after - resyncs, 0);
    vote_case_errors += 3;

    // Source one frame ahead with no word in the window: nothing is lost
    wait_source_frame_start();
    announce("source tags one frame ahead, words at positions 80 to 239 only");
    source_number = source_number + 8'd1;
    script_late();
    wait_cycles(1);
    first = int'(frame_id);
    repeat (3) wait_source_frame_start();
    read_vote_counters(tag_errors, resyncs);
    check_vote_counts("slip with quiet windows", tag_errors - tag_errors_after, 0, 1'b1, resyncs - resyncs_after, 1);
    check_vote_frames("slip with quiet windows", first, 3);

    // Slips with words in the window lose the words before position 80 only
    wait_source_frame_start();
    announce("source tags one frame ahead, sparse frames");
    source_number = source_number + 8'd1;
    script_sparse();
    script_lose_early();
    wait_cycles(1);
    first = int'(frame_id);
    wait_source_frame_start();
    script_sparse();
    wait_source_frame_start();
    announce("source tags one frame ahead, one word in the window");
    source_number = source_number + 8'd1;
    script_sparse(1'b0);
    script_word(30, 2);
    script_lose_early();
    wait_source_frame_start();
    script_sparse();
    repeat (2) wait_source_frame_start();
    read_vote_counters(tag_errors_after, resyncs_after);
    check_vote_counts("two slips with words in the window", tag_errors_after - tag_errors, 8, 1'b1,
                      resyncs_after - resyncs, 2);
    check_vote_frames("two slips with words in the window", first, 4);
    vote_case_errors += 8;
    script_on = 1'b0;
  endtask

  task automatic check_tags();
    longint total;
    announce($sformatf("frame with the tag jump: %0d stubs, none before position %0d", total_of(jump_frame), VOTE_APPLY));
    if (total_of(jump_frame) == 0) fail("frame with the tag jump delivered no stub");
    if (min_position_of.exists(jump_frame) && min_position_of[jump_frame] < VOTE_APPLY)
      fail($sformatf("frame with the tag jump delivered a stub from position %0d", min_position_of[jump_frame]));
    if (total_of(jump_frame + 1) == 0) fail("frame after the tag jump delivered no stub");
    announce($sformatf("frame voted by link 1 alone: %0d stubs, then %0d", total_of(lone_frame), total_of(lone_frame + 1)));
    if (total_of(lone_frame) == 0) fail("frame voted by link 1 alone delivered no stub");
    if (min_position_of.exists(lone_frame) && min_position_of[lone_frame] < VOTE_APPLY)
      fail($sformatf("frame voted by link 1 alone delivered a stub from position %0d", min_position_of[lone_frame]));
    if (total_of(lone_frame + 1) == 0) fail("frame after the vote of link 1 alone delivered no stub");
    total = 0;
    for (int l = 0; l < LINKS; l++) total += longint'(link_counter[l][TAG_ERRORS]);
    if (total != longint'(1 + early_words[jump_frame] + early_words[lone_frame] + vote_case_errors))
      fail($sformatf("%0d tag errors, expected 1 plus the %0d and %0d words before position %0d of the two jump frames and %0d of the sparse cases",
                     total, early_words[jump_frame], early_words[lone_frame], VOTE_APPLY, vote_case_errors));
  endtask

  // Configuration writes with traffic through their windows. In each frame
  // one link streams words of the written entry or link, or into the sector
  // whose cap is written, in every cycle from well before the write's
  // handshake to well after its window. Each offset starts the stream one
  // cycle and the write two cycles later, so that the write meets the
  // stream and the frame in another phase.
  localparam int WINDOW_OFFSETS = 3;
  localparam int BACKGROUND_LAST = 34;
  localparam int STREAM_FIRST = 36;
  localparam int WRITE_POSITION = 80;
  localparam int STREAM_LAST = 120;
  localparam int TABLE_LINK = 0;
  localparam int TABLE_MODULE = 5;
  localparam int ENABLE_LINK = 4;
  localparam int CAP_LINK = 8;
  localparam int CAP_SECTOR = 1;
  localparam int LOW_CAP = 16;
  localparam int BACKLOG_LINK = 15;
  localparam int BACKLOG_FIRST = 200;
  localparam int BACKLOG_WRITE = 251;

  // Entries of the written module: every field of B differs from A, and the
  // invalid entry's sector, overlap and layer differ from A's
  localparam logic [7:0] ENTRY_A = {1'b1, 3'd2, 1'b1, 3'd1};
  localparam logic [7:0] ENTRY_B = {1'b1, 3'd5, 1'b0, 3'd6};
  localparam logic [7:0] ENTRY_INVALID = {1'b0, 3'd6, 1'b0, 3'd7};

  string window_names [$];
  int window_writes [$];

  // One frame: background into the sectors of the entries, then the stream
  // and the write
  task automatic window_frame(input string name, input int offset, input int stream_link, input logic [11:0] address,
                              input logic [31:0] data, input string second_name = "",
                              input logic [11:0] second_address = '0, input logic [31:0] second_data = '0);
    logic [31:0] count;
    int first_write;
    wait_source_frame_start();
    set_rates(12, 14, 100);
    wait_source_position(BACKGROUND_LAST + 1);
    set_rates(12, 14, 0);
    wait_source_position(STREAM_FIRST + offset);
    link_rate[stream_link] = 100;
    wait_source_position(WRITE_POSITION + 2 * offset);
    check_write(address, data, 4'hF, OKAY);
    first_write = write_count - 1;
    window_names.push_back($sformatf("%s, offset %0d", name, offset));
    window_writes.push_back(first_write);

    // Start a second write at once, so that its window overlaps the first one's
    if (second_name != "") begin
      check_write(second_address, second_data, 4'hF, OKAY);
      window_names.push_back($sformatf("%s, offset %0d", second_name, offset));
      window_writes.push_back(write_count - 1);
    end
    wait_source_position(STREAM_LAST + offset);
    if (second_name != "")
      announce($sformatf("window of write %0d ends at step %0d, window of write %0d starts at step %0d", first_write,
                         closed_writes[first_write].last_step, first_write + 1, closed_writes[first_write + 1].first_step));
    link_rate[stream_link] = 0;

    // Read the stream link's counters after each write, because the effects
    // of two writes on a counter can cancel by the end of the run
    wait_cycles(4);
    check_core_read(link_counter_address(stream_link, RECEIVED), count);
    check_core_read(link_counter_address(stream_link, UNMAPPED), count);
  endtask

  // Cap 16 written in the next frame's first cycles, while the backlog of two
  // links still goes to the older bank. Whichever step of its window the
  // design takes, the older bank must close in the next cycle, so its backlog
  // becomes bank-full drops and none is left for its cutoff.
  task automatic older_bank_frame(input int offset);
    logic [31:0] cutoff_before;
    logic [31:0] full_before;
    logic [31:0] cutoff_after;
    logic [31:0] full_after;
    int frame_start;
    int number;
    wait_source_frame_start();
    wait_source_position(BACKLOG_FIRST - 40);
    check_core_read(sector_counter_address(CAP_SECTOR, CUTOFF_DROPS), cutoff_before);
    check_core_read(sector_counter_address(CAP_SECTOR, FULL_DROPS), full_before);
    wait_source_position(BACKLOG_FIRST);
    link_rate[CAP_LINK] = 100;
    link_rate[BACKLOG_LINK] = 100;
    fork
      begin
        wait_source_frame_start();
        link_rate[CAP_LINK] = 0;
        link_rate[BACKLOG_LINK] = 0;
        frame_start = cycle + 1;
      end
      begin
        wait_source_position(BACKLOG_WRITE + offset);
        check_write(SECTOR_CONTROL_ADDRESS, 32'(LOW_CAP), 4'b0001, OKAY);
      end
    join
    number = write_count - 1;
    window_names.push_back($sformatf("cap 16 with two banks open, offset %0d", offset));
    window_writes.push_back(number);
    wait_source_position(VOTE_APPLY);
    check_core_read(sector_counter_address(CAP_SECTOR, CUTOFF_DROPS), cutoff_after);
    check_core_read(sector_counter_address(CAP_SECTOR, FULL_DROPS), full_after);
    announce($sformatf("cap 16 with two banks open: window at frame positions %0d to %0d, %0d bank-full and %0d cutoff drops on sector %0d",
                       closed_writes[number].first_step - frame_start, closed_writes[number].last_step - frame_start,
                       full_after - full_before, cutoff_after - cutoff_before, CAP_SECTOR));
    if (cutoff_after != cutoff_before || full_after == full_before)
      fail($sformatf("older bank of sector %0d not closed by cap 16: %0d cutoff and %0d bank-full drops", CAP_SECTOR,
                     cutoff_after - cutoff_before, full_after - full_before));
    check_write(SECTOR_CONTROL_ADDRESS, 32'(BANK_CAP), 4'b0001, OKAY);
  endtask

  task automatic run_config_window();
    announce("writing link tables");
    write_table(TABLE_LINK, TABLE_MODULE, ENTRY_A);
    set_modules(TABLE_LINK, 1, TABLE_MODULE);
    write_table(ENABLE_LINK, 0, table_entry(1'b1, 4, 1'b0, 0));
    set_modules(ENABLE_LINK, 1);
    write_table(CAP_LINK, 0, table_entry(1'b1, CAP_SECTOR, 1'b0, 0));
    set_modules(CAP_LINK, 1);
    write_table(BACKLOG_LINK, 0, table_entry(1'b1, CAP_SECTOR, 1'b0, 0));
    set_modules(BACKLOG_LINK, 1);
    write_table(12, 0, table_entry(1'b1, 2, 1'b0, 0));
    write_table(13, 0, table_entry(1'b1, 3, 1'b0, 0));
    write_table(14, 0, table_entry(1'b1, 5, 1'b0, 0));
    for (int l = 12; l <= 14; l++) set_modules(l, 1);
    source_running = 1'b1;
    wait_source_frame_start();
    traffic_on = 1'b1;
    for (int offset = 0; offset < WINDOW_OFFSETS; offset++) begin
      announce($sformatf("stream from position %0d, write at position %0d", STREAM_FIRST + offset,
                         WRITE_POSITION + 2 * offset));
      window_frame("entry A to B", offset, TABLE_LINK, table_address(TABLE_LINK, TABLE_MODULE), {24'h0, ENTRY_B});
      window_frame("entry B to A", offset, TABLE_LINK, table_address(TABLE_LINK, TABLE_MODULE), {24'h0, ENTRY_A});
      window_frame("entry A to invalid", offset, TABLE_LINK, table_address(TABLE_LINK, TABLE_MODULE),
                   {24'h0, ENTRY_INVALID});
      window_frame("entry invalid to A", offset, TABLE_LINK, table_address(TABLE_LINK, TABLE_MODULE), {24'h0, ENTRY_A});
      window_frame("link 4 disabled", offset, ENABLE_LINK, LINK_ENABLE_ADDRESS, 32'h0000_FFEF);
      window_frame("link 4 enabled", offset, ENABLE_LINK, LINK_ENABLE_ADDRESS, 32'h0000_FFFF);
      window_frame("cap 16 below the fill", offset, CAP_LINK, SECTOR_CONTROL_ADDRESS, 32'(LOW_CAP));
      window_frame("cap 240 on a full bank", offset, CAP_LINK, SECTOR_CONTROL_ADDRESS, 32'(BANK_CAP));
      window_frame("entry A to B", offset, TABLE_LINK, table_address(TABLE_LINK, TABLE_MODULE), {24'h0, ENTRY_B},
                   "link 0 disabled", LINK_ENABLE_ADDRESS, 32'h0000_FFFE);
      window_frame("link 0 enabled", offset, TABLE_LINK, LINK_ENABLE_ADDRESS, 32'h0000_FFFF,
                   "entry B to A", table_address(TABLE_LINK, TABLE_MODULE), {24'h0, ENTRY_A});
    end

    // Send one pulse a cycle late, so that the frames start in the other
    // cfg_clk phase. Only then can a write taken at its response edge land
    // after the older bank's flip with its whole window before the cutoff.
    wait_source_frame_start();
    announce("next pulse one cycle late");
    wait_cycles(1);
    source_end = 256;
    for (int offset = 0; offset < WINDOW_OFFSETS; offset += 2) older_bank_frame(offset);
    wait_source_frame_start();
  endtask

  // Each write is taken at one step that the design's outputs single out,
  // and every word of the written entries went wholly to the old or the
  // new entry's sectors
  task automatic check_config_window();
    int write_number;
    int step;
    bit resolved;
    config_write_t write;
    int incomplete;
    foreach (window_writes[i]) begin
      write_number = window_writes[i];
      if (!closed_writes.exists(write_number)) begin
        fail($sformatf("%s: write %0d has no closed window", window_names[i], write_number));
        continue;
      end
      write = closed_writes[write_number];
      step = candidates[0].first_new_step[write_number];
      resolved = 1'b1;
      foreach (candidates[k]) begin
        if (candidates[k].first_new_step[write_number] != step || candidates[k].last_new_step[write_number] != step)
          resolved = 1'b0;
      end
      if (!resolved)
        fail($sformatf("%s: the traffic leaves steps %0d to %0d for the write", window_names[i],
                       candidates[0].first_new_step[write_number], candidates[0].last_new_step[write_number]));
      announce($sformatf("%s: taken from step %0d, %0d cycles after axi_bvalid rose (allowed %0d to %0d)",
                         window_names[i], step, step - write.response_cycle, write.first_step - write.response_cycle,
                         WINDOW_AFTER_RESPONSE));
    end
    incomplete = 0;
    foreach (sent_words[key]) begin
      if ((key % LINKS == TABLE_LINK || key % LINKS == ENABLE_LINK) && !option_covers(sent_words[key], 1'b1))
        incomplete++;
    end
    if (incomplete > 0)
      fail($sformatf("%0d words of links %0d and %0d did not reach every sector of one entry", incomplete, TABLE_LINK,
                     ENABLE_LINK));
  endtask

  // Random patterns, tables and frame_sync faults
  task automatic run_random();
    bit overlap [LINKS];
    bit fault_last;
    int choice;
    expect_no_tag_errors = 1'b0;
    test_random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h0101_0101 + 1);
    traffic_random_state = 32'h7F4A_7C15 ^ 32'(seed * 32'h0002_0003 + 7);
    source_number = 8'(test_random(256));
    announce("writing random tables");
    for (int l = 0; l < LINKS; l++) begin
      overlap[l] = (test_random(10) < 3);
      for (int m = 0; m < 8; m++)
        write_table(l, m, table_entry(test_random(100) < 85, test_random(SECTORS), overlap[l], test_random(8)));
      set_modules(l, 8);
    end
    random_modules = 1'b1;
    if (test_random(2) == 1) check_write(SECTOR_CONTROL_ADDRESS, 32'(150 + test_random(91)), 4'hF, OKAY);
    if (test_random(2) == 1) check_write(LINK_ENABLE_ADDRESS, 32'hFFFF ^ (32'h1 << test_random(LINKS)), 4'hF, OKAY);
    announce($sformatf("cap %0d, link enables 0x%04h", cap_mirror, enable_mirror));
    bad_tag_rate = 3;
    source_running = 1'b1;
    wait_source_frame_start();
    traffic_on = 1'b1;
    fault_last = 1'b0;
    for (int f = 0; f < 8; f++) begin
      for (int l = 0; l < LINKS; l++) begin
        choice = test_random(6);
        link_rate[l] = (choice == 0) ? 0 : (choice == 1) ? 10 : (choice == 2) ? 25 : (choice == 3) ? 50 : (choice == 4) ? 75 : 100;
      end
      choice = fault_last ? 9 : test_random(5);
      fault_last = (choice < 3);
      if (choice == 0) begin
        announce("next pulse one cycle late");
        wait_cycles(1);
        source_end = 256;
      end else if (choice == 1) begin
        announce("next pulse missing");
        source_skip_pulse = 1'b1;
      end else if (choice == 2) begin
        source_slip_at = 2 + test_random(250);
        announce($sformatf("source starts a new frame at position %0d", source_slip_at));
      end
      wait_source_frame_start();
    end
  endtask

  // Run selection
  initial begin
    foreach (link_rate[l]) begin
      link_rate[l] = 0;
      module_count[l] = 1;
      mirror_link[l] = -1;
      chosen_module[l] = 4'd0;
      sent_valid[l] = 0;
      outframe_words[l] = 0;
      single_words[l] = 0;
      double_words[l] = 0;
      unmapped_words[l] = 0;
      foreach (module_list[l][m]) module_list[l][m] = 4'd0;
      foreach (table_mirror[l][m]) table_mirror[l][m] = 8'h00;
      foreach (link_counter[l][c]) link_counter[l][c] = '0;
    end
    for (int s = 0; s < SECTORS; s++) begin
      segment_open[s] = 1'b0;
      segment_aborted[s] = 1'b0;
      segment_frame[s] = 8'd0;
      segment_expected[s] = 0;
      segment_seen[s] = 0;
      delivered[s] = 0;
      truncated_headers[s] = 0;
      for (int l = 0; l < LINKS; l++) delivered_from[s][l] = 0;
      for (int c = 0; c < 4; c++) sector_counter[s][c] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // Start each run's tags at its own value, so that the votes see many values
    foreach (test_name[i]) source_number = source_number + 8'(test_name[i]);
    @(posedge core_clk);
    $display("stub_router_tb: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    reset_both();
    case (test_name)
      "workload": run_workload();
      "overlap": run_overlap();
      "group_burst": run_group_burst();
      "single_group": run_single_group();
      "bank_full": run_bank_full();
      "sync": run_sync();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "registers": run_registers();
      "tags": run_tags();
      "random": run_random();
      "config_window": run_config_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
