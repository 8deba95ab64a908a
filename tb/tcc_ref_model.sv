// Ustaritz-TCC reference model
module tcc_ref_model;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STICKY = 12'h008;
  localparam logic [11:0] REG_TICK = 12'h00C;
  localparam logic [11:0] REG_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_TRIG_MASK = 12'h014;
  localparam logic [11:0] REG_TIME = 12'h018;
  localparam logic [11:0] REG_HALF_ACCEPT = 12'h040;
  localparam logic [11:0] REG_CRC_ERR = 12'h048;
  localparam logic [11:0] REG_CAP_LOSS = 12'h050;
  localparam logic [11:0] REG_FLIT_LOST = 12'h058;
  localparam logic [11:0] REG_HDR_OVERFLOW = 12'h060;
  localparam logic [11:0] REG_DISCARD = 12'h068;
  localparam logic [11:0] REG_LOST_MESSAGES = 12'h070;
  localparam logic [11:0] REG_EVENT_DROPS = 12'h074;
  localparam logic [11:0] REG_RECORDS = 12'h078;
  localparam logic [11:0] REG_INTAKE_HWM = 12'h07C;
  localparam logic [11:0] REG_GRANT = 12'h100;
  localparam logic [11:0] REG_CREDIT = 12'h180;
  localparam logic [31:0] ID_VALUE = 32'h5443_4301;

  // Event classes
  localparam int EV_DUP = 0;
  localparam int EV_ORPHAN = 1;
  localparam int EV_COLLIDE = 2;
  localparam int EV_LEAK = 4;
  localparam int EV_LATE = 5;
  localparam int EV_INTAKE_DROP = 6;
  localparam int EV_HDR_OVERFLOW = 7;
  localparam int EV_CRD_UNDER = 8;
  localparam int EV_CRD_OVER = 9;
  localparam int EV_CRC_ERR = 10;
  localparam int EV_CAP_LOSS = 11;
  localparam int EV_FLIT_LOST = 12;
  localparam int EV_DROP = 13;

  // Entry states
  localparam int ST_FREE = 0;
  localparam int ST_AB = 1;
  localparam int ST_A = 2;
  localparam int ST_B = 3;
  localparam int ST_LEAK_AB = 4;
  localparam int ST_LEAK_A = 5;
  localparam int ST_LEAK_B = 6;

  // Record fields to compare
  localparam int F_DIR = 0;
  localparam int F_SPACE = 1;
  localparam int F_TAG = 2;
  localparam int F_TYPE = 3;
  localparam int F_CAPSEQ = 4;
  localparam int F_FLITSEQ = 5;
  localparam int F_ACTION = 6;
  localparam logic [6:0] F_ALL = 7'h7F;

  // Streams whose order is kept: banks 0 to 31, then intake, ingest and ledger
  localparam int STREAM_INTAKE = 32;
  localparam int STREAM_INGEST = 36;
  localparam int STREAM_LEDGER = 37;

  // Slice geometry at six banks
  localparam int BANKS = 6;
  localparam int TIMEOUT_CAP = 124;

  // Tick phase and sweep pass margins, in cycles
  localparam int PHASE_SLACK = 96;
  localparam int PASS_SLACK = 1400;
  localparam int PASS_CYCLES = 640;

  // Cycles a drop may take to reach EVENT_DROPS, and the same from the capture of a message
  localparam int DROP_DELAY = 5;
  localparam int DROP_SLACK = 20 + DROP_DELAY;

  typedef struct {
    int          cycle;
    logic [3:0]  cls;
    logic [2:0]  src;
    logic        dir;
    logic [1:0]  space;
    logic [15:0] tag;
    logic [3:0]  typ;
    logic [4:0]  capseq;
    logic [8:0]  flitseq;
    logic [2:0]  action;
    logic [6:0]  compare;
    bit          message;
    bit          member;
    bit          armed;
    int          group;
    int          stream;
  } expect_t;

  typedef struct {
    bit          dir;
    logic [1:0]  space;
    logic [2:0]  action;
    logic [15:0] tag;
    logic [3:0]  typ;
    logic [4:0]  capseq;
    logic [8:0]  flitseq;
  } message_t;

  // Run state
  int  errors = 0;
  int  printed = 0;
  int  print_limit = 40;
  bit  ready = 0;
  bit  in_reset = 1;
  int  ready_cycle = 0;
  int  release_cycle = 0;
  int  now = 0;
  bit  verbose = 0;

  // Configuration
  int unsigned tick_period = 1024;
  logic [7:0]  timeout [4] = '{8'd200, 8'd200, 8'd200, 8'd200};
  logic [13:0] trig_mask = '0;
  int          grant [2][12];
  int          balance [2][12];

  // Counters
  int unsigned half_accept [2] = '{0, 0};
  int unsigned crc_err [2] = '{0, 0};
  int unsigned cap_loss [2] = '{0, 0};
  int unsigned flit_lost [2] = '{0, 0};
  int unsigned hdr_overflow [2] = '{0, 0};
  int unsigned discard_low [2] = '{0, 0};
  int unsigned discard_high [2] = '{0, 0};
  int unsigned records_seen = 0;
  logic [13:0] sticky = '0;
  int unsigned class_seen [14];
  int unsigned class_expected [14];
  int unsigned pulses [14];
  int unsigned total_records = 0;

  // Flit acceptance, per direction
  bit   seq_known [2] = '{0, 0};
  int   prev_seq [2] = '{0, 0};
  bit   next_known [2] = '{0, 0};
  int   next_number [2] = '{0, 0};
  bit   miss_valid [2][8];
  int   miss_number [2][8];
  bit   miss_first_used [2][8];
  bit   expect_second [2] = '{0, 0};
  int   flit_mode [2] = '{0, 0};
  int   flit_number [2] = '{0, 0};
  int   flit_kind [2] = '{0, 0};

  // Per-cycle results of ingest
  message_t lanes [2][$];
  int       used [2][12];
  int       returned [2][12];

  // Tag entries, indexed by space, word, bank and slice
  logic [2:0] entry_state [16384];
  logic [4:0] entry_upper [16384];
  int         entry_time_low [16384];
  int         entry_time_high [16384];
  bit         entry_window [16384];
  int         entry_earliest [16384];
  int         entry_latest [16384];
  int         entry_sure [16384];
  int         entry_leaks_before [16384];
  int         entry_leak_stamp [16384];
  int         leaks_seen = 0;
  int         leaks_dropped = 0;

  // Coarse time as the model sees it
  int coarse_time = 0;
  int tick_count = 0;

  // Expected records of every stream, in the order each stream keeps
  expect_t expected [$];

  // Ingest and ledger events of one capture cycle, before they are expected
  expect_t ingest_cycle [$];
  expect_t ledger_cycle [$];

  // Sequences shared by the events of one half-flit, and the numbers its flit-lost event may carry
  int       group_count = 0;
  int       current_group = 0;
  int       group_flitseq [int];
  bit       lost_member [longint];
  int       lost_now [$];

  // Ledger holding and event drops
  int       ledger_free_at = 0;
  int       drop_cycle [$];
  int       drop_amount [$];
  int       drops_cleared_at = -1000;
  int unsigned class_dropped [14];
  int unsigned class_armed [14];
  int unsigned drop_cycles = 0;
  int unsigned bank_drops = 0;

  // Capture cycles in which the bench overloads an intake, whose losses are then counted instead
  int          lossy_from = -1;
  int          lossy_until = -1;
  int          lossy_slice = -1;
  bit          lossy_open = 0;
  int unsigned lossy_missing = 0;
  int unsigned window_missing = 0;
  int unsigned intake_records = 0;
  int unsigned intake_total = 0;
  int unsigned intake_by_slice [4] = '{0, 0, 0, 0};
  int          intake_first_stamp = -1;
  int          intake_last_stamp = -1;
  int          intake_slice_stamp [4] = '{-1, -1, -1, -1};
  int unsigned window_drop_pulses = 0;
  int unsigned window_model_drops = 0;

  // Allocations of an overload window that raise no event, so which of them the intake lost
  // shows only as orphan releases when they are freed
  bit          guess_open = 0;
  int unsigned guess_count = 0;
  int unsigned guess_lost = 0;
  int unsigned guess_seen = 0;
  bit          entry_guess [16384];
  expect_t     guess_orphan [int];

  // Lane stamp offset within one reset epoch
  bit stamp_known = 0;
  int stamp_offset = 0;
  int stamp_first [int];
  int stamp_last [int];
  int last_merge = 0;
  bit merge_known = 0;

  function automatic bit lossy(int cycle);
    return cycle >= lossy_from && cycle <= lossy_until;
  endfunction

  // Open the overload window on one slice, or on every slice with -1. Its event-dropped pulses
  // are held apart from the others.
  function automatic void open_lossy(int cycle, int slice);
    lossy_from = cycle;
    lossy_until = 32'h7FFF_FFFF;
    lossy_slice = slice;
    lossy_open = 1;
    window_missing = 0;
    intake_records = 0;
    intake_total = 0;
    for (int n = 0; n < 4; n++)
      intake_by_slice[n] = 0;
    intake_first_stamp = -1;
    intake_last_stamp = -1;
    for (int n = 0; n < 4; n++)
      intake_slice_stamp[n] = -1;
    window_drop_pulses = 0;
    window_model_drops = drop_cycles;
    guess_count = 0;
  endfunction

  // Open a window of allocations to free entries, any of which the intake may lose
  function automatic void open_guess(int cycle, int slice);
    open_lossy(cycle, slice);
    guess_open = 1;
    guess_seen = 0;
  endfunction

  // Close the window with the counts that the design gained in it
  function automatic void close_lossy(int cycle, int unsigned lost, int unsigned drops);
    int unsigned bank_lost;
    bit          guessed;
    now = cycle;

    // Every event of the window that never came was lost at the intake or in its bank
    for (int i = expected.size() - 1; i >= 0; i--)
      if (expected[i].stream < STREAM_INTAKE && lossy(expected[i].cycle)) begin
        missing_event(expected[i]);
        expected.delete(i);
      end
    window_model_drops = drop_cycles - window_model_drops;
    drop_cycles -= window_model_drops;
    lossy_open = 0;

    // A window of guessed allocations raises no message event, and its losses come back as orphans
    guessed = guess_open;
    if (guessed) begin
      guess_open = 0;
      guess_lost = lost;
      if (window_missing != 0)
        fail($sformatf("%0d message events missing in a window of allocations to free entries", window_missing));
      if (lost > guess_count)
        fail($sformatf("LOST_MESSAGES rose by %0d in a window of %0d allocations", lost, guess_count));
      lossy_missing += lost;
      $display("model: %0d of %0d allocations to free entries lost at the intake", lost, guess_count);
    end

    class_dropped[EV_INTAKE_DROP] += lost;
    if (lost > 0)
      sticky[EV_INTAKE_DROP] = 1'b1;
    if (drops > 0)
      sticky[EV_DROP] = 1'b1;
    if (guessed) begin
      bank_lost = 0;
    end else if (lost > window_missing) begin
      fail($sformatf("LOST_MESSAGES rose by %0d, but only %0d events of the window are missing", lost,
                     window_missing));
      bank_lost = 0;
    end else begin
      bank_lost = window_missing - lost;
    end
    $display("model: overload window %0d missing events, %0d lost at the intake, %0d records counting %0d",
             window_missing, lost, intake_records, intake_total);
    $display("model: overload window EVENT_DROPS rose by %0d, %0d event-dropped pulses", drops, window_drop_pulses);

    // Intake-drop records count exactly the messages lost
    if (intake_total != lost)
      fail($sformatf("intake-drop records count %0d messages, LOST_MESSAGES rose by %0d", intake_total, lost));

    // Drops are stamped with the lane cycle of a message of the window
    if (intake_records > 0 && stamp_known
        && (intake_first_stamp < lossy_from + stamp_offset || intake_last_stamp > lossy_until + stamp_offset))
      fail($sformatf("intake-drop source times %0d to %0d outside the window's lane cycles %0d to %0d",
                     intake_first_stamp, intake_last_stamp, lossy_from + stamp_offset, lossy_until + stamp_offset));

    // The rest of the missing events were dropped in their bank
    if (drops != bank_lost + window_model_drops)
      fail($sformatf("EVENT_DROPS rose by %0d, %0d bank drops and %0d other drops expected", drops, bank_lost,
                     window_model_drops));

    // Each event-dropped pulse stands for at least one counted drop
    if (window_drop_pulses > drops)
      fail($sformatf("event-dropped trigger raised %0d times in the overload window for %0d drops",
                     window_drop_pulses, drops));
    if (trig_mask[EV_DROP] && drops > 0 && window_drop_pulses == 0)
      fail($sformatf("%0d events dropped in the overload window but no event-dropped trigger pulse", drops));
  endfunction

  // Intake-drop record of the overload window
  function automatic void intake_record(logic [127:0] rec);
    int stamp;
    intake_records++;
    intake_total += int'(rec[53:38]);
    intake_by_slice[rec[58:57]] += int'(rec[53:38]);
    class_seen[EV_INTAKE_DROP]++;
    if (trig_mask[EV_INTAKE_DROP])
      class_armed[EV_INTAKE_DROP]++;
    sticky[EV_INTAKE_DROP] = 1'b1;
    stamp = int'(rec[95:64]);
    if (lossy_slice >= 0 && int'(rec[59:57]) != lossy_slice)
      fail($sformatf("intake-drop record from slice %0d, only slice %0d is overloaded: %s", rec[59:57], lossy_slice,
                     describe(rec)));
    if (rec[53:38] == 16'd0)
      fail($sformatf("intake-drop record covers no message: %s", describe(rec)));
    if ((rec[56:54] != 3'd0) || (rec[37:20] != 18'd0) || (rec[19:17] != 3'd0))
      fail($sformatf("intake-drop record carries message fields: %s", describe(rec)));
    if (intake_first_stamp < 0 || stamp < intake_first_stamp)
      intake_first_stamp = stamp;
    if (stamp > intake_last_stamp)
      intake_last_stamp = stamp;

    // Records of one slice follow their drops in time
    if (stamp <= intake_slice_stamp[rec[58:57]])
      fail($sformatf("intake-drop record source time %0d not after the previous record's %0d: %s", stamp,
                     intake_slice_stamp[rec[58:57]], describe(rec)));
    intake_slice_stamp[rec[58:57]] = stamp;
  endfunction

  // A missing message event of an overloaded intake, lost there or in its bank
  function automatic void missing_event(expect_t exp);
    class_expected[exp.cls]--;
    if (lossy(exp.cycle)) begin
      lossy_missing++;
      window_missing++;
      class_dropped[exp.cls]++;
      sticky[exp.cls] = 1'b1;
    end else begin
      bank_drops++;
      count_drops(exp.cycle, 1, int'(exp.cls));
    end
  endfunction

  // Report a mismatch
  function automatic void fail(string text);
    errors++;
    if (printed < print_limit) begin
      $display("BENCH ERROR cycle %0d: %s", now, text);
      printed++;
    end
  endfunction

  function automatic void note(string text);
    if (verbose)
      $display("model cycle %0d: %s", now, text);
  endfunction

  // Tables of message types
  function automatic void message_kind(input bit dir, input logic [3:0] typ,
                                       output logic [1:0] space, output logic [2:0] action);
    space = 2'd0;
    action = 3'd0;
    if (!dir) begin
      case (typ)
        4'd0: begin space = 2'd3; action = 3'd3; end
        4'd1: begin space = 2'd3; action = 3'd1; end
        4'd2: begin space = 2'd2; action = 3'd4; end
        4'd4: begin space = 2'd2; action = 3'd5; end
        4'd5: begin space = 2'd0; action = 3'd3; end
        4'd6: begin space = 2'd0; action = 3'd2; end
        4'd7: begin space = 2'd0; action = 3'd1; end
        4'd8: begin space = 2'd0; action = 3'd1; end
        4'd9: begin space = 2'd1; action = 3'd4; end
        4'd11: begin space = 2'd2; action = 3'd4; end
        default: ;
      endcase
    end else begin
      case (typ)
        4'd0: begin space = 2'd2; action = 3'd3; end
        4'd1: begin space = 2'd2; action = 3'd1; end
        4'd2: begin space = 2'd2; action = 3'd1; end
        4'd3: begin space = 2'd2; action = 3'd2; end
        4'd4: begin space = 2'd3; action = 3'd4; end
        4'd5: begin space = 2'd3; action = 3'd5; end
        4'd6: begin space = 2'd0; action = 3'd4; end
        4'd7: begin space = 2'd0; action = 3'd5; end
        4'd8: begin space = 2'd1; action = 3'd1; end
        4'd10: begin space = 2'd2; action = 3'd1; end
        4'd11: begin space = 2'd0; action = 3'd5; end
        default: ;
      endcase
    end
  endfunction

  function automatic bit allocating_dir(input logic [1:0] space);
    return (space == 2'd1) || (space == 2'd2);
  endfunction

  // Entry of a tag, with raw banks 6 and 7 folded onto banks 0 and 1
  function automatic int bank_of(logic [15:0] tag);
    return (int'(tag[4:2]) >= BANKS) ? int'(tag[4:2]) - BANKS : int'(tag[4:2]);
  endfunction

  function automatic int key_of(int space, logic [15:0] tag);
    return space * 4096 + int'(tag[11:5]) * 32 + bank_of(tag) * 4 + int'(tag[1:0]);
  endfunction

  function automatic logic [4:0] upper_of(logic [15:0] tag);
    return {int'(tag[4:2]) >= BANKS, tag[15:12]};
  endfunction

  // Tag held by an entry
  function automatic logic [15:0] tag_of(int key, logic [4:0] upper);
    int index;
    int bank;
    index = key % 4096;
    bank = (index / 4) % 8 + (upper[4] ? BANKS : 0);
    return {upper[3:0], 7'(index / 32), 3'(bank), 2'(index % 4)};
  endfunction

  function automatic int timeout_used(int space);
    return (int'(timeout[space]) > TIMEOUT_CAP) ? TIMEOUT_CAP : int'(timeout[space]);
  endfunction

  // Power-up and rst_n state
  function automatic void reset_state();
    tick_period = 1024;
    for (int s = 0; s < 4; s++)
      timeout[s] = 8'd200;
    trig_mask = '0;
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 12; c++) begin
        grant[d][c] = 32;
        balance[d][c] = 32;
      end
      half_accept[d] = 0;
      crc_err[d] = 0;
      cap_loss[d] = 0;
      flit_lost[d] = 0;
      hdr_overflow[d] = 0;
      discard_low[d] = 0;
      discard_high[d] = 0;
      seq_known[d] = 0;
      next_known[d] = 0;
      expect_second[d] = 0;
      flit_mode[d] = 0;
      for (int m = 0; m < 8; m++)
        miss_valid[d][m] = 0;
    end
    records_seen = 0;
    sticky = '0;
    for (int k = 0; k < 16384; k++) begin
      entry_state[k] = 3'(ST_FREE);
      entry_upper[k] = '0;
      entry_window[k] = 0;
      entry_leak_stamp[k] = -1;
      entry_guess[k] = 0;
    end
    guess_orphan.delete();
    guess_open = 0;
    expected.delete();
    ingest_cycle.delete();
    ledger_cycle.delete();
    group_flitseq.delete();
    lost_member.delete();
    ledger_free_at = 0;
    drop_cycle.delete();
    drop_amount.delete();
    coarse_time = 0;
    tick_count = 0;
    stamp_known = 0;
    merge_known = 0;
  endfunction

  initial begin
    for (int c = 0; c < 14; c++) begin
      class_seen[c] = 0;
      class_expected[c] = 0;
      class_dropped[c] = 0;
      class_armed[c] = 0;
      pulses[c] = 0;
    end
    reset_state();
  end

  // Reset and readiness, told by the bench
  function automatic void begin_reset(int cycle);
    now = cycle;
    in_reset = 1;
    ready = 0;
    reset_state();
  endfunction

  // The tick counter is taken to start 64 cycles after release, within PHASE_SLACK
  function automatic void end_reset(int release_at, int ready_at, int current);
    int elapsed;
    release_cycle = release_at;
    ready_cycle = ready_at;
    in_reset = 0;
    ready = 1;
    elapsed = current - (release_at + 64);
    coarse_time = (elapsed > 0) ? elapsed / int'(tick_period) : 0;
    tick_count = (elapsed > 0) ? elapsed % int'(tick_period) : elapsed;
  endfunction

  // Adopt the capture count seen while the bench measured readiness
  function automatic void preset_capture_count(int dir, int seq);
    seq_known[dir] = 1;
    prev_seq[dir] = seq;
  endfunction

  // Queue an expected record
  function automatic void expect_record(int stream, expect_t rec);
    note($sformatf("expect stream %0d: %s", stream, describe_expected(rec)));
    rec.stream = stream;
    rec.armed = trig_mask[rec.cls];
    expected.push_back(rec);
    class_expected[rec.cls]++;
    sticky[rec.cls] = 1'b1;
  endfunction

  // Ingest events wait for the end of the cycle, then leave downstream first and in class order
  function automatic void ingest_event(int cycle, int dir, int cls, logic [4:0] capseq,
                                       logic [8:0] flitseq, logic [6:0] compare);
    expect_t rec;
    int place;
    rec = '{default: '0};
    rec.cycle = cycle;
    rec.cls = 4'(cls);
    rec.src = 3'd4;
    rec.dir = dir[0];
    rec.capseq = capseq;
    rec.flitseq = flitseq;
    rec.compare = compare | 7'((1 << F_DIR) | (1 << F_CAPSEQ));
    rec.group = current_group;
    rec.member = (cls == EV_FLIT_LOST);
    place = ingest_cycle.size();
    while (place > 0 && (ingest_cycle[place - 1].dir > rec.dir
                         || (ingest_cycle[place - 1].dir == rec.dir && ingest_cycle[place - 1].cls > rec.cls)))
      place--;
    ingest_cycle.insert(place, rec);
  endfunction

  function automatic void flush_ingest();
    foreach (ingest_cycle[i])
      expect_record(STREAM_INGEST, ingest_cycle[i]);
    ingest_cycle.delete();
  endfunction

  // Events that never reach the buffer still raise their trigger and STICKY bits
  function automatic void count_drops(int cycle, int amount, int cls);
    drop_cycle.push_back(cycle);
    drop_amount.push_back(amount);
    drop_cycles++;
    class_dropped[cls] += amount;
    sticky[cls] = 1'b1;
    sticky[EV_DROP] = 1'b1;
  endfunction

  // Drop the newest ingest records, for a stalled buffer
  function automatic void drop_newest_ingest(int cycle, int amount);
    int left;
    left = amount;
    for (int i = expected.size() - 1; i >= 0 && left > 0; i--)
      if (expected[i].stream == STREAM_INGEST) begin
        class_expected[expected[i].cls]--;
        count_drops(cycle, 1, int'(expected[i].cls));
        expected.delete(i);
        left--;
      end
  endfunction

  function automatic void slice_event(int cycle, int cls, message_t msg);
    expect_record(int'(msg.tag[1:0]) * 8 + bank_of(msg.tag), slice_record(cycle, cls, msg));
  endfunction

  function automatic expect_t slice_record(int cycle, int cls, message_t msg);
    expect_t rec;
    rec = '{default: '0};
    rec.cycle = cycle;
    rec.cls = 4'(cls);
    rec.src = {1'b0, msg.tag[1:0]};
    rec.dir = msg.dir;
    rec.space = msg.space;
    rec.tag = msg.tag;
    rec.typ = msg.typ;
    rec.capseq = msg.capseq;
    rec.flitseq = msg.flitseq;
    rec.action = msg.action;
    rec.compare = F_ALL;
    rec.message = 1;
    rec.stream = int'(msg.tag[1:0]) * 8 + bank_of(msg.tag);
    return rec;
  endfunction

  function automatic void ledger_event(int cycle, int dir, int cls, int channel, int earlier);
    expect_t rec;
    rec = '{default: '0};
    rec.cycle = cycle;
    rec.cls = 4'(cls);
    rec.src = 3'd5;
    rec.dir = dir[0];
    rec.tag = 16'(earlier);
    rec.typ = 4'(channel);
    rec.compare = 7'((1 << F_DIR) | (1 << F_TAG) | (1 << F_TYPE));
    ledger_cycle.push_back(rec);
  endfunction

  // Missing list
  function automatic int find_missing(int dir, int number);
    for (int m = 0; m < 8; m++)
      if (miss_valid[dir][m] && (miss_number[dir][m] == number))
        return m;
    return -1;
  endfunction

  function automatic void add_missing(int cycle, int dir, int number, bit first_used, logic [4:0] capseq);
    int slot;
    slot = find_missing(dir, number);
    if (slot >= 0) begin
      miss_first_used[dir][slot] = miss_first_used[dir][slot] | first_used;
      return;
    end
    for (int m = 0; m < 8; m++) begin
      if (!miss_valid[dir][m]) begin
        miss_valid[dir][m] = 1;
        miss_number[dir][m] = number;
        miss_first_used[dir][m] = first_used;
        return;
      end
    end
    lost_now.push_back(number);
  endfunction

  // Report numbers that the receiver has moved far past
  function automatic void age_missing(int cycle, int dir, logic [4:0] capseq);
    for (int m = 0; m < 8; m++) begin
      if (miss_valid[dir][m] && (((next_number[dir] - miss_number[dir][m]) & 1023) > 128)) begin
        miss_valid[dir][m] = 0;
        lost_now.push_back(miss_number[dir][m]);
      end
    end
  endfunction

  // Decode the slots of one used half-flit
  function automatic void decode_half(int cycle, int dir, bit second, logic [1023:0] data, logic [4:0] capseq);
    int headers = 0;
    bit overflow = 0;
    logic [127:0] slot;
    logic [31:0] header;
    message_t msg;
    logic [1:0] space;
    logic [2:0] action;
    int first_slot;

    if (flit_kind[dir] != 2)
      return;
    first_slot = second ? 8 : 0;
    for (int k = first_slot; k < first_slot + (second ? 7 : 8); k++) begin
      if (k == 0)
        slot = {16'd0, data[16 +: 112]};
      else
        slot = data[(k - first_slot) * 128 +: 128];
      if (slot[3])
        continue;
      for (int i = 0; i < 3; i++) begin
        if (!slot[i])
          continue;
        header = slot[8 + 32 * i +: 32];
        if (header[3:0] >= 4'd12)
          continue;
        used[dir][header[3:0]]++;
        message_kind(dir[0], header[3:0], space, action);
        if (action == 3'd0)
          continue;
        if (headers < 4) begin
          msg.dir = dir[0];
          msg.space = space;
          msg.action = action;
          msg.tag = (space == 2'd0) ? header[23:8] : {4'd0, header[19:8]};
          msg.typ = header[3:0];
          msg.capseq = capseq;
          msg.flitseq = 9'(flit_number[dir]);
          lanes[dir].push_back(msg);
        end else begin
          overflow = 1;
        end
        headers++;
      end
    end
    if (overflow) begin
      hdr_overflow[dir]++;
      ingest_event(cycle, dir, EV_HDR_OVERFLOW, capseq, 9'(flit_number[dir]), 7'(1 << F_FLITSEQ));
    end
    if (second) begin
      logic [15:0] field;
      field = data[896 +: 16];
      if (field[3:0] < 4'd12)
        returned[1 - dir][field[3:0]] += int'(field[7:4]);
      if (field[11:8] < 4'd12)
        returned[1 - dir][field[11:8]] += int'(field[15:12]);
    end
  endfunction

  // Ingest of one half-flit: every flit found lost in it gives one event
  function automatic void ingest(int cycle, int dir, bit start, bit crc, logic [4:0] seq, logic [1023:0] data);
    group_count++;
    current_group = group_count;
    lost_now.delete();
    ingest_half(cycle, dir, start, crc, seq, data);
    if (lost_now.size() > 0) begin
      flit_lost[dir] += lost_now.size();
      foreach (lost_now[i])
        lost_member[longint'(current_group) * 1024 + lost_now[i]] = 1;
      ingest_event(cycle, dir, EV_FLIT_LOST, seq, 9'(lost_now[0]), '0);
    end
  endfunction

  function automatic void ingest_half(int cycle, int dir, bit start, bit crc, logic [4:0] seq, logic [1023:0] data);
    int first_missing;
    int number;
    int distance;
    int slot;

    if (seq_known[dir] && (seq != 5'(prev_seq[dir] + 1))) begin
      cap_loss[dir] += int'(5'(seq - 5'(prev_seq[dir]) - 5'd1));
      ingest_event(cycle, dir, EV_CAP_LOSS, seq, '0, '0);
    end
    seq_known[dir] = 1;
    prev_seq[dir] = int'(seq);

    if (crc) begin
      crc_err[dir]++;
      ingest_event(cycle, dir, EV_CRC_ERR, seq, '0, '0);
    end

    // First half
    if (start) begin
      // End a flit that still lacks its second half as if that half were bad. The new first
      // half is discarded, and so is the second half that follows it.
      if (expect_second[dir]) begin
        if (flit_mode[dir] == 1)
          add_missing(cycle, dir, flit_number[dir], 1, seq);
        flit_mode[dir] = 0;
        return;
      end
      expect_second[dir] = 1;
      flit_mode[dir] = 0;
      if (crc)
        return;
      if ((data[15:14] == 2'd0) || (data[15:14] == 2'd3))
        return;
      number = int'(data[9:0]);
      flit_number[dir] = number;
      flit_kind[dir] = int'(data[15:14]);
      if (!next_known[dir]) begin
        next_known[dir] = 1;
        next_number[dir] = (number + 1) & 1023;
        flit_mode[dir] = 1;
      end else begin
        distance = (number - next_number[dir]) & 1023;
        if (distance < 512) begin
          first_missing = next_number[dir];
          next_number[dir] = (number + 1) & 1023;
          age_missing(cycle, dir, seq);

          // The oldest numbers of the gap take the free places, the places of expired numbers included
          for (int n = 0; n < distance; n++)
            add_missing(cycle, dir, (first_missing + n) & 1023, 0, seq);

          // Numbers of a long gap that are already more than 128 behind are lost at once
          age_missing(cycle, dir, seq);
          flit_mode[dir] = 1;
        end else begin
          slot = find_missing(dir, number);
          if (slot < 0)
            flit_mode[dir] = 0;
          else if (miss_first_used[dir][slot])
            flit_mode[dir] = 2;
          else
            flit_mode[dir] = 1;
        end
      end
      if (flit_mode[dir] == 1) begin
        half_accept[dir]++;
        decode_half(cycle, dir, 0, data, seq);
      end
      return;
    end

    // Second half
    if (!expect_second[dir])
      return;
    expect_second[dir] = 0;
    if (flit_mode[dir] == 0)
      return;
    if (crc) begin
      if (flit_mode[dir] == 1)
        add_missing(cycle, dir, flit_number[dir], 1, seq);
      return;
    end
    half_accept[dir]++;
    slot = find_missing(dir, flit_number[dir]);
    if (slot >= 0)
      miss_valid[dir][slot] = 0;
    decode_half(cycle, dir, 1, data, seq);
  endfunction

  // Alloc time bounds for a message captured now
  function automatic void alloc_time(output int low, output int high);
    low = (tick_count < PHASE_SLACK) ? coarse_time - 1 : coarse_time;
    high = (tick_count + 40 + PHASE_SLACK >= int'(tick_period)) ? coarse_time + 1 : coarse_time;
  endfunction

  // Apply one message to its entry
  function automatic void track(int cycle, message_t msg);
    int key;
    int state;
    bit open_a;
    bit open_b;
    bit release_a;

    key = key_of(int'(msg.space), msg.tag);
    state = int'(entry_state[key]);
    note($sformatf("apply dir %0d space %0d tag 0x%04h type %0d action %0d to state %0d upper %0d",
                   msg.dir, msg.space, msg.tag, msg.typ, msg.action, state, entry_upper[key]));
    if (entry_window[key])
      fail($sformatf("stimulus touched space %0d tag 0x%04h while its leak is undecided", msg.space, msg.tag));

    // An allocation that the intake may have lost is settled by its release, which is an orphan if it was
    if (entry_guess[key]) begin
      entry_guess[key] = 0;
      if (msg.action <= 3'd3)
        fail($sformatf("stimulus allocated space %0d tag 0x%04h again before its release", msg.space, msg.tag));
      else
        guess_orphan[key] = slice_record(cycle, EV_ORPHAN, msg);
    end

    // Allocation
    if (msg.action <= 3'd3) begin
      if (state == ST_FREE) begin
        case (msg.action)
          3'd3: entry_state[key] = 3'(ST_AB);
          3'd1: entry_state[key] = 3'(ST_A);
          default: entry_state[key] = 3'(ST_B);
        endcase
        entry_upper[key] = upper_of(msg.tag);
        alloc_time(entry_time_low[key], entry_time_high[key]);
        if (guess_open && lossy(cycle)) begin
          entry_guess[key] = 1;
          guess_count++;
        end
      end else if (entry_upper[key] == upper_of(msg.tag)) begin
        slice_event(cycle, EV_DUP, msg);
      end else begin
        slice_event(cycle, EV_COLLIDE, msg);
      end
      return;
    end

    // Release
    release_a = (msg.action == 3'd4);
    open_a = (state == ST_AB) || (state == ST_A) || (state == ST_LEAK_AB) || (state == ST_LEAK_A);
    open_b = (state == ST_AB) || (state == ST_B) || (state == ST_LEAK_AB) || (state == ST_LEAK_B);
    if ((state == ST_FREE) || (entry_upper[key] != upper_of(msg.tag)) || (release_a ? !open_a : !open_b)) begin
      slice_event(cycle, EV_ORPHAN, msg);
      return;
    end
    if (release_a)
      open_a = 0;
    else
      open_b = 0;
    if (state >= ST_LEAK_AB) begin
      slice_event(cycle, EV_LATE, msg);
      entry_state[key] = !open_a && !open_b ? 3'(ST_FREE) : (open_a ? 3'(ST_LEAK_A) : 3'(ST_LEAK_B));
    end else begin
      entry_state[key] = !open_a && !open_b ? 3'(ST_FREE) : (open_a ? 3'(ST_A) : 3'(ST_B));
    end
  endfunction

  // Mark pending entries whose leak may now be found. A visit from cycle sure on certainly finds
  // an entry whose latest bound is set here.
  function automatic void sweep_due(int cycle, int earliest, int latest_base, int sure);
    int state;
    int space;
    for (int key = 0; key < 16384; key++) begin
      state = int'(entry_state[key]);
      if ((state < ST_AB) || (state > ST_B))
        continue;
      space = key / 4096;
      if (!entry_window[key] && (coarse_time - entry_time_low[key] > timeout_used(space))) begin
        entry_window[key] = 1;
        entry_earliest[key] = earliest;
        entry_leaks_before[key] = leaks_seen;
        entry_latest[key] = 32'h7FFF_FFFF;
        entry_sure[key] = 32'h7FFF_FFFF;
      end
      if (entry_window[key] && (entry_latest[key] == 32'h7FFF_FFFF)
          && (coarse_time - entry_time_high[key] > timeout_used(space))) begin
        entry_latest[key] = latest_base + PHASE_SLACK + PASS_SLACK;
        entry_sure[key] = sure;
      end
    end
  endfunction

  // One capture cycle
  function automatic void capture(int cycle, logic [1:0] valid, logic [1:0] start, logic [1:0] crc,
                                  logic [9:0] seq, logic [2047:0] data);
    message_t msg;
    int earlier;
    int value;

    now = cycle;
    if (in_reset)
      return;

    // Coarse time
    tick_count++;
    if (tick_count >= int'(tick_period)) begin
      tick_count = 0;
      coarse_time++;
      sweep_due(cycle, cycle - PHASE_SLACK, cycle, cycle + PHASE_SLACK);
    end

    // Not ready: discard
    if (cycle < ready_cycle) begin
      for (int d = 0; d < 2; d++) begin
        if (valid[d]) begin
          discard_high[d]++;
          if (cycle >= release_cycle + 12)
            discard_low[d]++;
        end
      end
      return;
    end

    for (int d = 0; d < 2; d++) begin
      lanes[d].delete();
      for (int c = 0; c < 12; c++) begin
        used[d][c] = 0;
        returned[d][c] = 0;
      end
    end

    // Ingest both directions
    for (int d = 0; d < 2; d++)
      if (valid[d])
        ingest(cycle, d, start[d], crc[d], seq[d * 5 +: 5], data[d * 1024 +: 1024]);
    flush_ingest();

    // Allocating direction of each space first
    for (int pass = 0; pass < 2; pass++) begin
      for (int d = 0; d < 2; d++) begin
        foreach (lanes[d][i]) begin
          msg = lanes[d][i];
          if ((allocating_dir(msg.space) == msg.dir) == (pass == 0))
            track(cycle, msg);
        end
      end
    end

    // Credit ledger
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 12; c++) begin
        earlier = balance[d][c];
        value = earlier;
        if (used[d][c] > value) begin
          ledger_event(cycle, d, EV_CRD_UNDER, c, earlier);
          value = 0;
        end else begin
          value -= used[d][c];
        end
        if (value + returned[d][c] > grant[d][c]) begin
          ledger_event(cycle, d, EV_CRD_OVER, c, earlier);
          value = grant[d][c];
        end else begin
          value += returned[d][c];
        end
        balance[d][c] = value;
      end
    end

    // Hold one cycle's ledger events, and drop those raised while any still wait
    if (ledger_cycle.size() > 0) begin
      if (cycle < ledger_free_at) begin
        foreach (ledger_cycle[i])
          count_drops(cycle, 1, int'(ledger_cycle[i].cls));
      end else begin
        ledger_free_at = cycle + ledger_cycle.size();
        foreach (ledger_cycle[i])
          expect_record(STREAM_LEDGER, ledger_cycle[i]);
      end
      ledger_cycle.delete();
    end
  endfunction

  // Configuration writes, applied in the cycle they reach the clk logic
  function automatic void register_write(int cycle, logic [11:0] addr, logic [31:0] data);
    int value;
    now = cycle;
    if (addr == REG_CONTROL) begin
      if (data[0]) begin
        for (int d = 0; d < 2; d++) begin
          half_accept[d] = 0;
          crc_err[d] = 0;
          cap_loss[d] = 0;
          flit_lost[d] = 0;
          hdr_overflow[d] = 0;
          discard_low[d] = 0;
          discard_high[d] = 0;
        end
        records_seen = 0;
        sticky = '0;
        drops_cleared_at = cycle;
      end
    end else if (addr == REG_STICKY) begin
      sticky = sticky & ~data[13:0];
    end else if (addr == REG_TICK) begin
      value = int'(data[15:0]);
      tick_period = (value < 512) ? 512 : value;
    end else if (addr == REG_TIMEOUT) begin
      for (int s = 0; s < 4; s++) begin
        value = int'(data[8 * s +: 8]);
        timeout[s] = (value == 0) ? 8'd1 : ((value > 252) ? 8'd252 : 8'(value));
      end

      // Visits run only in a pass, and every pass starts at a tick. Well clear of the
      // last pass, a lower timeout can only be seen from the next tick on, and the coarse
      // time is known, so every later visit finds the entries due.
      if (tick_count >= PASS_CYCLES + 2 * PHASE_SLACK && tick_count + 2 * PHASE_SLACK < int'(tick_period))
        sweep_due(cycle, cycle + int'(tick_period) - tick_count - PHASE_SLACK, cycle + int'(tick_period), cycle + 2);
      else
        sweep_due(cycle, cycle - PHASE_SLACK, cycle + int'(tick_period),
                  cycle + int'(tick_period) + PHASE_SLACK);
    end else if (addr == REG_TRIG_MASK) begin
      trig_mask = data[13:0];
    end else if ((addr >= REG_GRANT) && (addr < REG_GRANT + 12'h070)) begin
      value = int'(addr[5:2]);
      if (value < 12) begin
        grant[addr[6]][value] = int'(data[7:0]);
        balance[addr[6]][value] = int'(data[7:0]);
      end
    end
  endfunction

  // Address decode
  function automatic bit mapped(logic [11:0] addr);
    if (addr[1:0] != 2'd0)
      return 0;
    if (addr <= REG_TIME)
      return 1;
    if ((addr >= REG_HALF_ACCEPT) && (addr <= REG_INTAKE_HWM))
      return 1;
    if ((addr >= REG_GRANT) && (addr < 12'h200) && (addr[5:2] < 4'd12))
      return 1;
    return 0;
  endfunction

  function automatic bit writable(logic [11:0] addr);
    return (addr == REG_CONTROL) || (addr == REG_STICKY) || (addr == REG_TICK) || (addr == REG_TIMEOUT)
        || (addr == REG_TRIG_MASK) || ((addr >= REG_GRANT) && (addr < REG_CREDIT));
  endfunction

  // Expected response of a write
  function automatic logic [1:0] write_response(logic [11:0] addr, logic [3:0] strobe, bit checker_ready);
    if (!checker_ready || !mapped(addr) || !writable(addr) || (strobe != 4'hF))
      return 2'b10;
    return 2'b00;
  endfunction

  // Check a read against the model
  function automatic void check_read(int cycle, logic [11:0] addr, logic [31:0] data, logic [1:0] resp,
                                     bit checker_ready);
    logic [31:0] value;
    logic [31:0] care;
    int d;
    int low;
    int high;
    now = cycle;
    care = '1;
    value = '0;
    d = int'(addr[2]);
    if (addr == REG_ID) begin
      if ((resp != 2'b00) || (data != ID_VALUE))
        fail($sformatf("ID read gave %h resp %0d", data, resp));
      return;
    end
    if (!mapped(addr) || !checker_ready) begin
      if (resp != 2'b10)
        fail($sformatf("read of 0x%03h gave resp %0d, SLVERR expected (ready %0d)", addr, resp, checker_ready));
      return;
    end
    if (resp != 2'b00) begin
      fail($sformatf("read of 0x%03h gave resp %0d, OKAY expected", addr, resp));
      return;
    end
    case (addr)
      REG_CONTROL: value = '0;
      REG_STICKY: begin
        value = {18'd0, sticky};
        for (int key = 0; key < 16384; key++)
          if (entry_window[key]) begin
            care[EV_LEAK] = 1'b0;
            care[EV_DROP] = 1'b0;
          end
      end
      REG_TICK: value = tick_period;
      REG_TIMEOUT: value = {timeout[3], timeout[2], timeout[1], timeout[0]};
      REG_TRIG_MASK: value = {18'd0, trig_mask};
      REG_TIME: care = 32'hFFFF_FF00;
      REG_HALF_ACCEPT, REG_HALF_ACCEPT + 12'h4: value = half_accept[d];
      REG_CRC_ERR, REG_CRC_ERR + 12'h4: value = crc_err[d];
      REG_CAP_LOSS, REG_CAP_LOSS + 12'h4: value = cap_loss[d];
      REG_FLIT_LOST, REG_FLIT_LOST + 12'h4: value = flit_lost[d];
      REG_HDR_OVERFLOW, REG_HDR_OVERFLOW + 12'h4: value = hdr_overflow[d];
      REG_DISCARD, REG_DISCARD + 12'h4: begin
        care = '0;
        if ((data < discard_low[d]) || (data > discard_high[d]))
          fail($sformatf("DISCARD %0d is %0d, %0d to %0d expected", d, data, discard_low[d], discard_high[d]));
      end
      REG_LOST_MESSAGES: begin
        care = '0;
        if (data > lossy_missing)
          fail($sformatf("LOST_MESSAGES is %0d, at most %0d expected", data, lossy_missing));
      end
      REG_EVENT_DROPS: begin
        care = '0;
        low = 0;
        high = 0;
        foreach (drop_cycle[i]) begin
          if (drop_cycle[i] >= drops_cleared_at && drop_cycle[i] + DROP_SLACK <= cycle)
            low += drop_amount[i];
          if (drop_cycle[i] + DROP_SLACK >= drops_cleared_at && drop_cycle[i] <= cycle)
            high += drop_amount[i];
        end
        foreach (expected[i])
          if (expected[i].stream < STREAM_INTAKE && expected[i].cycle <= cycle)
            high++;

        // Any leak not yet decided may already have been dropped at its visit
        for (int key = 0; key < 16384; key++)
          if (entry_window[key] && entry_earliest[key] <= cycle)
            high++;
        high += 2 * lossy_missing;
        if ((data < low) || (data > high))
          fail($sformatf("EVENT_DROPS is %0d, %0d to %0d expected", data, low, high));
      end
      REG_RECORDS: value = records_seen;
      REG_INTAKE_HWM: care = 32'h8080_8080;
      default: begin
        if ((addr >= REG_GRANT) && (addr < REG_CREDIT))
          value = grant[addr[6]][addr[5:2]];
        else
          value = balance[addr[6]][addr[5:2]];
      end
    endcase
    if (((data ^ value) & care) != 0)
      fail($sformatf("read of 0x%03h gave 0x%08h, 0x%08h expected (mask %08h)", addr, data, value, care));
  endfunction

  // Stream of a seen record
  function automatic int stream_of(logic [127:0] rec);
    int src;
    int cls;
    src = int'(rec[59:57]);
    cls = int'(rec[63:60]);
    if (src < 4)
      return (cls == EV_INTAKE_DROP) ? STREAM_INTAKE + src : src * 8 + bank_of(rec[53:38]);
    if (src == 4)
      return STREAM_INGEST;
    if (src == 5 && rec[37:34] < 4'd12)
      return STREAM_LEDGER;
    return -1;
  endfunction

  function automatic bit fields_match(expect_t exp, logic [127:0] rec);
    if (rec[63:60] != exp.cls || rec[59:57] != exp.src)
      return 0;
    if (exp.compare[F_DIR] && rec[56] != exp.dir)
      return 0;
    if (exp.compare[F_SPACE] && rec[55:54] != exp.space)
      return 0;
    if (exp.compare[F_TAG] && rec[53:38] != exp.tag)
      return 0;
    if (exp.compare[F_TYPE] && rec[37:34] != exp.typ)
      return 0;
    if (exp.compare[F_CAPSEQ] && rec[33:29] != exp.capseq)
      return 0;
    if (exp.compare[F_FLITSEQ] && rec[28:20] != exp.flitseq)
      return 0;
    if (exp.compare[F_ACTION] && rec[19:17] != exp.action)
      return 0;
    return 1;
  endfunction

  function automatic string describe(logic [127:0] rec);
    return $sformatf("class %0d src %0d dir %0d space %0d tag 0x%04h type %0d capseq %0d flitseq %0d action %0d stamp %0d merge %0d",
                     rec[63:60], rec[59:57], rec[56], rec[55:54], rec[53:38], rec[37:34], rec[33:29],
                     rec[28:20], rec[19:17], rec[95:64], rec[127:96]);
  endfunction

  function automatic string describe_expected(expect_t exp);
    return $sformatf("class %0d src %0d dir %0d space %0d tag 0x%04h type %0d capseq %0d flitseq %0d action %0d from cycle %0d",
                     exp.cls, exp.src, exp.dir, exp.space, exp.tag, exp.typ, exp.capseq, exp.flitseq,
                     exp.action, exp.cycle);
  endfunction

  // Leak record from the sweep
  function automatic void match_leak(logic [127:0] rec);
    int key;
    int state;
    int other;
    int visit;
    key = key_of(int'(rec[55:54]), rec[53:38]);
    state = int'(entry_state[key]);
    if ((rec[56] != 1'b0) || (rec[37:34] != 4'd0) || (rec[33:20] != 14'd0) || (rec[19:17] != 3'd0))
      fail($sformatf("leak record carries message fields: %s", describe(rec)));
    if ((rec[55:54] != 2'd0) && (rec[53:50] != 4'd0))
      fail($sformatf("leak record of a 12-bit space has upper tag bits: %s", describe(rec)));
    if (!entry_window[key] || (now < entry_earliest[key])) begin
      fail($sformatf("unexpected leak: %s (model state %0d)", describe(rec), state));
      return;
    end
    if (rec[53:38] != tag_of(key, entry_upper[key]))
      fail($sformatf("leak record tag differs from the entry's 0x%04h: %s", tag_of(key, entry_upper[key]), describe(rec)));
    if (int'(rec[59:57]) != int'(rec[39:38]))
      fail($sformatf("leak record from the wrong slice: %s", describe(rec)));
    entry_window[key] = 0;
    entry_state[key] = 3'(state + 3);
    entry_leak_stamp[key] = int'(rec[95:64]);
    leaks_seen++;
    class_seen[EV_LEAK]++;
    if (trig_mask[EV_LEAK])
      class_armed[EV_LEAK]++;
    class_expected[EV_LEAK]++;
    sticky[EV_LEAK] = 1'b1;

    // Settle the other entries of the word that were certainly due at this visit. The visit
    // marked them, or an earlier one did, and their events were dropped. A later record for
    // one of them is then a fault, such as an event queued for a higher space than another
    // entry that the same visit found.
    visit = int'(rec[95:64]) + release_cycle + 5;
    if (visit >= now)
      fail($sformatf("leak record seen in cycle %0d names a visit in cycle %0d: %s", now, visit, describe(rec)));
    for (int space = 0; space < 4; space++) begin
      other = space * 4096 + key % 4096;
      if (other != key && entry_window[other] && entry_sure[other] <= visit)
        sweep_drop(other, visit);
    end
  endfunction

  // Entry that a visit marked leaked without queueing its event
  function automatic void sweep_drop(int key, int cycle);
    note($sformatf("leak of space %0d tag 0x%04h taken as marked with its event dropped", key / 4096,
                   tag_of(key, entry_upper[key])));
    entry_window[key] = 0;
    entry_state[key] = 3'(int'(entry_state[key]) + 3);
    leaks_dropped++;
    count_drops(cycle, 1, EV_LEAK);
  endfunction

  // Record taken from the event stream
  function automatic void observe_record(int cycle, logic [127:0] rec);
    int stream;
    int head_cycle;
    int head;
    int found;
    expect_t exp;

    now = cycle;
    note($sformatf("record %s", describe(rec)));
    records_seen++;
    total_records++;
    if (rec[16:0] != '0)
      fail($sformatf("record has nonzero reserved bits: %h", rec));
    if (merge_known && (rec[127:96] < 32'(last_merge)))
      fail($sformatf("merge time went back from %0d: %s", last_merge, describe(rec)));
    merge_known = 1;
    last_merge = int'(rec[127:96]);
    if (rec[127:96] < rec[95:64])
      fail($sformatf("merge time before source time: %s", describe(rec)));
    if (!ready || in_reset || cycle <= ready_cycle) begin
      fail($sformatf("record before ready: %s", describe(rec)));
      return;
    end
    if (int'(rec[63:60]) == EV_LEAK) begin
      if (rec[59:57] > 3'd3)
        fail($sformatf("leak record not from a slice: %s", describe(rec)));
      else
        match_leak(rec);
      return;
    end
    stream = stream_of(rec);
    if (guess_match(rec))
      return;
    if (stream >= STREAM_INTAKE && stream < STREAM_INGEST && lossy_open) begin
      intake_record(rec);
      return;
    end
    if (stream < 0 || rec[63:60] == 4'd13) begin
      fail($sformatf("record of no known source: %s", describe(rec)));
      return;
    end
    head = -1;
    foreach (expected[i])
      if (expected[i].stream == stream) begin
        head = i;
        break;
      end
    if (head < 0) begin
      fail($sformatf("unexpected record: %s", describe(rec)));
      return;
    end

    // Search the head group, which shares one capture cycle. Ingest and ledger keep a strict order.
    head_cycle = expected[head].cycle;
    found = -1;
    for (int i = head; i < expected.size(); i++) begin
      if (expected[i].stream != stream)
        continue;
      if (expected[i].cycle != head_cycle)
        break;
      if (fields_match(expected[i], rec)) begin
        found = i;
        break;
      end
      if (stream >= STREAM_INGEST)
        break;
    end
    if (found < 0) begin
      for (int i = head; i < expected.size(); i++)
        if (expected[i].stream == stream && fields_match(expected[i], rec)) begin
          found = i;
          break;
        end

      // A bank drops a message event when its event queue is full, so the events of
      // earlier cycles that were passed over must show up in EVENT_DROPS instead
      if (found >= 0 && stream < STREAM_INTAKE) begin
        for (int i = found - 1; i >= head; i--)
          if (expected[i].stream == stream && expected[i].cycle < expected[found].cycle) begin
            note($sformatf("taken as dropped: %s", describe_expected(expected[i])));
            missing_event(expected[i]);
            expected.delete(i);
            found--;
          end
      end else begin
        fail($sformatf("record %s does not match the next expected %s",
                       describe(rec), describe_expected(expected[head])));
        if (found < 0)
          return;
      end
    end
    exp = expected[found];
    expected.delete(found);
    class_seen[exp.cls]++;
    if (exp.armed)
      class_armed[exp.cls]++;

    // Events of one half-flit share their sequences, and a flit-lost event names a lost flit
    if (exp.group != 0) begin
      if (!group_flitseq.exists(exp.group))
        group_flitseq[exp.group] = int'(rec[28:20]);
      else if (group_flitseq[exp.group] != int'(rec[28:20]))
        fail($sformatf("flit sequence %0d differs from %0d of an earlier event of the half-flit: %s",
                       rec[28:20], group_flitseq[exp.group], describe(rec)));
      if (exp.member && !lost_member.exists(longint'(exp.group) * 1024 + int'(rec[28:20]))
          && !lost_member.exists(longint'(exp.group) * 1024 + 512 + int'(rec[28:20])))
        fail($sformatf("flit-lost record carries %0d, which is none of the lost numbers: %s",
                       rec[28:20], describe(rec)));
    end

    if (exp.message)
      check_stamp(exp, rec);
  endfunction

  // Lane stamp: one offset from capture for every slice
  function automatic void check_stamp(expect_t exp, logic [127:0] rec);
    int offset;
    offset = int'(rec[95:64]) - exp.cycle;
    if (!stamp_known) begin
      stamp_known = 1;
      stamp_offset = offset;
      note($sformatf("lane stamp offset %0d", offset));
    end else if (offset != stamp_offset) begin
      fail($sformatf("lane stamp offset %0d, earlier %0d: %s", offset, stamp_offset, describe(rec)));
    end
    if (!stamp_first.exists(exp.cycle)) begin
      stamp_first[exp.cycle] = int'(rec[95:64]);
      stamp_last[exp.cycle] = int'(rec[95:64]);
    end
    if (int'(rec[95:64]) < stamp_first[exp.cycle])
      stamp_first[exp.cycle] = int'(rec[95:64]);
    if (int'(rec[95:64]) > stamp_last[exp.cycle])
      stamp_last[exp.cycle] = int'(rec[95:64]);
  endfunction

  // Orphan release of an allocation that the intake lost
  function automatic bit guess_match(logic [127:0] rec);
    int key;
    if (rec[63:60] != 4'(EV_ORPHAN) || rec[59:57] > 3'd3)
      return 0;
    key = key_of(int'(rec[55:54]), rec[53:38]);
    if (!guess_orphan.exists(key) || !fields_match(guess_orphan[key], rec))
      return 0;
    check_stamp(guess_orphan[key], rec);
    guess_orphan.delete(key);
    guess_seen++;
    class_seen[EV_ORPHAN]++;
    if (trig_mask[EV_ORPHAN])
      class_armed[EV_ORPHAN]++;
    sticky[EV_ORPHAN] = 1'b1;
    return 1;
  endfunction

  // Every allocation lost in the window has come back as one orphan release
  function automatic void close_guess(int cycle);
    now = cycle;
    $display("model: %0d orphan releases for %0d allocations lost at the intake", guess_seen, guess_lost);
    if (guess_seen != guess_lost)
      fail($sformatf("%0d orphan releases of window allocations, %0d allocations lost at the intake", guess_seen,
                     guess_lost));
    for (int k = 0; k < 16384; k++)
      if (entry_guess[k]) begin
        fail($sformatf("allocation of space %0d entry %0d in the window never released", k / 4096, k % 4096));
        entry_guess[k] = 0;
      end
    guess_orphan.delete();
    guess_seen = 0;
    guess_lost = 0;
  endfunction

  // Trigger vector, every cycle
  function automatic void observe_trigger(int cycle, logic [13:0] vec);
    now = cycle;
    if (vec == '0)
      return;
    if (!ready || in_reset || cycle <= ready_cycle)
      fail($sformatf("trig_vec %h before ready", vec));
    for (int c = 0; c < 13; c++)
      if (vec[c])
        pulses[c]++;
    if (vec[EV_DROP] && lossy_open)
      window_drop_pulses++;
    else if (vec[EV_DROP])
      pulses[EV_DROP]++;
  endfunction

  // Leaks that should have been found by now. The merge takes one record a cycle, so every
  // other leak reported since this one was due, or still due, can delay it by a cycle. An
  // entry with no record by then was marked and its event dropped. Whether it was marked at
  // all shows when it is released, as a late release, and in EVENT_DROPS.
  function automatic void check_leaks(int cycle);
    int backlog = 0;
    now = cycle;
    for (int key = 0; key < 16384; key++)
      if (entry_window[key] && (cycle >= entry_earliest[key]))
        backlog++;
    for (int key = 0; key < 16384; key++) begin
      if (entry_window[key] && (cycle - backlog - (leaks_seen - entry_leaks_before[key]) > entry_latest[key]))
        sweep_drop(key, cycle);
    end
  endfunction

  function automatic int pending_records();
    return expected.size();
  endfunction

  // Entries still pending, leaked ones aside
  function automatic int outstanding();
    int count = 0;
    for (int key = 0; key < 16384; key++)
      if ((int'(entry_state[key]) >= ST_AB) && (int'(entry_state[key]) <= ST_B))
        count++;
    return count;
  endfunction

  function automatic int open_leaks();
    int count = 0;
    for (int key = 0; key < 16384; key++)
      if (entry_window[key])
        count++;
    return count;
  endfunction

  // Every expected record has come out
  function automatic void check_drained(int cycle);
    now = cycle;
    foreach (expected[i]) begin
      if (expected[i].stream < STREAM_INTAKE) begin
        missing_event(expected[i]);
      end else if (printed < print_limit) begin
        fail($sformatf("expected record never came: %s", describe_expected(expected[i])));
      end else begin
        errors++;
      end
    end
    expected.delete();
    if (bank_drops > 0)
      $display("model: %0d message events taken as dropped in their banks", bank_drops);
    check_leaks(cycle);
    if (leaks_seen + leaks_dropped > 0)
      $display("model: %0d leaks reported, %0d taken as marked with their event dropped", leaks_seen, leaks_dropped);
  endfunction

  // Trigger pulses against the records of this epoch
  function automatic void check_triggers();
    for (int c = 0; c < 13; c++) begin
      if (pulses[c] > class_seen[c] + class_dropped[c])
        fail($sformatf("class %0d: %0d trigger pulses for %0d records and %0d drops", c, pulses[c], class_seen[c],
                       class_dropped[c]));
    end
    if (pulses[EV_DROP] > drop_cycles)
      fail($sformatf("event-dropped trigger raised %0d times for %0d drops", pulses[EV_DROP], drop_cycles));
  endfunction

  function automatic void check_trigger_seen(logic [13:0] mask);
    for (int c = 0; c < 13; c++)
      if (mask[c] && class_armed[c] > 0 && pulses[c] == 0)
        fail($sformatf("class %0d: %0d records with the trigger enabled but no trigger pulse", c, class_armed[c]));
    if (mask[EV_DROP] && drop_cycles > 0 && pulses[EV_DROP] == 0)
      fail($sformatf("%0d events dropped but no event-dropped trigger pulse", drop_cycles));
  endfunction

  function automatic void clear_trigger_counts();
    for (int c = 0; c < 14; c++) begin
      pulses[c] = 0;
      class_seen[c] = 0;
      class_expected[c] = 0;
      class_dropped[c] = 0;
      class_armed[c] = 0;
    end
    drop_cycles = 0;
  endfunction

  // Intake of one slice with no sweep pass running (Ustaritz-TCC interface, Capacity and loss).
  // Each planned accept cycle gives the bank of each of the eight lanes (-1 for none), and
  // intake_late marks the lanes outside the allocating direction of their space, which rank
  // after the others. A cycle with no message forms no group. The group of cycle a, of n
  // messages, is dropped whole when the overflow held more than 64 - n at the start of cycle
  // a - 1, a count that takes in the group of a - 1 and the messages that took slots in a - 1.
  // The oldest messages of the overflow then take free slots, at most eight a cycle, whichever
  // groups they came in. A bank issues its oldest message two cycles after it took its slot at
  // the earliest, and the slot of a message issued in cycle i can be taken again in cycle i + 1.
  // The count that the high-water mark follows in cycle j is the messages that joined before j,
  // less those issued up to the end of j.
  localparam int INTAKE_SLOTS = 32;
  localparam int OVERFLOW_SLOTS = 64;
  localparam int SLOTS_PER_CYCLE = 8;
  localparam int ISSUE_CYCLES = 2;
  localparam int REUSE_CYCLES = 1;
  localparam int DRAIN_CYCLES = 160;

  // A half-flit captured at edge e is accepted in cycle e + 7, messages dropped in accept cycle
  // a reach LOST_MESSAGES in cycle a + 7, and a clear taken at aclk edge A acts in cycle A + 5
  localparam int ACCEPT_DELAY = 7;
  localparam int LOST_DELAY = 7;
  localparam int CLEAR_DELAY = 5;

  int intake_late [$];
  int intake_drop_mask [$];
  int intake_held [$];
  int intake_overflow [$];
  int intake_slot [$];
  int intake_issue [$];

  function automatic void plan_intake(int banks [$]);
    int cycles;
    int waiting [$];
    int held [$];
    int issued [$];
    int order [$];
    int taken;
    int joined_total;
    int issued_total;
    int start_before;
    int start_now;
    int room;
    int moved;
    int mask;
    int count;
    int lane;
    cycles = banks.size() / 8;
    intake_drop_mask.delete();
    intake_held.delete();
    intake_overflow.delete();
    intake_slot.delete();
    intake_issue.delete();
    foreach (banks[i]) begin
      intake_slot.push_back(-1);
      intake_issue.push_back(-1);
    end
    taken = 0;
    joined_total = 0;
    issued_total = 0;
    start_before = 0;
    for (int c = 0; c < cycles + DRAIN_CYCLES; c++) begin
      // Rank the lanes of the group
      order.delete();
      count = 0;
      if (c < cycles) begin
        for (int late = 0; late < 2; late++)
          for (lane = 0; lane < 8; lane++)
            if (banks[8 * c + lane] >= 0
                && ((8 * c + lane < intake_late.size()) ? intake_late[8 * c + lane] : 0) == late)
              order.push_back(8 * c + lane);
        count = order.size();
      end

      // Join the overflow, or drop the whole group on the count at the start of the cycle before
      mask = 0;
      if (count > 0 && start_before > OVERFLOW_SLOTS - count) begin
        foreach (order[i])
          mask |= 1 << (order[i] % 8);
        count = 0;
      end else begin
        foreach (order[i])
          waiting.push_back(order[i]);
      end
      intake_drop_mask.push_back(mask);
      start_now = waiting.size();
      intake_overflow.push_back(start_now);

      // Take free slots in capture order
      room = INTAKE_SLOTS - taken;
      for (int i = 0; i <= c - REUSE_CYCLES; i++)
        room += issued[i];
      moved = 0;
      while (room > 0 && moved < SLOTS_PER_CYCLE && waiting.size() > 0) begin
        intake_slot[waiting[0]] = c;
        held.push_back(waiting.pop_front());
        taken++;
        room--;
        moved++;
      end

      // Each bank issues its oldest message that is old enough
      issued.push_back(0);
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < held.size(); i++)
          if (banks[held[i]] == b) begin
            if (intake_slot[held[i]] <= c - ISSUE_CYCLES) begin
              intake_issue[held[i]] = c;
              held.delete(i);
              issued[c]++;
            end
            break;
          end
      issued_total += issued[c];
      intake_held.push_back(joined_total - issued_total);
      joined_total += count;
      start_before = start_now;
    end
  endfunction

  // Whether messages dropped in an accept cycle are counted after a clear taken at an aclk edge
  function automatic bit lost_after_clear(int accept, int clear_edge);
    return accept + LOST_DELAY >= clear_edge + CLEAR_DELAY;
  endfunction

  // High-water mark after a clear taken at an aclk edge, for a plan whose first half-flit was
  // captured at the cycle given. The group of plan cycle c is accepted in first + 7 + c.
  function automatic int mark_after_clear(int first, int clear_edge);
    int highest = 0;
    foreach (intake_held[c])
      if (first + ACCEPT_DELAY + c >= clear_edge + CLEAR_DELAY && intake_held[c] > highest)
        highest = intake_held[c];
    return highest;
  endfunction

  // Plan cycle whose uncontended message would issue when the lane given does
  function automatic int issue_lag(int index);
    return (intake_issue[index] < 0) ? -1 : intake_issue[index] - ISSUE_CYCLES;
  endfunction

  // Spread of the lane stamps of one capture cycle
  function automatic int stamp_spread(int cycle);
    if (!stamp_first.exists(cycle))
      return -1;
    return stamp_last[cycle] - stamp_first[cycle];
  endfunction

  // Entry view for the stimulus
  function automatic int entry(int space, int tag);
    return int'(entry_state[key_of(space, 16'(tag))]);
  endfunction

  function automatic int leak_stamp(int space, int tag);
    return entry_leak_stamp[key_of(space, 16'(tag))];
  endfunction

  function automatic bit entry_undecided(int space, int tag);
    return entry_window[key_of(space, 16'(tag))];
  endfunction

endmodule
