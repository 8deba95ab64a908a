// Slice intake queue
module tcc_slice_intake
  import tcc_pkg::*;
#(
  parameter  int BANKS   = 8,
  localparam int UPPER_W = (BANKS == 8) ? 4 : 5,
  localparam int MSG_W   = 37 + UPPER_W,
  localparam int BODY_W  = MSG_W - 7
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES-1:0]            lane_mine,
  input  logic [LANES-1:0][2:0]       lane_bank,
  input  logic [LANES-1:0]            lane_late,
  input  logic [LANES-1:0][BODY_W-1:0] lane_body,
  input  logic [5:0]                  stamp,

  // Oldest message of each bank
  output logic [BANKS-1:0]            head_valid,
  output logic [BANKS-1:0][MSG_W-1:0] head_msg,
  input  logic [BANKS-1:0]            sweep_claim,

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
  logic [5:0]                  queued;

  // Rank the matching lanes in lane order
  logic [LANES-1:0]            match;
  logic [LANES-1:0][2:0]       position;
  logic [3:0]                  match_count;
  logic [LANES-1:0][MSG_W-1:0] lane_msg;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      match[i]    = lane_mine[i];
      lane_msg[i] = {stamp, lane_body[i][BODY_W-1 -: 18], i >= 4, lane_body[i][BODY_W-19:0]};
    end
    for (int i = 0; i < LANES; i++) begin
      position[i] = '0;
      for (int j = 0; j < i; j++)
        position[i] = position[i] + 3'(match[j]);
    end
    match_count = 4'(position[LANES-1]) + 4'(match[LANES-1]);
  end

  // Find the next matching lane of the same bank and direction group
  logic [LANES-1:0][LANES-1:0] next_lane;
  logic [LANES-1:0]            next_found;
  logic [LANES-1:0][2:0]       next_position;

  always_comb
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] follow;
      for (int j = 0; j < LANES; j++)
        follow[j] = (j > i) & match[j] & (lane_bank[j] == lane_bank[i]) & (lane_late[j] == lane_late[i]);
      next_position[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        next_lane[i][j]  = follow[j] & ~|(follow & LANES'((1 << j) - 1));
        next_position[i] = next_position[i] | ({3{next_lane[i][j]}} & position[j]);
      end
      next_found[i] = |follow;
    end

  // Find the first matching lane of every bank in each direction group
  logic [BANKS-1:0][LANES-1:0] early_lane;
  logic [BANKS-1:0][LANES-1:0] late_lane;
  logic [BANKS-1:0]            early_found;
  logic [BANKS-1:0]            late_found;
  logic [BANKS-1:0][2:0]       early_position;
  logic [BANKS-1:0][2:0]       late_position;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] early_match;
      logic [LANES-1:0] late_match;
      for (int j = 0; j < LANES; j++) begin
        early_match[j] = match[j] & (lane_bank[j] == 3'(b)) & ~lane_late[j];
        late_match[j]  = match[j] & (lane_bank[j] == 3'(b)) & lane_late[j];
      end
      early_position[b] = '0;
      late_position[b]  = '0;
      for (int j = 0; j < LANES; j++) begin
        early_lane[b][j]  = early_match[j] & ~|(early_match & LANES'((1 << j) - 1));
        late_lane[b][j]   = late_match[j] & ~|(late_match & LANES'((1 << j) - 1));
        early_position[b] = early_position[b] | ({3{early_lane[b][j]}} & position[j]);
        late_position[b]  = late_position[b] | ({3{late_lane[b][j]}} & position[j]);
      end
      early_found[b] = |early_match;
      late_found[b]  = |late_match;
    end

  // Point every lane at its free slot, counted from the head that the intake stage leaves
  logic [4:0]            head_after;
  logic [LANES-1:0][4:0] slot_index;

  always_comb begin
    head_after = free_head + 5'(accept_count);
    for (int i = 0; i < LANES; i++)
      slot_index[i] = head_after + 5'(position[i]);
  end

  // Register the rank stage
  logic [LANES-1:0]            rank_match;
  logic [3:0]                  rank_total;
  logic [LANES-1:0]            rank_late;
  logic [LANES-1:0][2:0]       rank_bank;
  logic [LANES-1:0][2:0]       rank_position;
  logic [LANES-1:0][4:0]       rank_index;
  logic [LANES-1:0][LANES-1:0] rank_next_lane;
  logic [LANES-1:0]            rank_next_found;
  logic [LANES-1:0][2:0]       rank_next_position;
  logic [BANKS-1:0][LANES-1:0] rank_early_lane;
  logic [BANKS-1:0][LANES-1:0] rank_late_lane;
  logic [BANKS-1:0]            rank_early_found;
  logic [BANKS-1:0]            rank_late_found;
  logic [BANKS-1:0][2:0]       rank_early_position;
  logic [BANKS-1:0][2:0]       rank_late_position;
  logic [LANES-1:0][MSG_W-1:0] rank_msg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_match       <= '0;
      rank_total       <= '0;
      rank_early_found <= '0;
      rank_late_found  <= '0;
    end else begin
      rank_match       <= match;
      rank_total       <= match_count;
      rank_early_found <= early_found;
      rank_late_found  <= late_found;
    end
  end

  always_ff @(posedge clk) begin
    rank_late           <= lane_late;
    rank_bank           <= lane_bank;
    rank_position       <= position;
    rank_index          <= slot_index;
    rank_next_lane      <= next_lane;
    rank_next_found     <= next_found;
    rank_next_position  <= next_position;
    rank_early_lane     <= early_lane;
    rank_late_lane      <= late_lane;
    rank_early_position <= early_position;
    rank_late_position  <= late_position;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_rank
    logic rank_clk;

    tcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (match[i]),
      .scan_en (scan_en),
      .gclk    (rank_clk)
    );

    logic [MSG_W-1:0] msg;

    always_ff @(posedge rank_clk)
      msg <= lane_msg[i];

    assign rank_msg[i] = msg;
  end

  // Keep the earliest ranks that fit the free slots
  logic [LANES-1:0]      accept;
  logic [LANES-1:0]      next_taken;
  logic [LANES-1:0]      cross_taken;
  logic [BANKS-1:0]      early_taken;
  logic [BANKS-1:0]      late_taken;

  always_comb begin
    accept_count = (rank_total < room) ? rank_total : room;
    for (int b = 0; b < BANKS; b++) begin
      early_taken[b] = rank_early_found[b] & (4'(rank_early_position[b]) < room);
      late_taken[b]  = rank_late_found[b] & (4'(rank_late_position[b]) < room);
    end
    for (int i = 0; i < LANES; i++) begin
      accept[i]      = rank_match[i] & (4'(rank_position[i]) < room);
      next_taken[i]  = rank_next_found[i] & (4'(rank_next_position[i]) < room);
      cross_taken[i] = 1'b0;
      for (int b = 0; b < BANKS; b++)
        if (rank_bank[i] == 3'(b))
          cross_taken[i] = ~rank_late[i] & late_taken[b];
    end
  end

  assign lost = rank_total - accept_count;

  // Read the slot of every lane and of the lane that follows it in its bank
  logic [LANES-1:0][4:0] lane_slot;
  logic [LANES-1:0][4:0] later_slot;
  logic [LANES-1:0]      lane_last;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      lane_slot[i] = free_slot[rank_index[i]];
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] cross_lane;
      logic [LANES-1:0] later_lane;
      cross_lane = '0;
      for (int b = 0; b < BANKS; b++)
        if (rank_bank[i] == 3'(b))
          cross_lane = rank_late[i] ? '0 : rank_late_lane[b];
      later_lane    = next_taken[i] ? rank_next_lane[i] : cross_lane;
      later_slot[i] = '0;
      for (int j = 0; j < LANES; j++)
        later_slot[i] = later_slot[i] | ({5{later_lane[j]}} & lane_slot[j]);
      lane_last[i] = accept[i] & ~next_taken[i] & ~cross_taken[i];
    end
  end

  // Summarize the new messages of each bank
  logic [BANKS-1:0]      has_new;
  logic [BANKS-1:0][3:0] new_count;
  logic [BANKS-1:0][4:0] first_slot;
  logic [BANKS-1:0][4:0] last_slot;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] first_lane;
      first_lane    = early_taken[b] ? rank_early_lane[b] : rank_late_lane[b];
      has_new[b]    = early_taken[b] | late_taken[b];
      new_count[b]  = '0;
      first_slot[b] = '0;
      last_slot[b]  = '0;
      for (int i = 0; i < LANES; i++) begin
        first_slot[b] = first_slot[b] | ({5{first_lane[i]}} & lane_slot[i]);
        if (rank_bank[i] == 3'(b)) begin
          new_count[b] = new_count[b] + 4'(accept[i]);
          last_slot[b] = last_slot[b] | ({5{lane_last[i]}} & lane_slot[i]);
        end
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
  logic [3:0]                  stage_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_accept <= '0;
      stage_new    <= '0;
      stage_total  <= '0;
    end else begin
      stage_accept <= accept;
      stage_new    <= has_new;
      stage_total  <= accept_count;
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

  // Hold the issues and the slots that they free for a cycle
  logic [BANKS-1:0]      issue_q;
  logic [BANKS-1:0][4:0] freed_slot;
  logic [3:0]            total_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= '0;
      total_q <= '0;
    end else begin
      issue_q <= issue;
      total_q <= stage_total;
    end
  end

  always_ff @(posedge clk)
    freed_slot <= head_slot;

  // Count the queue from the held issues, a cycle late, as only the high-water mark reads it
  logic [3:0] freed_count;

  always_comb begin
    freed_count = '0;
    for (int b = 0; b < BANKS; b++)
      freed_count = freed_count + 4'(issue_q[b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queued <= '0;
    else
      queued <= queued + 6'(total_q) - 6'(freed_count);
  end

  assign occupancy = queued;

  // Append the freed slots to the free list in bank order
  logic [BANKS-1:0][4:0] append_index;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      append_index[b] = free_tail;
      for (int c = 0; c < b; c++)
        append_index[b] = append_index[b] + 5'(issue_q[c]);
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
        if (issue_q[b])
          free_slot[append_index[b]] <= freed_slot[b];
      count_in   = free_count + 6'(freed_count) - 6'(accept_count);
      free_head  <= free_head + 5'(accept_count);
      free_tail  <= free_tail + 5'(freed_count);
      free_count <= count_in;
      room       <= (count_in > 6'd8) ? 4'd8 : count_in[3:0];
    end
  end

endmodule
