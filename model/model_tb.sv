// Reference model workload runs

module model_tb;
  import stub_router_model_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int TAKEN_FROM = RESET_CYCLES + 2;
  localparam int FIRST_SYNC = 20;
  localparam int FIRST_TAG = 9;
  localparam int TRAFFIC_FRAMES = 14;
  localparam int FLUSH_FRAMES = 2;
  localparam int FRAMES = TRAFFIC_FRAMES + FLUSH_FRAMES;
  localparam int STEADY_FIRST = 1;
  localparam int STEADY_LAST = TRAFFIC_FRAMES - 2;
  localparam int RUN_CYCLES = FIRST_SYNC + FRAME_LENGTH * FRAMES + 20;
  localparam int ONE_GROUP_SECTOR = 3;
  localparam int LATENCY_LIMIT = 13;

  int depth;
  int passed;
  int failed;
  int worst_latency;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Table entry of the workload
  function automatic logic [7:0] table_entry(bit one_group, int link, int module_index);
    if (one_group)
      return (link < 4) ? {1'b1, 3'(ONE_GROUP_SECTOR), 1'b0, 3'(module_index % 8)} : 8'h00;
    return {1'b1, 3'((link + module_index) % SECTORS), module_index == 15, 3'(module_index % 8)};
  endfunction

  // Sector check of a delivered stub
  function automatic bit routes_to(bit one_group, int link, int module_index, int sector);
    logic [7:0] entry;
    entry = table_entry(one_group, link, module_index);
    if (!entry[7])
      return 0;
    return int'(entry[6:4]) == sector || (entry[3] && (int'(entry[6:4]) + 1) % SECTORS == sector);
  endfunction

  task automatic run(string name, bit one_group, output int minimum_total);
    stub_router_model model;
    logic [511:0] link_data;
    logic [15:0] link_valid;
    logic frame_sync;
    logic core_rst_n;
    logic [255:0] sector_data;
    logic [7:0] sector_valid;
    logic [7:0] sector_sof;
    int header_seen [SECTORS];
    int current_frame [SECTORS];
    int next_stub_cycle [SECTORS];
    int header_count [SECTORS][FRAMES];
    int header_number [SECTORS][FRAMES];
    bit header_flag [SECTORS][FRAMES];
    int header_latency [SECTORS][FRAMES];
    int delivered [SECTORS][FRAMES];
    int expected_received [LINKS];
    int expected_tag_errors [LINKS];
    int expected_copies;
    int stub_faults;
    int idle_faults;
    int flagged [SECTORS];
    int delivered_total;

    $display("%s: start, buffer depth %0d", name, depth);
    model = new(depth);
    model.cfg_reset();
    for (int link = 0; link < LINKS; link++)
      for (int module_index = 0; module_index < 16; module_index++)
        model.set_table(link, module_index, table_entry(one_group, link, module_index));

    foreach (header_seen[s]) begin
      header_seen[s] = 0;
      current_frame[s] = -1;
      next_stub_cycle[s] = 0;
      flagged[s] = 0;
      for (int k = 0; k < FRAMES; k++) begin
        header_count[s][k] = -1;
        header_number[s][k] = -1;
        header_flag[s][k] = 0;
        header_latency[s][k] = -1;
        delivered[s][k] = 0;
      end
    end
    foreach (expected_received[link]) begin
      expected_received[link] = 0;
      expected_tag_errors[link] = 0;
    end
    expected_copies = 0;
    stub_faults = 0;
    idle_faults = 0;

    for (int c = 0; c < RUN_CYCLES; c++) begin
      int frame_index;
      int position;
      bit traffic;

      // Drive reset, frame_sync and the links
      core_rst_n = c >= RESET_CYCLES;
      frame_index = (c >= FIRST_SYNC) ? (c - FIRST_SYNC) / FRAME_LENGTH : -1;
      position = (c >= FIRST_SYNC) ? (c - FIRST_SYNC) % FRAME_LENGTH : c;
      frame_sync = c >= FIRST_SYNC && position == 0 && frame_index <= FRAMES;
      traffic = c < FIRST_SYNC + FRAME_LENGTH * TRAFFIC_FRAMES;
      link_data = '0;
      link_valid = '0;
      for (int link = 0; link < LINKS; link++) begin
        int module_index;
        if (!traffic || (one_group && link >= 4))
          continue;
        module_index = position % 16;
        link_valid[link] = 1'b1;
        link_data[32*link +: 32] = {4'(FIRST_TAG + frame_index), 4'(module_index), 8'(frame_index), 8'(position), 4'h0, 4'(link)};
        if (c >= TAKEN_FROM) begin
          expected_received[link]++;
          if (c < FIRST_SYNC)
            expected_tag_errors[link]++;
          else
            expected_copies += table_entry(one_group, link, module_index)[3] ? 2 : 1;
        end
      end

      model.step(core_rst_n, link_data, link_valid, frame_sync, sector_data, sector_valid, sector_sof);

      // Watch the sector ports
      for (int s = 0; s < SECTORS; s++) begin
        logic [31:0] word;
        word = sector_data[32*s +: 32];
        if (!sector_valid[s]) begin
          if (word != '0 || sector_sof[s])
            idle_faults++;
          continue;
        end
        if (sector_sof[s]) begin
          int k;
          k = header_seen[s];
          header_seen[s]++;
          current_frame[s] = k;
          next_stub_cycle[s] = c + 3;
          if (k >= FRAMES) begin
            stub_faults++;
            continue;
          end
          header_count[s][k] = int'(word[7:0]);
          header_number[s][k] = int'(word[31:24]);
          header_flag[s][k] = word[23];
          header_latency[s][k] = c - (FIRST_SYNC + FRAME_LENGTH * k + FRAME_LENGTH - 1);
          if (word[23])
            flagged[s]++;
          if (header_latency[s][k] > worst_latency)
            worst_latency = header_latency[s][k];
          continue;
        end
        if (current_frame[s] < 0 || current_frame[s] >= FRAMES || c != next_stub_cycle[s]) begin
          stub_faults++;
          continue;
        end
        next_stub_cycle[s]++;
        delivered[s][current_frame[s]]++;
        if (int'(word[23:16]) != current_frame[s] || word[31:28] != word[3:0] || !routes_to(one_group, int'(word[31:28]), int'(word[27:24]), s))
          stub_faults++;
      end
    end

    // Report each frame
    minimum_total = -1;
    for (int k = 0; k < FRAMES; k++) begin
      string line;
      int total;
      int truncated;
      total = 0;
      truncated = 0;
      line = "";
      for (int s = 0; s < SECTORS; s++) begin
        line = {line, $sformatf(" %3d", delivered[s][k])};
        total += delivered[s][k];
        truncated += header_flag[s][k];
      end
      $display("%s: frame %2d number 0x%02x stubs%s total %4d truncated %0d", name, k, header_number[0][k] & 255, line, total, truncated);
      if (k >= STEADY_FIRST && k <= STEADY_LAST && (minimum_total < 0 || total < minimum_total))
        minimum_total = total;
    end

    // Check headers and drains
    for (int s = 0; s < SECTORS; s++) begin
      bit counts_match;
      bit numbers_match;
      bit latency_met;
      counts_match = 1;
      numbers_match = 1;
      latency_met = 1;
      for (int k = 0; k < FRAMES; k++) begin
        if (header_count[s][k] != delivered[s][k])
          counts_match = 0;
        if (header_number[s][k] != ((FIRST_TAG + k) & 255))
          numbers_match = 0;
        if (header_latency[s][k] != LATENCY_LIMIT)
          latency_met = 0;
      end
      check(header_seen[s] == FRAMES, $sformatf("%s: sector %0d sends %0d headers, expected %0d", name, s, header_seen[s], FRAMES));
      check(counts_match, $sformatf("%s: sector %0d header counts match the stubs sent", name, s));
      check(numbers_match, $sformatf("%s: sector %0d header numbers follow the tags", name, s));
      check(latency_met, $sformatf("%s: sector %0d headers leave 13 cycles after the frame", name, s));
      check(flagged[s] == int'(model.read_register(12'h90C + 12'(16 * s))), $sformatf("%s: sector %0d SECTOR_TRUNCATED matches the flags", name, s));
    end
    check(stub_faults == 0, $sformatf("%s: %0d stubs out of frame, sector or drain order", name, stub_faults));
    check(idle_faults == 0, $sformatf("%s: %0d idle cycles with data or sof", name, idle_faults));

    // Check the throughput of the steady frames
    for (int k = STEADY_FIRST; k <= STEADY_LAST; k++) begin
      if (one_group) begin
        int others;
        others = 0;
        for (int s = 0; s < SECTORS; s++)
          if (s != ONE_GROUP_SECTOR)
            others += delivered[s][k];
        check(delivered[ONE_GROUP_SECTOR][k] == CAP_LIMIT && others == 0,
              $sformatf("%s: frame %0d delivers %0d on sector %0d", name, k, delivered[ONE_GROUP_SECTOR][k], ONE_GROUP_SECTOR));
        check(header_flag[ONE_GROUP_SECTOR][k], $sformatf("%s: frame %0d is truncated", name, k));
      end
      else begin
        int total;
        bit all_flagged;
        total = 0;
        all_flagged = 1;
        for (int s = 0; s < SECTORS; s++) begin
          total += delivered[s][k];
          all_flagged &= header_flag[s][k];
        end
        check(total >= SECTORS * CAP_LIMIT, $sformatf("%s: frame %0d delivers %0d", name, k, total));
        check(all_flagged, $sformatf("%s: frame %0d is truncated on every sector", name, k));
      end
    end

    // Check the counters
    begin
      longint written;
      longint switch_drops;
      longint full_drops;
      longint cutoff_drops;
      bit links_match;
      written = 0;
      switch_drops = 0;
      full_drops = 0;
      cutoff_drops = 0;
      links_match = 1;
      delivered_total = 0;
      for (int link = 0; link < LINKS; link++) begin
        logic [11:0] base;
        base = 12'h800 + 12'(16 * link);
        if (model.read_register(base) != 32'(expected_received[link]))
          links_match = 0;
        if (model.read_register(base + 12'h4) != 32'(expected_tag_errors[link]))
          links_match = 0;
        if (model.read_register(base + 12'h8) != 0)
          links_match = 0;
        switch_drops += longint'(model.read_register(base + 12'hC));
      end
      for (int s = 0; s < SECTORS; s++) begin
        logic [11:0] base;
        base = 12'h900 + 12'(16 * s);
        written += longint'(model.read_register(base));
        full_drops += longint'(model.read_register(base + 12'h4));
        cutoff_drops += longint'(model.read_register(base + 12'h8));
        for (int k = 0; k < FRAMES; k++)
          delivered_total += delivered[s][k];
      end
      $display("%s: written %0d, switch drops %0d, bank-full drops %0d, cutoff drops %0d", name, written, switch_drops, full_drops, cutoff_drops);
      check(links_match, $sformatf("%s: link counters match the words sent", name));
      check(written == longint'(delivered_total), $sformatf("%s: SECTOR_WRITTEN total %0d, delivered %0d", name, written, delivered_total));
      check(written + switch_drops + full_drops + cutoff_drops == longint'(expected_copies),
            $sformatf("%s: every routed copy is written or counted as a drop (%0d copies)", name, expected_copies));
      check(model.read_register(12'h014) == 0 && model.read_register(12'h018) == 0,
            $sformatf("%s: no sync errors or missing pulses", name));
      check(model.read_register(12'h01C) == 1, $sformatf("%s: one resync after reset", name));
      // The flush frames carry no words, so they end undecided and the last is an acquire frame
      check(model.read_register(12'h010) == {22'h000000, 2'b11, 8'(FIRST_TAG + FRAMES)},
            $sformatf("%s: FRAME_STATUS 0x%08x at the end", name, model.read_register(12'h010)));
    end
    $display("%s: done", name);
  endtask

  initial begin
    int full_minimum;
    int one_group_minimum;
    depth = 8;
    passed = 0;
    failed = 0;
    worst_latency = 0;
    void'($value$plusargs("depth=%d", depth));

    run("full load", 0, full_minimum);
    run("one group", 1, one_group_minimum);

    $display("one group: smallest steady frame %0d stubs on sector %0d", one_group_minimum, ONE_GROUP_SECTOR);
    $display("FIGURE stubs_per_frame %0d", full_minimum);
    $display("FIGURE header_latency_cycles %0d", worst_latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "model_tb: %0d checks failed", failed);
    $finish;
  end

endmodule
