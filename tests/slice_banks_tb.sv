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
  logic [5:0]              evt_slice_hwm;
  logic [1:0]              scan_out;

  localparam logic [1:0] SLICE = 2'd2;

  tcc_slice #(
    .BANKS (BANKS)
  ) dut (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .slice_id         (SLICE),
    .lane_data        (lane_data),
    .cfg_tick         (1'b0),
    .cfg_time         (8'd0),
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

  always @(posedge clk) begin
    evt_slice_credit <= evt_slice_valid;
    if (evt_slice_valid)
      seen.push_back({evt_slice_data[SEV_CLASS_LO +: 4], evt_slice_data[SEV_TAG_LO +: 16]});
  end

  // Drive one message on one lane for one cycle
  task automatic send(int lane, logic [1:0] space, logic [2:0] action, logic [15:0] tag, logic [3:0] typ);
    logic [LANE_W-1:0] word;
    word = '0;
    word[L_VALID] = 1'b1;
    word[L_SPACE_LO +: 2] = space;
    word[L_ACTION_LO +: 3] = action;
    word[L_TAG_LO +: 16] = tag;
    word[L_TYPE_LO +: 4] = typ;
    @(posedge clk);
    lane_data <= '0;
    lane_data[lane * LANE_W +: LANE_W] <= word;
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

    if (errors == 0)
      $display("BANKS=%0d PASS (%0d pairs)", BANKS, checked);
    else
      $display("BANKS=%0d FAIL (%0d errors in %0d pairs)", BANKS, errors, checked);
    $finish;
  end

  initial begin
    #100000;
    $display("BANKS=%0d FAIL (watchdog)", BANKS);
    $finish;
  end

endmodule
