// Slice intake queue
module tcc_slice_intake
  import tcc_pkg::*;
#(
  parameter  int BANKS   = 8,
  localparam int UPPER_W = (BANKS == 8) ? 4 : 5,
  localparam int MSG_W   = 39 + UPPER_W,
  localparam int BODY_W  = MSG_W - 9
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES-1:0]            lane_mine,
  input  logic [LANES-1:0][2:0]       lane_bank,
  input  logic [LANES-1:0]            lane_late,
  input  logic [LANES-1:0][BODY_W-1:0] lane_body,
  input  logic [7:0]                  stamp,

  // Oldest message of each bank
  output logic [BANKS-1:0]            head_valid,
  output logic [BANKS-1:0][MSG_W-1:0] head_msg,
  input  logic [BANKS-1:0]            sweep_claim,

  // Banks with a backlog, which defer their forced sweep visits
  output logic [BANKS-1:0]            backlog,

  output logic [3:0]                  lost,
  output logic [5:0]                  occupancy
);

  localparam int SLOTS = 32;

  // Slots
  logic [SLOTS-1:0][MSG_W-1:0] slot_msg;
  logic [SLOTS-1:0][4:0]       slot_next;
  logic [SLOTS-1:0]            slot_load;

  // Free slots, in the order in which they were freed
  logic [SLOTS-1:0][4:0] free_slot;
  logic [4:0]            free_head;
  logic [4:0]            free_tail;
  logic [5:0]            free_count;
  logic [3:0]            room;
  logic [3:0]            accept_count;

  // Bank lists
  logic [BANKS-1:0][SLOTS-1:0] head;
  logic [BANKS-1:0][4:0]       tail;
  logic [BANKS-1:0][5:0]       length;

  // Count the set bits of a lane mask
  function automatic logic [3:0] popcount(logic [LANES-1:0] bits);
    popcount = '0;
    for (int i = 0; i < LANES; i++)
      popcount = popcount + 4'(bits[i]);
  endfunction

  // Groups waiting behind the batch, whole accept cycles with their lane positions kept
  localparam int WAITING = 7;

  logic [WAITING-1:0]                        wait_valid;
  logic [WAITING-1:0][LANES-1:0]             wait_match;
  logic [WAITING-1:0][LANES-1:0][2:0]        wait_bank;
  logic [WAITING-1:0][LANES-1:0]             wait_late;
  logic [WAITING-1:0][LANES-1:0][BODY_W-1:0] wait_body;
  logic [WAITING-1:0][7:0]                   wait_stamp;
  logic [WAITING-1:0]                        wait_head;
  logic [WAITING-1:0]                        wait_tail;
  logic [2:0]                                wait_count;

  logic waiting;
  logic load;
  logic push;
  logic pop;

  assign waiting = |wait_valid;

  // Read the oldest waiting group
  logic [LANES-1:0]             oldest_match;
  logic [LANES-1:0][2:0]        oldest_bank;
  logic [LANES-1:0]             oldest_late;
  logic [LANES-1:0][BODY_W-1:0] oldest_body;
  logic [7:0]                   oldest_stamp;

  always_comb begin
    oldest_match = '0;
    oldest_bank  = '0;
    oldest_late  = '0;
    oldest_body  = '0;
    oldest_stamp = '0;
    for (int k = 0; k < WAITING; k++)
      if (wait_head[k]) begin
        oldest_match = oldest_match | wait_match[k];
        oldest_bank  = oldest_bank | wait_bank[k];
        oldest_late  = oldest_late | wait_late[k];
        oldest_body  = oldest_body | wait_body[k];
        oldest_stamp = oldest_stamp | wait_stamp[k];
      end
  end

  // Rank the next batch, the oldest waiting group or else the new lanes
  logic [LANES-1:0]             match;
  logic [LANES-1:0][2:0]        bank;
  logic [LANES-1:0]             late;
  logic [LANES-1:0][MSG_W-1:0]  lane_msg;
  logic [LANES-1:0][2:0]        position;
  logic [3:0]                   match_count;
  logic [3:0]                   early_count;
  logic                         arrived;

  assign arrived = |lane_mine;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [BODY_W-1:0] body;
      logic [7:0]        lane_stamp;
      match[i]    = waiting ? oldest_match[i] : lane_mine[i];
      bank[i]     = waiting ? oldest_bank[i] : lane_bank[i];
      late[i]     = waiting ? oldest_late[i] : lane_late[i];
      body        = waiting ? oldest_body[i] : lane_body[i];
      lane_stamp  = waiting ? oldest_stamp : stamp;
      lane_msg[i] = {lane_stamp, body[BODY_W-1 -: 18], i >= 4, body[BODY_W-19:0]};
    end

    // Rank in capture order, the allocating lanes of every space ahead of the others
    early_count = '0;
    match_count = '0;
    for (int i = 0; i < LANES; i++) begin
      logic early;
      early       = match[i] & ~late[i];
      early_count = early_count + 4'(early);
      match_count = match_count + 4'(match[i]);
    end
    for (int i = 0; i < LANES; i++) begin
      logic [3:0] rank;
      rank = late[i] ? early_count : '0;
      for (int j = 0; j < i; j++)
        rank = rank + 4'(match[j] & (late[j] == late[i]));
      position[i] = rank[2:0];
    end
  end

  // Find the next lane of the same bank in rank order
  logic [LANES-1:0][LANES-1:0] next_lane;
  logic [LANES-1:0]            next_found;
  logic [LANES-1:0][2:0]       next_position;

  always_comb
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] same;
      logic [LANES-1:0] turn;
      logic [LANES-1:0] follow;
      for (int j = 0; j < LANES; j++) begin
        same[j]  = (j > i) & match[j] & (bank[j] == bank[i]) & (late[j] == late[i]);
        turn[j]  = ~late[i] & match[j] & (bank[j] == bank[i]) & late[j];
      end
      follow           = (|same) ? same : turn;
      next_position[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        next_lane[i][j]  = follow[j] & ~|(follow & LANES'((1 << j) - 1));
        next_position[i] = next_position[i] | ({3{next_lane[i][j]}} & position[j]);
      end
      next_found[i] = |follow;
    end

  // Point every lane at its free slot, counted from the head that the batch leaves
  logic [4:0]            head_after;
  logic [LANES-1:0][4:0] slot_index;

  always_comb begin
    head_after = free_head + 5'(accept_count);
    for (int i = 0; i < LANES; i++)
      slot_index[i] = head_after + 5'(position[i]);
  end

  // Batch registers, held until every message of the batch has a slot
  logic [LANES-1:0]            rank_match;
  logic [3:0]                  rank_total;
  logic [3:0]                  rank_base;
  logic [LANES-1:0][2:0]       rank_bank;
  logic [LANES-1:0][2:0]       rank_position;
  logic [LANES-1:0][4:0]       rank_index;
  logic [LANES-1:0][LANES-1:0] rank_next_lane;
  logic [LANES-1:0]            rank_next_found;
  logic [LANES-1:0][2:0]       rank_next_position;
  logic [LANES-1:0][MSG_W-1:0] rank_msg;
  logic [LANES-1:0]            accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_match <= '0;
      rank_total <= '0;
      rank_base  <= '0;
    end else if (load) begin
      rank_match <= match;
      rank_total <= match_count;
      rank_base  <= '0;
    end else begin
      rank_match <= rank_match & ~accept;
      rank_base  <= rank_base + accept_count;
    end
  end

  always_ff @(posedge clk)
    if (load) begin
      rank_bank          <= bank;
      rank_position      <= position;
      rank_index         <= slot_index;
      rank_next_lane     <= next_lane;
      rank_next_found    <= next_found;
      rank_next_position <= next_position;
    end

  for (genvar i = 0; i < LANES; i++) begin : g_rank
    logic rank_clk;

    tcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load & match[i]),
      .scan_en (scan_en),
      .gclk    (rank_clk)
    );

    logic [MSG_W-1:0] msg;

    always_ff @(posedge rank_clk)
      msg <= lane_msg[i];

    assign rank_msg[i] = msg;
  end

  // Take the earliest ranks that fit the free slots
  logic [3:0]            remaining;
  logic [4:0]            limit;
  logic [LANES-1:0]      next_taken;
  logic [LANES-1:0]      pointed;
  logic [LANES-1:0]      first_lane;

  always_comb begin
    remaining    = rank_total - rank_base;
    accept_count = (remaining < room) ? remaining : room;
    limit        = 5'(rank_base) + 5'(room);
    for (int i = 0; i < LANES; i++) begin
      accept[i]     = rank_match[i] & (5'(rank_position[i]) < limit);
      next_taken[i] = rank_next_found[i] & (5'(rank_next_position[i]) < limit);
    end
    for (int i = 0; i < LANES; i++) begin
      pointed[i] = 1'b0;
      for (int j = 0; j < LANES; j++)
        pointed[i] = pointed[i] | (accept[j] & rank_next_lane[j][i]);
      first_lane[i] = accept[i] & ~pointed[i];
    end
  end

  assign load = (remaining <= room);

  // Queue a new group behind the batch, or drop it when every waiting place is taken
  logic [3:0] drop_count;

  assign pop        = load & waiting;
  assign push       = arrived & (waiting | ~load) & ~(~load & (wait_count == 3'(WAITING)));
  assign drop_count = (arrived & ~load & (wait_count == 3'(WAITING))) ? 4'(popcount(lane_mine)) : '0;


  for (genvar k = 0; k < WAITING; k++) begin : g_wait
    logic wait_clk;

    tcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & wait_tail[k]),
      .scan_en (scan_en),
      .gclk    (wait_clk)
    );

    logic [LANES-1:0]             entry_match;
    logic [LANES-1:0][2:0]        entry_bank;
    logic [LANES-1:0]             entry_late;
    logic [LANES-1:0][BODY_W-1:0] entry_body;
    logic [7:0]                   entry_stamp;

    always_ff @(posedge wait_clk) begin
      entry_match <= lane_mine;
      entry_bank  <= lane_bank;
      entry_late  <= lane_late;
      entry_body  <= lane_body;
      entry_stamp <= stamp;
    end

    assign wait_match[k] = entry_match;
    assign wait_bank[k]  = entry_bank;
    assign wait_late[k]  = entry_late;
    assign wait_body[k]  = entry_body;
    assign wait_stamp[k] = entry_stamp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
      wait_head  <= WAITING'(1);
      wait_tail  <= WAITING'(1);
      wait_count <= '0;
    end else begin
      wait_valid <= (wait_valid & ~({WAITING{pop}} & wait_head)) | ({WAITING{push}} & wait_tail);
      if (pop)
        wait_head <= {wait_head[WAITING-2:0], wait_head[WAITING-1]};
      if (push)
        wait_tail <= {wait_tail[WAITING-2:0], wait_tail[WAITING-1]};
      wait_count <= wait_count + 3'(push) - 3'(pop);
    end
  end

  // Report drops in the cycle of the group's accept cycle
  logic [3:0] kept_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost       <= '0;
      kept_count <= '0;
    end else begin
      lost       <= drop_count;
      kept_count <= popcount(lane_mine) - drop_count;
    end
  end

  // Read the slot of every lane and of the lane that follows it in its bank
  logic [LANES-1:0][4:0] lane_slot;
  logic [LANES-1:0][4:0] later_slot;
  logic [LANES-1:0]      lane_last;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      lane_slot[i] = free_slot[rank_index[i]];
    for (int i = 0; i < LANES; i++) begin
      later_slot[i] = '0;
      for (int j = 0; j < LANES; j++)
        later_slot[i] = later_slot[i] | ({5{rank_next_lane[i][j]}} & lane_slot[j]);
      lane_last[i] = accept[i] & ~next_taken[i];
    end
  end

  // Summarize the new messages of each bank
  logic [BANKS-1:0]      has_new;
  logic [BANKS-1:0][3:0] new_count;
  logic [BANKS-1:0][4:0] first_slot;
  logic [BANKS-1:0][4:0] last_slot;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      has_new[b]    = 1'b0;
      new_count[b]  = '0;
      first_slot[b] = '0;
      last_slot[b]  = '0;
      for (int i = 0; i < LANES; i++)
        if (rank_bank[i] == 3'(b)) begin
          has_new[b]    = has_new[b] | first_lane[i];
          new_count[b]  = new_count[b] + 4'(accept[i]);
          first_slot[b] = first_slot[b] | ({5{first_lane[i]}} & lane_slot[i]);
          last_slot[b]  = last_slot[b] | ({5{lane_last[i]}} & lane_slot[i]);
        end
    end

  // Register the intake stage
  logic [LANES-1:0]            stage_accept;
  logic [LANES-1:0][4:0]       stage_slot;
  logic [LANES-1:0][4:0]       stage_later;
  logic [LANES-1:0][MSG_W-1:0] stage_msg;
  logic [BANKS-1:0]            stage_new;
  logic [BANKS-1:0][3:0]       stage_count;
  logic [BANKS-1:0][4:0]       stage_first;
  logic [BANKS-1:0][4:0]       stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_accept <= '0;
      stage_new    <= '0;
    end else begin
      stage_accept <= accept;
      stage_new    <= has_new;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot  <= lane_slot;
    stage_later <= later_slot;
    stage_count <= new_count;
    stage_first <= first_slot;
    stage_last  <= last_slot;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_stage
    logic stage_clk;

    tcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (rank_match[i]),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    logic [MSG_W-1:0] msg;

    always_ff @(posedge stage_clk)
      msg <= rank_msg[i];

    assign stage_msg[i] = msg;
  end

  // Steer every accepted lane into its slot
  logic [SLOTS-1:0][LANES-1:0] steer;

  always_comb
    for (int k = 0; k < SLOTS; k++) begin
      for (int i = 0; i < LANES; i++)
        steer[k][i] = stage_accept[i] & (stage_slot[i] == 5'(k));
      slot_load[k] = |steer[k];
    end

  // Link new messages behind the tail of their bank
  logic [SLOTS-1:0]      tail_write;
  logic [SLOTS-1:0][4:0] tail_next;

  always_comb
    for (int k = 0; k < SLOTS; k++) begin
      tail_write[k] = 1'b0;
      tail_next[k]  = '0;
      for (int b = 0; b < BANKS; b++) begin
        logic hit;
        hit           = head_valid[b] & stage_new[b] & (tail[b] == 5'(k));
        tail_write[k] = tail_write[k] | hit;
        tail_next[k]  = tail_next[k] | ({5{hit}} & stage_first[b]);
      end
    end

  // Write the slots
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic             slot_clk;
    logic [MSG_W-1:0] msg_in;
    logic [MSG_W-1:0] msg;
    logic [4:0]       next_in;

    tcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_load[k]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_comb begin
      msg_in  = '0;
      next_in = '0;
      for (int i = 0; i < LANES; i++) begin
        msg_in  = msg_in | ({MSG_W{steer[k][i]}} & stage_msg[i]);
        next_in = next_in | ({5{steer[k][i]}} & stage_later[i]);
      end
    end

    always_ff @(posedge slot_clk)
      msg <= msg_in;

    assign slot_msg[k] = msg;

    always_ff @(posedge clk)
      if (tail_write[k])
        slot_next[k] <= tail_next[k];
      else if (slot_load[k])
        slot_next[k] <= next_in;
  end

  // Read the head of every bank
  logic [BANKS-1:0][4:0] head_later;
  logic [BANKS-1:0][4:0] head_slot;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      head_msg[b]   = '0;
      head_later[b] = '0;
      head_slot[b]  = '0;
      for (int k = 0; k < SLOTS; k++) begin
        head_msg[b]   = head_msg[b] | ({MSG_W{head[b][k]}} & slot_msg[k]);
        head_later[b] = head_later[b] | ({5{head[b][k]}} & slot_next[k]);
        head_slot[b]  = head_slot[b] | ({5{head[b][k]}} & 5'(k));
      end
    end

  // Issue every head that the sweep does not claim, exactly as the bank decides it
  logic [BANKS-1:0] issue;

  assign issue = head_valid & ~sweep_claim;

  // Advance every bank list, an emptied list restarts at its first new message
  logic [BANKS-1:0]            restart;
  logic [BANKS-1:0][SLOTS-1:0] head_in;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      restart[b] = ~head_valid[b] | (issue[b] & (length[b] == 6'd1));
      for (int k = 0; k < SLOTS; k++)
        if (restart[b])
          head_in[b][k] = stage_new[b] & (stage_first[b] == 5'(k));
        else if (issue[b])
          head_in[b][k] = (head_later[b] == 5'(k));
        else
          head_in[b][k] = head[b][k];
    end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      head_valid <= '0;
      length     <= '0;
    end else begin
      head <= head_in;
      for (int b = 0; b < BANKS; b++) begin
        head_valid[b] <= stage_new[b] | ~restart[b];
        length[b]     <= length[b] + 6'(stage_count[b]) - 6'(issue[b]);
      end
    end
  end

  always_ff @(posedge clk)
    for (int b = 0; b < BANKS; b++)
      if (stage_new[b])
        tail[b] <= stage_last[b];

  always_comb
    for (int b = 0; b < BANKS; b++)
      backlog[b] = (length[b] >= 6'd8);

  // Count the issues of this cycle
  logic [3:0] freed_count;

  always_comb begin
    freed_count = '0;
    for (int b = 0; b < BANKS; b++)
      freed_count = freed_count + 4'(issue[b]);
  end

  // Count what the slice holds from the kept groups and the issues, two cycles late, as only the
  // high-water mark reads it
  logic [3:0]       issued_q;
  logic [3:0]       kept_q;
  logic [3:0]       kept_qq;
  logic [6:0]       held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= '0;
      kept_q   <= '0;
      kept_qq  <= '0;
      held     <= '0;
    end else begin
      issued_q <= freed_count;
      kept_q   <= kept_count;
      kept_qq  <= kept_q;
      held     <= held + 7'(kept_qq) - 7'(issued_q);
    end
  end

  assign occupancy = held[6] ? 6'd63 : held[5:0];

  // Append the freed slots to the free list in bank order, in the cycle of their issue
  logic [BANKS-1:0][4:0] append_index;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      append_index[b] = free_tail;
      for (int c = 0; c < b; c++)
        append_index[b] = append_index[b] + 5'(issue[c]);
    end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++)
        free_slot[k] <= 5'(k);
      free_head  <= '0;
      free_tail  <= '0;
      free_count <= 6'(SLOTS);
      room       <= 4'd8;
    end else begin
      logic [5:0] count_in;
      for (int b = 0; b < BANKS; b++)
        if (issue[b])
          free_slot[append_index[b]] <= head_slot[b];
      count_in   = free_count + 6'(freed_count) - 6'(accept_count);
      free_head  <= free_head + 5'(accept_count);
      free_tail  <= free_tail + 5'(freed_count);
      free_count <= count_in;
      room       <= (count_in > 6'd8) ? 4'd8 : count_in[3:0];
    end
  end

endmodule
