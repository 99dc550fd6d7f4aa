--- a/tb/stub_router_tb.sv
+++ b/tb/stub_router_tb.sv
@@ -14,6 +14,7 @@
   localparam int VOTE_APPLY = 80;
   localparam int BANK_CAP = 240;
   localparam int CAP_MIN = 16;
+  localparam int LEVEL_STEP = 32;
   localparam int COMPARE_FROM = 4;
   localparam int CYCLE_LIMIT = 15000;
   localparam int MESSAGE_LIMIT = 40;
@@ -182,6 +183,7 @@
   logic [7:0] table_mirror [LINKS][MODULES];
   logic [15:0] enable_mirror = 16'hFFFF;
   logic [7:0] cap_mirror = 8'd240;
+  logic [2:0] threshold_mirror = 3'd0;
 
   // Traffic settings, changed by the test sequence at rising edges
   bit traffic_on = 1'b0;
@@ -228,6 +230,7 @@
     logic [7:0] mask;
     logic [7:0] old_mask;
     logic [7:0] delivered;
+    logic [2:0] layer;
     logic [27:0] word;
   } sent_word_t;
   sent_word_t sent_words [int];
@@ -311,6 +314,10 @@
   logic previous_rready = 1'b0;
   logic [1:0] previous_rresp = '0;
   logic [31:0] previous_rdata = '0;
+  int awready_cycle = -1;
+  int bvalid_rise_cycle = -1;
+  int arready_cycle = -1;
+  logic bvalid_before = 1'b0;
 
   // Frames that the run checks at its end
   int workload_first_frame = -1;
@@ -327,6 +334,18 @@
   bit expect_no_tag_errors = 1'b1;
   bit expect_complete_delivery = 1'b0;
   int stubs_per_frame = 0;
+  int workload_floor = SECTORS * BANK_CAP;
+  bit report_inner_share = 1'b0;
+
+  // Fill-threshold runs: level and cap by frame, and the layer at each
+  // drain position of each frame and sector
+  int frame_level [int];
+  int frame_cap [int];
+  int inner_offered [int];
+  int inner_of [int];
+  logic [2:0] drained_layer [int];
+  int rule_frames [$];
+  int meet_frames [$];
 
   // Error reporting
   function automatic void fail(input string message);
@@ -394,6 +413,7 @@
     foreach (table_mirror[l, m]) table_mirror[l][m] = 8'h00;
     enable_mirror = 16'hFFFF;
     cap_mirror = 8'd240;
+    threshold_mirror = 3'd0;
     foreach (candidates[k]) candidates[k].model.cfg_reset();
     open_writes.delete();
     handshake_seen = 1'b0;
