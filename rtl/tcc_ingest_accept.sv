// Flit acceptance
module tcc_ingest_accept (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        cfg_ready,

  // Registered half-flit
  input  logic        half_valid,
  input  logic        half_start,
  input  logic        half_crc_err,
  input  logic [4:0]  half_cap_seq,
  input  logic [9:0]  header_seq,
  input  logic [1:0]  header_type,

  // Decision on the same half-flit
  output logic        half_use,
  output logic        half_decode,
  output logic        half_credit_return,
  output logic [8:0]  half_flit_seq,

  // Events, two cycles later
  output logic        event_crc_err,
  output logic        event_cap_loss,
  output logic [4:0]  event_cap_loss_count,
  output logic        event_flit_lost,
  output logic [9:0]  event_flit_lost_count,
  output logic        event_discard,
  output logic [13:0] event_info
);

  localparam int MISSING = 8;
  localparam logic [1:0] FLIT_IO = 2'd1;
  localparam logic [1:0] FLIT_CACHEMEM = 2'd2;

  // Sequence state
  logic               expected_known;
  logic [9:0]         expected_seq;
  logic [MISSING-1:0] missing_valid;
  logic [MISSING-1:0] missing_first_used;
  logic [9:0]         missing_seq [MISSING];

  // Flit waiting for its second half
  logic               second_due;
  logic               second_use;
  logic               second_decode;
  logic [MISSING-1:0] second_entry;
  logic [9:0]         flit_seq;

  // Capture count
  logic               cap_known;
  logic [4:0]         cap_last;

  // Classify the half-flit
  logic live;
  logic tracked;
  logic first_half;
  logic second_half;
  logic restart;
  logic judge;

  assign live = half_valid & cfg_ready;
  assign tracked = (header_type == FLIT_IO) | (header_type == FLIT_CACHEMEM);
  assign first_half = live & half_start & ~second_due;
  assign second_half = live & ~half_start & second_due;
  // A first half while the previous flit still lacks its second half: it
  // ends that flit, and it is discarded with the second half that follows
  assign restart = live & half_start & second_due;
  assign judge = first_half & ~half_crc_err & tracked;

  // Compare with the expected number
  logic [9:0] distance;
  logic       ahead;

  assign distance = header_seq - expected_seq;
  assign ahead = ~expected_known | ~distance[9];

  // Look up the missing list
  logic [MISSING-1:0] hit;
  logic               replay;
  logic               replay_first_used;

  always_comb begin
    for (int i = 0; i < MISSING; i++) begin
      hit[i] = missing_valid[i] & (missing_seq[i] == header_seq);
    end
  end

  assign replay = ~ahead & (|hit);
  assign replay_first_used = |(hit & missing_first_used);

  // Decide on a first half
  logic accept_flit;
  logic first_use;
  logic advance;
  logic fill;

  assign accept_flit = judge & (ahead | replay);
  assign first_use = judge & (ahead | (replay & ~replay_first_used));
  assign advance = judge & ahead;
  assign fill = advance & expected_known;

  // Places and their ranks
  // A gap takes places in rank order: the free places by index, then the
  // listed numbers, oldest first. The numbers that expire are the oldest,
  // so the free places and those numbers' places hold the lowest ranks.
  // A place that the gap reuses is held for a cycle before it is listed
  // again, so that the flit-lost event can still read its old number.
  logic [MISSING-1:0] reuse_q;
  logic [MISSING-1:0] held;
  logic [MISSING-1:0] free;
  logic [2:0]         place_rank [MISSING];
  logic [3:0]         free_count;
  logic [MISSING-1:0] first_free;

  assign held = missing_valid | reuse_q;
  assign free = ~held;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < MISSING; i++) begin
      free_count = free_count + {3'b000, free[i]};
    end
  end

  always_comb begin
    for (int i = 0; i < MISSING; i++) begin
      first_free[i] = free[i];
      for (int j = 0; j < i; j++) begin
        first_free[i] = first_free[i] & ~free[j];
      end
    end
  end

  // Place the gap numbers and expire old ones
  // Old numbers expire first, and the gap may take their places too.
  logic [MISSING-1:0] place;
  logic [MISSING-1:0] place_gone;
  logic [MISSING-1:0] place_kept;
  logic [MISSING-1:0] reuse;
  logic [MISSING-1:0] old_gone;
  logic [9:0]         place_base;
  logic [9:0]         place_seq [MISSING];
  logic [MISSING-1:0] place_carry;
  logic [6:0]         place_block_next;
  logic [9:0]         old_age [MISSING];
  logic               distance_high;
  logic               distance_far;
  logic [MISSING-1:0] in_gap;
  logic [MISSING-1:0] too_old;

  // Compare the small rank against the distance bit by bit to keep the
  // sequence loop short. A placed number is gone once distance - rank >= 128.
  assign distance_high = distance[8:3] != 6'd0;
  assign distance_far = distance[8] | (distance[7] & (distance[6:3] != 4'd0));

  // Add the rank to E with a carry select. The base is E of the cycle
  // before, which is E itself in a cycle that can judge, and still the old
  // E in the cycle after a flit moved it.
  assign place_block_next = place_base[9:3] + 7'd1;

  always_comb begin
    for (int i = 0; i < MISSING; i++) begin
      in_gap[i] = distance_high | (distance[2:0] > place_rank[i]);
      too_old[i] = distance_far | (distance[7] & distance[2:0] >= place_rank[i]);
      old_age[i] = header_seq - missing_seq[i];
      old_gone[i] = advance & missing_valid[i] & (old_age[i][9:7] != 3'd0);
      place[i] = fill & (free[i] | old_gone[i]) & in_gap[i];
      place_gone[i] = place[i] & too_old[i];
      place_kept[i] = fill & free[i] & in_gap[i] & ~too_old[i];
      reuse[i] = old_gone[i] & in_gap[i] & ~too_old[i];
      {place_carry[i], place_seq[i][2:0]} = {1'b0, place_base[2:0]} + {1'b0, place_rank[i]};
      place_seq[i][9:3] = place_carry[i] ? place_block_next : place_base[9:3];
    end
  end

  // Settle a second half
  logic               second_good;
  logic               second_bad;
  logic               keep_new;
  logic [MISSING-1:0] insert;
  logic               insert_lost;
  logic [MISSING-1:0] fulfil;
  logic [MISSING-1:0] mark;

  // A restart ends the previous flit as if its second half were bad
  assign second_good = second_half & ~half_crc_err & second_use;
  assign second_bad = (restart | (second_half & half_crc_err)) & second_use;
  assign keep_new = second_bad & ~(|second_entry);
  assign insert_lost = keep_new & (&held);
  assign fulfil = {MISSING{second_good}} & second_entry;
  assign mark = {MISSING{second_bad}} & second_entry;

  assign insert = {MISSING{keep_new}} & first_free;

  // Rank the places for the next cycle
  // The ranks are taken from the list as a second half leaves it. A first
  // half may change the list further, but then the next cycle cannot judge,
  // and the ranks are only read by a judge and by the cycle after it. A
  // flit that moved E changes the ranks in that next cycle, from its
  // registered placement: each listed number moves down by the new numbers
  // that stay listed, and a new number by all the numbers placed. The three
  // outcomes of a second half are ranked ahead and selected late to keep
  // the count short.
  logic [MISSING-1:0] free_fulfilled;
  logic [MISSING-1:0] free_inserted;
  logic [2:0]         settled_rank [MISSING];
  logic [MISSING-1:0] placed_q;
  logic [MISSING-1:0] listed_q;
  logic [MISSING-1:0] place_gone_q;
  logic [MISSING-1:0] old_gone_q;
  logic [2:0]         listed_count;
  logic [2:0]         placed_count;
  logic [2:0]         entry_rank;
  logic               entry_any;
  logic               free_any;

  assign free_fulfilled = free | second_entry;
  assign free_inserted = free & ~first_free;
  assign free_any = |free;
  assign entry_any = |second_entry;
  assign listed_q = placed_q | reuse_q;

  always_comb begin
    listed_count = '0;
    placed_count = '0;
    entry_rank = '0;
    for (int i = 0; i < MISSING; i++) begin
      listed_count = listed_count + {2'b00, listed_q[i]};
      placed_count = placed_count + {2'b00, listed_q[i] | place_gone_q[i]};
      entry_rank = entry_rank | (second_entry[i] ? place_rank[i] : 3'd0);
    end
  end

  always_comb begin
    for (int i = 0; i < MISSING; i++) begin
      logic [2:0] rank_kept;
      logic [2:0] rank_fulfilled;
      logic [2:0] rank_inserted;
      logic [2:0] shift;
      logic [2:0] rank_stay;
      logic [2:0] rank_behind;
      logic [2:0] rank_ahead;
      rank_kept = '0;
      rank_fulfilled = '0;
      rank_inserted = '0;
      for (int j = 0; j < i; j++) begin
        rank_kept = rank_kept + {2'b00, free[j]};
        rank_fulfilled = rank_fulfilled + {2'b00, free_fulfilled[j]};
        rank_inserted = rank_inserted + {2'b00, free_inserted[j]};
      end
      // Listed places: a fulfilled entry never follows a flit that moved E
      shift = listed_q[i] ? placed_count : listed_count;
      rank_stay = place_rank[i] - shift;
      rank_behind = place_rank[i] + ~shift;
      rank_ahead = place_rank[i] + {2'b00, place_rank[i] < entry_rank};
      if (second_good) begin
        settled_rank[i] = free_fulfilled[i] ? rank_fulfilled : entry_any ? rank_ahead : rank_stay;
      end else if (keep_new) begin
        settled_rank[i] = free_inserted[i] ? rank_inserted : first_free[i] ? 3'd7 : free_any ? rank_behind : rank_stay;
      end else begin
        settled_rank[i] = free[i] ? rank_kept : rank_stay;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISSING; i++) begin
      if (!rst_sync_n || !cfg_ready) begin
        place_rank[i] <= 3'(i);
      end else begin
        place_rank[i] <= settled_rank[i];
      end
    end
  end

  // Update the sequence state
  always_ff @(posedge clk) begin
    if (!rst_sync_n || !cfg_ready) begin
      expected_known <= 1'b0;
      missing_valid <= '0;
      second_due <= 1'b0;
      cap_known <= 1'b0;
    end else begin
      if (advance) begin
        expected_known <= 1'b1;
      end
      missing_valid <= (missing_valid & ~old_gone & ~fulfil) | place_kept | insert | reuse_q;
      if (first_half) begin
        second_due <= 1'b1;
      end else if (second_half) begin
        second_due <= 1'b0;
      end
      if (live) begin
        cap_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      expected_seq <= header_seq + 10'd1;
    end
    place_base <= expected_seq;
    // Load every free place with its candidate number, so the late place
    // decision only sets the valid bit. A free place holds no number. A
    // reused place takes its gap number in the next cycle.
    for (int i = 0; i < MISSING; i++) begin
      if (reuse_q[i]) begin
        missing_seq[i] <= place_seq[i];
        missing_first_used[i] <= 1'b0;
      end else if (live && free[i]) begin
        missing_seq[i] <= second_due ? flit_seq : place_seq[i];
        missing_first_used[i] <= second_due;
      end else if (mark[i]) begin
        missing_first_used[i] <= 1'b1;
      end
    end
    if (live && half_start) begin
      second_use <= accept_flit;
      second_decode <= header_type == FLIT_CACHEMEM;
      second_entry <= replay ? hit : '0;
      flit_seq <= header_seq;
    end
    if (live) begin
      cap_last <= half_cap_seq;
    end
  end

  // Report the decision
  assign half_use = first_use | second_good;
  assign half_decode = half_start ? (header_type == FLIT_CACHEMEM) : second_decode;
  assign half_credit_return = second_good & second_decode;
  assign half_flit_seq = half_start ? header_seq[8:0] : flit_seq[8:0];

  // Register the decision for the events
  logic               crc_err_q;
  logic               cap_gap_q;
  logic               discard_q;
  logic               insert_lost_q;
  logic [9:0]         gap_distance_q;
  logic [3:0]         gap_free_q;
  logic [4:0]         cap_skip_q;
  logic [4:0]         info_cap_seq_q;
  logic [8:0]         info_flit_seq_q;
  logic [8:0]         lost_first_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      crc_err_q <= 1'b0;
      cap_gap_q <= 1'b0;
      discard_q <= 1'b0;
      insert_lost_q <= 1'b0;
      placed_q <= '0;
      reuse_q <= '0;
      place_gone_q <= '0;
      old_gone_q <= '0;
      gap_distance_q <= '0;
    end else begin
      crc_err_q <= live & half_crc_err;
      cap_gap_q <= live & cap_known & (half_cap_seq != cap_last + 5'd1);
      discard_q <= half_valid & ~cfg_ready;
      insert_lost_q <= insert_lost;
      placed_q <= place_kept;
      reuse_q <= reuse;
      place_gone_q <= place_gone;
      old_gone_q <= old_gone;
      gap_distance_q <= fill ? distance : '0;
    end
  end

  always_ff @(posedge clk) begin
    gap_free_q <= free_count;
    cap_skip_q <= half_cap_seq - cap_last - 5'd1;
    info_cap_seq_q <= half_cap_seq;
    info_flit_seq_q <= half_flit_seq;
    lost_first_q <= insert_lost ? flit_seq[8:0] : expected_seq[8:0];
  end

  // Count the lost flits
  // The gap had the free places and those of the expired numbers. It is
  // over when a listed number that stays has a rank below its length, or
  // when none stays and it is longer than the list. The ranks are still
  // those that placed it. An expired number whose place went to the gap is
  // counted in the excess over the free places.
  logic [MISSING-1:0] old_stays;
  logic [MISSING-1:0] old_in_gap;
  logic               gap_long;
  logic               gap_over;
  logic [9:0]         gap_excess;
  logic [3:0]         old_lost;
  logic [4:0]         lost_places;
  logic               lost_any;

  assign old_stays = held & ~listed_q;
  assign gap_long = (gap_distance_q[8:4] != 5'd0) | (gap_distance_q[3] & (gap_distance_q[2:0] != 3'd0));

  always_comb begin
    for (int i = 0; i < MISSING; i++) begin
      old_in_gap[i] = old_stays[i] & ((gap_distance_q[8:3] != 6'd0) | (gap_distance_q[2:0] > place_rank[i]));
    end
  end

  assign gap_over = (|old_in_gap) | (gap_long & ~(|old_stays));
  assign gap_excess = gap_over ? gap_distance_q - {6'b0, gap_free_q} : '0;
  assign lost_any = gap_over | (|old_gone_q) | (|place_gone_q) | insert_lost_q;

  always_comb begin
    old_lost = '0;
    lost_places = {4'b0, insert_lost_q};
    for (int i = 0; i < MISSING; i++) begin
      old_lost = old_lost + {3'b000, old_gone_q[i]};
      lost_places = lost_places + {4'b0, place_gone_q[i]};
    end
    if (!gap_over) begin
      lost_places = lost_places + {1'b0, old_lost};
    end
  end

  // Pick the number for a flit-lost event
  logic [8:0] lost_seq;

  always_comb begin
    // The first number over the free places, when none expired
    if (insert_lost_q || (|place_gone_q)) begin
      lost_seq = lost_first_q;
    end else begin
      lost_seq = lost_first_q + {5'b0, gap_free_q};
    end
    for (int i = MISSING - 1; i >= 0; i--) begin
      if (old_gone_q[i]) begin
        lost_seq = missing_seq[i][8:0];
      end
    end
  end

  // Register the event fields
  // The lost count takes a second stage for its adders, so every event of a
  // half-flit leaves one cycle later than its credit counts.
  logic       report_crc_err;
  logic       report_cap_loss;
  logic       report_discard;
  logic       report_lost;
  logic [4:0] report_cap_skip;
  logic [9:0] report_excess;
  logic [4:0] report_places;
  logic [4:0] report_cap_seq;
  logic [8:0] report_flit_seq;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      report_crc_err <= 1'b0;
      report_cap_loss <= 1'b0;
      report_discard <= 1'b0;
      report_lost <= 1'b0;
      report_cap_skip <= '0;
      report_excess <= '0;
      report_places <= '0;
    end else begin
      report_crc_err <= crc_err_q;
      report_cap_loss <= cap_gap_q;
      report_discard <= discard_q;
      report_lost <= lost_any;
      report_cap_skip <= cap_gap_q ? cap_skip_q : '0;
      report_excess <= gap_excess;
      report_places <= lost_places;
    end
  end

  always_ff @(posedge clk) begin
    report_cap_seq <= info_cap_seq_q;
    report_flit_seq <= lost_any ? lost_seq : info_flit_seq_q;
  end

  assign event_crc_err = report_crc_err;
  assign event_cap_loss = report_cap_loss;
  assign event_cap_loss_count = report_cap_skip;
  assign event_flit_lost = report_lost;
  assign event_flit_lost_count = report_excess + {5'b0, report_places};
  assign event_discard = report_discard;
  assign event_info = {report_cap_seq, report_flit_seq};

endmodule
