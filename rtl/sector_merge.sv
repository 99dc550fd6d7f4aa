// Sector merge

module sector_merge
  import stub_router_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_clear,
  input  logic scan_en,

  // One stream per group, group g in element g
  input  forward_t [GROUPS-1:0] forward,
  output backward_t [GROUPS-1:0] backward,

  input  frame_event_t frame_event,

  // Stubs kept per frame, cfg_clk domain, at most 240
  input  logic [7:0] cap,

  // Bank write in the grant cycle
  output logic write_valid,
  output logic write_bank,
  output logic [7:0] write_address,
  output logic [31:0] write_data,

  // Header fields, valid in the header cycle
  output logic [7:0] header_count,
  output logic header_truncated,

  // Counter read: 0 written, 1 bank-full drops, 2 cutoff drops, 3 truncated
  input  logic [1:0] read_select,
  output logic [31:0] read_data
);

  // Stubs that leave one queue in a cycle without a grant: up to eight
  // entries and one word at the queue write
  localparam int QUEUE_COUNT_WIDTH = 4;
  // Entries of one bank in the four queues, 0 to 32
  localparam int OCCUPANCY_WIDTH = 6;
  // Drops of one kind in a cycle: 32 entries, 4 queue-write discards and 4
  // group reports of up to 15
  localparam int DROP_STEP_WIDTH = 7;
  // Accepted numbers of one bank in a cycle: 4 groups of up to 4
  localparam int ACCEPTED_REPORT_WIDTH = 5;
  // accepted[b] counts exactly to 255, and its top bit stays set once the
  // count passes 255. A plain count would wrap, because a frame has no length
  // limit, and the header's compare needs no more since written[b] never
  // passes 240.
  localparam int ACCEPTED_WIDTH = 9;

  // Ones in the eight entries of a queue plus one more bit, added as a tree
  function automatic logic [QUEUE_COUNT_WIDTH-1:0] count_ones(
    input logic [MERGE_DEPTH-1:0] bits,
    input logic extra
  );
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int i = 0; i < 4; i++)
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    for (int i = 0; i < 2; i++)
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    return QUEUE_COUNT_WIDTH'(quads[0]) + QUEUE_COUNT_WIDTH'(quads[1])
           + QUEUE_COUNT_WIDTH'(extra);
  endfunction

  // First request in circular order from the one-hot start position
  function automatic logic [GROUPS-1:0] pick_round_robin(
    input logic [GROUPS-1:0] requests,
    input logic [GROUPS-1:0] start
  );
    logic [GROUPS-1:0] pick;
    logic reached;
    logic path;
    for (int q = 0; q < GROUPS; q++) begin
      reached = 1'b0;
      for (int offset = 0; offset < GROUPS; offset++) begin
        path = start[(q - offset + GROUPS) % GROUPS];
        for (int k = 1; k <= offset; k++)
          path = path & !requests[(q - k + GROUPS) % GROUPS];
        reached = reached | path;
      end
      pick[q] = requests[q] & reached;
    end
    return pick;
  endfunction

  // ---------------------------------------------------------------------
  // Frame state per bank

  logic [1:0] cut;
  logic [1:0] full;
  logic [1:0] closed;
  logic [1:0][7:0] written;
  logic [1:0][ACCEPTED_WIDTH-1:0] accepted;
  logic [1:0] dropped;

  logic [1:0] cutoff_now;
  logic [1:0] reopen_now;
  logic [1:0] grant_to_bank;

  assign closed = cut | full;

  // The frame number goes to the formatter only
  logic unused_event_number;
  assign unused_event_number = ^frame_event.number;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cutoff_now[b] = frame_event.cutoff && (frame_event.bank == 1'(b));
      reopen_now[b] = frame_event.reopen && (frame_event.bank == 1'(b));
      grant_to_bank[b] = write_valid && (write_bank == 1'(b));
    end
  end

  // ---------------------------------------------------------------------
  // Merge queues

  logic [GROUPS-1:0] head_valid;
  logic [GROUPS-1:0] head_bank;
  entry_t [GROUPS-1:0] head_entry;
  logic [GROUPS-1:0] grant;
  // Per queue, for the occupancy and the drop counters
  logic [GROUPS-1:0] queue_write_accept;
  logic [GROUPS-1:0] queue_write_discard;

  for (genvar g = 0; g < GROUPS; g++) begin : g_queue

    logic [MERGE_DEPTH-1:0] entry_valid;
    logic [MERGE_DEPTH-1:0] head_position;
    logic queue_head_valid;
    logic queue_head_bank;

    entry_t [MERGE_DEPTH-1:0] stored_entries;
    logic [MERGE_DEPTH-1:0] entry_bank;
    logic [MERGE_DEPTH-1:0] discard;
    logic [MERGE_DEPTH-1:0] remaining;
    logic [MERGE_DEPTH-1:0] run_start;
    logic [MERGE_DEPTH-1:0] after_run;
    logic [MERGE_DEPTH-1:0] second_position;
    logic [MERGE_DEPTH-1:0] write_slot;
    logic [MERGE_DEPTH-1:0] write_enable;
    logic remaining_any;
    logic head_discarded;
    logic second_remains;
    logic second_bank;
    logic incoming_bank;
    logic write_accept;
    logic write_discard;
    logic [QUEUE_COUNT_WIDTH-1:0] freed;
    entry_t queue_head_entry;

    logic [MERGE_DEPTH-1:0] valid_next;
    logic [MERGE_DEPTH-1:0] head_position_next;
    logic head_valid_next;
    logic head_bank_next;

    // Entry storage, each entry clocked only when it is written
    for (genvar i = 0; i < MERGE_DEPTH; i++) begin : g_entry
      logic entry_clk;
      // Keep every bit of the entry through synthesis, the unread layer too,
      // so that a grant rule on the layer needs no new registers upstream
      (* keep *) entry_t stored;

      clock_gate u_gate (
        .clk        (core_clk),
        .enable     (write_enable[i]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= forward[g].entry;
      end

      assign stored_entries[i] = stored;
      assign entry_bank[i] = stored.bank;
    end

    // Queue write: a word of a closed bank is discarded at once
    assign incoming_bank = forward[g].entry.bank;
    assign write_accept = forward[g].valid && !closed[incoming_bank];
    assign write_discard = forward[g].valid && closed[incoming_bank];

    always_comb begin
      for (int i = 0; i < MERGE_DEPTH; i++)
        discard[i] = entry_valid[i] && closed[entry_bank[i]];
      remaining = entry_valid & ~discard;
      for (int i = 0; i < MERGE_DEPTH; i++) begin
        run_start[i] = remaining[i] && !remaining[(i + MERGE_DEPTH - 1) % MERGE_DEPTH];
        after_run[i] = !remaining[i] && remaining[(i + MERGE_DEPTH - 1) % MERGE_DEPTH];
      end
      second_position = {head_position[MERGE_DEPTH-2:0], head_position[MERGE_DEPTH-1]};
    end

    assign remaining_any = |remaining;
    assign head_discarded = queue_head_valid && closed[queue_head_bank];
    assign second_remains = |(second_position & remaining);
    assign second_bank = |(second_position & entry_bank);

    // A new entry goes right after the entries that remain, or to the head
    // position of an empty queue
    assign write_slot = remaining_any ? after_run : head_position;
    assign write_enable = write_accept ? write_slot : '0;

    // Next state, with the pop (this queue granted) in the last gate level
    always_comb begin
      if (grant[g]) begin
        valid_next = (remaining & ~head_position) | write_enable;
        head_position_next = second_position;
        head_valid_next = second_remains || write_accept;
        head_bank_next = second_remains ? second_bank : incoming_bank;
      end else begin
        valid_next = remaining | write_enable;
        head_position_next = (head_discarded && remaining_any) ? run_start : head_position;
        head_valid_next = remaining_any || write_accept;
        head_bank_next = remaining_any ? (queue_head_bank ^ head_discarded) : incoming_bank;
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_valid <= '0;
        head_position <= MERGE_DEPTH'(1);
        queue_head_valid <= 1'b0;
        queue_head_bank <= 1'b0;
      end else begin
        entry_valid <= valid_next;
        head_position <= head_position_next;
        queue_head_valid <= head_valid_next;
        queue_head_bank <= head_bank_next;
      end
    end

    always_comb begin
      queue_head_entry = '0;
      for (int i = 0; i < MERGE_DEPTH; i++)
        queue_head_entry = queue_head_entry | (stored_entries[i] & {$bits(entry_t){head_position[i]}});
    end

    assign head_valid[g] = queue_head_valid;
    assign head_bank[g] = queue_head_bank;
    assign head_entry[g] = queue_head_entry;

    // Credits of the cycle: grant, discards and the queue-write discard
    assign freed = count_ones(discard, write_discard);
    assign backward[g].credits = grant[g] ? freed + 4'd1 : freed;
    assign backward[g].closed = closed;

    assign queue_write_accept[g] = write_accept;
    assign queue_write_discard[g] = write_discard;
  end

  // ---------------------------------------------------------------------
  // Grant

  logic [GROUPS-1:0] candidate;
  logic [GROUPS-1:0] older_candidate;
  logic [GROUPS-1:0] round_robin_start;
  logic any_older;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      candidate[g] = head_valid[g] && !closed[head_bank[g]];
      older_candidate[g] = candidate[g] && (head_bank[g] != frame_event.newest_bank);
    end
  end

  assign any_older = |older_candidate;
  assign grant = any_older ? pick_round_robin(older_candidate, round_robin_start)
                           : pick_round_robin(candidate, round_robin_start);

  // A candidate that is not of the older bank is of the newest bank
  assign write_valid = |candidate;
  assign write_bank = frame_event.newest_bank ^ any_older;
  assign write_address = written[write_bank];

  always_comb begin
    write_data = '0;
    for (int g = 0; g < GROUPS; g++)
      write_data = write_data | ({2'(g), head_entry[g].link, head_entry[g].stub}
                                 & {32{grant[g]}});
  end

  // Round-robin order starts at the queue after the last granted one
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      round_robin_start <= GROUPS'(1);
    else if (write_valid)
      round_robin_start <= {grant[GROUPS-2:0], grant[GROUPS-1]};
  end

  // ---------------------------------------------------------------------
  // Bank state: written, full, cut
  // The full flag is registered to keep the cap compare out of the grant
  // loop, so it follows a change of cap one cycle late.

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      written <= '0;
      full <= '0;
      cut <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (reopen_now[b]) begin
          written[b] <= '0;
          full[b] <= (cap == '0);
          cut[b] <= 1'b0;
        end else begin
          if (grant_to_bank[b]) begin
            written[b] <= written[b] + 8'd1;
            full[b] <= ({1'b0, written[b]} + 9'd1) >= {1'b0, cap};
          end else begin
            full[b] <= written[b] >= cap;
          end
          if (cutoff_now[b])
            cut[b] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Accepted and dropped reports of the groups, applied at the end of the
  // cycle in which they are in the second forward register

  logic [1:0][ACCEPTED_REPORT_WIDTH-1:0] accepted_report;
  logic [1:0] dropped_report;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      accepted_report[b] = '0;
      dropped_report[b] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        if (forward[g].write_bank == 1'(b)) begin
          accepted_report[b] = accepted_report[b] + ACCEPTED_REPORT_WIDTH'(forward[g].accepted);
          dropped_report[b] = dropped_report[b] | forward[g].dropped;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (reopen_now[b])
          dropped[b] <= 1'b0;
        else if (dropped_report[b])
          dropped[b] <= 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_accepted
    logic accepted_clk;
    logic [ACCEPTED_WIDTH-1:0] bank_accepted;
    logic [ACCEPTED_WIDTH-1:0] accepted_sum;

    // Add the report to the low bits, and keep the top bit once set
    assign accepted_sum = {1'b0, bank_accepted[ACCEPTED_WIDTH-2:0]} + ACCEPTED_WIDTH'(accepted_report[b]);

    clock_gate u_gate (
      .clk        (core_clk),
      .enable     (reopen_now[b] || (accepted_report[b] != '0)),
      .test_enable(scan_en),
      .gated_clk  (accepted_clk)
    );

    always_ff @(posedge accepted_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        bank_accepted <= '0;
      else if (reopen_now[b])
        bank_accepted <= '0;
      else
        bank_accepted <= {bank_accepted[ACCEPTED_WIDTH-1] | accepted_sum[ACCEPTED_WIDTH-1],
                          accepted_sum[ACCEPTED_WIDTH-2:0]};
    end

    assign accepted[b] = bank_accepted;
  end

  // ---------------------------------------------------------------------
  // Header

  assign header_count = written[frame_event.bank];
  assign header_truncated = dropped[frame_event.bank]
                            || (accepted[frame_event.bank] != ACCEPTED_WIDTH'(written[frame_event.bank]));

  // ---------------------------------------------------------------------
  // Occupancy: the entries of each bank in the four queues. A closed bank
  // has none at the end of the cycle, so in the first cycle of a closed
  // state it is the number of entries that the discard removes.

  logic [1:0][OCCUPANCY_WIDTH-1:0] occupancy;
  logic [1:0][2:0] accepted_writes;
  logic [1:0][OCCUPANCY_WIDTH-1:0] occupancy_added;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      accepted_writes[b] = '0;
      for (int g = 0; g < GROUPS; g++)
        accepted_writes[b] = accepted_writes[b]
                             + 3'(queue_write_accept[g] && (forward[g].entry.bank == 1'(b)));
      occupancy_added[b] = occupancy[b] + OCCUPANCY_WIDTH'(accepted_writes[b]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      occupancy <= '0;
    else
      for (int b = 0; b < 2; b++) begin
        if (closed[b])
          occupancy[b] <= '0;
        else if (grant_to_bank[b])
          occupancy[b] <= occupancy_added[b] - OCCUPANCY_WIDTH'(1);
        else
          occupancy[b] <= occupancy_added[b];
      end
  end

  // ---------------------------------------------------------------------
  // Counters. Drops of bank b are bank-full drops if written[b] >= cap,
  // else cutoff drops: the queue discards, the queue-write discards and the
  // groups' discard counts of the cycle.

  logic [DROP_STEP_WIDTH-1:0] full_drop_sum;
  logic [DROP_STEP_WIDTH-1:0] cutoff_drop_sum;

  always_comb begin
    full_drop_sum = '0;
    cutoff_drop_sum = '0;
    for (int b = 0; b < 2; b++) begin
      if (full[b])
        full_drop_sum = full_drop_sum + DROP_STEP_WIDTH'(occupancy[b]);
      else if (cut[b])
        cutoff_drop_sum = cutoff_drop_sum + DROP_STEP_WIDTH'(occupancy[b]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (full[forward[g].entry.bank])
        full_drop_sum = full_drop_sum + DROP_STEP_WIDTH'(queue_write_discard[g]);
      else
        cutoff_drop_sum = cutoff_drop_sum + DROP_STEP_WIDTH'(queue_write_discard[g]);
      if (full[forward[g].discard_bank])
        full_drop_sum = full_drop_sum + DROP_STEP_WIDTH'(forward[g].discarded);
      else
        cutoff_drop_sum = cutoff_drop_sum + DROP_STEP_WIDTH'(forward[g].discarded);
    end
  end

  logic written_step;
  logic truncated_step;
  logic [DROP_STEP_WIDTH-1:0] full_drop_step;
  logic [DROP_STEP_WIDTH-1:0] cutoff_drop_step;

  // Clear the steps with the counters, because the read register adds them
  // and the cfg side reads it. An asynchronous clear could tear that sum.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      written_step <= 1'b0;
      truncated_step <= 1'b0;
      full_drop_step <= '0;
      cutoff_drop_step <= '0;
    end else begin
      written_step <= write_valid;
      truncated_step <= frame_event.header && header_truncated;
      full_drop_step <= full_drop_sum;
      cutoff_drop_step <= cutoff_drop_sum;
    end
  end

  logic [31:0] written_count;
  logic [31:0] full_drop_count;
  logic [31:0] cutoff_drop_count;
  logic [31:0] truncated_count;

  event_counter #(.WIDTH(32), .STEP_WIDTH(1)) u_written_counter (
    .clk    (core_clk),
    .clear  (core_clear),
    .scan_en(scan_en),
    .step   (written_step),
    .count  (written_count)
  );

  event_counter #(.WIDTH(32), .STEP_WIDTH(DROP_STEP_WIDTH)) u_full_drop_counter (
    .clk    (core_clk),
    .clear  (core_clear),
    .scan_en(scan_en),
    .step   (full_drop_step),
    .count  (full_drop_count)
  );

  event_counter #(.WIDTH(32), .STEP_WIDTH(DROP_STEP_WIDTH)) u_cutoff_drop_counter (
    .clk    (core_clk),
    .clear  (core_clear),
    .scan_en(scan_en),
    .step   (cutoff_drop_step),
    .count  (cutoff_drop_count)
  );

  event_counter #(.WIDTH(32), .STEP_WIDTH(1)) u_truncated_counter (
    .clk    (core_clk),
    .clear  (core_clear),
    .scan_en(scan_en),
    .step   (truncated_step),
    .count  (truncated_count)
  );

  // Read by the cfg domain: no asynchronous reset, loaded every cycle with
  // the count and its pending step
  logic [31:0] selected_count;
  logic [DROP_STEP_WIDTH-1:0] selected_step;

  always_comb begin
    unique case (read_select)
      2'd0: begin
        selected_count = written_count;
        selected_step = DROP_STEP_WIDTH'(written_step);
      end
      2'd1: begin
        selected_count = full_drop_count;
        selected_step = full_drop_step;
      end
      2'd2: begin
        selected_count = cutoff_drop_count;
        selected_step = cutoff_drop_step;
      end
      default: begin
        selected_count = truncated_count;
        selected_step = DROP_STEP_WIDTH'(truncated_step);
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    read_data <= selected_count + 32'(selected_step);
  end

endmodule
