// Group switch

module group_switch
  import stub_router_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // Route registers of links 4g to 4g+3, lowest link in element 0
  input  route_t [LINKS_PER_GROUP-1:0] route,
  output logic [LINKS_PER_GROUP-1:0][1:0] switch_drops,

  // One stream per sector, sector s in element s
  output forward_t [SECTORS-1:0] forward,
  input  backward_t [SECTORS-1:0] backward
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int RANKS = LINKS_PER_GROUP;

  // Copies dropped at the write, per link and sector
  logic [LINKS_PER_GROUP-1:0][SECTORS-1:0] dropped;

  // Queue entries as the links would write them
  entry_t [LINKS_PER_GROUP-1:0] incoming;

  always_comb begin
    for (int l = 0; l < LINKS_PER_GROUP; l++) begin
      incoming[l].bank = route[l].bank;
      incoming[l].layer = route[l].layer;
      incoming[l].link = 2'(l);
      incoming[l].stub = route[l].stub;
    end
  end

  // Add an accepted count, given one-hot, as a select among sums
  function automatic logic [COUNT_WIDTH-1:0] plus_accepted(
    input logic [COUNT_WIDTH-1:0] base,
    input logic [RANKS:0] exactly
  );
    logic [COUNT_WIDTH-1:0] sum;
    sum = '0;
    for (int k = 0; k <= RANKS; k++) begin
      if (exactly[k])
        sum = sum | (base + COUNT_WIDTH'(k));
    end
    return sum;
  endfunction

  for (genvar s = 0; s < SECTORS; s++) begin : g_sector

    // Queue state
    logic [INDEX_WIDTH-1:0] head;
    logic [INDEX_WIDTH-1:0] tail;
    logic [COUNT_WIDTH-1:0] occupancy;
    logic [1:0][COUNT_WIDTH-1:0] bank_count;
    logic [3:0] credits;

    // Write side

    logic [LINKS_PER_GROUP-1:0] writer;
    logic [LINKS_PER_GROUP-1:0] allowed;
    logic [LINKS_PER_GROUP-1:0][RANKS-1:0] rank;
    logic [RANKS-1:0] opened;
    logic [RANKS-1:0] room;
    logic [RANKS-1:0] taken;
    logic [RANKS:0] exactly;
    logic [LINKS_PER_GROUP-1:0] accept;
    logic [LINKS_PER_GROUP-1:0] refused;
    logic [RANKS:0][INDEX_WIDTH-1:0] tail_ahead;
    logic [2:0] accepted;
    logic [INDEX_WIDTH-1:0] next_tail;
    logic write_bank;

    // Read side
    entry_t queue [DEPTH];
    entry_t head_entry;
    logic head_bank;
    logic filled;
    logic discard;
    logic read;
    logic [COUNT_WIDTH-1:0] removed;
    logic [COUNT_WIDTH:0] head_sum;
    logic [COUNT_WIDTH-1:0] remaining;
    logic [1:0][COUNT_WIDTH-1:0] bank_remaining;

    // Find the writers whose bank is still open
    always_comb begin
      for (int l = 0; l < LINKS_PER_GROUP; l++) begin
        writer[l] = route[l].sectors[s];
        allowed[l] = writer[l] && !backward[s].closed[route[l].bank];
      end
    end

    // Rank each writer, one-hot, by the open writers on lower links
    always_comb begin
      logic [RANKS-1:0] lower;
      lower = '0;
      for (int l = 0; l < LINKS_PER_GROUP; l++) begin
        rank[l][0] = !lower[0];
        for (int k = 1; k < RANKS; k++)
          rank[l][k] = lower[k-1] && !lower[k];
        if (allowed[l])
          lower = {lower[RANKS-2:0], 1'b1};
      end
      opened = lower;
    end

    // Check free space from the occupancy at the start of the cycle
    for (genvar k = 0; k < RANKS; k++) begin : g_room
      if (k < DEPTH) begin : g_possible
        assign room[k] = occupancy < COUNT_WIDTH'(DEPTH - k);
      end else begin : g_impossible
        assign room[k] = 1'b0;
      end
    end

    // Accept writers in link order while space remains
    always_comb begin
      write_bank = 1'b0;
      for (int l = 0; l < LINKS_PER_GROUP; l++) begin
        accept[l] = allowed[l] && |(rank[l] & room);
        refused[l] = writer[l] && !accept[l];
        write_bank = write_bank || (writer[l] && route[l].bank);
      end
    end

    // Encode the accepted count
    always_comb begin
      taken = opened & room;
      exactly[0] = !taken[0];
      for (int k = 1; k < RANKS; k++)
        exactly[k] = taken[k-1] && !taken[k];
      exactly[RANKS] = taken[RANKS-1];
      accepted = '0;
      next_tail = '0;
      for (int k = 0; k <= RANKS; k++) begin
        if (exactly[k]) begin
          accepted = accepted | 3'(k);
          next_tail = next_tail | tail_ahead[k];
        end
      end
    end

    // Precompute write positions from the tail
    for (genvar k = 0; k <= RANKS; k++) begin : g_ahead
      assign tail_ahead[k] = INDEX_WIDTH'((32'(tail) + k) % DEPTH);
    end

    // Write entries, each through its own clock gate
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic [RANKS-1:0] slot;
      logic [LINKS_PER_GROUP-1:0] hit;
      logic written;
      logic gated_clk;
      entry_t data;
      entry_t stored;

      always_comb begin
        for (int k = 0; k < RANKS; k++)
          slot[k] = room[k] && (tail_ahead[k] == INDEX_WIDTH'(e));
      end

      always_comb begin
        data = '0;
        for (int l = 0; l < LINKS_PER_GROUP; l++) begin
          hit[l] = allowed[l] && |(rank[l] & slot);
          if (hit[l])
            data = data | incoming[l];
        end
        written = |hit;
      end

      clock_gate u_gate (
        .clk        (core_clk),
        .enable     (written),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= data;
      end

      assign queue[e] = stored;
    end

    // Select the head entry
    always_comb begin
      head_entry = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (head == INDEX_WIDTH'(e))
          head_entry = head_entry | queue[e];
      end
    end

    // Read or discard the head
    assign head_bank = head_entry.bank;
    assign filled = occupancy != '0;
    assign discard = filled && backward[s].closed[head_bank];
    assign read = filled && !discard && (credits != 4'd0);

    // Discard every entry of the head's bank at once. They form one run at
    // the head, because a queue never holds entries of more than two frames.
    always_comb begin
      if (discard)
        removed = bank_count[head_bank];
      else
        removed = COUNT_WIDTH'(read);
    end

    // Count what stays before adding the writes
    always_comb begin
      head_sum = {1'b0, COUNT_WIDTH'(head)} + {1'b0, removed};
      remaining = occupancy - removed;
      for (int b = 0; b < 2; b++) begin
        if (head_bank == 1'(b))
          bank_remaining[b] = bank_count[b] - removed;
        else
          bank_remaining[b] = bank_count[b];
      end
    end

    // Update pointers, counts and credits
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        head <= '0;
        tail <= '0;
        occupancy <= '0;
        bank_count <= '0;
        credits <= 4'(MERGE_DEPTH);
      end else begin
        if (head_sum >= (COUNT_WIDTH + 1)'(DEPTH))
          head <= INDEX_WIDTH'(head_sum - (COUNT_WIDTH + 1)'(DEPTH));
        else
          head <= INDEX_WIDTH'(head_sum);
        tail <= next_tail;
        occupancy <= plus_accepted(remaining, exactly);
        for (int b = 0; b < 2; b++) begin
          if (write_bank == 1'(b))
            bank_count[b] <= plus_accepted(bank_remaining[b], exactly);
          else
            bank_count[b] <= bank_remaining[b];
        end
        credits <= credits - 4'(read) + backward[s].credits;
      end
    end

    // Send the head and the side fields
    assign forward[s].valid = read;
    assign forward[s].entry = head_entry;
    assign forward[s].accepted = accepted;
    assign forward[s].dropped = |refused;
    assign forward[s].write_bank = write_bank;
    assign forward[s].discarded = discard ? 4'(removed) : 4'd0;
    assign forward[s].discard_bank = head_bank;

    for (genvar l = 0; l < LINKS_PER_GROUP; l++) begin : g_link
      assign dropped[l][s] = refused[l];
    end

  end

  // Count each link's dropped copies, at most two
  always_comb begin
    for (int l = 0; l < LINKS_PER_GROUP; l++) begin
      switch_drops[l] = 2'd0;
      for (int s = 0; s < SECTORS; s++)
        switch_drops[l] = switch_drops[l] + 2'(dropped[l][s]);
    end
  end

endmodule
