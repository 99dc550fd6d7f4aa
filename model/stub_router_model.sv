// Stub router reference model

package stub_router_model_pkg;

  localparam int LINKS = 16;
  localparam int GROUPS = 4;
  localparam int SECTORS = 8;
  localparam int BANKS = 2;
  localparam int MAX_DEPTH = 16;
  localparam int MERGE_DEPTH = 8;
  localparam int START_CREDITS = 8;
  localparam int CAP_LIMIT = 240;
  localparam int CAP_FLOOR = 16;
  localparam int FRAME_LENGTH = 256;
  localparam int WINDOW_LAST = 63;
  localparam int EXTENSION_LAST = 143;
  localparam int FIRST_DECISION = 80;
  localparam int SECOND_DECISION = 160;
  localparam int DECIDE_WORDS = 2;
  localparam int CUTOFF_DELAY = 11;
  localparam int HEADER_DELAY = 12;
  localparam int REOPEN_DELAY = 20;
  localparam int DRAIN_DELAY = 3;
  localparam int NEWEST_DELAY = 6;

  typedef struct packed {
    logic [3:0] link;
    logic [27:0] bits;
    logic [2:0] layer;
    logic bank;
  } stub_entry;

  typedef struct packed {
    logic active;
    logic check;
    logic [3:0] tag;
    logic bank;
    logic [7:0] number;
    logic acquire;
    logic sync_error;
    logic missing_sync;
    logic resync;
    logic window;
    logic extension;
  } frame_state;

  typedef struct packed {
    logic valid;
    stub_entry entry;
    logic [2:0] accepted;
    logic dropped;
    logic bank;
    logic [4:0] discarded_bank0;
    logic [4:0] discarded_bank1;
  } forward_word;

  typedef struct packed {
    logic [4:0] credits;
    logic closed_bank0;
    logic closed_bank1;
  } backward_word;

  class stub_router_model;

    // Configuration as the core sees it
    int depth;
    logic [7:0] link_table [LINKS][16];
    logic [15:0] link_enable;
    logic [7:0] cap;
    logic [7:0] cap_before;

    // Reset pin history
    bit pin_previous;
    bit pin_before_previous;
    longint cycle;

    // Frame scheduler, pin view
    bit frame_active;
    int position;
    int last_position;
    bit frame_bank;
    logic [7:0] frame_number;
    bit frame_acquire;
    bit sync_error_in_frame;
    bit frame_decided;
    int votes [16];
    int extended_votes [16];
    bit bank_history [NEWEST_DELAY];

    // Last frame end
    bit end_pending;
    longint end_cycle;
    bit end_bank;
    logic [7:0] end_number;

    // Link input stages
    bit s1_valid [LINKS];
    logic [31:0] s1_word [LINKS];
    frame_state s1_frame;
    bit s2_valid [LINKS];
    logic [31:0] s2_word [LINKS];
    logic [7:0] s2_entry [LINKS];
    frame_state s2_frame;

    // Group switch
    stub_entry group_queue [GROUPS][SECTORS][MAX_DEPTH];
    int group_count [GROUPS][SECTORS];
    int credits [GROUPS][SECTORS];

    // Transport registers
    forward_word forward_first [GROUPS][SECTORS];
    forward_word forward_second [GROUPS][SECTORS];
    backward_word backward_first [GROUPS][SECTORS];
    backward_word backward_second [GROUPS][SECTORS];

    // Sector merge
    stub_entry merge_queue [SECTORS][GROUPS][MERGE_DEPTH];
    int merge_count [SECTORS][GROUPS];
    int written [SECTORS][BANKS];
    int accepted [SECTORS][BANKS];
    bit dropped [SECTORS][BANKS];
    bit cut [SECTORS][BANKS];
    int last_grant [SECTORS];

    // Sector bank and output formatter
    logic [31:0] bank_memory [SECTORS][BANKS][256];
    bit drain_active [SECTORS];
    bit drain_bank [SECTORS];
    int drain_count [SECTORS];
    longint drain_start [SECTORS];
    logic [7:0] drain_address [SECTORS];
    logic [31:0] out_data [SECTORS];
    bit out_valid [SECTORS];
    bit out_sof [SECTORS];

    // Counters and status
    logic [31:0] link_received [LINKS];
    logic [31:0] link_tag_errors [LINKS];
    logic [31:0] link_unmapped [LINKS];
    logic [31:0] link_switch_drops [LINKS];
    logic [31:0] sector_written [SECTORS];
    logic [31:0] sector_full_drops [SECTORS];
    logic [31:0] sector_cutoff_drops [SECTORS];
    logic [31:0] sector_truncated [SECTORS];
    logic [31:0] sync_errors;
    logic [31:0] missing_syncs;
    logic [31:0] resyncs;
    logic [31:0] frame_status;

    function new(int buffer_depth = 8);
      if (buffer_depth < 1 || buffer_depth > MAX_DEPTH)
        $fatal(1, "stub_router_model: buffer depth %0d out of range", buffer_depth);
      depth = buffer_depth;
      cycle = 0;
      pin_previous = 0;
      pin_before_previous = 0;
      cfg_reset();
      cap_before = cap;
      reset_datapath();
      clear_counters();
    endfunction

    // Copies for the cycles of a configuration write

    function stub_router_model copy();
      stub_router_model duplicate;
      duplicate = new this;
      return duplicate;
    endfunction

    // Compare element by element, because a whole-array compare is unrolled
    // by the simulator's compiler
    function bit same_state(stub_router_model other);
      if (link_enable != other.link_enable || cap != other.cap || cap_before != other.cap_before)
        return 0;
      if (pin_previous != other.pin_previous || pin_before_previous != other.pin_before_previous ||
          cycle != other.cycle)
        return 0;
      if (frame_active != other.frame_active || position != other.position || last_position != other.last_position ||
          frame_bank != other.frame_bank || frame_number != other.frame_number || frame_acquire != other.frame_acquire ||
          sync_error_in_frame != other.sync_error_in_frame || frame_decided != other.frame_decided)
        return 0;
      if (end_pending != other.end_pending || end_cycle != other.end_cycle || end_bank != other.end_bank ||
          end_number != other.end_number || s1_frame != other.s1_frame || s2_frame != other.s2_frame)
        return 0;
      if (sync_errors != other.sync_errors || missing_syncs != other.missing_syncs || resyncs != other.resyncs ||
          frame_status != other.frame_status)
        return 0;
      foreach (votes[tag])
        if (votes[tag] != other.votes[tag] || extended_votes[tag] != other.extended_votes[tag])
          return 0;
      foreach (bank_history[i])
        if (bank_history[i] != other.bank_history[i])
          return 0;
      for (int link = 0; link < LINKS; link++) begin
        if (s1_valid[link] != other.s1_valid[link] || s1_word[link] != other.s1_word[link] ||
            s2_valid[link] != other.s2_valid[link] || s2_word[link] != other.s2_word[link] ||
            s2_entry[link] != other.s2_entry[link])
          return 0;
        if (link_received[link] != other.link_received[link] || link_tag_errors[link] != other.link_tag_errors[link] ||
            link_unmapped[link] != other.link_unmapped[link] ||
            link_switch_drops[link] != other.link_switch_drops[link])
          return 0;
        for (int module_index = 0; module_index < 16; module_index++)
          if (link_table[link][module_index] != other.link_table[link][module_index])
            return 0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        for (int s = 0; s < SECTORS; s++) begin
          if (group_count[g][s] != other.group_count[g][s] || credits[g][s] != other.credits[g][s] ||
              forward_first[g][s] != other.forward_first[g][s] || forward_second[g][s] != other.forward_second[g][s] ||
              backward_first[g][s] != other.backward_first[g][s] ||
              backward_second[g][s] != other.backward_second[g][s] || merge_count[s][g] != other.merge_count[s][g])
            return 0;
          for (int i = 0; i < group_count[g][s]; i++)
            if (group_queue[g][s][i] != other.group_queue[g][s][i])
              return 0;
          for (int i = 0; i < merge_count[s][g]; i++)
            if (merge_queue[s][g][i] != other.merge_queue[s][g][i])
              return 0;
        end
      end
      for (int s = 0; s < SECTORS; s++) begin
        if (last_grant[s] != other.last_grant[s] || drain_active[s] != other.drain_active[s] ||
            drain_bank[s] != other.drain_bank[s] || drain_count[s] != other.drain_count[s] ||
            drain_start[s] != other.drain_start[s] || drain_address[s] != other.drain_address[s] ||
            out_data[s] != other.out_data[s] || out_valid[s] != other.out_valid[s] || out_sof[s] != other.out_sof[s])
          return 0;
        if (sector_written[s] != other.sector_written[s] || sector_full_drops[s] != other.sector_full_drops[s] ||
            sector_cutoff_drops[s] != other.sector_cutoff_drops[s] || sector_truncated[s] != other.sector_truncated[s])
          return 0;
        for (int b = 0; b < BANKS; b++) begin
          if (written[s][b] != other.written[s][b] || accepted[s][b] != other.accepted[s][b] ||
              dropped[s][b] != other.dropped[s][b] || cut[s][b] != other.cut[s][b])
            return 0;
          for (int address = 0; address < 256; address++)
            if (bank_memory[s][b][address] != other.bank_memory[s][b][address])
              return 0;
        end
      end
      return 1;
    endfunction

    // Configuration

    function void set_table(int link, int module_index, logic [7:0] entry);
      link_table[link][module_index] = entry;
    endfunction

    function void set_link_enable(logic [15:0] value);
      link_enable = value;
    endfunction

    function void set_cap(logic [7:0] value);
      if (int'(value) > CAP_LIMIT)
        cap = 8'(CAP_LIMIT);
      else if (int'(value) < CAP_FLOOR)
        cap = 8'(CAP_FLOOR);
      else
        cap = value;
    endfunction

    function void cfg_reset();
      foreach (link_table[link, module_index])
        link_table[link][module_index] = 8'h00;
      link_enable = 16'hFFFF;
      cap = 8'(CAP_LIMIT);
    endfunction

    // Apply an accepted AXI write of a configuration register
    function void write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [11:0] word_address;
      word_address = {address[11:2], 2'b00};
      if (word_address == 12'h004) begin
        if (strobe[0])
          link_enable[7:0] = data[7:0];
        if (strobe[1])
          link_enable[15:8] = data[15:8];
      end
      else if (word_address == 12'h008) begin
        if (strobe[0])
          set_cap(data[7:0]);
      end
      else if (word_address >= 12'h400 && word_address < 12'h800) begin
        if (strobe[0])
          link_table[word_address[9:6]][word_address[5:2]] = data[7:0];
      end
    endfunction

    function bit core_in_reset();
      return !(pin_previous && pin_before_previous);
    endfunction

    // Reset and clear

    function void reset_datapath();
      frame_active = 0;
      position = 0;
      last_position = FRAME_LENGTH - 1;
      frame_bank = 0;
      frame_number = 8'h00;
      frame_acquire = 1;
      sync_error_in_frame = 0;
      clear_window();
      foreach (bank_history[i])
        bank_history[i] = 0;
      end_pending = 0;
      end_cycle = 0;
      end_bank = 0;
      end_number = 8'h00;
      s1_frame = '0;
      s2_frame = '0;
      for (int link = 0; link < LINKS; link++) begin
        s1_valid[link] = 0;
        s1_word[link] = '0;
        s2_valid[link] = 0;
        s2_word[link] = '0;
        s2_entry[link] = '0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        for (int s = 0; s < SECTORS; s++) begin
          group_count[g][s] = 0;
          credits[g][s] = START_CREDITS;
          forward_first[g][s] = '0;
          forward_second[g][s] = '0;
          backward_first[g][s] = '0;
          backward_second[g][s] = '0;
          merge_count[s][g] = 0;
        end
      end
      for (int s = 0; s < SECTORS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          written[s][b] = 0;
          accepted[s][b] = 0;
          dropped[s][b] = 0;
          cut[s][b] = 0;
        end
        last_grant[s] = GROUPS - 1;
        drain_active[s] = 0;
        drain_bank[s] = 0;
        drain_count[s] = 0;
        drain_start[s] = 0;
        drain_address[s] = 8'h00;
        out_data[s] = '0;
        out_valid[s] = 0;
        out_sof[s] = 0;
      end
    endfunction

    function void clear_counters();
      for (int link = 0; link < LINKS; link++) begin
        link_received[link] = '0;
        link_tag_errors[link] = '0;
        link_unmapped[link] = '0;
        link_switch_drops[link] = '0;
      end
      for (int s = 0; s < SECTORS; s++) begin
        sector_written[s] = '0;
        sector_full_drops[s] = '0;
        sector_cutoff_drops[s] = '0;
        sector_truncated[s] = '0;
      end
      sync_errors = '0;
      missing_syncs = '0;
      resyncs = '0;
      frame_status = '0;
    endfunction

    function void clear_window();
      foreach (votes[tag]) begin
        votes[tag] = 0;
        extended_votes[tag] = 0;
      end
      frame_decided = 0;
    endfunction

    // One core_clk cycle

    function void step(input logic core_rst_n,
                       input logic [511:0] link_data,
                       input logic [15:0] link_valid,
                       input logic frame_sync,
                       output logic [255:0] sector_data,
                       output logic [7:0] sector_valid,
                       output logic [7:0] sector_sof);
      bit pin_high;
      bit running;
      bit clearing;

      pin_high = (core_rst_n === 1'b1);
      running = pin_high && pin_previous && pin_before_previous;
      clearing = !pin_before_previous;

      // Clear the datapath at once on assertion
      if (!pin_high)
        reset_datapath();

      // Drive the port registers
      for (int s = 0; s < SECTORS; s++) begin
        sector_data[32*s +: 32] = out_data[s];
        sector_valid[s] = out_valid[s];
        sector_sof[s] = out_sof[s];
      end

      if (running)
        advance(link_data, link_valid, frame_sync === 1'b1);

      // Clear counters from the synchronized clear
      if (clearing)
        clear_counters();

      pin_before_previous = pin_previous;
      pin_previous = pin_high;
      cap_before = cap;
      cycle++;
    endfunction

    function void advance(logic [511:0] link_data, logic [15:0] link_valid, bit sync);
      bit older_bank;
      bit cutoff_now;
      bit header_now;
      bit reopen_now;
      logic [31:0] header_word [SECTORS];
      int header_count [SECTORS];
      backward_word backward_new [GROUPS][SECTORS];
      forward_word forward_new [GROUPS][SECTORS];
      frame_state pin_frame;

      older_bank = !bank_history[NEWEST_DELAY - 1];
      cutoff_now = end_pending && cycle == end_cycle + longint'(CUTOFF_DELAY);
      header_now = end_pending && cycle == end_cycle + longint'(HEADER_DELAY);
      reopen_now = end_pending && cycle == end_cycle + longint'(REOPEN_DELAY);

      // Build headers from the registers of this cycle
      if (header_now) begin
        for (int s = 0; s < SECTORS; s++) begin
          bit truncated;
          truncated = dropped[s][end_bank] || accepted[s][end_bank] != written[s][end_bank];
          header_count[s] = written[s][end_bank];
          header_word[s] = {end_number, truncated, 15'h0000, 8'(written[s][end_bank])};
          if (truncated)
            sector_truncated[s]++;
        end
      end

      merge_stage(older_bank, backward_new);

      // Apply frame events at the end of the cycle
      if (cutoff_now) begin
        for (int s = 0; s < SECTORS; s++)
          cut[s][end_bank] = 1;
      end
      if (reopen_now) begin
        for (int s = 0; s < SECTORS; s++) begin
          written[s][end_bank] = 0;
          accepted[s][end_bank] = 0;
          dropped[s][end_bank] = 0;
          cut[s][end_bank] = 0;
        end
      end

      format_stage(header_now, header_word, header_count);
      group_stage(forward_new);

      // Shift the transport registers
      forward_second = forward_first;
      forward_first = forward_new;
      backward_second = backward_first;
      backward_first = backward_new;

      route_stage();

      pin_frame = schedule(sync);
      for (int link = 0; link < LINKS; link++) begin
        s1_valid[link] = link_valid[link] === 1'b1;
        s1_word[link] = link_data[32*link +: 32];
      end
      s1_frame = pin_frame;

      // Publish the frame status of the route stage
      frame_status = {22'h000000, s2_frame.acquire, s2_frame.active, s2_frame.number};

      // Record the newest bank at the pins
      for (int i = NEWEST_DELAY - 1; i > 0; i--)
        bank_history[i] = bank_history[i - 1];
      bank_history[0] = pin_frame.active && pin_frame.bank;
    endfunction

    // Frame scheduler for the words at the pins in this cycle

    function frame_state schedule(bit sync);
      frame_state state;
      state = '0;

      if (!frame_active) begin
        if (sync) begin
          frame_active = 1;
          position = 0;
          last_position = FRAME_LENGTH - 1;
          frame_bank = 0;
          frame_number = 8'h00;
          frame_acquire = 1;
          sync_error_in_frame = 0;
          clear_window();
        end
      end
      else if (position == last_position) begin
        frame_acquire = sync_error_in_frame || !frame_decided;
        frame_active = 1;
        position = 0;
        last_position = FRAME_LENGTH - 1;
        frame_bank = !frame_bank;
        frame_number = frame_number + 8'd1;
        sync_error_in_frame = 0;
        clear_window();
        if (!sync)
          state.missing_sync = 1;
      end
      else begin
        position++;
        if (sync) begin
          state.sync_error = 1;
          last_position = position + FRAME_LENGTH - 1;
          sync_error_in_frame = 1;
        end
      end

      if (!frame_active)
        return state;

      // Decide the vote at the first decision point that has two words of the leading tag
      if (!frame_decided && position == FIRST_DECISION)
        state.resync = decide(votes);
      if (!frame_decided && position == SECOND_DECISION)
        state.resync = decide(extended_votes);

      state.active = 1;
      state.window = position <= WINDOW_LAST;
      state.extension = position <= EXTENSION_LAST;
      state.check = !frame_acquire && (position < FIRST_DECISION || frame_decided);
      state.tag = frame_number[3:0];
      state.bank = frame_bank;
      state.number = frame_number;
      state.acquire = frame_acquire;

      // Record the frame end
      if (position == last_position) begin
        end_pending = 1;
        end_cycle = cycle;
        end_bank = frame_bank;
        end_number = frame_number;
      end
      return state;
    endfunction

    // Decide from one tally, ties to the lowest tag, and tell whether the
    // number took the vote
    function bit decide(int tally [16]);
      int best;
      best = 0;
      for (int tag = 1; tag < 16; tag++) begin
        if (tally[tag] > tally[best])
          best = tag;
      end
      if (tally[best] < DECIDE_WORDS)
        return 0;
      frame_decided = 1;
      if (!frame_acquire && tally[best] <= tally[frame_number[3:0]])
        return 0;
      frame_number[3:0] = 4'(best);
      return 1;
    endfunction

    // Link input, S1 to S2, and scheduler counters
    // The link enables and the table are read in S1, in the cycle after the
    // word was at the pins, and the vote counts the words of enabled links
    // from there.

    function void route_stage();
      bit enabled;

      if (s1_frame.sync_error)
        sync_errors++;
      if (s1_frame.missing_sync)
        missing_syncs++;
      if (s1_frame.resync)
        resyncs++;

      for (int link = 0; link < LINKS; link++) begin
        enabled = s1_valid[link] && link_enable[link];
        if (enabled)
          link_received[link]++;
        if (enabled && s1_frame.extension) begin
          logic [3:0] tag;
          tag = s1_word[link][31:28];
          extended_votes[tag]++;
          if (s1_frame.window)
            votes[tag]++;
        end
        s2_valid[link] = enabled;
        s2_word[link] = s1_word[link];
        s2_entry[link] = link_table[link][s1_word[link][27:24]];
      end
      s2_frame = s1_frame;
    endfunction

    // Tag check, table result and group queues

    function void group_stage(output forward_word forward_new [GROUPS][SECTORS]);
      logic [7:0] route_mask [LINKS];

      // Check tags and decode routes
      for (int link = 0; link < LINKS; link++) begin
        logic [7:0] entry;
        int sector;
        entry = s2_entry[link];
        route_mask[link] = '0;
        if (!s2_valid[link])
          continue;
        if (!s2_frame.active || (s2_frame.check && s2_word[link][31:28] != s2_frame.tag)) begin
          link_tag_errors[link]++;
          continue;
        end
        if (!entry[7]) begin
          link_unmapped[link]++;
          continue;
        end
        sector = int'(entry[6:4]);
        route_mask[link][sector] = 1;
        if (entry[3])
          route_mask[link][(sector + 1) % SECTORS] = 1;
      end

      for (int g = 0; g < GROUPS; g++) begin
        for (int s = 0; s < SECTORS; s++) begin
          forward_word word;
          bit closed [BANKS];
          int free;
          int count;

          word = '0;
          closed[0] = backward_second[g][s].closed_bank0;
          closed[1] = backward_second[g][s].closed_bank1;
          free = depth - group_count[g][s];

          // Read the head unless it is discarded
          if (group_count[g][s] > 0 && !closed[group_queue[g][s][0].bank] && credits[g][s] > 0) begin
            word.valid = 1;
            word.entry = group_pop(g, s);
            credits[g][s]--;
          end

          // Discard entries of closed banks
          count = group_discard(g, s, 0, closed[0]);
          word.discarded_bank0 = 5'(count);
          count = group_discard(g, s, 1, closed[1]);
          word.discarded_bank1 = 5'(count);

          // Write the routed words in link order
          word.bank = s2_frame.bank;
          for (int position_in_group = 0; position_in_group < 4; position_in_group++) begin
            int link;
            link = 4 * g + position_in_group;
            if (!route_mask[link][s])
              continue;
            if (!closed[s2_frame.bank] && free > 0) begin
              stub_entry entry;
              entry.link = 4'(link);
              entry.bits = s2_word[link][27:0];
              entry.layer = s2_entry[link][2:0];
              entry.bank = s2_frame.bank;
              group_queue[g][s][group_count[g][s]] = entry;
              group_count[g][s]++;
              free--;
              word.accepted++;
            end
            else begin
              link_switch_drops[link]++;
              word.dropped = 1;
            end
          end

          credits[g][s] += int'(backward_second[g][s].credits);
          forward_new[g][s] = word;
        end
      end
    endfunction

    function stub_entry group_pop(int g, int s);
      stub_entry head;
      head = group_queue[g][s][0];
      for (int i = 1; i < group_count[g][s]; i++)
        group_queue[g][s][i - 1] = group_queue[g][s][i];
      group_count[g][s]--;
      return head;
    endfunction

    function int group_discard(int g, int s, bit bank, bit closed);
      int kept;
      int count;
      if (!closed)
        return 0;
      kept = 0;
      count = group_count[g][s];
      for (int i = 0; i < count; i++) begin
        if (group_queue[g][s][i].bank != bank) begin
          group_queue[g][s][kept] = group_queue[g][s][i];
          kept++;
        end
      end
      group_count[g][s] = kept;
      return count - kept;
    endfunction

    // Merge queues, grant and bank write

    function void merge_stage(bit older_bank, output backward_word backward_new [GROUPS][SECTORS]);
      for (int s = 0; s < SECTORS; s++) begin
        bit closed [BANKS];
        bit full [BANKS];
        int returned [GROUPS];
        int grant;
        int fallback;

        for (int b = 0; b < BANKS; b++) begin
          closed[b] = cut[s][b] || written[s][b] >= int'(cap_before);
          full[b] = written[s][b] >= int'(cap_before);
        end
        foreach (returned[g])
          returned[g] = 0;

        // Take side fields and group discards
        for (int g = 0; g < GROUPS; g++) begin
          forward_word word;
          word = forward_second[g][s];
          accepted[s][word.bank] += int'(word.accepted);
          if (word.dropped)
            dropped[s][word.bank] = 1;
          count_drops(s, full[0], int'(word.discarded_bank0));
          count_drops(s, full[1], int'(word.discarded_bank1));
        end

        // Pick the grant, older bank first
        grant = -1;
        fallback = -1;
        for (int i = 0; i < GROUPS; i++) begin
          int g;
          g = (last_grant[s] + 1 + i) % GROUPS;
          if (merge_count[s][g] == 0 || closed[merge_queue[s][g][0].bank])
            continue;
          if (fallback < 0)
            fallback = g;
          if (grant < 0 && merge_queue[s][g][0].bank == older_bank)
            grant = g;
        end
        if (grant < 0)
          grant = fallback;

        // Write the granted stub to its bank
        if (grant >= 0) begin
          stub_entry entry;
          entry = merge_pop(s, grant);
          bank_memory[s][entry.bank][written[s][entry.bank]] = {entry.link, entry.bits};
          written[s][entry.bank]++;
          sector_written[s]++;
          returned[grant]++;
          last_grant[s] = grant;
        end

        // Discard entries of closed banks
        for (int g = 0; g < GROUPS; g++) begin
          for (int b = 0; b < BANKS; b++) begin
            int count;
            count = merge_discard(s, g, 1'(b), closed[b]);
            returned[g] += count;
            count_drops(s, full[b], count);
          end
        end

        // Write the transport words into the merge queues
        for (int g = 0; g < GROUPS; g++) begin
          forward_word word;
          word = forward_second[g][s];
          if (!word.valid)
            continue;
          if (closed[word.entry.bank]) begin
            returned[g]++;
            count_drops(s, full[word.entry.bank], 1);
          end
          else begin
            if (merge_count[s][g] >= MERGE_DEPTH)
              $fatal(1, "stub_router_model: merge queue %0d of sector %0d overflows", g, s);
            merge_queue[s][g][merge_count[s][g]] = word.entry;
            merge_count[s][g]++;
          end
        end

        for (int g = 0; g < GROUPS; g++) begin
          backward_new[g][s].credits = 5'(returned[g]);
          backward_new[g][s].closed_bank0 = closed[0];
          backward_new[g][s].closed_bank1 = closed[1];
        end
      end
    endfunction

    function void count_drops(int s, bit full, int count);
      if (full)
        sector_full_drops[s] += 32'(count);
      else
        sector_cutoff_drops[s] += 32'(count);
    endfunction

    function stub_entry merge_pop(int s, int g);
      stub_entry head;
      head = merge_queue[s][g][0];
      for (int i = 1; i < merge_count[s][g]; i++)
        merge_queue[s][g][i - 1] = merge_queue[s][g][i];
      merge_count[s][g]--;
      return head;
    endfunction

    function int merge_discard(int s, int g, bit bank, bit closed);
      int kept;
      int count;
      if (!closed)
        return 0;
      kept = 0;
      count = merge_count[s][g];
      for (int i = 0; i < count; i++) begin
        if (merge_queue[s][g][i].bank != bank) begin
          merge_queue[s][g][kept] = merge_queue[s][g][i];
          kept++;
        end
      end
      merge_count[s][g] = kept;
      return count - kept;
    endfunction

    // Output formatter and drain

    function void format_stage(bit header_now, logic [31:0] header_word [SECTORS], int header_count [SECTORS]);
      for (int s = 0; s < SECTORS; s++) begin
        logic [31:0] data;
        bit valid;
        bit sof;
        data = '0;
        valid = 0;
        sof = 0;

        if (header_now) begin
          data = header_word[s];
          valid = 1;
          sof = 1;
          drain_active[s] = header_count[s] > 0;
          drain_bank[s] = end_bank;
          drain_count[s] = header_count[s];
          drain_start[s] = cycle + longint'(DRAIN_DELAY);
          drain_address[s] = 8'h00;
        end
        else if (drain_active[s] && cycle >= drain_start[s]) begin
          data = bank_memory[s][drain_bank[s]][drain_address[s]];
          valid = 1;
          drain_address[s]++;
          if (int'(drain_address[s]) == drain_count[s])
            drain_active[s] = 0;
        end

        out_data[s] = data;
        out_valid[s] = valid;
        out_sof[s] = sof;
      end
    endfunction

    // Register reads

    function logic [31:0] read_register(logic [11:0] address);
      logic [11:0] word_address;
      int link;
      int s;
      word_address = {address[11:2], 2'b00};
      link = int'(word_address[7:4]);
      s = int'(word_address[6:4]);

      case (word_address)
        12'h000: return 32'h53520001;
        12'h004: return {16'h0000, link_enable};
        12'h008: return {24'h000000, cap};
        12'h00C: return {31'h00000000, core_in_reset()};
        12'h010: return frame_status;
        12'h014: return sync_errors;
        12'h018: return missing_syncs;
        12'h01C: return resyncs;
        default: ;
      endcase

      if (word_address >= 12'h400 && word_address < 12'h800)
        return {24'h000000, link_table[word_address[9:6]][word_address[5:2]]};

      if (word_address >= 12'h800 && word_address < 12'h900) begin
        case (word_address[3:0])
          4'h0: return link_received[link];
          4'h4: return link_tag_errors[link];
          4'h8: return link_unmapped[link];
          default: return link_switch_drops[link];
        endcase
      end

      if (word_address >= 12'h900 && word_address < 12'h980) begin
        case (word_address[3:0])
          4'h0: return sector_written[s];
          4'h4: return sector_full_drops[s];
          4'h8: return sector_cutoff_drops[s];
          default: return sector_truncated[s];
        endcase
      end

      return 32'h00000000;
    endfunction

  endclass

endpackage
