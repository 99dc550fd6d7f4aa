// Frame scheduler

module frame_scheduler
  import stub_router_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_clear,
  input  logic scan_en,

  input  logic frame_sync,

  // Input registers of every link, for the tag vote
  input  logic [LINKS-1:0] link_s1_valid,
  input  logic [LINKS-1:0][3:0] link_s1_tag,

  // To every link input, for the word in the route stage
  output frame_state_t frame_state,

  // To every sector
  output frame_event_t frame_event,

  // Register read: 0 FRAME_STATUS, 1 SYNC_ERRORS, 2 MISSING_SYNCS, 3 RESYNCS
  input  logic [1:0] read_select,
  output logic [31:0] read_data
);

  // Positions within a frame
  localparam int POSITION_WIDTH = 8;
  localparam logic [POSITION_WIDTH-1:0] POSITION_LIMIT = '1;
  localparam logic [POSITION_WIDTH-1:0] WINDOW_LAST = POSITION_WIDTH'(VOTE_WINDOW - 1);
  localparam logic [POSITION_WIDTH-1:0] EXTENSION_LAST = POSITION_WIDTH'(VOTE_EXTENSION - 1);
  localparam logic [POSITION_WIDTH-1:0] FIRST_APPLY = POSITION_WIDTH'(VOTE_APPLY);
  localparam logic [POSITION_WIDTH-1:0] SECOND_APPLY = POSITION_WIDTH'(VOTE_SECOND_APPLY);
  localparam logic [7:0] FRAME_LAST = 8'(FRAME_CYCLES - 1);

  // Events are decoded from the position of the following frame. It starts
  // at t+1, the frame registers show it at t+3 and the event register adds a
  // cycle, so an event due at t+k is decoded at position k-4.
  localparam int EVENT_LEAD = 4;
  localparam logic [POSITION_WIDTH-1:0] CUTOFF_POSITION = POSITION_WIDTH'(CUTOFF_CYCLE - EVENT_LEAD);
  localparam logic [POSITION_WIDTH-1:0] HEADER_POSITION = POSITION_WIDTH'(HEADER_CYCLE - EVENT_LEAD);
  localparam logic [POSITION_WIDTH-1:0] REOPEN_POSITION = POSITION_WIDTH'(REOPEN_CYCLE - EVENT_LEAD);

  // Vote sizes, up to 144 cycles of 16 words per tag
  localparam int TAGS = 16;
  localparam int GROUPS_OF_TAGS = 4;
  localparam int COUNT_WIDTH = 5;
  localparam int TALLY_WIDTH = 12;
  localparam logic [TALLY_WIDTH-1:0] DECIDE_WORDS = TALLY_WIDTH'(2);

  typedef struct packed {
    logic [TALLY_WIDTH-1:0] count;
    logic [3:0] tag;
  } candidate_t;

  // Keep the left candidate on a tie, so that the lowest tag wins
  function automatic candidate_t larger(candidate_t left, candidate_t right);
    return (right.count > left.count) ? right : left;
  endfunction

  // Frame sync input register
  // It steps the sync counters and the frame registers, which the cfg side
  // reads, so it is cleared with them and not asynchronously.
  logic sync_pulse;

  always_ff @(posedge core_clk) begin
    if (core_clear)
      sync_pulse <= 1'b0;
    else
      sync_pulse <= frame_sync;
  end

  // Frame registers, describing the pins two cycles earlier
  logic active;
  logic acquire;
  logic follows;
  logic misplaced_seen;
  logic settled;
  logic decided;
  logic check;
  logic bank;
  logic [7:0] number;
  logic [POSITION_WIDTH-1:0] position;
  logic [7:0] remaining;

  // Vote result of the frame in progress
  logic leaders_done;
  logic next_vote_decided;
  logic vote_decided;
  logic vote_replace;
  logic [3:0] vote_tag;

  // Decode the cycle at the pins
  logic frame_end;
  logic first_start;
  logic misplaced;
  logic missing;
  logic apply_point;
  logic vote_apply;

  assign frame_end = active && (remaining == '0);
  assign first_start = !active && sync_pulse;
  assign misplaced = active && !frame_end && sync_pulse;
  assign missing = frame_end && !sync_pulse;

  // The second decision point counts only for a frame undecided at the first
  assign apply_point = active && ((position == FIRST_APPLY - 1'b1) || ((position == SECOND_APPLY - 1'b1) && !decided));
  assign vote_apply = apply_point && vote_replace;

  // Next frame state
  logic next_active;
  logic next_acquire;
  logic next_follows;
  logic next_misplaced_seen;
  logic next_settled;
  logic next_decided;
  logic next_check;
  logic next_bank;
  logic [7:0] next_number;
  logic [POSITION_WIDTH-1:0] next_position;
  logic [7:0] next_remaining;

  always_comb begin
    next_active = active || sync_pulse;
    next_acquire = acquire;
    next_follows = follows;
    next_misplaced_seen = misplaced_seen;
    next_settled = settled;
    next_decided = decided;
    next_check = check;
    next_bank = bank;
    next_number = number;
    next_position = position;
    next_remaining = remaining;

    // Start the first frame after reset
    if (first_start) begin
      next_acquire = 1'b1;
      next_check = 1'b0;
      next_remaining = FRAME_LAST;
    end

    // Start a frame after the last cycle of the previous one
    if (frame_end) begin
      next_acquire = misplaced_seen || !settled;
      next_follows = 1'b1;
      next_misplaced_seen = 1'b0;
      next_settled = 1'b0;
      next_decided = 1'b0;
      next_check = !next_acquire;
      next_bank = !bank;
      next_number = number + 8'd1;
      next_position = '0;
      next_remaining = FRAME_LAST;
    end

    // Advance within the frame
    if (active && !frame_end) begin
      if (position != POSITION_LIMIT)
        next_position = position + 1'b1;
      next_remaining = remaining - 8'd1;
    end

    // Lengthen the frame to end 255 cycles after a misplaced pulse
    if (misplaced) begin
      next_misplaced_seen = 1'b1;
      next_remaining = FRAME_LAST;
    end

    // Stop the tally once a decision is due
    if (leaders_done && next_vote_decided)
      next_settled = 1'b1;

    // Check words from a decision point on only when the frame is decided
    if (apply_point) begin
      next_decided = vote_decided;
      next_check = !acquire && vote_decided;
    end

    // Take the vote for words from the decision point on
    if (vote_apply)
      next_number[3:0] = vote_tag;
  end

  // Clear without an asynchronous reset, because cfg_clk reads FRAME_STATUS.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      active <= 1'b0;
      acquire <= 1'b0;
      follows <= 1'b0;
      misplaced_seen <= 1'b0;
      settled <= 1'b0;
      decided <= 1'b0;
      check <= 1'b0;
      bank <= 1'b0;
      number <= '0;
      position <= '0;
      remaining <= '0;
    end else begin
      active <= next_active;
      acquire <= next_acquire;
      follows <= next_follows;
      misplaced_seen <= next_misplaced_seen;
      settled <= next_settled;
      decided <= next_decided;
      check <= next_check;
      bank <= next_bank;
      number <= next_number;
      position <= next_position;
      remaining <= next_remaining;
    end
  end

  // Frame state for the route stage
  assign frame_state.active = active;
  assign frame_state.check = active && check;
  assign frame_state.tag = number[3:0];
  assign frame_state.bank = bank;

  // Sync counters
  logic [31:0] sync_errors;
  logic [31:0] missing_syncs;
  logic [31:0] resyncs;

  event_counter u_sync_errors (
    .clk    (core_clk),
    .clear  (core_clear),
    .scan_en(scan_en),
    .step   (misplaced),
    .count  (sync_errors)
  );

  event_counter u_missing_syncs (
    .clk    (core_clk),
    .clear  (core_clear),
    .scan_en(scan_en),
    .step   (missing),
    .count  (missing_syncs)
  );

  event_counter u_resyncs (
    .clk    (core_clk),
    .clear  (core_clear),
    .scan_en(scan_en),
    .step   (vote_apply),
    .count  (resyncs)
  );

  // Tally span of the pins and of the frame registers. It goes past the
  // window to position 143 until the first decision is known to be due.
  logic window_next;
  logic window;
  logic window_first;
  logic window_last;

  assign window_next = next_active && ((next_position <= WINDOW_LAST) || ((next_position <= EXTENSION_LAST) && !settled));
  assign window = active && ((position <= WINDOW_LAST) || ((position <= EXTENSION_LAST) && !settled));
  assign window_first = active && (position == '0);
  assign window_last = window && ((position == WINDOW_LAST) || (position == EXTENSION_LAST));

  // Capture the link tags beside the scheduler
  logic sample_clk;
  logic [LINKS-1:0] sample_valid;
  logic [LINKS-1:0][3:0] sample_tag;

  clock_gate u_sample_gate (
    .clk        (core_clk),
    .enable     (window_next),
    .test_enable(scan_en),
    .gated_clk  (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_valid <= link_s1_valid;
    sample_tag <= link_s1_tag;
  end

  // Count the words of each tag in one cycle
  logic [TAGS-1:0][COUNT_WIDTH-1:0] next_tag_count;

  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      next_tag_count[tag] = '0;
      for (int link = 0; link < LINKS; link++)
        next_tag_count[tag] += COUNT_WIDTH'(sample_valid[link] && (sample_tag[link] == 4'(tag)));
    end
  end

  logic count_clk;
  logic [TAGS-1:0][COUNT_WIDTH-1:0] tag_count;

  clock_gate u_count_gate (
    .clk        (core_clk),
    .enable     (window),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    tag_count <= next_tag_count;
  end

  // Pipeline flags of the vote
  logic count_valid;
  logic count_first;
  logic count_last;
  logic tally_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_valid <= 1'b0;
      count_first <= 1'b0;
      count_last <= 1'b0;
      tally_done <= 1'b0;
      leaders_done <= 1'b0;
    end else begin
      count_valid <= window;
      count_first <= window_first;
      count_last <= window_last;
      tally_done <= count_valid && count_last;
      leaders_done <= tally_done;
    end
  end

  // Accumulate the histogram of the tally span
  logic tally_clk;
  logic [TAGS-1:0][TALLY_WIDTH-1:0] tally;

  clock_gate u_tally_gate (
    .clk        (core_clk),
    .enable     (count_valid),
    .test_enable(scan_en),
    .gated_clk  (tally_clk)
  );

  always_ff @(posedge tally_clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (count_first)
        tally[tag] <= TALLY_WIDTH'(tag_count[tag]);
      else
        tally[tag] <= tally[tag] + TALLY_WIDTH'(tag_count[tag]);
    end
  end

  // Pick the leading tag of each group of four
  candidate_t [GROUPS_OF_TAGS-1:0] next_leader;

  always_comb begin
    for (int group = 0; group < GROUPS_OF_TAGS; group++) begin
      candidate_t first_pair;
      candidate_t second_pair;
      first_pair = larger({tally[4*group], 4'(4*group)}, {tally[4*group+1], 4'(4*group+1)});
      second_pair = larger({tally[4*group+2], 4'(4*group+2)}, {tally[4*group+3], 4'(4*group+3)});
      next_leader[group] = larger(first_pair, second_pair);
    end
  end

  logic leader_clk;
  candidate_t [GROUPS_OF_TAGS-1:0] leader;
  logic [TALLY_WIDTH-1:0] passed_words;

  clock_gate u_leader_gate (
    .clk        (core_clk),
    .enable     (tally_done),
    .test_enable(scan_en),
    .gated_clk  (leader_clk)
  );

  always_ff @(posedge leader_clk) begin
    leader <= next_leader;
    passed_words <= tally[number[3:0]];
  end

  // Decide the vote
  candidate_t lower_leader;
  candidate_t upper_leader;
  candidate_t winner;
  logic next_replace;

  assign lower_leader = larger(leader[0], leader[1]);
  assign upper_leader = larger(leader[2], leader[3]);
  assign winner = larger(lower_leader, upper_leader);
  assign next_vote_decided = (winner.count >= DECIDE_WORDS);

  // An acquire frame takes a decided vote. A checked frame takes it when
  // more words carry it than carry the frame's own tag.
  always_comb begin
    if (acquire)
      next_replace = next_vote_decided;
    else
      next_replace = next_vote_decided && (winner.count > passed_words);
  end

  logic decision_clk;

  clock_gate u_decision_gate (
    .clk        (core_clk),
    .enable     (leaders_done || core_clear),
    .test_enable(scan_en),
    .gated_clk  (decision_clk)
  );

  // Clear the decision synchronously, because it steps the resync counter
  // and the frame number
  always_ff @(posedge decision_clk) begin
    if (core_clear) begin
      vote_decided <= 1'b0;
      vote_replace <= 1'b0;
      vote_tag <= '0;
    end else begin
      vote_decided <= next_vote_decided;
      vote_replace <= next_replace;
      vote_tag <= winner.tag;
    end
  end

  // Frame events of the frame that ended
  logic cutoff;
  logic header;
  logic reopen;
  logic event_bank;
  logic [7:0] event_number;
  logic [3:0] bank_delay;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cutoff <= 1'b0;
      header <= 1'b0;
      reopen <= 1'b0;
      event_bank <= 1'b0;
      event_number <= '0;
      bank_delay <= '0;
    end else begin
      cutoff <= follows && (position == CUTOFF_POSITION);
      header <= follows && (position == HEADER_POSITION);
      reopen <= follows && (position == REOPEN_POSITION);
      event_bank <= !bank;
      event_number <= number - 8'd1;
      bank_delay <= {bank_delay[2:0], bank};
    end
  end

  assign frame_event.cutoff = cutoff;
  assign frame_event.header = header;
  assign frame_event.reopen = reopen;
  assign frame_event.bank = event_bank;
  assign frame_event.number = event_number;
  assign frame_event.newest_bank = bank_delay[3];

  // Register read
  always_ff @(posedge core_clk) begin
    case (read_select)
      2'd0:
        read_data <= {22'b0, acquire, active, number};
      2'd1:
        read_data <= sync_errors;
      2'd2:
        read_data <= missing_syncs;
      default:
        read_data <= resyncs;
    endcase
  end

endmodule
