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
  output logic [6:0]                  occupancy
);

  localparam int SLOTS   = 32;
  localparam int ROWS    = 8;
  localparam int COLUMNS = LANES;
  localparam int PLACES  = ROWS * COLUMNS;
  localparam int FREED_W = BANKS + 1;

  // Slots
  logic [SLOTS-1:0][MSG_W-1:0] slot_msg;
  logic [SLOTS-1:0][4:0]       slot_next;
  logic [SLOTS-1:0]            slot_load;

  // Free slots, in the order in which they were freed
  logic [SLOTS-1:0][4:0]   free_slot;
  logic [4:0]              free_head;
  logic [SLOTS-1:0]        free_tail;
  logic [5:0]              free_count;
  logic [COLUMNS-1:0]      room;
  logic [COLUMNS-1:0][4:0] free_index;

  // Bank lists
  logic [BANKS-1:0][SLOTS-1:0] head;
  logic [BANKS-1:0][4:0]       tail;
  logic [BANKS-1:0][5:0]       length;

  // Overflow pointers, counted in messages
  logic [5:0]                   read_pointer;
  logic [COLUMNS-1:0]           read_column;
  logic [COLUMNS-1:0]           write_column;
  logic [COLUMNS-1:0][ROWS-1:0] read_row;
  logic [COLUMNS-1:0][ROWS-1:0] write_row;
  logic [6:0]                   waiting;
  logic [LANES:0]               fits;
  logic [COLUMNS-1:0]           available;

  // Mark the values above each of 0 to 7
  function automatic logic [7:0] thermometer(logic [6:0] value);
    for (int p = 0; p < 8; p++)
      thermometer[p] = (value > 7'(p));
  endfunction

  // Count the set bits of a thermometer code
  function automatic logic [3:0] thermometer_count(logic [7:0] code);
    thermometer_count = {code[7],
                         code[3] & ~code[7],
                         (code[1] & ~code[3]) | (code[5] & ~code[7]),
                         (code[0] & ~code[1]) | (code[2] & ~code[3]) | (code[4] & ~code[5]) | (code[6] & ~code[7])};
  endfunction

  // Find the column of a pointer and the row that every column takes from there on
  function automatic logic [COLUMNS-1:0] column_of(logic [2:0] column);
    column_of = COLUMNS'(1) << column;
  endfunction

  function automatic logic [COLUMNS-1:0][ROWS-1:0] rows_of(logic [5:0] pointer);
    for (int c = 0; c < COLUMNS; c++)
      rows_of[c] = ROWS'(1) << (pointer[5:3] + 3'(3'(c) < pointer[2:0]));
  endfunction

  // Count two bits as a one-hot code
  function automatic logic [2:0] pair_count(logic [1:0] bits);
    pair_count = {bits[0] & bits[1], bits[0] ^ bits[1], ~bits[0] & ~bits[1]};
  endfunction

  // Add two one-hot counts of two bits
  function automatic logic [4:0] quad_count(logic [2:0] low, logic [2:0] high);
    quad_count = '0;
    for (int a = 0; a < 3; a++)
      for (int b = 0; b < 3; b++)
        quad_count[a + b] = quad_count[a + b] | (low[a] & high[b]);
  endfunction

  // Count the set bits of eight as a one-hot code
  function automatic logic [8:0] count_of(logic [7:0] bits);
    logic [4:0] low;
    logic [4:0] high;
    low      = quad_count(pair_count(bits[1:0]), pair_count(bits[3:2]));
    high     = quad_count(pair_count(bits[5:4]), pair_count(bits[7:6]));
    count_of = '0;
    for (int a = 0; a < 5; a++)
      for (int b = 0; b < 5; b++)
        count_of[a + b] = count_of[a + b] | (low[a] & high[b]);
  endfunction

  // Turn a one-hot column by a one-hot count of up to four places
  function automatic logic [COLUMNS-1:0] turn(logic [COLUMNS-1:0] column, logic [4:0] places);
    turn = '0;
    for (int c = 0; c < COLUMNS; c++)
      for (int p = 0; p < 5; p++)
        turn[c] = turn[c] | (places[p] & column[(c - p + COLUMNS) % COLUMNS]);
  endfunction

  // Find the column of every new lane, the allocating lanes of every space ahead of the others
  // Each lane counts the lanes ahead of it in capture order straight from the registered flags
  // and turns the write column by that count in one-hot form, so no carry chain, adder or
  // binary rank lies between the lane register and the column multiplexers.
  logic [LANES-1:0]              lane_early;
  logic [LANES-1:0][MSG_W-1:0]   lane_msg;
  logic [LANES-1:0][COLUMNS-1:0] lane_column;

  assign lane_early = lane_mine & ~lane_late;

  always_comb
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0]   ahead;
      logic [COLUMNS-1:0] start;

      // Mark the lanes ahead, which are the lower lanes of its kind and for a late lane every early one
      for (int j = 0; j < LANES; j++)
        if (j < i)
          ahead[j] = lane_mine[j] & (lane_late[i] | ~lane_late[j]);
        else if (j > i)
          ahead[j] = lane_late[i] & lane_early[j];
        else
          ahead[j] = 1'b0;

      // Turn the write column by the lower pairs while the upper four are counted
      start          = turn(write_column, 5'(pair_count(ahead[1:0])));
      start          = turn(start, 5'(pair_count(ahead[3:2])));
      lane_column[i] = turn(start, quad_count(pair_count(ahead[5:4]), pair_count(ahead[7:6])));
      lane_column[i] = lane_column[i] & {COLUMNS{lane_mine[i]}};
      lane_msg[i]    = {stamp, lane_body[i][BODY_W-1 -: 18], i >= 4, lane_body[i][BODY_W-19:0]};
    end

  // Size the group as a one-hot count
  logic [LANES:0] group_size;
  logic [3:0]     group_count;

  assign group_size = count_of(lane_mine);

  always_comb begin
    group_count = '0;
    for (int n = 1; n <= LANES; n++)
      group_count = group_count | ({4{group_size[n]}} & 4'(n));
  end

  // Join the overflow when the whole group fits, else drop it
  logic       keep;
  logic [3:0] drop_count;

  assign keep       = |(group_size & fits);
  assign drop_count = keep ? '0 : group_count;

  // Steer the lanes into their columns
  // The column enables come from the group size alone, which is ready well before the columns
  // of the lanes, because they feed the place clock gates.
  logic [COLUMNS-1:0]            group_mask;
  logic [COLUMNS-1:0][MSG_W-1:0] column_msg;
  logic [COLUMNS-1:0][2:0]       column_bank;
  logic [COLUMNS-1:0]            column_write;

  always_comb
    for (int p = 0; p < COLUMNS; p++) begin
      group_mask[p] = 1'b0;
      for (int n = p + 1; n <= LANES; n++)
        group_mask[p] = group_mask[p] | group_size[n];
    end

  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      column_msg[c]   = '0;
      column_bank[c]  = '0;
      column_write[c] = 1'b0;
      for (int p = 0; p < COLUMNS; p++)
        column_write[c] = column_write[c] | (write_column[(c - p + COLUMNS) % COLUMNS] & group_mask[p]);
      column_write[c] = column_write[c] & keep;
      for (int i = 0; i < LANES; i++) begin
        column_msg[c]  = column_msg[c] | ({MSG_W{lane_column[i][c]}} & lane_msg[i]);
        column_bank[c] = column_bank[c] | ({3{lane_column[i][c]}} & lane_bank[i]);
      end
    end

  // Write the overflow places, each under its own clock gate
  logic [ROWS-1:0][COLUMNS-1:0][MSG_W-1:0] place_msg;
  logic [ROWS-1:0][COLUMNS-1:0][2:0]       place_bank;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_place
      logic             place_clk;
      logic [MSG_W-1:0] msg;
      logic [2:0]       bank;

      tcc_clock_gate u_gate (
        .clk     (clk),
        .enable  (column_write[c] & write_row[c][r]),
        .scan_en (scan_en),
        .gclk    (place_clk)
      );

      always_ff @(posedge place_clk) begin
        msg  <= column_msg[c];
        bank <= column_bank[c];
      end

      assign place_msg[r][c]  = msg;
      assign place_bank[r][c] = bank;
    end
  end

  // Advance the pointers past the messages written and taken
  // Both outcomes of the join are worked out ahead of the drop decision, which selects one.
  logic [3:0] take;
  logic [5:0] read_next;
  logic [6:0] waiting_left;
  logic [6:0] waiting_joined;
  logic [6:0] waiting_next;

  assign read_next      = read_pointer + 6'(take);
  assign waiting_left   = waiting - 7'(take);
  assign waiting_joined = waiting_left + 7'(group_count);
  assign waiting_next   = keep ? waiting_joined : waiting_left;

  // Mark the group sizes that fit beside a number of waiting messages
  function automatic logic [LANES:0] sizes_fitting(logic [6:0] count);
    for (int n = 0; n <= LANES; n++)
      sizes_fitting[n] = (count <= 7'(PLACES - n));
  endfunction

  // Turn the write column by the size of the group
  logic [COLUMNS-1:0] joined_column;

  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      joined_column[c] = 1'b0;
      for (int n = 0; n <= LANES; n++)
        joined_column[c] = joined_column[c] | (group_size[n] & write_column[(c - n + 2 * COLUMNS) % COLUMNS]);
    end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_column  <= column_of('0);
      read_row     <= rows_of('0);
      waiting      <= '0;
      fits         <= '1;
      available    <= '0;
    end else begin
      read_pointer <= read_next;
      read_column  <= column_of(read_next[2:0]);
      read_row     <= rows_of(read_next);
      waiting      <= waiting_next;
      if (keep) begin
        fits      <= sizes_fitting(waiting_joined);
        available <= thermometer(waiting_joined);
      end else begin
        fits      <= sizes_fitting(waiting_left);
        available <= thermometer(waiting_left);
      end
    end
  end

  // Step every written column on to its next row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_column <= column_of('0);
      write_row    <= rows_of('0);
    end else begin
      if (keep)
        write_column <= joined_column;
      for (int c = 0; c < COLUMNS; c++)
        if (column_write[c])
          write_row[c] <= {write_row[c][ROWS-2:0], write_row[c][ROWS-1]};
    end
  end

  // Report drops in the accept cycle of their group
  logic [3:0] kept_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost       <= '0;
      kept_count <= '0;
    end else begin
      lost       <= drop_count;
      kept_count <= keep ? group_count : '0;
    end
  end

  // Read the oldest eight places, every column from its own row
  logic [COLUMNS-1:0][MSG_W-1:0] window_msg;
  logic [COLUMNS-1:0][2:0]       window_bank;

  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      window_msg[c]  = '0;
      window_bank[c] = '0;
      for (int r = 0; r < ROWS; r++) begin
        window_msg[c]  = window_msg[c] | ({MSG_W{read_row[c][r]}} & place_msg[r][c]);
        window_bank[c] = window_bank[c] | ({3{read_row[c][r]}} & place_bank[r][c]);
      end
    end

  // Take the oldest messages that fit the free slots
  // The take is decided in window order from registers alone. Only the eight-bit accept mask is
  // turned to columns, so the row and column selects of the data stay off the room path.
  logic [COLUMNS-1:0]              take_mask;
  logic [COLUMNS-1:0]              accept;
  logic [COLUMNS-1:0][COLUMNS-1:1] later;

  assign take_mask = available & room;
  assign take      = thermometer_count(take_mask);

  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      accept[c] = 1'b0;
      for (int p = 0; p < COLUMNS; p++)
        accept[c] = accept[c] | (read_column[(c - p + COLUMNS) % COLUMNS] & take_mask[p]);

      // Mark the columns that follow this one within the window
      for (int d = 1; d < COLUMNS; d++) begin
        later[c][d] = 1'b0;
        for (int p = 0; p < COLUMNS - d; p++)
          later[c][d] = later[c][d] | read_column[(c - p + COLUMNS) % COLUMNS];
      end
    end

  // Compare the banks of every two columns
  logic [COLUMNS-1:0][COLUMNS-1:0] same_bank;

  always_comb
    for (int c = 0; c < COLUMNS; c++)
      for (int d = 0; d < COLUMNS; d++)
        same_bank[c][d] = (window_bank[c] == window_bank[d]);

  // Link every message to the next one of its bank in capture order
  logic [COLUMNS-1:0][COLUMNS-1:0] next_lane;

  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      logic found;
      found        = 1'b0;
      next_lane[c] = '0;
      for (int d = 1; d < COLUMNS; d++) begin
        logic same;
        same                            = later[c][d] & same_bank[c][(c + d) % COLUMNS];
        next_lane[c][(c + d) % COLUMNS] = same & ~found;
        found                           = found | same;
      end
    end

  // Find the first and last accepted message of every bank
  logic [COLUMNS-1:0] first_lane;
  logic [COLUMNS-1:0] lane_last;

  // The accepted columns lead the window, so a message of the same bank ahead of an accepted one
  // is accepted too. Neither test then waits for the search of the next message of the bank.
  always_comb
    for (int i = 0; i < COLUMNS; i++) begin
      logic earlier;
      logic following;
      earlier   = 1'b0;
      following = 1'b0;
      for (int d = 1; d < COLUMNS; d++) begin
        int j;
        j         = (i - d + COLUMNS) % COLUMNS;
        earlier   = earlier | (later[j][d] & same_bank[j][i]);
        following = following | (later[i][d] & accept[(i + d) % COLUMNS] & same_bank[i][(i + d) % COLUMNS]);
      end
      first_lane[i] = accept[i] & ~earlier;
      lane_last[i]  = accept[i] & ~following;
    end

  // Read the slot of every column and of the column that follows it in its bank
  logic [COLUMNS-1:0][4:0] lane_slot;
  logic [COLUMNS-1:0][4:0] later_slot;

  always_comb begin
    for (int i = 0; i < COLUMNS; i++)
      lane_slot[i] = free_slot[free_index[i]];
    for (int i = 0; i < COLUMNS; i++) begin
      later_slot[i] = '0;
      for (int j = 0; j < COLUMNS; j++)
        later_slot[i] = later_slot[i] | ({5{next_lane[i][j]}} & lane_slot[j]);
    end
  end

  // Summarize the new messages of each bank
  logic [BANKS-1:0]      has_new;
  logic [BANKS-1:0][3:0] new_count;
  logic [BANKS-1:0][4:0] first_slot;
  logic [BANKS-1:0][4:0] last_slot;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      logic [COLUMNS-1:0] accepted;
      logic [LANES:0]     size;
      first_slot[b] = '0;
      last_slot[b]  = '0;
      for (int i = 0; i < COLUMNS; i++) begin
        accepted[i]   = accept[i] & (window_bank[i] == 3'(b));
        first_slot[b] = first_slot[b] | ({5{first_lane[i] & (window_bank[i] == 3'(b))}} & lane_slot[i]);
        last_slot[b]  = last_slot[b] | ({5{lane_last[i] & (window_bank[i] == 3'(b))}} & lane_slot[i]);
      end
      has_new[b]   = |accepted;
      size         = count_of(accepted);
      new_count[b] = '0;
      for (int n = 1; n <= COLUMNS; n++)
        new_count[b] = new_count[b] | ({4{size[n]}} & 4'(n));
    end

  // Register the intake stage
  logic [COLUMNS-1:0]            stage_accept;
  logic [COLUMNS-1:0][4:0]       stage_slot;
  logic [COLUMNS-1:0][4:0]       stage_later;
  logic [COLUMNS-1:0][MSG_W-1:0] stage_msg;
  logic [BANKS-1:0]              stage_new;
  logic [BANKS-1:0][3:0]         stage_count;
  logic [BANKS-1:0][4:0]         stage_first;
  logic [BANKS-1:0][4:0]         stage_last;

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

  for (genvar i = 0; i < COLUMNS; i++) begin : g_stage
    logic stage_clk;

    tcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (accept[i]),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    logic [MSG_W-1:0] msg;

    always_ff @(posedge stage_clk)
      msg <= window_msg[i];

    assign stage_msg[i] = msg;
  end

  // Steer every accepted message into its slot
  logic [SLOTS-1:0][COLUMNS-1:0] steer;

  always_comb
    for (int k = 0; k < SLOTS; k++) begin
      for (int i = 0; i < COLUMNS; i++)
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
      for (int i = 0; i < COLUMNS; i++) begin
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

  // Rank the issues of this cycle in bank order
  logic [BANKS-1:0][BANKS-1:0] issue_rank;
  logic [FREED_W-1:0]          freed;
  logic [3:0]                  freed_count;

  always_comb begin
    logic [LANES:0] total;
    for (int b = 0; b < BANKS; b++) begin
      logic [7:0]     lower;
      logic [LANES:0] rank;
      lower = '0;
      for (int m = 0; m < b; m++)
        lower[m] = issue[m];
      rank          = count_of(lower);
      issue_rank[b] = rank[BANKS-1:0];
    end
    total       = count_of(8'(issue));
    freed       = total[FREED_W-1:0];
    freed_count = '0;
    for (int n = 1; n <= BANKS; n++)
      freed_count = freed_count | ({4{freed[n]}} & 4'(n));
  end

  // Count what the slice holds from the kept groups and the issues, two cycles late, as only the
  // high-water mark reads it
  logic [3:0] issued_q;
  logic [3:0] kept_q;
  logic [3:0] kept_qq;
  logic [6:0] held;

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

  assign occupancy = held;

  // Append the freed slots behind the tail in bank order, in the cycle of their issue
  // The tail is one-hot and every entry compares its own distance from it with the rank of each
  // issue, so no adder sits between the banks' sweep claims and the free list.
  logic [SLOTS-1:0]      free_write;
  logic [SLOTS-1:0][4:0] free_value;
  logic [SLOTS-1:0]      tail_in;

  always_comb
    for (int k = 0; k < SLOTS; k++) begin
      free_write[k] = 1'b0;
      free_value[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        logic hit;
        hit = 1'b0;
        for (int m = 0; m <= b; m++)
          hit = hit | (issue_rank[b][m] & free_tail[(k - m + SLOTS) % SLOTS]);
        hit           = hit & issue[b];
        free_write[k] = free_write[k] | hit;
        free_value[k] = free_value[k] | ({5{hit}} & head_slot[b]);
      end
      tail_in[k] = 1'b0;
      for (int f = 0; f < FREED_W; f++)
        tail_in[k] = tail_in[k] | (freed[f] & free_tail[(k - f + SLOTS) % SLOTS]);
    end

  // Count the free slots for every number of issues and pick one by the issues
  logic [5:0]         free_left;
  logic [5:0]         count_in;
  logic [COLUMNS-1:0] room_in;

  assign free_left = free_count - 6'(take);

  always_comb begin
    count_in = '0;
    room_in  = '0;
    for (int f = 0; f < FREED_W; f++) begin
      logic [5:0] total;
      total    = free_left + 6'(f);
      count_in = count_in | ({6{freed[f]}} & total);
      room_in  = room_in | ({COLUMNS{freed[f]}} & thermometer(7'(total)));
    end
  end

  // Give every column the free-list entry of its place in the window
  logic [4:0]              free_head_next;
  logic [COLUMNS-1:0][4:0] index_in;

  assign free_head_next = free_head + 5'(take);

  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      logic [2:0] offset;
      offset      = 3'(c) - read_next[2:0];
      index_in[c] = free_head_next + 5'(offset);
    end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++)
        free_slot[k] <= 5'(k);
      for (int c = 0; c < COLUMNS; c++)
        free_index[c] <= 5'(c);
      free_head  <= '0;
      free_tail  <= SLOTS'(1);
      free_count <= 6'(SLOTS);
      room       <= '1;
    end else begin
      for (int k = 0; k < SLOTS; k++)
        if (free_write[k])
          free_slot[k] <= free_value[k];
      free_index <= index_in;
      free_head  <= free_head_next;
      free_tail  <= tail_in;
      free_count <= count_in;
      room       <= room_in;
    end
  end

endmodule
