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
  input  logic                        ready,
  input  logic [LANES-1:0]            lane_mine,
  input  logic [LANES-1:0][2:0]       lane_bank,
  input  logic [LANES-1:0]            lane_late,
  input  logic [LANES-1:0][BODY_W-1:0] lane_body,
  input  logic [5:0]                  stamp,

  // Oldest message of each bank
  output logic [BANKS-1:0]            head_valid,
  output logic [BANKS-1:0][MSG_W-1:0] head_msg,
  input  logic [BANKS-1:0]            issue,

  output logic [3:0]                  lost,
  output logic [5:0]                  occupancy
);

  localparam int SLOTS = 32;
  localparam int PICKS = 8;

  // Slots
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0][MSG_W-1:0] slot_msg;
  logic [SLOTS-1:0][4:0]       slot_next;
  logic [SLOTS-1:0]            slot_load;
  logic [SLOTS-1:0]            slot_take;

  // Free slots picked ahead, a run of pick_count positions from pick_base
  logic [PICKS-1:0][4:0] pick_slot;
  logic [2:0]            pick_base;
  logic [3:0]            pick_count;
  logic [SLOTS-1:0]      held;

  // Bank lists
  logic [BANKS-1:0][SLOTS-1:0] head;
  logic [BANKS-1:0][4:0]       tail;
  logic [BANKS-1:0][5:0]       length;
  logic [5:0]                  queued;

  // Build the message of every lane
  logic [LANES-1:0]            match;
  logic [LANES-1:0][MSG_W-1:0] lane_msg;

  always_comb
    for (int i = 0; i < LANES; i++) begin
      match[i]    = ready & lane_mine[i];
      lane_msg[i] = {stamp, lane_body[i][BODY_W-1 -: 18], i >= 4, lane_body[i][BODY_W-19:0]};
    end

  // Rank the matching lanes and keep the earliest that fit
  logic [LANES-1:0][2:0] lane_rank;
  logic [LANES-1:0]      accept;
  logic [3:0]            match_count;
  logic [3:0]            accept_count;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_rank[i] = '0;
      for (int j = 0; j < i; j++)
        lane_rank[i] = lane_rank[i] + 3'(match[j]);
      accept[i] = match[i] & (4'(lane_rank[i]) < pick_count);
    end
    match_count = '0;
    for (int i = 0; i < LANES; i++)
      match_count = match_count + 4'(match[i]);
    accept_count = (match_count < pick_count) ? match_count : pick_count;
  end

  assign lost = match_count - accept_count;

  // Find the slot that each lane writes
  logic [LANES-1:0][4:0] lane_slot;

  always_comb
    for (int i = 0; i < LANES; i++)
      lane_slot[i] = pick_slot[pick_base + lane_rank[i]];

  // Order the accepted lanes of each bank, allocating direction first, then lane order
  logic [LANES-1:0][LANES-1:0] earlier;
  logic [LANES-1:0][LANES-1:0] partner;
  logic [LANES-1:0][LANES-1:0] successor;
  logic [LANES-1:0]            has_earlier;
  logic [LANES-1:0]            has_later;
  logic [LANES-1:0][4:0]       later_slot;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      for (int j = 0; j < LANES; j++) begin
        earlier[i][j] = (j != i) & ((lane_late[i] & ~lane_late[j]) | ((lane_late[i] == lane_late[j]) & (j < i)));
        partner[i][j] = (j != i) & accept[j] & (lane_bank[j] == lane_bank[i]);
      end
    for (int i = 0; i < LANES; i++) begin
      has_earlier[i] = |(partner[i] & earlier[i]);
      has_later[i]   = 1'b0;
      later_slot[i]  = '0;
      for (int j = 0; j < LANES; j++) begin
        successor[i][j] = partner[i][j] & earlier[j][i];
        for (int k = 0; k < LANES; k++)
          if (k != i && k != j)
            successor[i][j] = successor[i][j] & ~(partner[i][k] & earlier[k][i] & earlier[j][k]);
        has_later[i]  = has_later[i] | successor[i][j];
        later_slot[i] = later_slot[i] | ({5{successor[i][j]}} & lane_slot[j]);
      end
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
        if (accept[i] && lane_bank[i] == 3'(b)) begin
          has_new[b]   = 1'b1;
          new_count[b] = new_count[b] + 4'd1;
          if (!has_earlier[i])
            first_slot[b] = first_slot[b] | lane_slot[i];
          if (!has_later[i])
            last_slot[b] = last_slot[b] | lane_slot[i];
        end
    end

  // Register the first intake cycle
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
      .enable  (match[i]),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    logic [MSG_W-1:0] msg;

    always_ff @(posedge stage_clk)
      msg <= lane_msg[i];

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
  logic [3:0]            issue_count;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_msg[b]   = '0;
      head_later[b] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        head_msg[b]   = head_msg[b] | ({MSG_W{head[b][k]}} & slot_msg[k]);
        head_later[b] = head_later[b] | ({5{head[b][k]}} & slot_next[k]);
      end
    end
    slot_take = '0;
    for (int b = 0; b < BANKS; b++)
      if (issue[b])
        slot_take = slot_take | head[b];
    issue_count = '0;
    for (int b = 0; b < BANKS; b++)
      issue_count = issue_count + 4'(issue[b]);
  end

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
      queued     <= '0;
    end else begin
      head <= head_in;
      for (int b = 0; b < BANKS; b++) begin
        head_valid[b] <= stage_new[b] | ~restart[b];
        length[b]     <= length[b] + 6'(stage_count[b]) - 6'(issue[b]);
      end
      queued <= queued + 6'(stage_total) - 6'(issue_count);
    end
  end

  always_ff @(posedge clk)
    for (int b = 0; b < BANKS; b++)
      if (stage_new[b])
        tail[b] <= stage_last[b];

  assign occupancy = queued;

  // Rank the free slots that no position holds, counted in groups of eight
  logic [SLOTS-1:0]      pool;
  logic [3:0][3:0]       group_count;
  logic [3:0][5:0]       group_base;
  logic [SLOTS-1:0][5:0] pool_rank;
  logic [PICKS-1:0][4:0] pool_slot;
  logic [5:0]            pool_total;
  logic [3:0]            pool_count;

  always_comb begin
    pool = ~slot_valid & ~held;
    for (int g = 0; g < 4; g++) begin
      group_count[g] = '0;
      for (int q = 0; q < 8; q++)
        group_count[g] = group_count[g] + 4'(pool[8*g + q]);
    end
    group_base[0] = '0;
    group_base[1] = 6'(group_count[0]);
    group_base[2] = 6'(group_count[0]) + 6'(group_count[1]);
    group_base[3] = 6'(group_count[0]) + 6'(group_count[1]) + 6'(group_count[2]);
    for (int g = 0; g < 4; g++)
      for (int q = 0; q < 8; q++) begin
        pool_rank[8*g + q] = group_base[g];
        for (int r = 0; r < q; r++)
          pool_rank[8*g + q] = pool_rank[8*g + q] + 6'(pool[8*g + r]);
      end
    for (int j = 0; j < PICKS; j++) begin
      pool_slot[j] = '0;
      for (int k = 0; k < SLOTS; k++)
        pool_slot[j] = pool_slot[j] | ({5{pool[k] & (pool_rank[k] == 6'(j))}} & 5'(k));
    end
    pool_total = group_base[3] + 6'(group_count[3]);
    pool_count = (pool_total > 6'd8) ? 4'd8 : pool_total[3:0];
  end

  // Refill the positions behind the unused picks from the pool
  logic [3:0] remain;
  logic [3:0] refill;
  logic [2:0] refill_base;
  logic [4:0] pick_sum;

  assign remain      = pick_count - accept_count;
  assign refill      = 4'd8 - remain;
  assign refill_base = pick_base + pick_count[2:0];
  assign pick_sum    = 5'(remain) + 5'(pool_count);

  always_ff @(posedge clk)
    for (int p = 0; p < PICKS; p++) begin
      logic [2:0] index;
      index = 3'(p) - refill_base;
      if (4'(index) < refill)
        pick_slot[p] <= pool_slot[index];
    end

  // A picked slot stays held until its message is written, so the pool never offers it twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      held       <= '0;
      pick_base  <= '0;
      pick_count <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_take) | slot_load;
      for (int k = 0; k < SLOTS; k++)
        held[k] <= (held[k] & ~slot_load[k]) | (pool[k] & (pool_rank[k] < 6'(refill)));
      pick_base  <= pick_base + accept_count[2:0];
      pick_count <= (pick_sum > 5'd8) ? 4'd8 : pick_sum[3:0];
    end
  end

endmodule
