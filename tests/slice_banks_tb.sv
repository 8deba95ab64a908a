// Slice bank-count aliasing test
`timescale 1ns / 1ps

module slice_banks_tb
  import tcc_pkg::*;
#(
  parameter int BANKS = 6
);

  logic                    clk = 1'b0;
  logic                    rst_sync_n = 1'b0;
  logic [LANES*LANE_W-1:0] lane_data = '0;
  logic                    evt_slice_valid;
  logic [SEV_W-1:0]        evt_slice_data;
  logic                    evt_slice_credit = 1'b0;
  logic [STRIG_W-1:0]      evt_slice_trig;
  logic [3:0]              evt_slice_lost;
  logic [3:0]              evt_slice_drop;
  logic                    evt_slice_ready;
  logic [6:0]              evt_slice_hwm;
  logic [1:0]              scan_out;
  logic                    cfg_tick = 1'b0;
  logic [7:0]              cfg_time = 8'd0;

  localparam logic [1:0] SLICE = 2'd2;

  tcc_slice #(
    .BANKS (BANKS)
  ) dut (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .slice_id         (SLICE),
    .lane_data        (lane_data),
    .cfg_tick         (cfg_tick),
    .cfg_time         (cfg_time),
    .cfg_timeout      (32'hC8C8_C8C8),
    .cfg_clear        (1'b0),
    .evt_slice_valid  (evt_slice_valid),
    .evt_slice_data   (evt_slice_data),
    .evt_slice_credit (evt_slice_credit),
    .evt_slice_trig   (evt_slice_trig),
    .evt_slice_lost   (evt_slice_lost),
    .evt_slice_drop   (evt_slice_drop),
    .evt_slice_ready  (evt_slice_ready),
    .evt_slice_hwm    (evt_slice_hwm),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out)
  );

  always #0.5 clk = ~clk;

  // Expected mapping, optionally with the fold left out to see the test fail
  bit wrong_fold = 0;
  int errors = 0;
  int checked = 0;

  function automatic int bank_of(int raw);
    if (!wrong_fold && BANKS < 8 && raw >= BANKS)
      return raw - BANKS;
    return raw;
  endfunction

  function automatic int fold_of(int raw);
    return (!wrong_fold && BANKS < 8 && raw >= BANKS) ? 1 : 0;
  endfunction

  // Events seen, as class and tag
  logic [19:0] seen [$];

  // Messages the intake dropped
  int lost = 0;

  always @(posedge clk) begin
    evt_slice_credit <= evt_slice_valid;
    if (evt_slice_valid)
      seen.push_back({evt_slice_data[SEV_CLASS_LO +: 4], evt_slice_data[SEV_TAG_LO +: 16]});
    lost += int'(evt_slice_lost);
  end

  // Drive one message on one lane for one cycle
  task automatic send(int lane, logic [1:0] space, logic [2:0] action, logic [15:0] tag, logic [3:0] typ);
    @(posedge clk);
    lane_data <= '0;
    lane_data[lane * LANE_W +: LANE_W] <= lane_word(space, action, tag, typ);
    @(posedge clk);
    lane_data <= '0;
    repeat (2) @(posedge clk);
  endtask

  // Allocate A then B, release B then A, and compare the events with the mapping
  task automatic pair(logic [1:0] space, int word, int raw_a, int raw_b, logic [3:0] upper_a, logic [3:0] upper_b);
    logic [15:0] tag_a;
    logic [15:0] tag_b;
    logic [19:0] wanted [$];
    bit          shared;
    bit          same_upper;
    int          alloc_lane;
    int          release_lane;
    logic [3:0]  alloc_type;
    logic [3:0]  release_type;

    tag_a = {upper_a, 7'(word), 3'(raw_a), SLICE};
    tag_b = {upper_b, 7'(word), 3'(raw_b), SLICE};
    shared = bank_of(raw_a) == bank_of(raw_b);
    same_upper = (fold_of(raw_a) == fold_of(raw_b)) && (upper_a == upper_b);

    // Allocate M2S Tag downstream and D2H CQID upstream
    alloc_lane = (space == SPACE_M2S) ? 0 : 4;
    release_lane = (space == SPACE_M2S) ? 5 : 1;
    alloc_type = (space == SPACE_M2S) ? 4'd7 : 4'd1;
    release_type = (space == SPACE_M2S) ? 4'd6 : 4'd2;

    if (shared && same_upper) begin
      wanted.push_back({EV_DUP, tag_b});
      wanted.push_back({EV_ORPHAN, tag_a});
    end else if (shared) begin
      wanted.push_back({EV_COLLIDE, tag_b});
      wanted.push_back({EV_ORPHAN, tag_b});
    end

    seen.delete();
    send(alloc_lane, space, ACT_ALLOC_A, tag_a, alloc_type);
    send(alloc_lane, space, ACT_ALLOC_A, tag_b, alloc_type);
    send(release_lane, space, ACT_REL_A, tag_b, release_type);
    send(release_lane, space, ACT_REL_A, tag_a, release_type);
    repeat (24) @(posedge clk);

    checked++;
    if (seen.size() != wanted.size()) begin
      errors++;
      $display("BANKS=%0d space %0d tags 0x%04h 0x%04h: %0d events, %0d expected",
               BANKS, space, tag_a, tag_b, seen.size(), wanted.size());
    end else begin
      foreach (wanted[i])
        if (seen[i] != wanted[i]) begin
          errors++;
          $display("BANKS=%0d space %0d tags 0x%04h 0x%04h: event class %0d tag 0x%04h, class %0d tag 0x%04h expected",
                   BANKS, space, tag_a, tag_b, seen[i][19:16], seen[i][15:0], wanted[i][19:16], wanted[i][15:0]);
        end
    end
  endtask

  // Uniform traffic: eight lanes a cycle with tags of every slice, so this slice receives two
  // messages a cycle. Downstream lanes allocate M2S Tag entries and release BITag ones, and
  // upstream lanes the reverse. An entry is released 24 cycles after its allocation at the earliest.
  bit          entry_busy [2][1024];
  int          freed_key [2][$];
  logic [15:0] held_tag [2][$];
  int          held_cycle [2][$];
  int          now = 0;
  int          ticks = 0;
  int          tick_phase = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // Lane word of one message
  function automatic logic [LANE_W-1:0] lane_word(logic [1:0] space, logic [2:0] action, logic [15:0] tag,
                                                  logic [3:0] typ);
    logic [LANE_W-1:0] word;
    word = '0;
    word[L_VALID] = 1'b1;
    word[L_SPACE_LO +: 2] = space;
    word[L_ACTION_LO +: 3] = action;
    word[L_TAG_LO +: 16] = tag;
    word[L_TYPE_LO +: 4] = typ;
    return word;
  endfunction

  // Allocation of a free entry of this slice, at one raw bank or at a random one with -1
  function automatic logic [LANE_W-1:0] allocation(int direction, int raw);
    logic [15:0] tag;
    int space;
    int key;
    space = direction;
    for (int attempt = 0; attempt < 64; attempt++) begin
      tag = {4'd0, 7'(below(128)), 3'((raw >= 0) ? raw : below(8)), SLICE};
      key = int'(tag[11:5]) * 8 + bank_of(int'(tag[4:2]));
      if (entry_busy[space][key])
        continue;
      entry_busy[space][key] = 1;
      held_tag[space].push_back(tag);
      held_cycle[space].push_back(now);
      return lane_word(2'(space), ACT_ALLOC_A, tag, (space == 0) ? 4'd7 : 4'd8);
    end
    return '0;
  endfunction

  // One lane of uniform traffic
  function automatic logic [LANE_W-1:0] uniform_lane(int direction);
    logic [15:0] tag;
    int space;
    int key;
    if (below(4) != SLICE)
      return lane_word(2'(direction), ACT_ALLOC_A, {4'd0, 7'(below(128)), 3'(below(8)), 2'((SLICE + 1 + below(3)) % 4)},
                       (direction == 0) ? 4'd7 : 4'd8);

    // Release the oldest entry of the other space, or allocate
    space = 1 - direction;
    if (below(2) == 0 && held_tag[space].size() > 0 && held_cycle[space][0] + 24 <= now) begin
      tag = held_tag[space].pop_front();
      void'(held_cycle[space].pop_front());
      key = int'(tag[11:5]) * 8 + bank_of(int'(tag[4:2]));
      freed_key[space].push_back(key);
      return lane_word(2'(space), ACT_REL_A, tag, (space == 0) ? 4'd6 : 4'd9);
    end
    return allocation(direction, -1);
  endfunction

  // Run uniform traffic for a number of cycles with a tick every 1024. With burst_raw at 0 or
  // more, the first four cycles are a burst instead: all eight lanes allocate at this slice, at
  // raw bank burst_raw, or spread over the banks with -1.
  task automatic traffic(int cycles, bit burst, int burst_raw);
    logic [LANES*LANE_W-1:0] lanes;
    for (int c = 0; c < cycles; c++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (burst && c < 4)
          lanes[lane * LANE_W +: LANE_W] = allocation(lane / 4, burst_raw);
        else
          lanes[lane * LANE_W +: LANE_W] = uniform_lane(lane / 4);
      end

      // Free released entries from the next cycle on, because the slice applies an allocation
      // in the allocating direction ahead of a release in the same cycle
      for (int space = 0; space < 2; space++)
        while (freed_key[space].size() > 0)
          entry_busy[space][freed_key[space].pop_front()] = 0;
      @(posedge clk);
      lane_data <= lanes;
      cfg_tick <= (tick_phase == 0);
      if (tick_phase == 0) begin
        ticks++;
        cfg_time <= 8'(ticks);
      end
      tick_phase = (tick_phase + 1) % 1024;
      now++;
    end
    @(posedge clk);
    lane_data <= '0;
    cfg_tick <= 1'b0;
  endtask

  // Uniform traffic up to a phase of the tick
  task automatic traffic_until(int phase);
    traffic((phase - tick_phase + 1024) % 1024, 0, 0);
  endtask

  // Release what is still held, four lanes a cycle
  task automatic release_held();
    logic [LANES*LANE_W-1:0] lanes;
    logic [15:0] tag;
    while (held_tag[0].size() > 0 || held_tag[1].size() > 0) begin
      lanes = '0;
      for (int space = 0; space < 2; space++)
        for (int k = 0; k < 2 && held_tag[space].size() > 0; k++) begin
          tag = held_tag[space].pop_front();
          void'(held_cycle[space].pop_front());
          entry_busy[space][int'(tag[11:5]) * 8 + bank_of(int'(tag[4:2]))] = 0;
          lanes[((1 - space) * 4 + k) * LANE_W +: LANE_W] = lane_word(2'(space), ACT_REL_A, tag,
                                                                      (space == 0) ? 4'd6 : 4'd9);
        end
      @(posedge clk);
      lane_data <= lanes;
      @(posedge clk);
      lane_data <= '0;
    end
    repeat (40) @(posedge clk);
  endtask

  // Bursts at one bank and spread, in a sweep pass and outside one. A pass starts at each tick
  // and ends within 512 cycles, so a burst 200 cycles after a tick meets one and a burst 760
  // cycles after it does not.
  task automatic bursts_in_traffic();
    int lost_before;
    int events;
    int raw;
    bit pass;
    string where;
    events = seen.size();
    traffic(200, 0, 0);
    for (int trial = 0; trial < 8; trial++) begin
      pass = (trial % 2 == 0);
      raw = (((trial / 2) % 2 == 1) == pass) ? (3 * trial + 1) % BANKS : -1;
      traffic_until(pass ? 200 : 760);
      lost_before = lost;
      traffic(154, 1, raw);
      where = (raw >= 0) ? $sformatf("bank %0d", raw) : "spread over the banks";
      $display("BANKS=%0d: burst amid traffic, %s, %s: lost_messages %0d", BANKS, where,
               pass ? $sformatf("sweep pass running") : $sformatf("no sweep pass"), lost - lost_before);
      if (lost != lost_before)
        errors++;
      checked++;
    end
    traffic(100, 0, 0);
    release_held();
    $display("BANKS=%0d: %0d messages lost in eight bursts amid traffic, %0d slice events", BANKS, lost,
             seen.size() - events);
  endtask

  initial begin
    wrong_fold = $test$plusargs("wrong_fold");
    $display("BANKS=%0d: slice %0d", BANKS, SLICE);
    if (wrong_fold)
      $display("BANKS=%0d: expectations computed without the fold", BANKS);

    // Release reset and wait for the clear walk
    repeat (4) @(posedge clk);
    rst_sync_n <= 1'b1;
    while (!evt_slice_ready)
      @(posedge clk);
    repeat (4) @(posedge clk);

    // Every pair of raw banks in one word, upper bits equal
    $display("BANKS=%0d: M2S Tag, raw bank pairs with equal upper bits", BANKS);
    for (int a = 0; a < 8; a++)
      for (int b = 0; b < 8; b++)
        pair(SPACE_M2S, a * 8 + b, a, b, 4'h3, (a == b) ? 4'h5 : 4'h3);

    // The same pairs with other upper bits
    $display("BANKS=%0d: M2S Tag, raw bank pairs with other upper bits", BANKS);
    for (int a = 0; a < 8; a++)
      for (int b = 0; b < 8; b++)
        pair(SPACE_M2S, 64 + a * 8 + b, a, b, 4'h3, 4'h9);

    // A 12-bit space, where only the fold bit can tell two tags apart
    $display("BANKS=%0d: D2H CQID, raw bank pairs", BANKS);
    for (int a = 0; a < 8; a++)
      for (int b = 0; b < 8; b++)
        if (a != b)
          pair(SPACE_CQID, 64 + a * 8 + b, a, b, 4'h0, 4'h0);

    $display("BANKS=%0d: bursts amid uniform traffic", BANKS);
    bursts_in_traffic();

    if (errors == 0)
      $display("BANKS=%0d PASS (%0d pairs and bursts)", BANKS, checked);
    else
      $display("BANKS=%0d FAIL (%0d errors in %0d pairs and bursts)", BANKS, errors, checked);
    $finish;
  end

  initial begin
    #200000;
    $display("BANKS=%0d FAIL (watchdog)", BANKS);
    $finish;
  end

endmodule