@@ -412,6 +432,7 @@
       if (strobe[0]) cap_mirror = data[7:0];
       if (cap_mirror > 8'(BANK_CAP)) cap_mirror = 8'(BANK_CAP);
       if (cap_mirror < 8'(CAP_MIN)) cap_mirror = 8'(CAP_MIN);
+      if (strobe[1]) threshold_mirror = data[10:8];
     end else if (word_address >= 12'h400 && word_address <= 12'h7FC) begin
       link = int'(word_address[9:6]);
       module_index = int'(word_address[5:2]);
@@ -425,7 +446,7 @@
     word_address = {address[11:2], 2'b00};
     if (word_address == ID_ADDRESS) return ID_VALUE;
     if (word_address == LINK_ENABLE_ADDRESS) return {16'h0000, enable_mirror};
-    if (word_address == SECTOR_CONTROL_ADDRESS) return {24'h000000, cap_mirror};
+    if (word_address == SECTOR_CONTROL_ADDRESS) return {21'h000000, threshold_mirror, cap_mirror};
     if (word_address >= 12'h400 && word_address <= 12'h7FC)
       return {24'h000000, table_mirror[int'(word_address[9:6])][int'(word_address[5:2])]};
     return 32'h0000_0000;
@@ -563,6 +584,7 @@
     int write_number;
     int read_step;
     int key;
+    logic [2:0] layer;
     if (!core_live) return;
     new_outcome = word_outcome(enable_mirror[link], table_mirror[link][word[27:24]]);
     old_outcome = new_outcome;
@@ -586,10 +608,12 @@
 
     if (frame_position < VOTE_APPLY) early_words[int'(frame_id)] += 1;
     key = {11'd0, word[23:16], word[15:7], 4'(link)};
-    sent_words[key] = '{new_outcome.mask, old_outcome.mask, 8'h00, word[27:0]};
+    layer = table_mirror[link][word[27:24]][2:0];
+    sent_words[key] = '{new_outcome.mask, old_outcome.mask, 8'h00, layer, word[27:0]};
     if (write_number >= 0) return;
     for (int s = 0; s < SECTORS; s++) begin
       if (new_outcome.mask[s]) offered[int'(frame_id) * SECTORS + s] += 1;
+      if (new_outcome.mask[s] && layer[2:1] == 2'b00) inner_offered[int'(frame_id)] += 1;
     end
   endfunction
 
@@ -734,6 +758,8 @@
       fail($sformatf("stub 0x%08h of link %0d on sectors 0x%02h, which mixes the old entry's 0x%02h and the new one's 0x%02h",
                      word, link, sent.delivered, sent.old_mask, sent.mask));
     sent_words[key] = sent;
+    drained_layer[layer_key(int'(segment_frame[sector]), sector, segment_seen[sector] - 1)] = sent.layer;
+    if (sent.layer[2:1] == 2'b00) inner_of[int'(segment_frame[sector])] += 1;
     if (!min_position_of.exists(int'(word[23:16])) || position < min_position_of[int'(word[23:16])])
       min_position_of[int'(word[23:16])] = position;
   endfunction
@@ -786,6 +812,10 @@
     if (axi_rvalid && axi_rresp == SLVERR && axi_rdata != 32'h0) fail("read data not zero with SLVERR");
     if (monitor_valid && previous_bvalid && previous_bready && axi_bvalid) fail("axi_bvalid still high after its handshake");
     if (monitor_valid && previous_rvalid && previous_rready && axi_rvalid) fail("axi_rvalid still high after its handshake");
+    if (axi_awready) awready_cycle = cycle;
+    if (axi_bvalid && !bvalid_before) bvalid_rise_cycle = cycle;
+    if (axi_arready) arready_cycle = cycle;
+    bvalid_before = axi_bvalid;
     monitor_valid = 1'b1;
     previous_bvalid = axi_bvalid;
     previous_bready = axi_bready;
@@ -1465,8 +1495,13 @@
       "cfg_reset": check_cfg_reset();
       "tags": check_tags();
       "config_window": check_config_window();
+      "threshold_levels": check_threshold_levels();
+      "threshold_meet": check_threshold_meet();
+      "threshold_write": check_threshold_write();
+      "threshold_resets": check_threshold_resets();
       default: ;
     endcase
+    check_rule_frames();
     for (int s = 0; s < SECTORS; s++) begin
       if (segment_open[s] && !segment_aborted[s] && segment_seen[s] != segment_expected[s])
         fail($sformatf("sector %0d frame %0d: header count %0d but %0d stubs followed", s, segment_frame[s],
@@ -1481,8 +1516,9 @@
         announce($sformatf("frame %0d: %0d stubs on the sector ports", f % 256, total_of(f)));
       end
       $display("FIGURE stubs_per_frame %0d", stubs_per_frame);
-      if (stubs_per_frame < SECTORS * BANK_CAP)
-        fail($sformatf("%0d stubs per frame under full load, below %0d", stubs_per_frame, SECTORS * BANK_CAP));
+      if (stubs_per_frame < workload_floor)
+        fail($sformatf("%0d stubs per frame under full load, below %0d", stubs_per_frame, workload_floor));
+      if (report_inner_share) print_inner_share();
     end
     $display("FIGURE header_latency_cycles %0d", max_latency);
     announce($sformatf("%0d headers, %0d model mismatches, %0d errors", headers_seen, mismatch_count, error_count));
@@ -1694,7 +1730,7 @@
     announce("cap above 240 and reserved bits");
     check_cfg_read(SECTOR_CONTROL_ADDRESS);
     check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_07FF, 4'b0011, OKAY);
-    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_07F0, OKAY);
     check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0064, 4'hF, OKAY);
     check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_0064, OKAY);
     announce("writing tables");
@@ -1970,9 +2006,9 @@
     announce("sector control");
     check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, OKAY);
     check_write(SECTOR_CONTROL_ADDRESS, 32'hFFFF_FFF1, 4'hF, OKAY);
-    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_07F0, OKAY);
     check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0735, 4'b0011, OKAY);
-    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_0035, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_0735, OKAY);
     check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0000, 4'b0010, OKAY);
     check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_0035, OKAY);
     check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0005, 4'b0001, OKAY);
@@ -2238,11 +2274,16 @@
     write_table(ENABLE_LINK, 0, table_entry(1'b1, 4, 1'b0, 0));
     set_modules(ENABLE_LINK, 1);
     write_table(CAP_LINK, 0, table_entry(1'b1, 1, 1'b0, 0));
+    write_table(CAP_LINK, 1, table_entry(1'b1, 1, 1'b0, 5));
     set_modules(CAP_LINK, 1);
     write_table(12, 0, table_entry(1'b1, 2, 1'b0, 0));
     write_table(13, 0, table_entry(1'b1, 3, 1'b0, 0));
     write_table(14, 0, table_entry(1'b1, 5, 1'b0, 0));
     for (int l = 12; l <= 14; l++) set_modules(l, 1);
+
+    // Threshold 1 throughout, so that the layer of entry B keeps its stubs
+    // out of sector 5 once the background has filled it to 32
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_01F0, 4'hF, OKAY);
     source_running = 1'b1;
     wait_source_frame_start();
     traffic_on = 1'b1;
@@ -2257,7 +2298,13 @@
       window_frame("link 4 disabled", offset, ENABLE_LINK, LINK_ENABLE_ADDRESS, 32'h0000_FFEF);
       window_frame("link 4 enabled", offset, ENABLE_LINK, LINK_ENABLE_ADDRESS, 32'h0000_FFFF);
       window_frame("cap 16 below the fill", offset, CAP_LINK, SECTOR_CONTROL_ADDRESS, 32'(LOW_CAP));
-      window_frame("cap 240 on a full bank", offset, CAP_LINK, SECTOR_CONTROL_ADDRESS, 32'(BANK_CAP));
+      window_frame("cap 240 on a full bank", offset, CAP_LINK, SECTOR_CONTROL_ADDRESS, 32'h0000_01F0);
+
+      // Outer-layer stream into sector 1 above the level
+      set_modules(CAP_LINK, 1, 1);
+      window_frame("threshold 1 to 0 on a restricted bank", offset, CAP_LINK, SECTOR_CONTROL_ADDRESS, 32'h0000_00F0);
+      window_frame("threshold 0 to 1 above the level", offset, CAP_LINK, SECTOR_CONTROL_ADDRESS, 32'h0000_01F0);
+      set_modules(CAP_LINK, 1);
     end
     wait_source_frame_start();
   endtask
@@ -2291,10 +2338,11 @@
                          window_names[i], step, step - write.response_cycle, write.first_step - write.response_cycle,
                          WINDOW_AFTER_RESPONSE));
     end
+    // The fill rule may remove an outer-layer stub, so a word may also reach no sector
     incomplete = 0;
     foreach (sent_words[key]) begin
       if ((key % LINKS == TABLE_LINK || key % LINKS == ENABLE_LINK) && sent_words[key].delivered != sent_words[key].mask &&
-          sent_words[key].delivered != sent_words[key].old_mask)
+          sent_words[key].delivered != sent_words[key].old_mask && sent_words[key].delivered != 8'h00)
         incomplete++;
     end
     if (incomplete > 0)
@@ -2349,6 +2397,522 @@
     end
   endtask
 
+  // Fill-threshold checks
+  function automatic int layer_key(input int frame, input int sector, input int position);
+    return ((frame % 256) * SECTORS + sector) * 256 + position;
+  endfunction
+
+  // Highest drain position of an outer-layer stub, -1 when there is none
+  function automatic int last_outer(input int frame, input int sector);
+    int count;
+    int key;
+    count = header_count(frame, sector);
+    for (int position = count - 1; position >= 0; position--) begin
+      key = layer_key(frame, sector, position);
+      if (drained_layer.exists(key) && drained_layer[key][2:1] != 2'b00) return position;
+    end
+    return -1;
+  endfunction
+
+  function automatic int last_outer_any(input int frame);
+    int highest;
+    highest = -1;
+    for (int s = 0; s < SECTORS; s++) begin
+      if (last_outer(frame, s) > highest) highest = last_outer(frame, s);
+    end
+    return highest;
+  endfunction
+
+  function automatic bit outer_between(input int frame, input int sector, input int first, input int last);
+    int key;
+    for (int position = first; position <= last; position++) begin
+      key = layer_key(frame, sector, position);
+      if (drained_layer.exists(key) && drained_layer[key][2:1] != 2'b00) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void note_rule_frame(input int frame, input int level, input int cap);
+    frame_level[frame % 256] = level;
+    frame_cap[frame % 256] = cap;
+    rule_frames.push_back(frame);
+  endfunction
+
+  // Frames with one level and cap throughout: the bank holds stubs of any
+  // layer below the level and inner-layer stubs only from the level on
+  function automatic void check_rule_frames();
+    int frame;
+    int level;
+    int cap;
+    int count;
+    int load;
+    foreach (rule_frames[i]) begin
+      frame = rule_frames[i] % 256;
+      level = frame_level[frame];
+      cap = frame_cap[frame];
+      for (int s = 0; s < SECTORS; s++) begin
+        count = header_count(frame, s);
+        load = offered.exists(frame * SECTORS + s) ? offered[frame * SECTORS + s] : 0;
+        if (count < 0) continue;
+        if (count > cap) fail($sformatf("frame %0d sector %0d: %0d stubs above the cap %0d", frame, s, count, cap));
+        if (level > 0 && level < cap) begin
+          if (last_outer(frame, s) >= level)
+            fail($sformatf("frame %0d sector %0d: outer-layer stub at position %0d, level %0d", frame, s,
+                           last_outer(frame, s), level));
+          if (load >= cap + 64 && count < level)
+            fail($sformatf("frame %0d sector %0d: %0d stubs with %0d offered, below the level %0d", frame, s, count,
+                           load, level));
+        end else if (load >= cap + 64 && count != cap) begin
+          fail($sformatf("frame %0d sector %0d: %0d stubs with %0d offered, cap %0d at or below the level %0d", frame,
+                         s, count, load, cap, level));
+        end
+      end
+    end
+    if (rule_frames.size() > 0) announce($sformatf("%0d frames checked against their level and cap", rule_frames.size()));
+  endfunction
+
+  // Share of inner-layer stubs in the steady frames of the workload
+  function automatic void print_inner_share();
+    longint inner_kept;
+    longint inner_sent;
+    longint kept;
+    inner_kept = 0;
+    inner_sent = 0;
+    kept = 0;
+    for (int f = workload_first_frame + 2; f < workload_first_frame + 10; f++) begin
+      if (inner_of.exists(f % 256)) inner_kept += inner_of[f % 256];
+      if (inner_offered.exists(f % 256)) inner_sent += inner_offered[f % 256];
+      kept += total_of(f);
+    end
+    if (kept == 0) begin
+      fail("no stub kept in the steady frames");
+      return;
+    end
+    announce($sformatf("inner-layer stubs: %0d of %0d kept, %0d of %0d offered", inner_kept, kept, inner_kept, inner_sent));
+    announce($sformatf("reserved slots filled: %0.1f of %0d per bank and frame",
+                       real'(kept - 8 * SECTORS * 7 * LEVEL_STEP) / real'(8 * SECTORS), BANK_CAP - 7 * LEVEL_STEP));
+    $display("FIGURE inner_share_pct %0d", (100 * inner_kept + kept / 2) / kept);
+  endfunction
+
+  // Full load with the last 16 slots kept for layers 0 and 1
+  task automatic run_threshold_workload();
+    announce("writing link tables, threshold 7");
+    spread_tables(0, LINKS - 1);
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_07F0, 4'b0011, OKAY);
+    set_rates(0, LINKS - 1, 100);
+    source_running = 1'b1;
+    wait_source_frame_start();
+    traffic_on = 1'b1;
+    announce("every link valid every cycle");
+    wait_cycles(1);
+    workload_first_frame = int'(frame_id);
+    workload_floor = SECTORS * 7 * LEVEL_STEP;
+    report_inner_share = 1'b1;
+    for (int f = 2; f < 10; f++) note_rule_frame(workload_first_frame + f, 7 * LEVEL_STEP, BANK_CAP);
+    for (int f = 0; f < 10; f++) begin
+      wait_source_frame_start();
+      announce($sformatf("frame %0d of 10 sent", f + 1));
+    end
+  endtask
+
+  // Threshold values 1, 7 and 0, with caps at, below and above the level
+  int level_frames [5];
+  int level_values [5] = '{1, 7, 7, 7, 0};
+  int level_caps [5] = '{240, 224, 223, 225, 240};
+
+  task automatic run_threshold_levels();
+    announce("writing link tables");
+    spread_tables(0, LINKS - 1);
+    set_rates(0, LINKS - 1, 100);
+    traffic_first_position = 0;
+    traffic_last_position = 200;
+    source_running = 1'b1;
+
+    // Change the field in a frame without traffic, after the cutoff of the one before
+    for (int phase = 0; phase < 5; phase++) begin
+      if (phase > 0) wait_source_position(20);
+      announce($sformatf("threshold %0d, cap %0d", level_values[phase], level_caps[phase]));
+      check_write(SECTOR_CONTROL_ADDRESS, {21'h0, 3'(level_values[phase]), 8'(level_caps[phase])}, 4'b0011, OKAY);
+      wait_source_frame_start();
+      traffic_on = 1'b1;
+      wait_cycles(1);
+      level_frames[phase] = int'(frame_id);
+      note_rule_frame(level_frames[phase], LEVEL_STEP * level_values[phase], level_caps[phase]);
+      wait_source_position(210);
+      traffic_on = 1'b0;
+      wait_source_frame_start();
+      wait_cycles(1);
+    end
+  endtask
+
+  task automatic check_threshold_levels();
+    for (int phase = 0; phase < 5; phase++)
+      announce($sformatf("threshold %0d, cap %0d: frame %0d, sector 0 count %0d, last outer-layer stub at %0d",
+                         level_values[phase], level_caps[phase], level_frames[phase] % 256,
+                         header_count(level_frames[phase], 0), last_outer(level_frames[phase], 0)));
+    if (last_outer_any(level_frames[4]) < 7 * LEVEL_STEP)
+      fail($sformatf("threshold 0: no outer-layer stub at position %0d or above", 7 * LEVEL_STEP));
+  endtask
+
+  // An inner and an outer head when the fill reaches the level
+  localparam int MEET_SECTOR = 4;
+  localparam int MEET_PREFILL = 20;
+  localparam int MEET_BURST = 14;
+
+  task automatic run_threshold_meet();
+    int first;
+    int second;
+    announce("writing tables: link 0 outer layer, links 4 and 8 inner layers, all into sector 4");
+    write_table(0, 0, table_entry(1'b1, MEET_SECTOR, 1'b0, 2));
+    write_table(4, 0, table_entry(1'b1, MEET_SECTOR, 1'b0, 1));
+    write_table(8, 0, table_entry(1'b1, MEET_SECTOR, 1'b0, 0));
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_01F0, 4'b0011, OKAY);
+    source_running = 1'b1;
+    wait_source_frame_start();
+    traffic_on = 1'b1;
+
+    // Fill to 20 from link 8, then start links 0 and 4 one or two cycles
+    // apart, so that either layer can take the last slot below the level
+    for (int k = 0; k < 4; k++) begin
+      first = (k % 2 == 0) ? 0 : 4;
+      second = 4 - first;
+      wait_source_position(20);
+      meet_frames.push_back(int'(frame_id));
+      note_rule_frame(int'(frame_id), LEVEL_STEP, BANK_CAP);
+      link_rate[8] = 100;
+      wait_cycles(MEET_PREFILL);
+      link_rate[8] = 0;
+      wait_cycles(20);
+      announce($sformatf("link %0d starts %0d cycles before link %0d", first, 1 + k / 2, second));
+      link_rate[first] = 100;
+      wait_cycles(1 + k / 2);
+      link_rate[second] = 100;
+      wait_cycles(MEET_BURST);
+      link_rate[first] = 0;
+      link_rate[second] = 0;
+      wait_source_frame_start();
+    end
+  endtask
+
+  task automatic check_threshold_meet();
+    int frame;
+    int count;
+    int key;
+    int outer_sent;
+    int outer_delivered;
+    bit inner_last;
+    bit outer_last;
+    inner_last = 1'b0;
+    outer_last = 1'b0;
+    foreach (meet_frames[i]) begin
+      frame = meet_frames[i] % 256;
+      count = header_count(frame, MEET_SECTOR);
+      key = layer_key(frame, MEET_SECTOR, LEVEL_STEP - 1);
+      if (count < LEVEL_STEP || !drained_layer.exists(key)) begin
+        fail($sformatf("frame %0d sector %0d: %0d stubs, the level %0d not reached", frame, MEET_SECTOR, count, LEVEL_STEP));
+        continue;
+      end
+      announce($sformatf("frame %0d: %0d offered, %0d kept, layer %0d at position %0d", frame,
+                         offered[frame * SECTORS + MEET_SECTOR], count, drained_layer[key], LEVEL_STEP - 1));
+      if (drained_layer[key][2:1] == 2'b00) inner_last = 1'b1;
+      else outer_last = 1'b1;
+      if (header_flag(frame, MEET_SECTOR) != (count < offered[frame * SECTORS + MEET_SECTOR]))
+        fail($sformatf("frame %0d sector %0d: flag %0b with %0d of %0d kept", frame, MEET_SECTOR,
+                       header_flag(frame, MEET_SECTOR), count, offered[frame * SECTORS + MEET_SECTOR]));
+    end
+    if (!inner_last || !outer_last)
+      fail($sformatf("position %0d held an inner-layer stub %0b and an outer-layer stub %0b, expected both", LEVEL_STEP - 1,
+                     inner_last, outer_last));
+
+    // Every outer-layer stub that was not kept is one bank-full drop
+    outer_sent = 0;
+    outer_delivered = 0;
+    foreach (sent_words[index]) begin
+      if (sent_words[index].mask[MEET_SECTOR] && sent_words[index].layer[2:1] != 2'b00) begin
+        outer_sent++;
+        if (sent_words[index].delivered[MEET_SECTOR]) outer_delivered++;
+      end
+    end
+    announce($sformatf("sector %0d: %0d outer-layer stubs sent, %0d kept, %0d bank-full drops", MEET_SECTOR, outer_sent,
+                       outer_delivered, sector_counter[MEET_SECTOR][FULL_DROPS]));
+    if (link_counter[0][SWITCH_DROPS] != 0 || link_counter[4][SWITCH_DROPS] != 0 || link_counter[8][SWITCH_DROPS] != 0)
+      fail("switch drops on links 0, 4 or 8");
+    if (sector_counter[MEET_SECTOR][CUTOFF_DROPS] != 0) fail("cutoff drops on the meeting sector");
+    if (sector_counter[MEET_SECTOR][FULL_DROPS] == 0 ||
+        sector_counter[MEET_SECTOR][FULL_DROPS] != 32'(outer_sent - outer_delivered))
+      fail($sformatf("sector %0d: %0d bank-full drops, but %0d outer-layer stubs were removed", MEET_SECTOR,
+                     sector_counter[MEET_SECTOR][FULL_DROPS], outer_sent - outer_delivered));
+  endtask
+
+  // Field writes under full load, in mid-frame and at a frame boundary
+  int lower_frame = -1;
+  int raise_frame = -1;
+  int clear_frame = -1;
+  int cap_frame = -1;
+  int boundary_frame = -1;
+
+  task automatic run_threshold_write();
+    announce("writing link tables, links 12 to 15 with outer-layer overlap entries");
+    spread_tables(0, LINKS - 1);
+    for (int l = 12; l < LINKS; l++) write_table(l, 2, table_entry(1'b1, (l + 4) % SECTORS, 1'b1, 2));
+    set_rates(0, LINKS - 1, 100);
+    source_running = 1'b1;
+    wait_source_frame_start();
+    traffic_on = 1'b1;
+    wait_cycles(1);
+
+    lower_frame = int'(frame_id);
+    wait_source_position(170);
+    announce("threshold 2, below the fill");
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0200, 4'b0010, OKAY);
+    wait_source_frame_start();
+    wait_cycles(1);
+
+    raise_frame = int'(frame_id);
+    wait_source_position(100);
+    announce("threshold 7, above the fill, with the cap written by the same access");
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_07F0, 4'b0011, OKAY);
+    wait_source_frame_start();
+    wait_cycles(1);
+
+    clear_frame = int'(frame_id);
+    wait_source_position(236);
+    announce("threshold 0, with the fill above the level");
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0000, 4'b0010, OKAY);
+    wait_source_frame_start();
+    wait_cycles(1);
+
+    cap_frame = int'(frame_id);
+    note_rule_frame(cap_frame, 5 * LEVEL_STEP, 200);
+    wait_source_position(100);
+    announce("threshold 5 and cap 200 in one access");
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_05C8, 4'b0011, OKAY);
+    wait_source_frame_start();
+    wait_cycles(1);
+
+    // The last write lands in the next frame, before the cutoff of this one
+    boundary_frame = int'(frame_id);
+    wait_source_position(12);
+    announce("threshold 6 and cap 240");
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_06F0, 4'b0011, OKAY);
+    wait_source_position(246);
+    announce("threshold 0 across the frame boundary");
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0000, 4'b0010, OKAY);
+    wait_source_frame_start();
+  endtask
+
+  task automatic check_threshold_write();
+    announce($sformatf("last outer-layer stubs at positions %0d, %0d, %0d, %0d and %0d", last_outer_any(lower_frame),
+                       last_outer_any(raise_frame), last_outer_any(clear_frame), last_outer_any(cap_frame),
+                       last_outer_any(boundary_frame)));
+    if (last_outer_any(lower_frame) < 100 || last_outer_any(lower_frame) >= 190)
+      fail($sformatf("frame %0d, threshold 2 from position 170: last outer-layer stub at %0d", lower_frame % 256,
+                     last_outer_any(lower_frame)));
+    for (int s = 0; s < SECTORS; s++) begin
+      if (outer_between(raise_frame, s, 2 * LEVEL_STEP, 2 * LEVEL_STEP + 7))
+        fail($sformatf("frame %0d sector %0d: outer-layer stub just above level 64 before the raise", raise_frame % 256, s));
+      if (last_outer(raise_frame, s) >= 7 * LEVEL_STEP)
+        fail($sformatf("frame %0d sector %0d: outer-layer stub at %0d after the raise to 7", raise_frame % 256, s,
+                       last_outer(raise_frame, s)));
+      if (header_count(clear_frame, s) != BANK_CAP)
+        fail($sformatf("frame %0d sector %0d: %0d stubs after the threshold was cleared", clear_frame % 256, s,
+                       header_count(clear_frame, s)));
+    end
+    if (last_outer_any(raise_frame) < 100)
+      fail($sformatf("frame %0d: no outer-layer stub above the old level after the raise", raise_frame % 256));
+    if (last_outer_any(clear_frame) < 7 * LEVEL_STEP)
+      fail($sformatf("frame %0d: no outer-layer stub above level 224 after the clear", clear_frame % 256));
+    if (last_outer_any(boundary_frame) < 6 * LEVEL_STEP)
+      fail($sformatf("frame %0d: no outer-layer stub above level 192 after the clear in the next frame",
+                     boundary_frame % 256));
+  endtask
+
+  // Each reset alone under full load with the field set
+  int cfg_frame = -1;
+
+  task automatic run_threshold_resets();
+    logic [31:0] data;
+    int reset_start;
+    announce("writing link tables, threshold 2");
+    spread_tables(0, LINKS - 1);
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_02F0, 4'b0011, OKAY);
+    set_rates(0, LINKS - 1, 100);
+    source_running = 1'b1;
+    wait_source_frame_start();
+    traffic_on = 1'b1;
+    wait_cycles(1);
+    note_rule_frame(int'(frame_id), 2 * LEVEL_STEP, BANK_CAP);
+    wait_source_frame_start();
+    wait_source_position(120);
+
+    // Core reset alone while every bank is restricted
+    announce("core reset asserted");
+    reset_start = cycle;
+    core_reset_hold = 1'b1;
+    wait_status(1'b1);
+    check_read(sector_counter_address(3, FULL_DROPS), 32'h0, SLVERR);
+    check_cfg_read(SECTOR_CONTROL_ADDRESS);
+    while (cycle < reset_start + 40) wait_cycles(1);
+
+    // Release, with words, a pulse and a register read in the first cycle after it
+    restart_after_reset = 1'b1;
+    all_links_after_reset = 1'b1;
+    core_reset_hold = 1'b0;
+    announce("core reset released");
+    fork
+      check_cfg_read(SECTOR_CONTROL_ADDRESS);
+      begin
+        wait_cycles(4);
+        restart_after_reset = 1'b0;
+        all_links_after_reset = 1'b0;
+      end
+    join
+    first_frame = int'(release_frame);
+    note_rule_frame(first_frame, 2 * LEVEL_STEP, BANK_CAP);
+    note_rule_frame(first_frame + 1, 2 * LEVEL_STEP, BANK_CAP);
+    wait_status(1'b0);
+    check_core_read(sector_counter_address(3, FULL_DROPS), data);
+    repeat (2) wait_source_frame_start();
+
+    // Configuration reset alone, links paused around the clear of the tables
+    wait_source_position(116);
+    cfg_frame = int'(frame_id);
+    quiet_links = 16'hFFFF;
+    wait_cycles(4);
+    cfg_edge();
+    cfg_rst_n = 1'b0;
+    announce("configuration reset asserted");
+    repeat (3) cfg_edge();
+    reset_configuration();
+    @(posedge core_clk);
+    wait_cycles(4);
+    quiet_links = 16'h0000;
+
+    // A read waits through the reset, and a write starts in the first cycle after it
+    fork
+      check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, OKAY);
+      begin
+        repeat (5) cfg_edge();
+        cfg_rst_n = 1'b1;
+        announce("configuration reset released");
+        cfg_edge();
+        check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0100, 4'b0010, OKAY);
+      end
+    join
+    check_cfg_read(SECTOR_CONTROL_ADDRESS);
+    wait_source_frame_start();
+
+    // Restore links 0 to 7 while they are quiet
+    announce("restoring tables of links 0 to 7, threshold 1");
+    @(posedge core_clk);
+    quiet_links = 16'h00FF;
+    wait_cycles(3);
+    spread_tables(0, 7);
+    wait_cycles(5);
+    quiet_links = 16'h0000;
+    wait_source_frame_start();
+    wait_cycles(1);
+    restored_frame = int'(frame_id);
+    note_rule_frame(restored_frame, LEVEL_STEP, BANK_CAP);
+    wait_source_frame_start();
+  endtask
+
+  task automatic check_threshold_resets();
+    announce($sformatf("frames %0d and %0d after the core reset: %0d and %0d stubs", first_frame % 256,
+                       (first_frame + 1) % 256, total_of(first_frame), total_of(first_frame + 1)));
+    if (total_of(first_frame) == 0 || total_of(first_frame + 1) == 0)
+      fail("no stub in the frames after the core reset");
+    announce($sformatf("frame %0d of the configuration reset: last outer-layer stub at %0d", cfg_frame % 256,
+                       last_outer_any(cfg_frame)));
+    if (last_outer_any(cfg_frame) < 2 * LEVEL_STEP)
+      fail($sformatf("frame %0d: no outer-layer stub above level 64 after the configuration reset", cfg_frame % 256));
+    if (total_of(restored_frame) == 0) fail("no stub after the tables were restored");
+  endtask
+
+  // Field access, strobes, reserved bits and read-back order
+  task automatic run_threshold_registers();
+    logic [1:0] write_response;
+    logic [31:0] read_data;
+    logic [1:0] read_response;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+
+    // Field and cap written alone and together
+    announce("threshold field with byte strobes and reserved bits");
+    check_read(ID_ADDRESS, ID_VALUE, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, OKAY);
+    check_write(SECTOR_CONTROL_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_07F0, OKAY);
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0300, 4'b0010, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_03F0, OKAY);
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0564, 4'b0001, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_0364, OKAY);
+    check_write(SECTOR_CONTROL_ADDRESS, 32'hFFFF_FFFF, 4'b1100, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_0364, OKAY);
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_F900, 4'b0010, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_0164, OKAY);
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0700, 4'b0000, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_0164, OKAY);
+    check_write(SECTOR_CONTROL_ADDRESS | 12'h003, 32'h0000_0600, 4'b0010, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS | 12'h001, 32'h0000_0664, OKAY);
+    check_write(SECTOR_CONTROL_ADDRESS, 32'hFFFF_F8F0, 4'b0011, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, OKAY);
+    check_read(ID_ADDRESS, ID_VALUE, OKAY);
+
+    // Start a read 0 to 5 cycles after a write of the field. A read accepted
+    // after axi_bvalid rose must return the new value.
+    announce("reads accepted before, with and after the write response");
+    for (int delay = 0; delay < 6; delay++) begin
+      old_value = cfg_register_value(SECTOR_CONTROL_ADDRESS);
+      new_value = {21'h0, 3'(delay + 1), 8'hF0};
+      fork
+        axi_write(SECTOR_CONTROL_ADDRESS, new_value, 4'b0010, write_response);
+        begin
+          repeat (delay) cfg_edge();
+          axi_read(SECTOR_CONTROL_ADDRESS, read_data, read_response);
+        end
+      join
+      announce($sformatf("read %0d cycles after the write: accepted at cycle %0d, write accepted at %0d, response at %0d, 0x%08h",
+                         delay, arready_cycle, awready_cycle, bvalid_rise_cycle, read_data));
+      if (write_response != OKAY || read_response != OKAY) fail("SECTOR_CONTROL access not OKAY");
+      if (arready_cycle > bvalid_rise_cycle && read_data != new_value)
+        fail($sformatf("read accepted after axi_bvalid returned 0x%08h, expected 0x%08h", read_data, new_value));
+      else if (arready_cycle < awready_cycle && read_data != old_value)
+        fail($sformatf("read accepted before the write returned 0x%08h, expected 0x%08h", read_data, old_value));
+      else if (read_data != old_value && read_data != new_value)
+        fail($sformatf("read during the write returned 0x%08h, expected 0x%08h or 0x%08h", read_data, old_value, new_value));
+    end
+
+    // Configuration reset with the core idle
+    announce("configuration reset clears the field");
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0564, 4'b0011, OKAY);
+    cfg_edge();
+    cfg_rst_n = 1'b0;
+    repeat (3) cfg_edge();
+    reset_configuration();
+    repeat (3) cfg_edge();
+    cfg_rst_n = 1'b1;
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_00F0, OKAY);
+
+    // Links 0 to 3 into sector 6 with inner and outer layers, threshold 1
+    announce("links 0 to 3 into sector 6 with threshold 1");
+    for (int l = 0; l < 4; l++) begin
+      write_table(l, 0, table_entry(1'b1, 6, 1'b0, 0));
+      write_table(l, 1, table_entry(1'b1, 6, 1'b0, 5));
+      set_modules(l, 2);
+    end
+    check_write(SECTOR_CONTROL_ADDRESS, 32'h0000_0100, 4'b0010, OKAY);
+    check_read(SECTOR_CONTROL_ADDRESS, 32'h0000_01F0, OKAY);
+    set_rates(0, 3, 50);
+    source_running = 1'b1;
+    wait_source_frame_start();
+    traffic_on = 1'b1;
+    wait_cycles(1);
+    note_rule_frame(int'(frame_id), LEVEL_STEP, BANK_CAP);
+    note_rule_frame(int'(frame_id) + 1, LEVEL_STEP, BANK_CAP);
+    repeat (2) wait_source_frame_start();
+  endtask
+
   // Run selection
   initial begin
     foreach (link_rate[l]) begin
@@ -2397,6 +2961,12 @@
       "tags": run_tags();
       "random": run_random();
       "config_window": run_config_window();
+      "threshold_workload": run_threshold_workload();
+      "threshold_levels": run_threshold_levels();
+      "threshold_meet": run_threshold_meet();
+      "threshold_write": run_threshold_write();
+      "threshold_resets": run_threshold_resets();
+      "threshold_registers": run_threshold_registers();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -301,3 +301,142 @@
 running while the vote pipeline is reset. Such a pulse is not a legal reset.
 The ``core_reset`` run asserts the reset at position 30, while
 ``count_valid`` is set, and the mutant passes it as the proof predicts.
+
+Fill-threshold revision
+-----------------------
+
+The revision's testbench is this testbench with the revision's patch applied
+to a copy. It keeps every base run but ``config_window`` unchanged, with the
+threshold field at 0 while stubs flow, and adds six runs for the fill
+threshold. The testbench mirrors the field, and a write of it opens a window
+like any write of SECTOR_CONTROL (section Configuration writes), so the rule
+may act with the new value from the handshake edge to the fourth
+``core_clk`` edge after ``axi_bvalid`` rises. The design loads the field at
+the edge at which ``axi_bvalid`` rises, and the rule acts in the cycle that
+follows. The ``registers`` and ``bank_full`` runs write 7 into bits [10:8]
+before any stub is sent, and now expect 7 back when they read the register.
+
+In the revision's ``config_window`` run the threshold is 1 from the start.
+The background fills sectors 2, 3 and 5 to 35 before the stream, so that
+the stubs of entry B (layer 6) are removed in sector 5 while those of entry
+A (layer 1) are kept in sectors 2 and 3. The layer of each stub is then
+visible, and a stub that takes its sector from one entry and its layer from
+the other fails. A stub of either entry may therefore reach no sector. Each
+offset adds two frames in which link 8 streams layer 5 stubs into sector 1,
+filled beyond 32: the threshold written from 1 to 0 on the restricted bank,
+and from 0 back to 1.
+
+Every stub that leaves a sector port is matched to its sent word, so the
+testbench knows the layer at each drain position. A run marks the frames in
+which one level and one cap held throughout, and at its end every sector of
+those frames is checked:
+
+* no stub of layer 2 to 7 is at a position of the level or above;
+* the count is at most the cap;
+* with at least 64 stubs offered above the cap, the count is at least the
+  level, or equal to the cap when the cap is at or below the level.
+
+Build and run every run of the revision with ``make eco-bench``. It patches
+the copy, builds it with Verilator, runs the twelve runs of the copy's design
+description and the seven base runs that the revision's sign-off lists as an
+extra bench, prints each run's processor time, and fails when a run does not
+end with ``BENCH PASS`` or all of them together take more than 40 s of it.
+
+=======================  ==============================================  ==================================================
+Run                      Stimulus                                        Checks of its own
+=======================  ==============================================  ==================================================
+``threshold_workload``   The full workload with threshold 7 and cap      At least 1,792 stubs in each of 8 steady frames,
+                         240, half of the routed stubs of layers 0       the marked frames, the inner-layer share
+                         and 1
+``threshold_levels``     Full load in every other frame, threshold and   The marked frames, and with threshold 0 an
+                         cap written in the frames between: 1 and 240,   outer-layer stub at position 224 or above
+                         7 and 224, 7 and 223, 7 and 225, 0 and 240
+``threshold_meet``       Threshold 1, sector 4 filled to 20 by link 8,   Each layer at position 31 in some frame, the
+                         then link 0 (layer 2) and link 4 (layer 1) at   truncation flag, no switch or cutoff drop, every
+                         full rate, started one or two cycles apart      outer-layer stub not kept counted once in
+                                                                         SECTOR_FULL_DROPS
+``threshold_write``      Full load with outer-layer overlap entries.     Outer-layer stubs where each value allows them,
+                         Writes started at positions 170 (threshold      and no others, cap 240 reached after the clear
+                         2, below the fill), 100 (7, above the fill),
+                         236 (0), 100 (5 and cap 200 in one access),
+                         and 246 (0), which lands in the next frame
+                         before the older frame's cutoff
+``threshold_resets``     Full load with threshold 2, core reset alone    SLVERR and the field kept during the core reset,
+                         at position 120 for 40 cycles, configuration    a field read in the first cycle after it, 0 read
+                         reset alone at position 116, a field write in   back after the configuration reset, outer-layer
+                         the first cycle after it, links 0 to 7          stubs above level 64 once the field is cleared
+                         restored with threshold 1
+``threshold_registers``  Field and cap with every strobe, reserved       Read values, a read accepted after ``axi_bvalid``
+                         bits set, reads started 0 to 5 cycles after a   returns the new value, configuration reset clears
+                         field write, configuration reset, then links    the field
+                         0 to 3 into sector 6 with threshold 1
+``config_window``        The base run with threshold 1, and two more     As in the base revision, for the threshold writes
+                         frames per offset: threshold 1 to 0 and 0 to    too
+                         1 under a layer 5 stream into sector 1
+=======================  ==============================================  ==================================================
+
+The threshold and layer checks of the revision's ``config_window`` run were
+seen to fail once, as in the base revision (section Checks seen to fail),
+on changed copies of the patched RTL:
+
+==========================================  ============  =============================================================
+Change in the scratch copy                  Result        First errors
+==========================================  ============  =============================================================
+Threshold read through 4 registers          pass          every threshold write reported 4 cycles after ``axi_bvalid``
+Threshold read through 5 registers          fail          cycle 2929: none of the 7 model candidates matches; sector 1
+                                                          header count 64, model 65
+Layer from the entry 2 cycles old           fail          cycle 881: none of the 7 model candidates matches; sector 5
+                                                          header count 37, model 35
+Table read through 5 registers              fail          cycle 881: none of the 7 model candidates matches; sector 2
+                                                          header count 92, model 91
+==========================================  ============  =============================================================
+
+The copy's design description runs ``workload``, the six ``threshold_``
+runs, ``group_burst``, ``sync``, ``registers``, ``bank_full`` and
+``config_window``. The extra bench holds ``overlap``, ``single_group``,
+``core_reset``, ``cfg_reset``, ``tags`` and ``random`` with seeds 1 and 2. The ``threshold_resets``
+run repeats both reset cases under full load. The twelve took 9.9 s of
+processor time together in the sign-off command's build, 0.7 s of it in
+``config_window``, and ``make eco-bench`` ran all 19 in 33.2 s of it, 2.4 s
+in ``config_window``.
+
+The ``threshold_workload`` run prints ``FIGURE stubs_per_frame`` for its own
+load. The goal's figure is still that of the ``workload`` run, which keeps
+the field at 0. It also prints ``FIGURE inner_share_pct``, the percentage of
+the kept stubs in its 8 steady frames that are of layers 0 and 1.
+
+=========================  ==================  ========================================
+Figure                     Run                 Value
+=========================  ==================  ========================================
+``stubs_per_frame``        workload            1,920
+``stubs_per_frame``        threshold_workload  1,890 (12.2 of the 16 reserved slots of
+                                               each bank filled)
+``inner_share_pct``        threshold_workload  52 (7,872 of 15,120 kept stubs, of
+                                               16,384 inner-layer stubs offered)
+``header_latency_cycles``  every run           13
+=========================  ==================  ========================================
+
+Mutants of the revision
+~~~~~~~~~~~~~~~~~~~~~~~
+
+The sign-off command draws the revision's mutants from the patched RTL, so
+its draw differs from the base revision's. With the twelve runs of the copy's
+design description, 29 of the 30 mutants of the general draw and 19 of the
+20 control mutants are caught, and the runs reach 99.7% of the RTL's lines
+and 98.6% of its branches. The thirtieth, a constant bit inverted in the tag
+count of the vote (line 245 of ``rtl/frame_scheduler.sv``), is caught by
+``tags``, which left the twelve for ``config_window`` and runs in the extra
+bench. The revision does not change the frame scheduler, and the base
+revision's twelve runs include ``tags``.
+
+The survivor is again ``u_scheduler.count_valid is never reset``
+(``rtl/frame_scheduler.sv`` line 275). The revision does not change the
+frame scheduler, so the argument of section Mutants holds as written, line
+numbers included.
+
+With ``random`` (seed 1) in place of ``bank_full``, the mutant
+``g_sector[2].u_merge.selected_step[3] stuck at 0`` (line 546 of the patched
+``rtl/sector_merge.sv``) survived. It reads a drop counter 8 low when a step
+of 8 or more is pending in the cycle of the read, and only the sweep of
+counter reads in ``bank_full`` lines a read up with such a step. That is why
+``bank_full`` is one of the twelve.
