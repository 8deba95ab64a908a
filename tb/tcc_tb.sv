// Ustaritz-TCC top-level testbench
`timescale 1ns / 1ps

module tcc_tb;

  // Run options
  string   test_name = "workload";
  int      seed = 1;
  real     period_ns = 0.8888;
  int      errors = 0;
  int      max_cycles = 60000;

  // Clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int   cycle = 0;

  // Capture
  logic [1023:0] cap_dn_data = '0;
  logic          cap_dn_valid = 1'b0;
  logic          cap_dn_start = 1'b0;
  logic          cap_dn_crc_err = 1'b0;
  logic [4:0]    cap_dn_seq = '0;
  logic [1023:0] cap_up_data = '0;
  logic          cap_up_valid = 1'b0;
  logic          cap_up_start = 1'b0;
  logic          cap_up_crc_err = 1'b0;
  logic [4:0]    cap_up_seq = '0;

  // Events and triggers
  logic [127:0]  evt_data;
  logic          evt_valid;
  logic          evt_ready = 1'b1;
  logic [13:0]   trig_vec;

  // AXI4-Lite
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;

  // Scan held off
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  tcc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cap_dn_data    (cap_dn_data),
    .cap_dn_valid   (cap_dn_valid),
    .cap_dn_start   (cap_dn_start),
    .cap_dn_crc_err (cap_dn_crc_err),
    .cap_dn_seq     (cap_dn_seq),
    .cap_up_data    (cap_up_data),
    .cap_up_valid   (cap_up_valid),
    .cap_up_start   (cap_up_start),
    .cap_up_crc_err (cap_up_crc_err),
    .cap_up_seq     (cap_up_seq),
    .evt_data       (evt_data),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .trig_vec       (trig_vec),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tcc_ref_model model ();

  // Flit headers

  typedef struct {
    logic [3:0]  typ;
    logic [15:0] tag;
  } header_t;

  // Random numbers and flit building, independent of the simulator's own generator. Keep the
  // builder in a class so that its methods stay out of line. The simulator copies a module
  // function into every call, and those copies made the bench slow to compile.
  class flit_builder;
    int unsigned state = 32'h1234_5678;

    function int unsigned rand32();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(rand32() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] rand128();
      return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    // Place one half's headers into its slots, and tell whether every header found a place
    function logic [1023:0] fill_half(header_t headers [$], bit second, int noise, output bit complete);
      logic [1023:0] half;
      logic [127:0]  slot;
      int            slots;
      int            next;
      int            left;
      int            count;
      logic [2:0]    places;
      int            placed;
      int            position;

      for (int w = 0; w < 8; w++)
        half[w * 128 +: 128] = rand128();
      slots = second ? 7 : 8;
      next = 0;
      for (int k = 0; k < slots; k++) begin
        slot = rand128();
        left = headers.size() - next;
        if (left > (slots - k - 1) * 3)
          count = (left < 3) ? left : 3;
        else if (left > 0 && chance(70))
          count = 1 + below((left < 3) ? left : 3);
        else
          count = 0;
        if (count == 0) begin
          // Data or empty slot, or a slot of ignored types
          if (chance(40)) begin
            slot[3] = 1'b1;
          end else begin
            slot[3:0] = 4'd0;
            if (noise > 0 && chance(noise)) begin
              slot[3:0] = 4'b0001;
              slot[11:8] = 4'(12 + below(4));
            end
          end
        end else begin
          // Pick header positions in the slot
          places = 3'b111;
          if (count == 1)
            places = 3'(1 << below(3));
          else if (count == 2)
            places = (below(3) == 0) ? 3'b011 : ((below(2) == 0) ? 3'b101 : 3'b110);
          slot[3:0] = {1'b0, places};
          placed = 0;
          for (int i = 0; i < 3; i++) begin
            if (places[i]) begin
              position = 8 + 32 * i;
              slot[position +: 4] = headers[next + placed].typ;
              slot[position + 8 +: 16] = headers[next + placed].tag;
              placed++;
            end
          end
          next += count;
        end
        if (!second && k == 0)
          half[16 +: 112] = slot[111:0];
        else
          half[k * 128 +: 128] = slot;
      end
      complete = (next == headers.size());
      return half;
    endfunction

    // Build a flit from the headers of its two halves, with the credit-return field given
    function logic [2047:0] build_flit(header_t first [$], header_t second [$], int kind, int number,
                                       logic [15:0] credit, int noise, output bit complete);
      logic [2047:0] flit;
      bit            first_complete;
      bit            second_complete;
      complete = 1;
      if (kind == 2) begin
        flit[1023:0] = fill_half(first, 0, noise, first_complete);
        flit[2047:1024] = fill_half(second, 1, noise, second_complete);
        complete = first_complete && second_complete;
      end else begin
        for (int w = 0; w < 16; w++)
          flit[w * 128 +: 128] = rand128();
      end
      flit[9:0] = 10'(number);
      flit[15:14] = 2'(kind);
      flit[1024 + 896 +: 16] = (kind == 2) ? credit : 16'hFFFF;
      return flit;
    endfunction
  endclass

  flit_builder builder = new;

  function automatic int unsigned rand32();
    return builder.rand32();
  endfunction

  function automatic int below(int limit);
    return builder.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return builder.chance(percent);
  endfunction

  function automatic logic [127:0] rand128();
    return builder.rand128();
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Flit building

  header_t  half_headers [2][$];
  header_t  directed [2][2][$];
  int       next_flit [2] = '{0, 0};
  int       gen_balance [2][12];
  int       owed [2][12];

  typedef struct {
    int cycle;
    int dir;
    int channel;
    int count;
  } late_credit_t;
  late_credit_t late_owed [$];

  // Build a flit from half_headers, with the credit-return field given
  function automatic logic [2047:0] build_flit(int kind, int number, logic [15:0] credit, int noise);
    logic [2047:0] flit;
    bit complete;
    flit = builder.build_flit(half_headers[0], half_headers[1], kind, number, credit, noise, complete);
    if (!complete)
      fail("flit builder could not place every header");
    return flit;
  endfunction

  // Pick the credit returns owed to the other direction
  function automatic logic [15:0] pick_returns(int dir);
    logic [15:0] field;
    int other;
    int best;
    int amount;
    field = 16'hFFFF;
    other = 1 - dir;
    for (int r = 0; r < 2; r++) begin
      best = -1;
      for (int c = 0; c < 12; c++)
        if (owed[other][c] > 0 && (best < 0 || owed[other][c] > owed[other][best]) && !(r == 1 && 4'(c) == field[3:0]))
          best = c;
      if (best >= 0) begin
        amount = (owed[other][best] > 15) ? 15 : owed[other][best];
        owed[other][best] -= amount;
        gen_balance[other][best] += amount;
        field[r * 8 +: 8] = {4'(amount), 4'(best)};
      end
    end
    return field;
  endfunction

  // Account for the headers of one half
  function automatic void consume(int dir, int half, int mode, int late_until);
    late_credit_t item;
    int typ;
    foreach (half_headers[half][i]) begin
      typ = int'(half_headers[half][i].typ);
      if (typ >= 12 || mode == 2)
        continue;
      gen_balance[dir][typ]--;
      if (mode == 1) begin
        item.cycle = late_until;
        item.dir = dir;
        item.channel = typ;
        item.count = 1;
        late_owed.push_back(item);
      end else begin
        owed[dir][typ]++;
      end
    end
  endfunction

  // Bring the stimulus credit view back to the model
  function automatic void sync_credits();
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 12; c++) begin
        gen_balance[d][c] = model.balance[d][c];
        owed[d][c] = model.grant[d][c] - model.balance[d][c];
      end
    late_owed.delete();
  endfunction

  // Random traffic

  bit  busy [4][4096];
  logic [15:0] busy_tag [4][4096];
  bit  open_a [4][4096];
  bit  open_b [4][4096];
  int  release_after [4][4096];
  int  reuse_after [4][4096];
  int  touched_until [4][4096];
  int  alloc_cycle [4][4096];
  int  busy_list [4][$];

  int  gen_left = 0;
  int  gen_tagged = 4;
  int  gen_full_percent = 80;
  int  gen_slice = -1;
  int  gen_bank = -1;
  bit  gen_alloc_only = 0;
  bit  gen_release_only = 0;
  int  gen_orphan_percent = 0;
  int  gen_io_percent = 3;
  int  gen_max_age = 300;
  int  gen_min_age = 0;
  int  gen_limit = 48;
  int  gen_release_spread = 0;
  bit  gen_dry = 0;
  int  gen_noise = 10;
  bit  gen_upper_noise = 1;
  bit  second_pending [2] = '{0, 0};
  logic [1023:0] second_data [2];
  bit  second_crc [2] = '{0, 0};
  logic [2047:0] history [2][$];
  logic [2047:0] replay_queue [2][$];
  bit  corrupt_first [2] = '{0, 0};
  bit  corrupt_second [2] = '{0, 0};
  bit  lose_next [2] = '{0, 0};
  int  replay_after [2] = '{-1, -1};
  int  replay_length [2] = '{0, 0};
  int  late_window = 40;

  // The PCS count is defined only with valid, so it may change on idle cycles
  bit  idle_seq_noise = 0;

  // Spaces each direction allocates and releases
  function automatic bit allocates(int dir, int space);
    return (dir == 0) ? (space == 0 || space == 3) : (space == 1 || space == 2);
  endfunction

  function automatic void pool_remove(int space, int index);
    foreach (busy_list[space][i])
      if (busy_list[space][i] == index) begin
        busy_list[space].delete(i);
        break;
      end
    busy[space][index] = 0;
  endfunction

  function automatic void pool_clear();
    for (int s = 0; s < 4; s++) begin
      busy_list[s].delete();
      for (int i = 0; i < 4096; i++) begin
        busy[s][i] = 0;
        reuse_after[s][i] = 0;
        touched_until[s][i] = 0;
      end
    end
  endfunction

  // Entry of a tag index, which folded tags share
  function automatic int entry_index(int tag);
    return model.key_of(0, 16'(tag));
  endfunction

  // Choose a tag index for an allocation whose entry is free
  function automatic int pick_index(int space, int capture);
    int index;
    int key;
    for (int attempt = 0; attempt < 40; attempt++) begin
      index = below(3072);
      if (gen_slice >= 0)
        index = (index & ~3) | gen_slice;
      if (gen_bank >= 0)
        index = (index & ~28) | (gen_bank << 2);
      key = entry_index(index);
      if (busy[space][key] || reuse_after[space][key] >= capture)
        continue;
      if (!gen_dry && model.entry(space, index) != 0)
        continue;
      return index;
    end
    return -1;
  endfunction

  // Allocation types of a direction: type, space, parts (A, B)
  function automatic void alloc_type(int dir, output int typ, output int space, output bit part_a, output bit part_b);
    int pick;
    pick = below(dir == 0 ? 6 : 6);
    if (dir == 0) begin
      case (pick)
        0: begin typ = 0; space = 3; part_a = 1; part_b = 1; end
        1: begin typ = 1; space = 3; part_a = 1; part_b = 0; end
        2: begin typ = 5; space = 0; part_a = 1; part_b = 1; end
        3: begin typ = 6; space = 0; part_a = 0; part_b = 1; end
        4: begin typ = 7; space = 0; part_a = 1; part_b = 0; end
        default: begin typ = 8; space = 0; part_a = 1; part_b = 0; end
      endcase
    end else begin
      case (pick)
        0: begin typ = 0; space = 2; part_a = 1; part_b = 1; end
        1: begin typ = 1 + below(2); space = 2; part_a = 1; part_b = 0; end
        2: begin typ = 3; space = 2; part_a = 0; part_b = 1; end
        3: begin typ = 8; space = 1; part_a = 1; part_b = 0; end
        4: begin typ = 10; space = 2; part_a = 1; part_b = 0; end
        default: begin typ = 0; space = 2; part_a = 1; part_b = 1; end
      endcase
    end
  endfunction

  // Release type for a space and part
  function automatic int release_type(int space, bit part_a);
    case (space)
      0: return part_a ? 6 : (chance(50) ? 7 : 11);
      1: return 9;
      2: return part_a ? (chance(50) ? 2 : 11) : 4;
      default: return part_a ? 4 : 5;
    endcase
  endfunction

  // Plan the headers of one half for random traffic
  // mode 0 normal, 1 applied late (replay), 2 never applied
  function automatic void plan_half(int dir, int half, int capture, int mode, int late_until);
    int  wanted;
    int  typ;
    int  space;
    bit  part_a;
    bit  part_b;
    int  index;
    int  candidates [$];
    int  pick;
    int  effect;
    int  planned [12];
    header_t header;

    half_headers[half].delete();
    effect = (mode == 1) ? late_until : capture;
    for (int c = 0; c < 12; c++)
      planned[c] = 0;

    // Orphan stream for the event-rate run
    if (gen_orphan_percent > 0) begin
      if (dir == 0 && chance(gen_orphan_percent) && gen_balance[0][2] > 1) begin
        header.typ = 4'd2;
        header.tag = 16'(12'hC00 + below(1024));
        half_headers[half].push_back(header);
      end
      consume(dir, half, mode, late_until);
      return;
    end

    wanted = chance(gen_full_percent) ? gen_tagged : below(gen_tagged + 1);
    for (int n = 0; n < wanted; n++) begin
      // Release of an outstanding tag, the oldest first
      candidates.delete();
      for (int s = 0; s < 4; s++) begin
        if (allocates(dir, s))
          continue;
        foreach (busy_list[s][i]) begin
          index = busy_list[s][i];
          if (release_after[s][index] < capture - gen_min_age && (gen_slice < 0 || (index & 3) == gen_slice)
              && !model.entry_undecided(s, busy_tag[s][index]))
            candidates.push_back(s * 4096 + index);
        end
      end
      if (!gen_alloc_only && candidates.size() > 0 && (gen_release_only || chance(50) || candidates.size() > gen_limit)) begin
        pick = candidates[below(candidates.size())];
        foreach (candidates[i])
          if (alloc_cycle[candidates[i] / 4096][candidates[i] % 4096] < capture - gen_max_age) begin
            pick = candidates[i];
            break;
          end
        space = pick / 4096;
        index = pick % 4096;
        part_a = open_a[space][index] && (!open_b[space][index] || chance(50));
        typ = release_type(space, part_a);
        if (gen_balance[dir][typ] - planned[typ] <= 1)
          continue;
        header.typ = 4'(typ);
        header.tag = busy_tag[space][index];
        if (space != 0 && gen_upper_noise)
          header.tag[15:12] = 4'(below(16));
        half_headers[half].push_back(header);
        planned[typ]++;
        if (mode == 2)
          continue;
        if (part_a)
          open_a[space][index] = 0;
        else
          open_b[space][index] = 0;
        if (mode == 1)
          touched_until[space][index] = late_until;
        if (!open_a[space][index] && !open_b[space][index]) begin
          reuse_after[space][index] = (touched_until[space][index] > effect) ? touched_until[space][index] : effect;
          pool_remove(space, index);
        end
        continue;
      end
      if (gen_release_only)
        continue;

      // Allocation of a free index
      alloc_type(dir, typ, space, part_a, part_b);
      if (gen_balance[dir][typ] - planned[typ] <= 1)
        continue;
      index = pick_index(space, capture);
      if (index < 0)
        continue;
      header.typ = 4'(typ);
      header.tag = 16'(index);
      if (space == 0 || gen_upper_noise)
        header.tag[15:12] = 4'(below(16));
      half_headers[half].push_back(header);
      planned[typ]++;
      if (mode == 2)
        continue;
      index = entry_index(index);
      busy[space][index] = 1;
      busy_tag[space][index] = (space == 0) ? header.tag : {4'd0, header.tag[11:0]};
      open_a[space][index] = part_a;
      open_b[space][index] = part_b;
      release_after[space][index] = effect + ((gen_release_spread > 0) ? below(gen_release_spread) : 0);
      alloc_cycle[space][index] = effect;
      touched_until[space][index] = (mode == 1) ? late_until : 0;
      busy_list[space].push_back(index);
    end

    // Headers without a tag, and ignored types
    if (chance(30)) begin
      typ = (dir == 0) ? (chance(50) ? 3 : 10) : 9;
      if (gen_balance[dir][typ] - planned[typ] > 1) begin
        header.typ = 4'(typ);
        header.tag = 16'(rand32());
        half_headers[half].insert(below(half_headers[half].size() + 1), header);
      end
    end
    consume(dir, half, mode, late_until);
  endfunction

  // Next new flit of random traffic
  function automatic logic [2047:0] random_flit(int dir, int capture, output bit crc_first, output bit crc_second);
    int mode_first;
    int mode_second;
    int late_until;
    int kind;
    logic [15:0] credit;
    logic [2047:0] flit;

    crc_first = 0;
    crc_second = 0;
    mode_first = gen_dry ? 2 : 0;
    mode_second = mode_first;
    late_until = capture + late_window;
    if (lose_next[dir]) begin
      crc_first = 1;
      mode_first = 2;
      mode_second = 2;
      lose_next[dir] = 0;
    end else if (corrupt_first[dir]) begin
      crc_first = 1;
      mode_first = 1;
      mode_second = 1;
      corrupt_first[dir] = 0;
    end else if (corrupt_second[dir]) begin
      crc_second = 1;
      mode_second = 1;
      corrupt_second[dir] = 0;
    end
    kind = (chance(gen_io_percent) && mode_first == 0 && mode_second == 0) ? 1 : 2;
    if (kind == 2) begin
      plan_half(dir, 0, capture, mode_first, late_until);
      plan_half(dir, 1, capture + 1, mode_second, late_until);
    end else begin
      half_headers[0].delete();
      half_headers[1].delete();
    end
    credit = (mode_second == 0 && kind == 2) ? pick_returns(dir) : 16'hFFFF;
    flit = build_flit(kind, next_flit[dir], credit, gen_noise);
    next_flit[dir] = (next_flit[dir] + 1) & 1023;
    return flit;
  endfunction

  // Bursts amid traffic: the next burst_flits flits of a direction carry allocations alone, four
  // a half, all at burst_slice, and at burst_bank unless it is -1. Their tags become free to
  // release at random over the next 200 cycles, so the releases join the uniform traffic instead
  // of following the burst to its bank at once.
  int  burst_flits [2] = '{0, 0};
  int  burst_slice = 0;
  int  burst_bank = -1;

  // Stimulus steps

  typedef struct {
    bit            valid;
    bit            start;
    bit            crc;
    int            skip;
    logic [1023:0] data;
  } half_t;

  half_t   script [2][$];
  int      script_at = 0;
  int      seq_count [2] = '{0, 0};
  bit      calibrating = 0;
  bit      cal_start = 1;
  int      cal_seq_cycle [32];
  int      cal_last_seq = 0;

  // Queue a flit built from directed[dir] on one direction
  function automatic void push_flit(int dir, bit crc_first, bit crc_second, int kind, int number, logic [15:0] credit,
                                    bit use_returns);
    logic [2047:0] flit;
    half_t half;
    half_headers[0] = directed[dir][0];
    half_headers[1] = directed[dir][1];
    if (!crc_first)
      consume(dir, 0, 0, 0);
    if (!crc_first && !crc_second)
      consume(dir, 1, 0, 0);
    if (use_returns)
      credit = pick_returns(dir);
    flit = build_flit(kind, number, credit, 0);
    half.valid = 1;
    half.skip = 0;
    half.start = 1;
    half.crc = crc_first;
    half.data = flit[1023:0];
    script[dir].push_back(half);
    half.start = 0;
    half.crc = crc_second;
    half.data = flit[2047:1024];
    script[dir].push_back(half);
    directed[dir][0].delete();
    directed[dir][1].delete();
  endfunction

  // Queue one half of a flit built from directed[dir], delivered without its partner
  function automatic void push_lone_half(int dir, bit second, int number, bit used);
    logic [2047:0] flit;
    half_t half;
    half_headers[0] = directed[dir][0];
    half_headers[1] = directed[dir][1];
    if (used)
      consume(dir, int'(second), 0, 0);
    flit = build_flit(2, number, 16'hFFFF, 0);
    half = '{default: '0};
    half.valid = 1;
    half.start = !second;
    half.data = second ? flit[2047:1024] : flit[1023:0];
    script[dir].push_back(half);
    directed[dir][0].delete();
    directed[dir][1].delete();
  endfunction

  // Idle cycles on one direction
  function automatic void push_idle(int dir, int count);
    half_t half;
    half = '{default: '0};
    for (int i = 0; i < count; i++)
      script[dir].push_back(half);
  endfunction

  // Pad the shorter script so both directions line up
  function automatic void align_scripts();
    while (script[0].size() < script[1].size())
      push_idle(0, 1);
    while (script[1].size() < script[0].size())
      push_idle(1, 1);
  endfunction

  function automatic void add(int dir, int half, int typ, int tag);
    header_t header;
    header.typ = 4'(typ);
    header.tag = 16'(tag);
    directed[dir][half].push_back(header);
  endfunction

  // Next flit number of a direction
  function automatic int take_number(int dir);
    int number;
    number = next_flit[dir];
    next_flit[dir] = (next_flit[dir] + 1) & 1023;
    return number;
  endfunction

  // Send a directed flit on one direction with returns owed
  function automatic void send(int dir);
    push_flit(dir, 0, 0, 2, take_number(dir), 16'hFFFF, 1);
  endfunction

  // One half-flit for a direction
  function automatic half_t produce(int dir, int capture);
    half_t half;
    bit crc_first;
    bit crc_second;
    logic [2047:0] flit;
    int saved_slice;
    int saved_bank;
    bit saved_alloc_only;
    int saved_full;

    half = '{default: '0};
    if (script[dir].size() > 0) begin
      if (capture >= script_at)
        return script[dir].pop_front();
      return half;
    end
    if (calibrating) begin
      if (dir == 0) begin
        half.valid = 1;
        half.start = cal_start;
        half.crc = 1;
        half.data = {8{rand128()}};
      end
      return half;
    end
    if (second_pending[dir]) begin
      second_pending[dir] = 0;
      half.valid = 1;
      half.start = 0;
      half.crc = second_crc[dir];
      half.data = second_data[dir];
      return half;
    end
    if (gen_left <= 0)
      return half;
    if (replay_queue[dir].size() > 0) begin
      flit = replay_queue[dir].pop_front();
      crc_first = 0;
      crc_second = 0;
    end else begin
      // Aim a burst flit at its slice, and restore the settings after it
      saved_slice = gen_slice;
      saved_bank = gen_bank;
      saved_alloc_only = gen_alloc_only;
      saved_full = gen_full_percent;
      if (burst_flits[dir] > 0) begin
        gen_slice = burst_slice;
        gen_bank = burst_bank;
        gen_alloc_only = 1;
        gen_full_percent = 100;
        gen_release_spread = 200;
        burst_flits[dir] = burst_flits[dir] - 1;
      end
      flit = random_flit(dir, capture, crc_first, crc_second);
      gen_slice = saved_slice;
      gen_bank = saved_bank;
      gen_alloc_only = saved_alloc_only;
      gen_full_percent = saved_full;
      gen_release_spread = 0;
      history[dir].push_back(flit);
      if (history[dir].size() > 16)
        void'(history[dir].pop_front());
      if (replay_after[dir] == 0) begin
        for (int i = replay_length[dir]; i > 0; i--)
          replay_queue[dir].push_back(history[dir][history[dir].size() - i]);
        replay_after[dir] = -1;
      end else if (replay_after[dir] > 0) begin
        replay_after[dir]--;
      end
    end
    second_pending[dir] = 1;
    second_crc[dir] = crc_second;
    second_data[dir] = flit[2047:1024];
    half.valid = 1;
    half.start = 1;
    half.crc = crc_first;
    half.data = flit[1023:0];
    return half;
  endfunction

  // AXI4-Lite master, stepped on aclk edges

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          check;
    int          address_delay;
  } axi_request_t;

  axi_request_t axi_queue [$];
  axi_request_t axi_current;
  int          axi_state = 0;
  int          axi_start_at = 0;
  bit          aw_done = 0;
  bit          w_done = 0;
  int          aw_wait = 0;
  int          axi_edges = 0;
  int          axi_completed = 0;
  logic [31:0] axi_rdata = '0;
  logic [1:0]  axi_resp = '0;
  int          axi_taken = 0;
  logic [1:0]  axi_expected = '0;

  // Clock reset state for response checks
  bit          clk_in_reset = 1;
  int          reset_fall = 0;
  int          ready_at = 32'h7FFF_FFFF;
  bit          ready_known = 0;

  function automatic bit checker_ready(int at);
    return !clk_in_reset && ready_known && at >= ready_at;
  endfunction

  function automatic bit near_boundary(int at);
    return (ready_known && at >= ready_at - 3 && at <= ready_at) || (at >= reset_fall && at <= reset_fall + 6)
           || (!ready_known && !clk_in_reset);
  endfunction

  function automatic void axi_step();
    int complete;
    if (!aresetn)
      return;
    axi_edges++;
    case (axi_state)
      0: begin
        if (axi_queue.size() > 0 && cycle >= axi_start_at) begin
          axi_current = axi_queue.pop_front();
          axi_edges = 0;
          if (axi_current.write) begin
            aw_wait = axi_current.address_delay;
            s_axi_awaddr <= axi_current.addr;
            s_axi_awvalid <= (aw_wait == 0);
            s_axi_wdata <= axi_current.data;
            s_axi_wstrb <= axi_current.strobe;
            s_axi_wvalid <= 1'b1;
            aw_done = 0;
            w_done = 0;
            axi_state = 1;
          end else begin
            s_axi_araddr <= axi_current.addr;
            s_axi_arvalid <= 1'b1;
            axi_state = 2;
          end
        end
      end
      1: begin
        if (s_axi_awvalid && s_axi_awready) begin
          s_axi_awvalid <= 1'b0;
          aw_done = 1;
          if (w_done)
            axi_taken = cycle;
        end else if (!aw_done && aw_wait > 0) begin
          aw_wait--;
          if (aw_wait == 0)
            s_axi_awvalid <= 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          s_axi_wvalid <= 1'b0;
          w_done = 1;
          if (aw_done)
            axi_taken = cycle;
        end
        if (aw_done && w_done && axi_taken == cycle) begin
          complete = cycle;
          axi_expected = model.write_response(axi_current.addr, axi_current.strobe, checker_ready(complete));
          if (axi_expected == 2'b00)
            model.register_write(complete + 1, axi_current.addr, axi_current.data);
        end
        if (s_axi_bvalid && s_axi_bready) begin
          if (!(aw_done && w_done))
            fail("BVALID before the write was taken");
          axi_resp = s_axi_bresp;
          if (axi_current.check && !near_boundary(axi_taken) && s_axi_bresp != axi_expected)
            fail($sformatf("write of 0x%03h gave resp %0d, %0d expected", axi_current.addr, s_axi_bresp, axi_expected));
          axi_state = 0;
          axi_completed++;
        end
      end
      default: begin
        if (s_axi_arvalid && s_axi_arready) begin
          s_axi_arvalid <= 1'b0;
          axi_taken = cycle;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          if (s_axi_arvalid)
            fail("RVALID before the read address was taken");
          axi_rdata = s_axi_rdata;
          axi_resp = s_axi_rresp;
          if (axi_current.check && !near_boundary(axi_taken))
            model.check_read(axi_taken, axi_current.addr, s_axi_rdata, s_axi_rresp, checker_ready(axi_taken));
          axi_state = 0;
          axi_completed++;
        end
      end
    endcase
    if (axi_state != 0 && axi_edges > 200) begin
      fail($sformatf("AXI access to 0x%03h never completed", axi_current.addr));
      finish_run();
    end
  endfunction

  task automatic axi_issue(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, bit check, int delay);
    axi_request_t request;
    int target;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    request.check = check;
    request.address_delay = delay;
    target = axi_completed + axi_queue.size() + ((axi_state != 0) ? 1 : 0) + 1;
    axi_queue.push_back(request);
    while (axi_completed < target)
      @(posedge clk);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    axi_issue(1, addr, data, 4'hF, 1, 0);
  endtask

  task automatic reg_read(logic [11:0] addr);
    axi_issue(0, addr, 0, 4'h0, 1, 0);
  endtask

  task automatic reg_peek(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_issue(0, addr, 0, 4'h0, 0, 0);
    data = axi_rdata;
    resp = axi_resp;
  endtask

  // Per-cycle driver and monitor

  bit   rst_request = 0;
  bit   ares_request = 0;
  bit   ignoring = 1;
  bit   evt_held = 0;
  logic [127:0] evt_held_data;
  int   ready_percent = 100;
  int   cal_first_seq = -1;
  int   cal_first_cycle = 0;
  int   quiet_cycles = 0;
  int   trig_watch_class = -1;
  int   trig_watch_from = 0;
  int   trig_latency = -1;
  int   aresetn_fall = -1;

  // Intake-drop records, orphan and leak records, and intake-drop trigger pulses, for the
  // intake, reset and sweep cases
  logic [127:0] drop_records [$];
  logic [127:0] slice_records [$];
  int           drop_pulses [$];
  int           orphan_pulses [$];

  // Leak and late-release records and trigger pulses of each class, for the sweep cases
  logic [127:0] leak_records [$];
  logic [127:0] late_records [$];
  int           trig_count [14];

  always @(posedge clk) begin
    half_t next [2];
    logic [1:0] valid;
    logic [1:0] start;
    logic [1:0] crc;
    logic [9:0] seq;
    logic [2047:0] data;

    cycle = cycle + 1;

    // Apply reset requests on this edge
    if (rst_request != rst_n) begin
      rst_n <= rst_request;
      if (!rst_request) begin
        reset_fall = cycle + 1;
        clk_in_reset = 1;
        model.begin_reset(cycle + 1);
      end else begin
        reset_release = cycle + 1;
        clk_in_reset = 0;
        if (ready_latency >= 0) begin
          ready_at = reset_release + ready_latency;
          model.end_reset(reset_release, ready_at, cycle + 1);
        end
      end
    end
    if (aclk && ares_request != aresetn) begin
      aresetn <= ares_request;
      aresetn_fall = ares_request ? -1 : cycle + 1;
    end

    // Event stream
    if (evt_held && cycle > reset_fall + 12 && (!evt_valid || evt_data != evt_held_data))
      fail("evt_data changed or evt_valid fell before evt_ready");
    evt_held = evt_valid && !evt_ready;
    evt_held_data = evt_data;
    quiet_cycles = evt_valid ? 0 : quiet_cycles + 1;
    if (evt_valid && !calibrating && cycle > reset_fall + 12 && (clk_in_reset || cycle <= ready_at))
      fail("evt_valid before the checker is ready");
    if (evt_valid && evt_ready) begin
      if (ignoring) begin
        if (cal_first_seq < 0 && evt_data[63:60] == 4'd10) begin
          cal_first_seq = int'(evt_data[33:29]);
          cal_first_cycle = cycle;
        end
      end else if (cycle > reset_fall + 12) begin
        model.observe_record(cycle, evt_data);
        if (evt_data[63:60] == 4'd6)
          drop_records.push_back(evt_data);
        if (evt_data[63:60] == 4'd1 || evt_data[63:60] == 4'd4)
          slice_records.push_back(evt_data);
        if (evt_data[63:60] == 4'd4)
          leak_records.push_back(evt_data);
        if (evt_data[63:60] == 4'd5)
          late_records.push_back(evt_data);
      end
    end

    // Trigger vector
    if (!ignoring && !clk_in_reset && cycle > ready_at)
      model.observe_trigger(cycle, trig_vec);
    else if (trig_vec != '0 && cycle > reset_fall + 12)
      fail($sformatf("trig_vec %h while the checker is not ready", trig_vec));
    // Count the sampling edge as one, so an event shown from edge 15 on counts 16
    if (trig_watch_class >= 0 && trig_vec[trig_watch_class] && trig_latency < 0)
      trig_latency = cycle - trig_watch_from;
    if (trig_vec[6])
      drop_pulses.push_back(cycle);
    if (trig_vec[1])
      orphan_pulses.push_back(cycle);
    for (int c = 0; c < 14; c++)
      if (trig_vec[c])
        trig_count[c]++;

    // AXI outputs held low in aresetn
    if (aresetn_fall >= 0 && cycle >= aresetn_fall + 2
        && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
      fail("an AXI valid or ready output is high during aresetn");

    // AXI master on aclk edges
    if (aclk)
      axi_step();

    // Delayed credit returns of replayed halves
    foreach (late_owed[i])
      if (late_owed[i].cycle <= cycle) begin
        owed[late_owed[i].dir][late_owed[i].channel] += late_owed[i].count;
        late_owed[i].count = 0;
      end
    while (late_owed.size() > 0 && late_owed[0].count == 0)
      void'(late_owed.pop_front());

    // Next half-flits, sampled at the following edge
    for (int d = 0; d < 2; d++) begin
      next[d] = produce(d, cycle + 1);
      if (next[d].valid)
        seq_count[d] = (seq_count[d] + 1 + next[d].skip) & 31;
      valid[d] = next[d].valid;
      start[d] = next[d].start;
      crc[d] = next[d].crc;
      seq[d * 5 +: 5] = (!next[d].valid && idle_seq_noise) ? 5'(rand32()) : 5'(seq_count[d]);
      data[d * 1024 +: 1024] = next[d].data;
    end
    if (calibrating && next[0].valid) begin
      cal_seq_cycle[seq_count[0]] = cycle + 1;
      cal_last_seq = seq_count[0];
      cal_start = !cal_start;
    end
    if (gen_left > 0)
      gen_left--;
    model.capture(cycle + 1, valid, start, crc, seq, data);
    if (cycle % 64 == 0 && !ignoring && !clk_in_reset)
      model.check_leaks(cycle);

    cap_dn_valid <= valid[0];
    cap_dn_start <= start[0];
    cap_dn_crc_err <= crc[0];
    cap_dn_seq <= seq[4:0];
    cap_dn_data <= data[1023:0];
    cap_up_valid <= valid[1];
    cap_up_start <= start[1];
    cap_up_crc_err <= crc[1];
    cap_up_seq <= seq[9:5];
    cap_up_data <= data[2047:1024];
    evt_ready <= (ready_percent >= 100) ? 1'b1 : chance(ready_percent);
  end

  // Clocks: aclk is clk divided by two and rises with it

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      aclk = ~aclk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_aclk();
    @(posedge clk);
    while (!aclk)
      @(posedge clk);
  endtask

  // Wait until the generator and scripts are done
  task automatic wait_traffic();
    while (gen_left > 0 || second_pending[0] || second_pending[1] || script[0].size() > 0 || script[1].size() > 0
           || replay_queue[0].size() > 0 || replay_queue[1].size() > 0)
      @(posedge clk);
  endtask

  task automatic run_traffic(int count);
    gen_left = count;
    wait_traffic();
  endtask

  // Wait until the stream has carried every expected record
  task automatic drain(int limit);
    int waited;
    waited = 0;
    wait_traffic();
    while (waited < limit && !(model.pending_records() == 0 && quiet_cycles > 40)) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
  endtask

  function automatic void finish_run();
    errors += model.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  // Reset and the ready point

  int reset_release = 0;
  int ready_latency = -1;

  // Measure the first ready cycle from a stream of bad half-flits
  task automatic calibrate();
    logic [31:0] data;
    logic [1:0]  resp;
    int last_error;
    int first_okay;
    int best;
    int polls [$];
    logic [1:0] poll_resp [$];

    calibrating = 1;
    cal_first_seq = -1;
    last_error = reset_release;
    first_okay = -1;
    for (int attempt = 0; attempt < 80 && first_okay < 0; attempt++) begin
      reg_peek(12'h00C, data, resp);
      polls.push_back(axi_taken);
      poll_resp.push_back(resp);
      if (resp == 2'b00)
        first_okay = axi_taken;
      else
        last_error = axi_taken;
    end
    if (first_okay < 0) begin
      fail("the checker never became ready");
      finish_run();
    end
    while (cal_first_seq < 0 && cycle < first_okay + 200)
      @(posedge clk);
    while (!cal_start)
      @(posedge clk);
    calibrating = 0;
    if (cal_first_seq < 0) begin
      fail("no CRC-error record after the clear walk");
      finish_run();
    end

    // The first CRC record names the first ready cycle within 32
    best = -1;
    for (int c = last_error - 8; c <= first_okay + 8; c++)
      if (((c - cal_seq_cycle[cal_first_seq]) % 32) == 0 && best < 0)
        best = c;
    if (best < reset_release + 128) begin
      fail($sformatf("ready cycle %0d not consistent with the polls (%0d to %0d)", best, last_error, first_okay));
      finish_run();
    end
    ready_at = best;
    ready_latency = ready_at - reset_release;
    $display("clear walk: ready %0d cycles after rst_n release, first record at cycle %0d", ready_latency, cal_first_cycle);
    foreach (polls[i]) begin
      if (polls[i] < ready_at - 2 && poll_resp[i] != 2'b10)
        fail($sformatf("clk register answered OKAY at cycle %0d before ready", polls[i]));
      if (polls[i] > ready_at + 2 && poll_resp[i] != 2'b00)
        fail($sformatf("clk register answered SLVERR at cycle %0d after ready", polls[i]));
    end
    if (cal_first_cycle <= ready_at)
      fail("record out before the ready cycle");

    // Let the calibration records out, then start the model clean
    ready_known = 1;
    model.end_reset(reset_release, ready_at, cycle + 1);
    model.preset_capture_count(0, cal_last_seq);
    while (quiet_cycles < 60)
      @(posedge clk);
    ignoring = 0;
    model.clear_trigger_counts();
    reg_write(12'h004, 32'h1);
    reg_read(12'h008);
    sync_credits();
  endtask

  task automatic power_up();
    wait_cycles(16);
    ares_request = 1;
    rst_request = 1;
    wait_cycles(3);
    calibrate();
  endtask

  // Register helpers

  task automatic checkpoint(bit full);
    reg_read(12'h000);
    reg_read(12'h008);
    reg_read(12'h00C);
    reg_read(12'h010);
    reg_read(12'h014);
    reg_read(12'h018);
    for (int a = 12'h040; a <= 12'h07C; a += 4)
      reg_read(12'(a));
    if (full) begin
      reg_read(12'h004);
      for (int a = 12'h100; a < 12'h200; a += 4)
        if (a[5:2] < 12)
          reg_read(12'(a));
    end
  endtask

  task automatic set_grant(int dir, int channel, int value);
    reg_write(12'(12'h100 + dir * 12'h40 + channel * 4), 32'(value));
    sync_credits();
  endtask

  task automatic read_credits();
    for (int a = 12'h180; a < 12'h200; a += 4)
      if (a[5:2] < 12)
        reg_read(12'(a));
  endtask

  task automatic finish_test();
    gen_left = 0;
    drain(6000);
    model.check_drained(cycle);
    checkpoint(1);
    model.check_triggers();
    model.check_trigger_seen(model.trig_mask);
    finish_run();
  endtask

  // Tests

  // Sustained workload: rate, no events
  task automatic test_workload();
    logic [31:0] start_value [2];
    logic [31:0] end_value [2];
    int start_cycle [2];
    int end_cycle [2];
    logic [1:0] resp;
    real rate;
    real lowest;

    reg_write(12'h014, 32'h3FFF);
    $display("workload: uniform traffic on both directions");
    gen_left = 200;
    wait_cycles(200);
    gen_left = 3400;
    for (int d = 0; d < 2; d++) begin
      reg_peek(12'(12'h040 + d * 4), start_value[d], resp);
      start_cycle[d] = axi_taken;
    end
    wait_cycles(3000);
    for (int d = 0; d < 2; d++) begin
      reg_peek(12'(12'h040 + d * 4), end_value[d], resp);
      end_cycle[d] = axi_taken;
    end
    lowest = 10.0;
    for (int d = 0; d < 2; d++) begin
      rate = real'(end_value[d] - start_value[d]) / real'(end_cycle[d] - start_cycle[d]);
      $display("workload: direction %0d accepted %0d half-flits in %0d cycles", d, end_value[d] - start_value[d],
               end_cycle[d] - start_cycle[d]);
      if (rate < lowest)
        lowest = rate;
    end
    wait_traffic();
    $display("FIGURE halfflit_rate %0.4f", lowest);
    if (lowest < 1.0)
      fail($sformatf("half-flit rate %0.4f below one per cycle", lowest));
    drain(3000);
    report_lost();
    if (model.total_records != 0)
      fail($sformatf("%0d records in a workload that should raise none", model.total_records));
  endtask

  // Lost messages of the run, with those counted before each clear, and those of the bursts
  // amid traffic
  int lost_before_clear = 0;
  int lost_in_traffic = 0;

  task automatic report_lost();
    logic [31:0] data;
    logic [1:0] resp;
    reg_peek(12'h070, data, resp);
    $display("FIGURE lost_messages %0d", lost_before_clear + data);
    if (lost_before_clear + data != 0)
      fail($sformatf("%0d messages lost in the run", lost_before_clear + data));
  endtask

  // All eight lanes at one slice for four cycles
  task automatic burst_at(int slice, int bank);
    logic [31:0] data;
    logic [1:0] resp;
    wait_cycles(40);
    reg_peek(12'h070, data, resp);
    lost_before_clear += data;
    reg_write(12'h004, 32'h1);

    // Check that the clear restarts every mark from the idle queue
    reg_peek(12'h07C, data, resp);
    if (data != 32'd0)
      fail($sformatf("INTAKE_HWM %08h after a clear with every intake empty", data));
    gen_slice = slice;
    gen_bank = bank;
    gen_alloc_only = 1;
    gen_full_percent = 100;
    run_traffic(4);
    gen_slice = -1;
    gen_bank = -1;
    gen_alloc_only = 0;
    gen_full_percent = 80;
    wait_cycles(60);
    reg_peek(12'h070, data, resp);
    $display("burst: from idle at slice %0d, %s: lost_messages %0d", slice,
             (bank >= 0) ? $sformatf("bank %0d", bank) : "spread over the banks", data);
    reg_peek(12'h07C, data, resp);
    $display("burst: slice %0d bank %0d, INTAKE_HWM %08h", slice, bank, data);
    if (data[8 * slice +: 8] > 32)
      fail($sformatf("slice %0d intake high-water mark %0d", slice, data[8 * slice +: 8]));
    if (bank >= 0 && data[8 * slice +: 8] < 6)
      fail($sformatf("slice %0d intake high-water mark %0d after 32 messages to one bank", slice, data[8 * slice +: 8]));
  endtask

  // Four cycles of all eight lanes at one slice amid uniform traffic at the full rate, at one bank
  // or spread over the banks, from a tick phase at which a sweep pass is or is not running
  task automatic burst_in_traffic(int slice, int bank, bit pass);
    logic [31:0] value [2];
    logic [1:0] resp;
    while (model.tick_count != (pass ? 200 : 760))
      @(posedge clk);
    reg_peek(12'h070, value[0], resp);
    burst_slice = slice;
    burst_bank = bank;
    burst_flits[0] = 2;
    burst_flits[1] = 2;
    wait_cycles(150);
    reg_peek(12'h070, value[1], resp);
    $display("burst: amid traffic at slice %0d, %s, %s: lost_messages %0d", slice,
             (bank >= 0) ? $sformatf("bank %0d", bank) : "spread over the banks",
             pass ? $sformatf("sweep pass running") : $sformatf("no sweep pass"), value[1] - value[0]);
    lost_in_traffic += value[1] - value[0];
    if (value[1] != value[0])
      fail($sformatf("a burst amid traffic at slice %0d lost %0d messages", slice, value[1] - value[0]));
  endtask

  // Every half-flit of both directions carries four tag-bearing headers, so each slice receives
  // two messages a cycle. Each tick period takes one burst in a pass and one outside.
  task automatic bursts_in_traffic();
    int io_percent;
    $display("burst: bursts amid uniform traffic at the full rate");
    io_percent = gen_io_percent;
    gen_io_percent = 0;
    gen_full_percent = 100;
    gen_left = 100000;
    wait_cycles(300);
    for (int slice = 0; slice < 4; slice++) begin
      burst_in_traffic(slice, (slice % 2 == 0) ? (2 * slice + 1) % 6 : -1, 1);
      burst_in_traffic(slice, (slice % 2 == 1) ? (2 * slice + 1) % 6 : -1, 0);
    end
    gen_left = 0;
    gen_io_percent = io_percent;
    gen_full_percent = 80;
    drain(2000);
  endtask

  task automatic test_burst();
    int down_release [4] = '{2, 4, 9, 11};
    int up_release [4] = '{4, 5, 6, 7};
    int tag;
    int bank;
    int trial_lost;
    int mark;
    int first;
    logic [31:0] lost [2];
    logic [31:0] drops [2];
    logic [1:0] resp;
    reg_write(12'h014, 32'h3FFF);
    $display("burst: uniform traffic first");
    run_traffic(400);
    for (int s = 0; s < 4; s++)
      burst_at(s, -1);
    burst_at(2, 5);

    // Release slowly so no bank is offered more than it takes
    gen_release_only = 1;
    gen_tagged = 1;
    run_traffic(600);
    gen_release_only = 0;
    gen_tagged = 4;
    drain(2000);
    reg_peek(12'h070, lost[0], resp);
    lost_before_clear += lost[0];

    // Eight lanes at one bank for sixteen cycles, in every slice in turn. The queue and the
    // 64-message overflow ahead of it take the first 13 cycles, so the last three groups are
    // dropped (Ustaritz-TCC interface, Capacity and loss). Every message is an orphan release
    // that leaves its entry free, so each one that the intake loses must be reported instead.
    for (int slice = 0; slice < 4; slice++) begin
      bank = (slice + 2) % 6;
      $display("burst: 128 orphan releases at slice %0d bank %0d in sixteen cycles", slice, bank);
      wait_cycles(20);
      reg_peek(12'h070, lost[0], resp);
      reg_peek(12'h074, drops[0], resp);
      model.open_lossy(cycle, slice);
      for (int flit = 0; flit < 8; flit++) begin
        for (int half = 0; half < 2; half++)
          for (int lane = 0; lane < 4; lane++) begin
            tag = (12'hE00 | (bank << 2) | slice) + 32 * ((flit * 8 + half * 4 + lane) % 16);
            add(0, half, down_release[lane], tag);
            add(1, half, up_release[lane], tag);
          end
        send(0);
        send(1);
      end
      align_scripts();
      wait_traffic();
      model.lossy_until = cycle + 2;
      drain(600);

      // Compare the window's losses with what the design counted in it
      reg_peek(12'h070, lost[1], resp);
      reg_peek(12'h074, drops[1], resp);
      $display("burst: LOST_MESSAGES %0d to %0d, EVENT_DROPS %0d to %0d", lost[0], lost[1], drops[0], drops[1]);
      model.close_lossy(cycle, lost[1] - lost[0], drops[1] - drops[0]);
      if (lost[1] == lost[0])
        fail($sformatf("the overloaded intake of slice %0d lost no message", slice));
      else if (model.intake_records == 0)
        fail($sformatf("%0d messages lost at the intake of slice %0d but no intake-drop record", lost[1] - lost[0],
                       slice));
    end

    // One orphan release a cycle at one bank of every slice. While a pass runs, a busy bank gives
    // every fourth cycle to a forced visit and defers at most 128 of them in a pass. With TICK at
    // 512 the passes follow each other, and at most three of them meet 1,000 cycles, so the
    // backlog grows past the 96 messages that a slice holds and every slice must lose messages.
    reg_write(12'h00C, 32'd512);
    for (int bank = 0; bank < 6; bank++) begin
      $display("burst: one orphan release a cycle at bank %0d of every slice for 1000 cycles", bank);
      wait_cycles(20);
      reg_peek(12'h070, lost[0], resp);
      reg_peek(12'h074, drops[0], resp);
      model.open_lossy(cycle, -1);
      for (int flit = 0; flit < 500; flit++) begin
        for (int half = 0; half < 2; half++)
          for (int slice = 0; slice < 4; slice++) begin
            tag = (12'hE00 | (bank << 2) | slice) + 32 * ((flit * 2 + half) % 16);
            add(0, half, down_release[slice], tag);
          end
        send(0);
        send(1);
      end
      align_scripts();
      wait_traffic();
      model.lossy_until = cycle + 2;
      drain(600);
      reg_peek(12'h070, lost[1], resp);
      reg_peek(12'h074, drops[1], resp);
      $display("burst: LOST_MESSAGES %0d to %0d, EVENT_DROPS %0d to %0d", lost[0], lost[1], drops[0], drops[1]);
      model.close_lossy(cycle, lost[1] - lost[0], drops[1] - drops[0]);
      for (int slice = 0; slice < 4; slice++)
        if (model.intake_by_slice[slice] == 0)
          fail($sformatf("bank %0d of slice %0d took one message a cycle for 1000 cycles without loss", bank, slice));
    end
    reg_write(12'h00C, 32'd1024);
    for (int slice = 0; slice < 4; slice++)
      overload_allocations(slice);
    for (int slice = 0; slice < 4; slice++)
      overload_free_entries(slice, (slice + 3) % 6);

    // The figure covers the bursts from idle and amid traffic, and none of the overloads
    bursts_in_traffic();
    $display("FIGURE lost_messages %0d", lost_before_clear + lost_in_traffic);
    if (lost_before_clear + lost_in_traffic != 0)
      fail($sformatf("%0d messages lost in the bursts", lost_before_clear + lost_in_traffic));

    // Keep a backlog at bank 0 of slice 0 while each other bank takes one message a cycle, with
    // no pass. All six banks then issue in every cycle and free their slots together, in another
    // order than the slots were taken. Bank 4 misses a message every 16 cycles, which moves the
    // six frees of a cycle onto the other half of the free list.
    $display("burst: backlog at bank 0 of slice 0 beside one message a cycle at every other bank, no sweep pass");
    hold_sweep_off();
    for (int k = 0; k < 75; k++)
      for (int lane = 0; lane < 8; lane++)
        if ((lane < 6 && !(k > 10 && k % 16 == 10 && (lane + k) % 6 == 4)) || (lane == 6 && k < 10))
          plan_lane(0, (lane < 6) ? (lane + k) % 6 : 0, 0);
        else
          plan_lane(-1, 0, 0);
    reg_write(12'h004, 32'h1);
    intake_trial(0, -1, trial_lost, mark, first);
    settle_trial();
    check_plan("burst", first, trial_lost, mark, 1);
    if (trial_lost != 0)
      fail($sformatf("slice 0 lost %0d messages with every bank busy", trial_lost));
  endtask

  // Overload one bank with allocations of free entries, which raise no event, so the intake-drop
  // records are the only thing the slice has to send. Releasing every entry afterwards gives one
  // orphan for each allocation that the intake lost. Sixteen cycles of eight lanes fill the
  // queue and the overflow, and the last three groups are dropped.
  task automatic overload_free_entries(int slice, int bank);
    int m2s [$];
    int cqid [$];
    int tag;
    logic [31:0] lost [2];
    logic [31:0] drops [2];
    logic [1:0] resp;
    $display("burst: 128 allocations of free entries at slice %0d bank %0d in sixteen cycles", slice, bank);

    // Pick free M2S Tag and D2H CQID entries of the bank
    for (int word = 0; word < 128 && (m2s.size() < 64 || cqid.size() < 64); word++) begin
      tag = overload_tag(slice, bank, word);
      if (m2s.size() < 64 && model.entry(0, tag) == 0)
        m2s.push_back(tag);
      if (cqid.size() < 64 && model.entry(2, tag) == 0)
        cqid.push_back(tag);
      @(posedge clk);
    end
    if (m2s.size() < 64 || cqid.size() < 64) begin
      fail($sformatf("slice %0d bank %0d has too few free entries for the overload", slice, bank));
      return;
    end

    // Send eight allocations a cycle for sixteen cycles. Two half-flits are queued a cycle, so
    // the lanes stay back to back.
    wait_cycles(20);
    reg_peek(12'h070, lost[0], resp);
    reg_peek(12'h074, drops[0], resp);
    model.open_guess(cycle, slice);
    for (int flit = 0; flit < 8; flit++) begin
      for (int half = 0; half < 2; half++)
        for (int lane = 0; lane < 4; lane++) begin
          add(0, half, 7, m2s[flit * 8 + half * 4 + lane] | 16'h3000);
          add(1, half, 1, cqid[flit * 8 + half * 4 + lane]);
        end
      send(0);
      send(1);
      @(posedge clk);
    end
    align_scripts();
    wait_traffic();
    model.lossy_until = cycle + 2;
    drain(600);
    reg_peek(12'h070, lost[1], resp);
    reg_peek(12'h074, drops[1], resp);
    $display("burst: LOST_MESSAGES %0d to %0d, EVENT_DROPS %0d to %0d", lost[0], lost[1], drops[0], drops[1]);
    model.close_lossy(cycle, lost[1] - lost[0], drops[1] - drops[0]);
    if (lost[1] - lost[0] < 8 || model.intake_records < 2)
      fail($sformatf("the overload of slice %0d lost %0d allocations in %0d records, at least 8 in two expected",
                     slice, lost[1] - lost[0], model.intake_records));

    // Let the intake empty before the releases
    // Allocations of free entries raise no events, so the drain above can end
    // while the bank still holds up to 96 messages. It issues three in four
    // cycles at worst, so 140 cycles empty it.
    wait_cycles(140);

    // Release every entry at two messages in three cycles
    for (int k = 0; k < 64; k++) begin
      add(1, 0, 6, m2s[k] | 16'h3000);
      add(0, 0, 2, cqid[k]);
      send(0);
      send(1);
      push_idle(0, 1);
      push_idle(1, 1);
      @(posedge clk);
    end
    align_scripts();
    wait_traffic();
    drain(600);
    model.close_guess(cycle);
  endtask

  // Tag of an overload message: slice, bank and word
  function automatic int overload_tag(int slice, int bank, int word);
    return (word << 5) | (bank << 2) | slice;
  endfunction

  // Allocate or release the M2S Tag and BITag entries of words 32 to 41 in every bank of a
  // slice. Every loop here steps a cycle per pass, which keeps Verilator from unrolling it.
  task automatic overload_entries(int slice, bit free);
    for (int bank = 0; bank < 6; bank++) begin
      for (int word = 32; word < 42; word += 2) begin
        for (int half = 0; half < 2; half++) begin
          if (!free && (model.entry(0, overload_tag(slice, bank, word + half)) != 0
                        || model.entry(1, overload_tag(slice, bank, word + half)) != 0
                        || model.entry(1, overload_tag(slice, bank, word + half + 32)) != 0))
            fail($sformatf("overload entries of slice %0d bank %0d word %0d are not free", slice, bank, word + half));
          add(free ? 1 : 0, half, free ? 6 : 7, overload_tag(slice, bank, word + half));
          add(free ? 0 : 1, half, free ? 9 : 8, overload_tag(slice, bank, word + half));
        end
        send(0);
        send(1);
        @(posedge clk);
      end
    end
    align_scripts();
    wait_traffic();
    drain(600);
  endtask

  // Overload two banks of one slice at a time with allocating lanes ahead of and behind
  // releasing ones, while the queue has only a few free slots. Every message leaves its entry
  // as it is and raises an event with its own tag, so a message that the intake applies twice,
  // or loses without counting it, shows as a wrong record or a wrong count.
  task automatic overload_allocations(int slice);
    int pair [3][2] = '{'{3, 0}, '{1, 4}, '{2, 5}};
    int first;
    int second;
    int index;
    logic [31:0] lost [2];
    logic [31:0] drops [2];
    logic [1:0] resp;
    $display("burst: duplicate allocations and orphan releases at two banks of slice %0d at a time", slice);
    overload_entries(slice, 0);

    // Send ten cycles of eight lanes at each pair of banks. Two half-flits are queued a cycle,
    // so the lanes stay back to back.
    wait_cycles(20);
    reg_peek(12'h070, lost[0], resp);
    reg_peek(12'h074, drops[0], resp);
    model.open_lossy(cycle, slice);
    for (int step = 0; step < 30; step++) begin
      index = step % 10;
      first = pair[step / 10][index % 2];
      second = pair[step / 10][1 - index % 2];
      add(0, index % 2, 7, overload_tag(slice, first, 32 + index));
      add(0, index % 2, 9, overload_tag(slice, second, 64 + index));
      add(0, index % 2, 7, overload_tag(slice, second, 32 + index));
      add(0, index % 2, 9, overload_tag(slice, first, 64 + index));
      add(1, index % 2, 8, overload_tag(slice, second, 32 + index));
      add(1, index % 2, 6, overload_tag(slice, first, 32 + index) | 16'h1000);
      add(1, index % 2, 8, overload_tag(slice, first, 32 + index));
      add(1, index % 2, 7, overload_tag(slice, second, 32 + index) | 16'h1000);
      if (index % 2 == 1) begin
        send(0);
        send(1);
        @(posedge clk);
      end
    end
    align_scripts();
    wait_traffic();
    model.lossy_until = cycle + 2;
    drain(600);
    reg_peek(12'h070, lost[1], resp);
    reg_peek(12'h074, drops[1], resp);
    $display("burst: LOST_MESSAGES %0d to %0d, EVENT_DROPS %0d to %0d", lost[0], lost[1], drops[0], drops[1]);
    model.close_lossy(cycle, lost[1] - lost[0], drops[1] - drops[0]);
    if (lost[1] == lost[0])
      fail($sformatf("the overloaded intake of slice %0d lost no message", slice));
    overload_entries(slice, 1);
  endtask

  // Trigger latency and broadcast skew
  localparam int TRIGGER_LATENCY = 16;

  task automatic test_latency();
    int worst_latency;
    int worst_skew;
    int capture;
    int tag;
    int spread;
    reg_write(12'h014, 32'h3FFF);
    worst_latency = 0;
    worst_skew = 0;
    for (int trial = 0; trial < 8; trial++) begin
      wait_cycles(2);
      script_at = cycle + 4;
      // Orphan release on one direction
      tag = 12'hC00 + trial * 37;
      if (trial % 2 == 0)
        add(0, 0, 2, (tag & ~3) | (trial / 2));
      else
        add(1, 0, 4, (tag & ~3) | (trial / 2));
      trig_latency = -1;
      trig_watch_class = 1;
      send(trial % 2);
      align_scripts();
      trig_watch_from = script_at;
      wait_cycles(40);
      $display("latency: orphan on slice %0d, trigger after %0d cycles", trial / 2, trig_latency);
      if (trig_latency < 0)
        fail("no trigger pulse for an orphan release");
      if (trig_latency > worst_latency)
        worst_latency = trig_latency;
      if (trig_latency >= 0 && trig_latency != TRIGGER_LATENCY)
        fail($sformatf("orphan on slice %0d triggered after %0d cycles, %0d expected", trial / 2, trig_latency,
                       TRIGGER_LATENCY));
    end
    trig_watch_class = -1;

    // Four lanes of one half-flit to four slices
    for (int trial = 0; trial < 4; trial++) begin
      script_at = cycle + 4;
      for (int lane = 0; lane < 4; lane++)
        add(trial % 2, 0, (trial % 2 == 0) ? 11 : 5, 12'hD00 + trial * 64 + lane * 8 + (lane + trial) % 4);
      send(trial % 2);
      align_scripts();
      capture = script_at;
      drain(400);
      spread = model.stamp_spread(capture);
      $display("broadcast: lanes of cycle %0d reached the slices with a spread of %0d cycles", capture, spread);
      if (spread < 0)
        fail("no slice records for the broadcast half-flit");
      else if (spread > worst_skew)
        worst_skew = spread;
    end
    $display("FIGURE trigger_latency_cycles %0d", worst_latency);
    $display("FIGURE broadcast_skew_cycles %0d", worst_skew);
    if (worst_latency != TRIGGER_LATENCY)
      fail($sformatf("trigger latency %0d, %0d expected", worst_latency, TRIGGER_LATENCY));
    if (worst_skew != 0)
      fail($sformatf("broadcast skew %0d cycles", worst_skew));
  endtask

  // Send a discarded flit just before ready, then messages and a read in the first ready cycle
  task automatic access_at_ready(string run);
    int tag;
    script_at = ready_at - 2;
    axi_start_at = ready_at - 1;
    next_flit[0] = (next_flit[0] + 300) & 1023;
    tag = 12'hC44;
    add(0, 0, 2, tag);
    add(1, 0, 4, tag + 1);
    send(0);
    send(1);
    add(0, 0, 2, tag + 2);
    add(0, 0, 5, 12'hC81);
    add(1, 0, 4, tag + 3);
    send(0);
    send(1);
    if (cycle + 2 >= script_at)
      fail("bench late for the first ready cycle");
    reg_read(12'h00C);
    $display("%s: first read after the walk taken at cycle %0d, ready at %0d", run, axi_taken, ready_at);
    axi_start_at = 0;
    reg_read(12'h070);
    wait_traffic();
    wait_cycles(20);
    add(1, 0, 6, 12'hC81);
    add(1, 1, 7, 12'hC81);
    send(1);
    align_scripts();
  endtask

  // Resets of one domain alone, in mid-traffic
  task automatic test_resets();
    // Configuration that must outlive aresetn
    reg_write(12'h014, 32'h3FFF);
    reg_write(12'h00C, 32'd1500);
    reg_write(12'h010, 32'h7070_7070);
    set_grant(0, 5, 60);
    set_grant(1, 4, 50);
    gen_left = 100000;
    wait_cycles(600);

    // aresetn alone, with a read waiting across it
    $display("resets: aresetn alone in mid-traffic");
    ares_request = 0;
    wait_cycles(12);
    s_axi_araddr <= 12'h00C;
    s_axi_arvalid <= 1'b1;
    wait_cycles(12);
    ares_request = 1;
    while (!(aclk && s_axi_arready))
      @(posedge clk);
    @(posedge clk);
    s_axi_arvalid <= 1'b0;
    while (!s_axi_rvalid)
      @(posedge clk);
    $display("resets: first read after aresetn answered at cycle %0d", cycle);
    if (s_axi_rresp != 2'b00 || s_axi_rdata != 32'd1500)
      fail($sformatf("TICK after aresetn reads %0d resp %0d, 1500 expected", s_axi_rdata, s_axi_rresp));
    wait_aclk();
    wait_aclk();
    reg_read(12'h010);
    reg_read(12'h100 + 5 * 4);
    reg_read(12'h140 + 4 * 4);
    wait_cycles(400);
    gen_left = 0;
    drain(2000);
    checkpoint(1);

    // rst_n alone in mid-traffic
    $display("resets: rst_n alone in mid-traffic");
    gen_left = 100000;
    wait_cycles(300);
    rst_request = 0;
    gen_dry = 1;
    wait_cycles(2);
    pool_clear();
    late_owed.delete();
    wait_cycles(10);
    reg_read(12'h000);
    reg_read(12'h00C);
    wait_cycles(4);

    // Release: the walk runs with traffic that must be discarded
    rst_request = 1;
    wait_cycles(2);
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 12; c++) begin
        owed[d][c] = 0;
        gen_balance[d][c] = 32;
      end
    wait_cycles(40);
    reg_read(12'h004);
    reg_read(12'h000);
    run_through_ready("resets");
  endtask

  // Wait for ready with the generator dry, access in the first ready cycle,
  // then run traffic and drain
  task automatic run_through_ready(string name);
    while (cycle < ready_at - 16)
      @(posedge clk);
    gen_left = 0;
    wait_traffic();
    gen_dry = 0;

    access_at_ready(name);
    reg_write(12'h014, 32'h3FFF);
    wait_traffic();
    gen_left = 1200;
    wait_traffic();
    drain(3000);
    checkpoint(1);
  endtask

  // rst_n pulses of one and two cycles in mid-traffic
  task automatic test_short_reset();
    for (int width = 1; width <= 2; width++) begin
      $display("short_reset: rst_n low at %0d clk edge(s) in mid-traffic", width);
      reg_write(12'h014, 32'h3FFF);
      gen_left = 100000;
      wait_cycles(300);

      // Hold rst_n low for width edges, counted from the driver's fall
      rst_request = 0;
      gen_dry = 1;
      while (!clk_in_reset)
        @(posedge clk);
      wait_cycles(width - 1);
      rst_request = 1;
      while (clk_in_reset)
        @(posedge clk);
      if (reset_release - reset_fall != width)
        fail($sformatf("rst_n low for %0d edges, %0d intended", reset_release - reset_fall, width));
      $display("short_reset: rst_n low from cycle %0d to %0d, ready expected at %0d", reset_fall, reset_release,
               ready_at);

      // Restart the generator's view of tags and credits
      wait_cycles(2);
      pool_clear();
      late_owed.delete();
      for (int d = 0; d < 2; d++)
        for (int c = 0; c < 12; c++) begin
          owed[d][c] = 0;
          gen_balance[d][c] = 32;
        end

      // Access the registers during the walk, with traffic to discard
      wait_cycles(40);
      reg_read(12'h004);
      reg_read(12'h000);
      reg_read(12'h014);
      run_through_ready("short_reset");
    end
    for (int width = 1; width <= 2; width++)
      short_aresetn(width);
  endtask

  // Name of the aclk edge that lies a number of edges after E
  function automatic string edge_name(int relative);
    return (relative < 0) ? $sformatf("E-%0d", -relative) : $sformatf("E+%0d", relative);
  endfunction

  // aresetn low at exactly width aclk edges with the slave idle, then two reads and a write from
  // the first edge after the release. Edge E is the last that samples aresetn low. The release
  // reaches the slave at edge E + 2 and the first transfer can be taken at edge E + 4
  // (Ustaritz-TCC interface, Reset), so every valid and ready output must be low from the fall
  // through edge E + 3, and each access must then be answered once with its own data.
  task automatic short_aresetn(int width);
    logic [11:0] read_addr [2] = '{12'h11C, 12'h124};
    logic [31:0] read_value [2] = '{32'h17, 32'h19};
    logic [31:0] write_value;
    logic [4:0]  outputs;
    int          last_quiet;
    int          offer;
    int          relative;
    int          reads_taken;
    int          reads_answered;
    int          writes_answered;
    int          write_done;
    int          quiet_after;
    bit          address_taken;
    bit          data_taken;
    bit          read_now;
    bit          address_now;
    bit          data_now;
    bit          reported;
    string       text;

    $display("short_reset: aresetn low at %0d aclk edge(s) with the slave idle", width);
    for (int c = 0; c < 12; c++)
      set_grant(0, c, 16 + c);
    while (axi_state != 0 || axi_queue.size() > 0)
      @(posedge clk);
    write_value = 32'h28;

    // Step clk edges from the middle before edge F, after which aresetn falls. Odd steps are the
    // clk edges between aclk edges, even step 2j is aclk edge F + j, and E = F + width.
    aclk_middle();
    ares_request = 0;
    @(posedge clk);
    last_quiet = 2 * (width + 3);
    offer = 2 * (width + 1) + 1;
    reads_taken = 0;
    reads_answered = 0;
    writes_answered = 0;
    write_done = -1;
    quiet_after = -1;
    address_taken = 0;
    data_taken = 0;
    read_now = 0;
    address_now = 0;
    data_now = 0;
    reported = 0;
    text = "";
    for (int step = 1; step < last_quiet + 400 && quiet_after != 0; step++) begin
      @(posedge clk);
      relative = step / 2 - width;
      outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
      if (step <= last_quiet && outputs != '0 && !reported) begin
        fail($sformatf("AXI outputs {awready, wready, arready, bvalid, rvalid} %05b at clk edge %0d after aclk edge F, low expected through clk edge %0d (aclk edge E + 3)",
                       outputs, step, last_quiet));
        reported = 1;
      end

      // Handshakes at aclk edges
      if (step % 2 == 0) begin
        read_now = s_axi_arvalid && s_axi_arready;
        address_now = s_axi_awvalid && s_axi_awready;
        data_now = s_axi_wvalid && s_axi_wready;
        if (read_now) begin
          text = {text, $sformatf(" AR of 0x%03h at %s,", s_axi_araddr, edge_name(relative))};
          reads_taken++;
        end
        if (address_now) begin
          text = {text, $sformatf(" AW at %s,", edge_name(relative))};
          address_taken = 1;
        end
        if (data_now) begin
          text = {text, $sformatf(" W at %s,", edge_name(relative))};
          data_taken = 1;
        end
        if (address_taken && data_taken && write_done < 0)
          write_done = step;
        if (s_axi_rvalid) begin
          text = {text, $sformatf(" R 0x%02h at %s,", s_axi_rdata, edge_name(relative))};
          if (reads_answered >= reads_taken)
            fail($sformatf("read response at %s with no read taken", edge_name(relative)));
          else if (reads_answered < 2 && (s_axi_rresp != 2'b00 || s_axi_rdata != read_value[reads_answered]))
            fail($sformatf("read of 0x%03h answered 0x%08h resp %0d, 0x%08h OKAY expected",
                           read_addr[reads_answered], s_axi_rdata, s_axi_rresp, read_value[reads_answered]));
          reads_answered++;
        end
        if (s_axi_bvalid) begin
          text = {text, $sformatf(" B at %s,", edge_name(relative))};
          if (write_done < 0)
            fail($sformatf("write response at %s before the write was taken", edge_name(relative)));
          else if (s_axi_bresp != 2'b00)
            fail($sformatf("write of 0x120 answered resp %0d, OKAY expected", s_axi_bresp));
          writes_answered++;
        end
        if (quiet_after > 0)
          quiet_after--;
        else if (reads_answered >= 2 && writes_answered >= 1 && quiet_after < 0)
          quiet_after = 20;
        continue;
      end

      // Release aresetn behind edge E, and offer the accesses from edge E + 1
      if (step == 2 * width - 1)
        ares_request = 1;
      if (step == offer) begin
        s_axi_araddr <= read_addr[0];
        s_axi_arvalid <= 1'b1;
        s_axi_awaddr <= 12'h120;
        s_axi_awvalid <= 1'b1;
        s_axi_wdata <= write_value;
        s_axi_wstrb <= 4'hF;
        s_axi_wvalid <= 1'b1;
      end else if (step > offer) begin
        if (read_now && reads_taken == 1)
          s_axi_araddr <= read_addr[1];
        else if (read_now)
          s_axi_arvalid <= 1'b0;
        if (address_now)
          s_axi_awvalid <= 1'b0;
        if (data_now)
          s_axi_wvalid <= 1'b0;
      end
      read_now = 0;
      address_now = 0;
      data_now = 0;
    end
    $display("short_reset: after aresetn low at %0d aclk edge(s):%s", width, text);
    s_axi_arvalid <= 1'b0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    if (write_done >= 0)
      model.register_write(cycle, 12'h120, write_value);
    if (reads_taken != 2 || reads_answered != 2 || writes_answered != 1 || write_done < 0) begin
      fail($sformatf("aresetn low at %0d aclk edge(s): %0d reads taken and %0d answered, write %staken and answered %0d times; two reads and one write answered once each expected",
                     width, reads_taken, reads_answered, (write_done < 0) ? $sformatf("not ") : $sformatf(""), writes_answered));

      // Reset the slave again with a long pulse so the run can go on
      ares_request = 0;
      wait_cycles(20);
      ares_request = 1;
      wait_cycles(20);
    end
    aclk_middle();
    reg_read(12'h120);
    reg_read(12'h11C);
    reg_read(12'h124);
    for (int c = 0; c < 12; c++)
      set_grant(0, c, 32);
  endtask

  // Flit acceptance around CRC errors and replay
  task automatic test_replay();
    int number;
    int held [2][6];
    int late [2][8];
    int alloc_type [2] = '{7, 1};
    int replay_order [5] = '{2, 5, 0, 4, 3};
    logic [31:0] data;
    logic [1:0] resp;
    reg_write(12'h014, 32'h3FFF);

    // The first flit after the walk is bad in its first half, so nothing can be listed as missing
    $display("replay: CRC error on the first flit after reset");
    add(0, 0, 7, 16'h0040);
    push_flit(0, 1, 0, 2, take_number(0), 16'hFFFF, 0);
    send(0);
    send(0);
    align_scripts();
    wait_traffic();
    drain(400);
    reg_peek(12'h058, data, resp);
    $display("replay: FLIT_LOST_DN %0d after a bad first flit", data);
    if (data != 0)
      fail($sformatf("FLIT_LOST_DN is %0d after a bad first flit, 0 expected", data));

    // A first half that only the probe saw bad, and the link's replay of the same flit
    $display("replay: checker behind the receiver");
    number = take_number(0);
    add(0, 0, 7, 16'h0040);
    push_flit(0, 1, 0, 2, number, 16'hFFFF, 0);
    add(0, 0, 7, 16'h0040);
    push_flit(0, 0, 0, 2, number, 16'hFFFF, 0);
    align_scripts();
    add(1, 0, 6, 16'h0040);
    send(1);
    align_scripts();
    wait_traffic();
    drain(400);

    // The next flit takes the entry before the replayed second half comes
    $display("replay: replay overtaken by the next flit");
    number = take_number(0);
    add(0, 1, 7, 16'h0040);
    push_flit(0, 0, 1, 2, number, 16'hFFFF, 0);
    add(0, 0, 7, 16'h1040);
    send(0);
    add(0, 1, 7, 16'h0040);
    push_flit(0, 0, 0, 2, number, 16'hFFFF, 0);
    align_scripts();
    add(1, 0, 6, 16'h0040);
    send(1);
    align_scripts();
    add(1, 0, 6, 16'h1040);
    send(1);
    align_scripts();
    wait_traffic();
    drain(400);

    // Five numbers missing at once, filled out of order, with a new gap listed in between
    $display("replay: five flits missing at once, replayed out of order");
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 5; k++)
        held[d][k] = take_number(d);
      send(d);
      add(d, 0, alloc_type[d], 16'h0E44);
      push_flit(d, 0, 0, 2, held[d][1], 16'hFFFF, 0);
      held[d][5] = take_number(d);
      send(d);
      foreach (replay_order[k]) begin
        add(d, 0, alloc_type[d], 16'h0E40 + 4 * replay_order[k]);
        push_flit(d, 0, 0, 2, held[d][replay_order[k]], 16'hFFFF, 0);
      end
    end
    align_scripts();
    for (int k = 0; k < 6; k++) begin
      add(1, k / 3, 6, 16'h0E40 + 4 * k);
      add(0, k / 3, 2, 16'h0E40 + 4 * k);
    end
    send(0);
    send(1);
    align_scripts();
    wait_traffic();
    drain(400);

    // One number missing, then seven behind it, which fill the list around the first
    $display("replay: one flit missing, then seven more behind it");
    for (int d = 0; d < 2; d++) begin
      held[d][0] = take_number(d);
      send(d);
      for (int k = 1; k < 8; k++)
        late[d][k] = take_number(d);
      send(d);
      late[d][0] = held[d][0];
      for (int k = 7; k >= 0; k--) begin
        add(d, 0, alloc_type[d], 16'h0EC0 + 32 * ((k * 3) % 8));
        push_flit(d, 0, 0, 2, late[d][(k * 3) % 8], 16'hFFFF, 0);
      end
    end
    align_scripts();
    for (int k = 0; k < 8; k++) begin
      add(1, k / 4, 6, 16'h0EC0 + 32 * k);
      add(0, k / 4, 2, 16'h0EC0 + 32 * k);
    end
    send(0);
    send(1);
    align_scripts();
    wait_traffic();
    drain(400);

    // Halves out of their pairs: only the first half of the first flit and its own second half count
    $display("replay: a first half without its second half, and a second half alone");
    for (int d = 0; d < 2; d++) begin
      add(d, 0, alloc_type[d], 16'h0E80);
      push_lone_half(d, 0, take_number(d), 1);
      add(d, 0, alloc_type[d], 16'h0E80);
      add(d, 0, alloc_type[d], 16'h0E84);
      push_lone_half(d, 0, take_number(d), 0);
      push_lone_half(d, 1, 0, 1);
      add(d, 1, alloc_type[d], 16'h0E88);
      push_lone_half(d, 1, 0, 0);
      push_idle(d, 2);
      send(d);
    end
    align_scripts();
    for (int k = 0; k < 3; k++) begin
      add(1, 0, 6, 16'h0E80 + 4 * k);
      add(0, 0, 2, 16'h0E80 + 4 * k);
    end
    send(0);
    send(1);
    align_scripts();
    wait_traffic();
    drain(400);

    gen_left = 100000;
    wait_cycles(300);

    // Bad first half, replay after five more flits
    $display("replay: CRC error on a first half, replay of six flits");
    corrupt_first[0] = 1;
    replay_after[0] = 5;
    replay_length[0] = 6;
    late_window = 40;
    wait_cycles(300);

    // First half used, second half bad, replay of both halves
    $display("replay: CRC error on a second half, replay of the whole flit");
    corrupt_second[1] = 1;
    replay_after[1] = 3;
    replay_length[1] = 4;
    wait_cycles(300);

    // Error that only the probe saw: one flit lost after 128 more
    $display("replay: CRC error seen only by the probe");
    for (int n = 0; n < 2; n++) begin
      lose_next[0] = 1;
      lose_next[1] = 1;
      while (lose_next[0] || lose_next[1])
        @(posedge clk);
    end
    wait_cycles(700);

    // Capture-count gap on both directions
    $display("replay: capture-count gaps");
    gen_left = 0;
    wait_traffic();
    add(0, 0, 3, 0);
    send(0);
    script[0][0].skip = 3;
    add(1, 0, 9, 0);
    send(1);
    script[1][1].skip = 30;
    align_scripts();
    wait_traffic();
    gen_left = 600;
    wait_traffic();
    drain(2000);

    // Release between the bad copy and the replay: an orphan now, a leak later
    $display("replay: release between the probe's bad copy and the replay");
    reg_write(12'h00C, 32'd512);
    reg_write(12'h010, 32'hC8C8_C801);
    number = take_number(0);
    add(0, 0, 7, 16'h0040);
    push_flit(0, 1, 0, 2, number, 16'hFFFF, 0);
    align_scripts();
    add(1, 0, 6, 16'h0040);
    send(1);
    align_scripts();
    add(0, 0, 7, 16'h0040);
    push_flit(0, 0, 0, 2, number, 16'hFFFF, 0);
    align_scripts();
    wait_traffic();
    for (int waited = 0; waited < 4000 && model.entry(0, 16'h0040) == 2; waited++)
      @(posedge clk);
    drain(400);
    add(1, 0, 6, 16'h0040);
    send(1);
    align_scripts();
    wait_traffic();
    reg_write(12'h010, 32'hC8C8_C8C8);
    replay_list_limits();
  endtask

  // Long gaps, a full missing list and a replay whose second half is bad again
  task automatic replay_list_limits();
    int release_dir [2] = '{1, 0};
    int release_type [2] = '{6, 2};
    logic [31:0] data;
    logic [1:0] resp;
    drain(400);

    // Scramble the PCS count on idle cycles, where it must not count as a capture loss
    idle_seq_noise = 1;
    $display("replay: gaps of 200 and 11 flits, a replay that is bad twice, and a bad second half with the list full");
    for (int d = 0; d < 2; d++) begin
      replay_list_steps(d);
      @(posedge clk);
    end
    align_scripts();
    wait_traffic();
    drain(400);
    reg_peek(12'h058, data, resp);
    $display("replay: FLIT_LOST_DN %0d", data);

    // Release what each copy applied. The bad second half's entry was never allocated.
    for (int d = 0; d < 2; d++)
      for (int k = 1; k <= 4; k++)
        add(release_dir[d], 0, release_type[d], 16'h0D00 + 4 * k);
    send(0);
    send(1);
    align_scripts();
    wait_traffic();
    drain(400);

    $display("replay: a gap of one in the cycle after an insert, and eight missing numbers expiring one a flit");
    for (int d = 0; d < 2; d++) begin
      replay_rank_steps(d);
      replay_expiry_steps(d);
      @(posedge clk);
    end
    align_scripts();
    wait_traffic();
    drain(400);
    for (int d = 0; d < 2; d++)
      for (int k = 0; k < 4; k++)
        add(release_dir[d], 0, release_type[d], 16'h0D40 + 4 * k);
    send(0);
    send(1);
    align_scripts();
    wait_traffic();
    drain(400);
    idle_seq_noise = 0;
    sync_credits();
  endtask

  // Fill six places with a gap and a seventh with a flit whose second half is bad. A gap of one
  // in the very next cycle must take the eighth place, ranked from the list as the insert left it.
  task automatic replay_rank_steps(int dir);
    int alloc_type;
    int first;
    int inserted;
    int skipped;
    alloc_type = (dir == 0) ? 7 : 1;

    // Expire every listed number, then leave six missing
    next_flit[dir] = (next_flit[dir] + 200) & 1023;
    send(dir);
    first = next_flit[dir];
    next_flit[dir] = (first + 6) & 1023;
    send(dir);

    // Insert, then skip one number in the next cycle
    inserted = take_number(dir);
    add(dir, 0, alloc_type, 16'h0D40);
    add(dir, 1, alloc_type, 16'h0D44);
    push_flit(dir, 0, 1, 2, inserted, 16'hFFFF, 0);
    skipped = take_number(dir);
    send(dir);

    // Replay the skipped flit, the inserted one, of which only the second half is used, and the six
    add(dir, 0, alloc_type, 16'h0D48);
    push_flit(dir, 0, 0, 2, skipped, 16'hFFFF, 0);
    @(posedge clk);
    add(dir, 0, alloc_type, 16'h0D40);
    add(dir, 1, alloc_type, 16'h0D44);
    push_flit(dir, 0, 0, 2, inserted, 16'hFFFF, 0);
    @(posedge clk);
    add(dir, 0, alloc_type, 16'h0D4C);
    for (int k = 0; k < 6; k++) begin
      push_flit(dir, 0, 0, 2, (first + k) & 1023, 16'hFFFF, 0);
      @(posedge clk);
    end
  endtask

  // Leave eight numbers missing, all with bit 8 set, and let them expire one a flit over the next
  // 136 flits. Each flit-lost event must then take its number from a different place of the list.
  task automatic replay_expiry_steps(int dir);
    int start;
    int jump;

    // Jump at least 136 numbers, which expires every listed number and lists none
    start = next_flit[dir];
    jump = 136;
    while ((((start + jump + 1) & 256) == 0) || (((start + jump + 1) & 255) > 240))
      jump++;
    next_flit[dir] = (start + jump) & 1023;
    send(dir);

    // Leave eight missing, then move the expected number past them
    next_flit[dir] = (next_flit[dir] + 8) & 1023;
    for (int k = 0; k < 137; k++) begin
      send(dir);
      @(posedge clk);
    end
  endtask

  // Queue the missing-list cases of one direction
  task automatic replay_list_steps(int dir);
    int alloc_type;
    int held;
    alloc_type = (dir == 0) ? 7 : 1;

    // Expire every listed number with a gap of 200, which lists none of its own
    next_flit[dir] = (next_flit[dir] + 200) & 1023;
    send(dir);

    // Replay a missing flit whose second half is bad again, so the next copy gives only its
    // second half
    held = take_number(dir);
    send(dir);
    for (int copy = 0; copy < 2; copy++) begin
      add(dir, 0, alloc_type, 16'h0D04);
      add(dir, 1, alloc_type, 16'h0D08);
      push_flit(dir, 0, copy == 0, 2, held, 16'hFFFF, 0);
      @(posedge clk);
    end

    // Leave a gap of eleven with the list empty, which lists eight and loses three at once
    next_flit[dir] = (next_flit[dir] + 11) & 1023;
    send(dir);

    // With the list full, a flit whose second half is bad is lost at once, and its replay is a copy
    held = take_number(dir);
    for (int copy = 0; copy < 2; copy++) begin
      add(dir, 0, alloc_type, 16'h0D0C);
      add(dir, 1, alloc_type, 16'h0D10);
      push_flit(dir, 0, copy == 0, 2, held, 16'hFFFF, 0);
      @(posedge clk);
    end

    // Expire the eight listed numbers with another gap of 200
    next_flit[dir] = (next_flit[dir] + 200) & 1023;
    send(dir);
  endtask

  // Missing list after expiry, and a first half while the previous flit lacks its second half

  int tag_cursor [2] = '{0, 0};
  int release_list [2][$];

  // Next unused tag of a direction's allocating space, spread over every slice and bank
  function automatic int fresh_tag(int dir);
    int index;
    int tag;
    index = tag_cursor[dir];
    tag_cursor[dir] = (index + 1) % 3072;
    tag = ((index / 24) << 5) | (((index % 24) / 4) << 2) | (index % 4);
    if (model.entry((dir == 0) ? 0 : 2, tag) != 0)
      fail($sformatf("tag 0x%03h of direction %0d is not free", tag, dir));
    return tag;
  endfunction

  // Queue a flit whose two halves each allocate a fresh tag, with an empty flit of the other
  // direction beside it that carries the credit returns
  function automatic void allocating_flit(int dir, int number);
    int tag;
    for (int half = 0; half < 2; half++) begin
      tag = fresh_tag(dir);
      add(dir, half, (dir == 0) ? 7 : 1, tag);
      release_list[dir].push_back(tag);
    end
    push_flit(dir, 0, 0, 2, number, 16'hFFFF, 0);
    send(1 - dir);
  endfunction

  // Release the listed tags of a direction, eight a flit
  task automatic release_listed(int dir);
    int count;
    while (release_list[dir].size() > 0) begin
      for (int half = 0; half < 2; half++) begin
        count = 0;
        while (count < 4 && release_list[dir].size() > 0) begin
          add(1 - dir, half, (dir == 0) ? 6 : 2, release_list[dir].pop_front());
          count++;
        end
      end
      send(1 - dir);
      send(dir);
      @(posedge clk);
    end
    align_scripts();
    wait_traffic();
    drain(400);
    sync_credits();
  endtask

  // Read a counter of a direction through the model's check, and return its value
  task automatic read_counter(logic [11:0] base, int dir, output logic [31:0] value);
    reg_read(12'(base + 12'(4 * dir)));
    value = axi_rdata;
  endtask

  function automatic void expect_rise(string name, logic [31:0] first, logic [31:0] last, int wanted);
    $display("%s rose by %0d, %0d expected", name, last - first, wanted);
    if (last - first != 32'(wanted))
      fail($sformatf("%s rose by %0d, %0d expected", name, last - first, wanted));
  endfunction

  // Send flit n, then n + 9 to n + 128, which leaves n + 1 to n + 8 listed and moves E to
  // first = n + 129. A flit that then moves E past first + 7 expires all eight.
  task automatic gap_after_full_list(int dir, output int first);
    int number;
    number = take_number(dir);
    allocating_flit(dir, number);
    next_flit[dir] = (number + 9) & 1023;
    for (int k = 9; k <= 128; k++) begin
      allocating_flit(dir, take_number(dir));
      @(posedge clk);
    end
    align_scripts();
    wait_traffic();
    drain(400);
    first = (number + 129) & 1023;
  endtask

  task automatic test_gap_expiry();
    string side [2] = '{"DN", "UP"};
    logic [31:0] lost [2];
    logic [31:0] accepted [2];
    int first;
    reg_write(12'h014, 32'h3FFF);
    for (int dir = 0; dir < 2; dir++) begin
      // Eight numbers expire and a gap of 11 opens at one flit: 8 of the gap are listed, 3 lost
      $display("gap_expiry: direction %0d, full list expiring as a gap of 11 opens", dir);
      gap_after_full_list(dir, first);
      read_counter(12'h058, dir, lost[0]);
      next_flit[dir] = (first + 11) & 1023;
      allocating_flit(dir, take_number(dir));
      align_scripts();
      wait_traffic();
      drain(400);
      read_counter(12'h058, dir, lost[1]);
      expect_rise($sformatf("gap_expiry: FLIT_LOST_%s at the flit after a gap of 11", side[dir]), lost[0], lost[1], 11);

      // Good replays of the oldest and the newest listed number are both used
      read_counter(12'h040, dir, accepted[0]);
      allocating_flit(dir, first);
      allocating_flit(dir, (first + 7) & 1023);
      align_scripts();
      wait_traffic();
      drain(400);
      read_counter(12'h040, dir, accepted[1]);
      expect_rise($sformatf("gap_expiry: HALF_ACCEPT_%s over the replays of E - 12 and E - 5", side[dir]),
                  accepted[0], accepted[1], 4);
      release_listed(dir);

      // Expire whatever is listed, with a gap that lists none of its own
      next_flit[dir] = (next_flit[dir] + 200) & 1023;
      send(dir);
      align_scripts();
      wait_traffic();
      drain(400);

      // The same with a gap of 131: the 8 oldest numbers of the gap take the places, the first
      // 4 of them are already more than 128 behind the new E and are lost at once with the 8
      // expired ones, and the 123 newest are the excess
      $display("gap_expiry: direction %0d, full list expiring as a gap of 131 opens", dir);
      gap_after_full_list(dir, first);
      read_counter(12'h058, dir, lost[0]);
      next_flit[dir] = (first + 131) & 1023;
      allocating_flit(dir, take_number(dir));
      align_scripts();
      wait_traffic();
      drain(400);
      read_counter(12'h058, dir, lost[1]);
      expect_rise($sformatf("gap_expiry: FLIT_LOST_%s at the flit after a gap of 131", side[dir]), lost[0], lost[1],
                  135);

      // Replays of the numbers exactly 128 and 125 behind E are used, one 124 behind is a copy
      read_counter(12'h040, dir, accepted[0]);
      allocating_flit(dir, (first + 4) & 1023);
      allocating_flit(dir, (first + 7) & 1023);
      allocating_flit(dir, (first + 8) & 1023);
      align_scripts();
      wait_traffic();
      drain(400);
      read_counter(12'h040, dir, accepted[1]);
      expect_rise($sformatf("gap_expiry: HALF_ACCEPT_%s over the replays of E - 128, E - 125 and E - 124", side[dir]),
                  accepted[0], accepted[1], 4);
      release_listed(dir);
    end
  endtask

  // Flits a, b and c, with the second half of a lost by the PCS. The first copy of b is
  // discarded whole and a is listed with its first half used. With replay_first set, a
  // replay of a then supplies only its second half.
  task automatic pairing_case(int dir, bit replay_first);
    string side [2] = '{"DN", "UP"};
    int alloc_type;
    int tags [6];
    int a;
    int b;
    int c;
    logic [31:0] accepted [2];
    logic [31:0] lost [2];
    alloc_type = (dir == 0) ? 7 : 1;
    for (int k = 0; k < 6; k++)
      tags[k] = fresh_tag(dir);
    read_counter(12'h040, dir, accepted[0]);
    read_counter(12'h058, dir, lost[0]);
    a = take_number(dir);
    b = take_number(dir);
    c = take_number(dir);

    // First half of a alone
    add(dir, 0, alloc_type, tags[0]);
    add(dir, 1, alloc_type, tags[1]);
    push_lone_half(dir, 0, a, 1);

    // Both halves of b, the PCS count stepping over the lost half
    add(dir, 0, alloc_type, tags[2]);
    add(dir, 1, alloc_type, tags[3]);
    push_flit(dir, 0, 0, 2, b, 16'hFFFF, 0);
    script[dir][script[dir].size() - 2].skip = 1;

    // Both halves of c, then b again
    add(dir, 0, alloc_type, tags[4]);
    add(dir, 1, alloc_type, tags[5]);
    push_flit(dir, 0, 0, 2, c, 16'hFFFF, 0);
    add(dir, 0, alloc_type, tags[2]);
    add(dir, 1, alloc_type, tags[3]);
    push_flit(dir, 0, 0, 2, b, 16'hFFFF, 0);
    if (replay_first) begin
      add(dir, 0, alloc_type, tags[0]);
      add(dir, 1, alloc_type, tags[1]);
      push_flit(dir, 0, 0, 2, a, 16'hFFFF, 0);
    end
    align_scripts();
    wait_traffic();
    drain(400);
    read_counter(12'h040, dir, accepted[1]);
    read_counter(12'h058, dir, lost[1]);
    expect_rise($sformatf("half_pairing: HALF_ACCEPT_%s", side[dir]), accepted[0], accepted[1], replay_first ? 6 : 5);
    expect_rise($sformatf("half_pairing: FLIT_LOST_%s", side[dir]), lost[0], lost[1], 0);
    sync_credits();

    // Release every tag that was allocated
    for (int k = 0; k < 6; k++)
      if (k != 1 || replay_first)
        release_list[dir].push_back(tags[k]);
    release_listed(dir);
  endtask

  task automatic test_half_pairing();
    reg_write(12'h014, 32'h3FFF);
    for (int dir = 0; dir < 2; dir++) begin
      $display("half_pairing: direction %0d, second half of a lost, then b, c and a replay of b", dir);
      pairing_case(dir, 0);
      $display("half_pairing: direction %0d, the same with a replay of a after b", dir);
      pairing_case(dir, 1);
    end
  endtask

  // Entry hazards and message rules
  task automatic test_hazards();
    int base;
    int tag;
    reg_write(12'h014, 32'h3FFF);

    // Two spaces of one index, back to back
    $display("hazards: M2S Tag 0x0040 and H2D UQID 0x040 back to back");
    add(0, 0, 5, 16'h0040);
    add(0, 0, 0, 16'h0040);
    send(0);
    add(1, 0, 6, 16'h0040);
    add(1, 0, 4, 16'h0040);
    add(1, 1, 7, 16'h0040);
    add(1, 1, 5, 16'h0040);
    send(1);
    align_scripts();
    add(1, 0, 6, 16'h0040);
    add(1, 0, 5, 16'h0040);
    send(1);
    align_scripts();
    wait_traffic();
    wait_cycles(20);

    // Same word in consecutive lanes and cycles
    for (int i = 0; i < 6; i++) begin
      add(0, 0, 7, 16'h0C60);
      add(0, 0, 1, 16'h0C60);
      send(0);
      add(1, 0, 6, 16'h0C60);
      add(1, 0, 4, 16'h0C60);
      send(1);
    end
    align_scripts();
    wait_traffic();

    // Upper tag bits: wrong release, collision
    $display("hazards: release with other upper tag bits, colliding allocation");
    add(0, 0, 7, 16'h0005);
    send(0);
    align_scripts();
    push_idle(0, 4);
    push_idle(1, 4);
    add(1, 0, 6, 16'h1005);
    send(1);
    align_scripts();
    add(0, 0, 8, 16'h2005);
    send(0);
    align_scripts();
    add(1, 0, 6, 16'h0005);
    send(1);
    align_scripts();
    add(1, 0, 6, 16'h2005);
    send(1);
    align_scripts();
    wait_traffic();

    // Raw banks 0 and 6 share bank 0, so the fold bit alone tells the tags apart
    $display("hazards: tags that differ only in the fold bit");
    add(0, 0, 7, 16'h0C80);
    send(0);
    align_scripts();
    add(0, 0, 7, 16'h0C98);
    send(0);
    align_scripts();
    add(1, 0, 1, 16'h0C81);
    add(1, 1, 1, 16'h0C99);
    send(1);
    align_scripts();
    add(1, 0, 6, 16'h0C98);
    add(1, 1, 6, 16'h0C80);
    send(1);
    add(0, 0, 2, 16'h0C99);
    add(0, 1, 11, 16'h0C81);
    send(0);
    align_scripts();
    wait_traffic();

    // Duplicate and colliding allocations, then both parts released, in every bank of every slice
    $display("hazards: duplicate, collision and two-part release in every bank");
    for (int bank = 0; bank < 6; bank++)
      for (int slice = 0; slice < 4; slice++) begin
        tag = 12'hF80 | (bank << 2) | slice;
        add(0, slice % 2, 5, tag);
        add(0, slice % 2, 5, tag);
        add(0, slice % 2, 7, tag | 16'h3000);
        if (slice % 2 == 1) begin
          send(0);
          send(1);
        end
      end
    align_scripts();
    for (int bank = 0; bank < 6; bank++) begin
      for (int slice = 0; slice < 4; slice++) begin
        tag = 12'hF80 | (bank << 2) | slice;
        add(1, slice / 2, 6, tag);
        add(1, slice / 2, 7, tag);
      end
      send(1);
    end
    align_scripts();
    wait_traffic();

    // Two-part transactions, parts in either order
    $display("hazards: two-response transactions");
    add(1, 0, 0, 16'h0C11);
    add(1, 0, 0, 16'h0C12);
    send(1);
    align_scripts();
    add(0, 0, 2, 16'h0C11);
    add(0, 0, 4, 16'h0C12);
    send(0);
    align_scripts();
    add(0, 0, 4, 16'h0C11);
    add(0, 1, 11, 16'h0C12);
    send(0);
    add(0, 0, 5, 16'h0C21);
    add(0, 0, 5, 16'h0C22);
    send(0);
    align_scripts();
    add(1, 0, 7, 16'h0C21);
    add(1, 0, 6, 16'h0C22);
    send(1);
    align_scripts();
    add(1, 0, 6, 16'h0C21);
    add(1, 1, 11, 16'h0C22);
    send(1);
    align_scripts();

    // Reuse before both parts: duplicate, then extra parts are orphans
    add(1, 0, 0, 16'h0C31);
    send(1);
    align_scripts();
    add(0, 0, 2, 16'h0C31);
    send(0);
    align_scripts();
    add(1, 0, 0, 16'h0C31);
    send(1);
    align_scripts();
    add(0, 0, 4, 16'h0C31);
    add(0, 0, 4, 16'h0C31);
    add(0, 0, 2, 16'h0C31);
    send(0);
    align_scripts();
    wait_traffic();
    drain(600);

    // Leak of one missing part, then its late release
    $display("hazards: leak of a missing part and a sweep beside updates");
    reg_write(12'h00C, 32'd512);
    reg_write(12'h010, 32'hC801_C801);
    base = 16'h0C41;
    add(1, 0, 0, base);
    send(1);
    add(0, 0, 5, base + 4);
    add(0, 0, 5, base + 8);
    send(0);
    align_scripts();
    add(0, 0, 2, base);
    send(0);
    add(1, 0, 6, base + 4);
    add(1, 1, 7, base + 8);
    send(1);
    align_scripts();
    wait_traffic();

    // Hammer the word of 0x0C41 so the sweep meets updates in it. Three messages in
    // five cycles stay below the rate that one bank takes beside forced visits.
    for (int i = 0; i < 600; i++) begin
      add(0, 0, 0, 16'h0C41);
      send(0);
      add(1, 0, 4, 16'h0C41);
      add(1, 1, 5, 16'h0C41);
      send(1);
      push_idle(0, 3);
      push_idle(1, 3);
      if (i % 50 == 0) begin
        align_scripts();
        wait_traffic();
      end
    end
    align_scripts();
    wait_traffic();
    for (int waited = 0; waited < 4000 && (model.entry(2, base) == 3 || model.entry(0, base + 8) == 2); waited++)
      @(posedge clk);
    drain(400);
    add(0, 0, 4, base);
    send(0);
    add(1, 0, 6, base + 8);
    send(1);
    align_scripts();
    wait_traffic();
    reg_write(12'h010, 32'hC8C8_C8C8);
  endtask

  // Step to the clk edge between two aclk edges. The AXI outputs are stable there, and
  // what is driven there is sampled by the next aclk edge without a race.
  task automatic aclk_middle();
    @(posedge clk);
    while (aclk)
      @(posedge clk);
  endtask

  // Take one write on AW and W, in either order, and tell the model
  task automatic held_write_transfer(logic [11:0] addr, logic [31:0] data);
    bit address_now;
    bit data_now;
    bit address_done;
    bit data_done;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      aclk_middle();
      if (address_now) begin
        s_axi_awvalid <= 1'b0;
        address_done = 1;
      end
      if (data_now) begin
        s_axi_wvalid <= 1'b0;
        data_done = 1;
      end
    end
    model.register_write(cycle, addr, data);
  endtask

  // Second read and write offered while the slave holds the first one's response
  task automatic axi_held_responses();
    logic [31:0] data;
    int held;

    while (axi_state != 0 || axi_queue.size() > 0)
      @(posedge clk);

    // Read TICK with RREADY low, and offer a read of TIMEOUT behind it
    $display("sweep: second read offered while the first read's response is held");
    aclk_middle();
    s_axi_rready <= 1'b0;
    s_axi_araddr <= 12'h00C;
    s_axi_arvalid <= 1'b1;
    while (!s_axi_arready)
      aclk_middle();
    aclk_middle();
    axi_taken = cycle;
    s_axi_araddr <= 12'h010;
    held = 0;
    for (int i = 0; i < 40 && held < 6; i++) begin
      if (s_axi_arready)
        fail("ARREADY high for a second read while the first read's response is held");
      if (s_axi_rvalid)
        held++;
      aclk_middle();
    end
    if (!s_axi_rvalid)
      fail("no read response within 40 aclk cycles");
    data = s_axi_rdata;
    model.check_read(axi_taken, 12'h00C, s_axi_rdata, s_axi_rresp, 1);
    s_axi_rready <= 1'b1;

    // The second read is taken after the first response
    while (!s_axi_arready)
      aclk_middle();
    aclk_middle();
    axi_taken = cycle;
    s_axi_arvalid <= 1'b0;
    while (!s_axi_rvalid)
      aclk_middle();
    model.check_read(axi_taken, 12'h010, s_axi_rdata, s_axi_rresp, 1);
    aclk_middle();

    // Write TRIG_MASK with BREADY low, and offer a second write of it behind the first
    $display("sweep: second write offered while the first write's response is held");
    s_axi_bready <= 1'b0;
    s_axi_awaddr <= 12'h014;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= 32'h1FFF;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    held_write_transfer(12'h014, 32'h1FFF);
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= 32'h3FFF;
    s_axi_wvalid <= 1'b1;
    held = 0;
    for (int i = 0; i < 40 && held < 6; i++) begin
      if (s_axi_awready || s_axi_wready)
        fail("AWREADY or WREADY high for a second write while the first write's response is held");
      if (s_axi_bvalid)
        held++;
      aclk_middle();
    end
    if (!s_axi_bvalid || s_axi_bresp != 2'b00)
      fail($sformatf("write response valid %0d resp %0d, OKAY expected", s_axi_bvalid, s_axi_bresp));
    s_axi_bready <= 1'b1;

    // The second write is taken after the first response
    aclk_middle();
    held_write_transfer(12'h014, 32'h3FFF);
    while (!s_axi_bvalid)
      aclk_middle();
    if (s_axi_bresp != 2'b00)
      fail($sformatf("second write answered %0d, OKAY expected", s_axi_bresp));
    aclk_middle();
    reg_read(12'h014);
  endtask

  // Pace probes of every bank not yet leaked
  function automatic int probes_unleaked();
    int left;
    int tag;
    left = 0;
    for (int unit = 0; unit < 24; unit++) begin
      tag = ((unit % 6) << 2) | (unit / 6);
      if (model.entry(0, 12'h500 | tag) < 4 || model.entry(0, 12'hFE0 | tag) < 4 || model.entry(0, 12'h520 | tag) < 4
          || model.entry(0, 12'hFC0 | tag) < 4)
        left++;
    end
    return left;
  endfunction

  // Allocate or release one pair of probe words in every bank, one M2S tag in each word.
  // The loop steps a cycle per bank, which keeps Verilator from unrolling it.
  task automatic pace_probes(int low_word, int high_word, bit free);
    int tag;
    int half;
    for (int unit = 0; unit < 24; unit++) begin
      half = unit % 2;
      tag = ((unit % 6) << 2) | (unit / 6);
      add(free ? 1 : 0, half, free ? 6 : 7, (low_word << 5) | tag);
      add(free ? 1 : 0, half, free ? 7 : 6, (high_word << 5) | tag);
      if (half == 1) begin
        send(0);
        send(1);
      end
      @(posedge clk);
    end
    align_scripts();
  endtask

  // Measure the sweep pace of every bank with the link idle. Words 40 and 127 are due at
  // one tick and words 41 and 126 at the next, so two passes that start one tick apart are
  // each seen to their last word. The model knows the tick only to within 96 cycles, so the
  // probes start at word 40, which an idle pass reaches 120 cycles after its tick.
  task automatic sweep_pace();
    int tag;
    int first;
    int last;
    int spread;
    int spread_low;
    int spread_high;
    int gap;
    $display("sweep: pace of a pass with the link idle");
    reg_write(12'h00C, 32'd512);
    reg_write(12'h010, 32'h0101_0101);

    // Allocate the two pairs one tick apart
    while (model.tick_count != 150)
      @(posedge clk);
    pace_probes(40, 127, 0);
    wait_traffic();
    while (model.tick_count != 150)
      @(posedge clk);
    pace_probes(41, 126, 0);
    wait_traffic();
    for (int waited = 0; waited < 4000 && (probes_unleaked() > 0 || model.open_leaks() > 0); waited += 16)
      wait_cycles(16);
    drain(400);

    // Check each pass from its first visit to its last, and the start of the next pass, one
    // bank a cycle
    spread_low = 1 << 30;
    spread_high = -1;
    for (int unit = 0; unit < 24; unit++) begin
      @(posedge clk);
      tag = ((unit % 6) << 2) | (unit / 6);
      for (int pair = 0; pair < 2; pair++) begin
        first = model.leak_stamp(0, ((40 + pair) << 5) | tag);
        last = model.leak_stamp(0, ((127 - pair) << 5) | tag);
        spread = last - first;
        if (first < 0 || last < 0) begin
          fail($sformatf("slice %0d bank %0d: word %0d or word %0d never reported leaked", unit / 6, unit % 6,
                         40 + pair, 127 - pair));
        end else if (spread <= 0 || spread > (87 - 2 * pair) * 3 + 4) begin
          fail($sformatf("slice %0d bank %0d: word %0d visited %0d cycles after word %0d, limit %0d", unit / 6,
                         unit % 6, 127 - pair, spread, 40 + pair, (87 - 2 * pair) * 3 + 4));
        end
        if (spread < spread_low)
          spread_low = spread;
        if (spread > spread_high)
          spread_high = spread;
      end

      // A pass starts at every tick, so word 41 is visited one tick and one step after word 40
      gap = model.leak_stamp(0, 12'h520 | tag) - model.leak_stamp(0, 12'h500 | tag);
      if (gap < 512 || gap > 512 + 3 + 6)
        fail($sformatf("slice %0d bank %0d: word 41 visited %0d cycles after word 40, one tick of 512 expected",
                       unit / 6, unit % 6, gap));
    end
    $display("sweep: first to last probe word in %0d to %0d cycles", spread_low, spread_high);

    // Release both pairs late
    pace_probes(40, 127, 1);
    pace_probes(41, 126, 1);
    wait_traffic();
    drain(400);
    reg_write(12'h010, 32'hC8C8_C8C8);
  endtask

  // Compare one figure of a case, and report it either way
  function automatic void expect_count(string what, int seen, int expected);
    $display("%s: %s %0d, %0d expected", test_name, what, seen, expected);
    if (seen != expected)
      fail($sformatf("%s %0d, %0d expected", what, seen, expected));
  endfunction

  function automatic int space_count(logic [127:0] records [$], int space);
    int count = 0;
    foreach (records[i])
      if (int'(records[i][55:54]) == space)
        count++;
    return count;
  endfunction

  // Start a sweep case from no records and no pulses, and read EVENT_DROPS. Call it with the
  // design idle, so that every earlier drop has been counted.
  task automatic sweep_case_start(output logic [31:0] drops);
    logic [1:0] resp;
    leak_records.delete();
    late_records.delete();
    for (int c = 0; c < 14; c++)
      trig_count[c] = 0;
    reg_peek(12'h074, drops, resp);
  endtask

  // Check the leak records, drops and trigger pulses of visits that each find several entries
  // of one word due with room in the bank's event queue. Every visit queues the event of its
  // lowest space and raises both trigger bits.
  task automatic check_crowded_visits(int visits, int space, int entries, logic [31:0] drops_before);
    logic [31:0] drops;
    logic [1:0] resp;
    reg_peek(12'h074, drops, resp);
    expect_count("leak records", leak_records.size(), visits);
    expect_count($sformatf("leak records of space %0d", space), space_count(leak_records, space), visits);
    expect_count("EVENT_DROPS increase", drops - drops_before, entries - visits);
    $display("%s: %0d leaked-tag and %0d event-dropped trigger pulses, equal and nonzero expected", test_name,
             trig_count[4], trig_count[13]);
    if (trig_count[4] == 0 || trig_count[13] != trig_count[4])
      fail($sformatf("%0d leaked-tag and %0d event-dropped trigger pulses, equal and nonzero expected",
                     trig_count[4], trig_count[13]));
  endtask

  // One visit that finds the BITag and H2D UQID entries of one word due with room in the bank's
  // event queue. The word is visited late enough in its pass for the model to know that both
  // were due.
  task automatic sweep_pair();
    int tag;
    logic [31:0] drops;
    tag = 12'hC0E;
    $display("sweep: two entries of one word due at one visit");
    reg_write(12'h00C, 32'd512);
    reg_write(12'h010, 32'h01C8_01C8);
    sweep_case_start(drops);
    while (model.tick_count != 150)
      @(posedge clk);
    add(1, 0, 8, tag);
    send(1);
    add(0, 0, 1, tag);
    send(0);
    align_scripts();
    wait_traffic();
    for (int waited = 0; waited < 4000 && model.open_leaks() + model.outstanding() > 0; waited += 16)
      wait_cycles(16);
    drain(400);
    check_crowded_visits(1, 1, 2, drops);
    expect_count("leaked-tag trigger pulses", trig_count[4], 1);

    // Release both, each a late release if its entry was marked
    add(0, 0, 9, tag);
    send(0);
    add(1, 0, 4, tag);
    send(1);
    align_scripts();
    wait_traffic();
    drain(400);
    expect_count("late releases", late_records.size(), 2);
    expect_count("late releases of H2D UQID", space_count(late_records, 3), 1);
    reg_write(12'h010, 32'hC8C8_C8C8);
  endtask

  // Tick and timeout ranges, changes in mid-traffic, many leaks at once
  task automatic test_sweep();
    int tag;
    int half;
    int start_time;
    int m2s_alloc [3] = '{5, 6, 7};
    int uqid_alloc [2] = '{0, 1};
    int cqid_alloc [3] = '{0, 3, 2};
    logic [31:0] drops;
    reg_write(12'h014, 32'h3FFF);
    $display("sweep: register limits");
    reg_write(12'h00C, 32'd0);
    reg_read(12'h00C);
    reg_write(12'h00C, 32'd511);
    reg_read(12'h00C);
    reg_write(12'h00C, 32'h0001_FFFF);
    reg_read(12'h00C);
    reg_write(12'h010, 32'h00FD_FC01);
    reg_read(12'h010);
    reg_write(12'h010, 32'hFFFF_FFFF);
    reg_read(12'h010);
    axi_issue(1, 12'h00C, 32'd700, 4'h3, 1, 0);
    axi_issue(1, 12'h018, 32'd7, 4'hF, 1, 2);
    axi_issue(1, 12'h020, 32'd7, 4'hF, 1, 1);
    axi_issue(0, 12'h204, 0, 4'h0, 1, 0);
    axi_issue(1, 12'h00E, 32'd900, 4'hF, 1, 0);
    axi_issue(1, 12'h00D, 32'd900, 4'hF, 1, 1);
    axi_issue(0, 12'h011, 0, 4'h0, 1, 0);
    axi_issue(0, 12'h042, 0, 4'h0, 1, 0);
    reg_read(12'h00C);
    axi_held_responses();

    // A lower timeout written between passes takes effect with the pass of the next tick
    $display("sweep: timeout lowered between passes");
    reg_write(12'h00C, 32'd1200);
    for (int slice = 0; slice < 4; slice++)
      add(0, 0, 7, 16'h0D80 | slice);
    send(0);
    align_scripts();
    wait_traffic();
    start_time = model.coarse_time;
    while (model.coarse_time < start_time + 3 || model.tick_count != 800)
      @(posedge clk);
    reg_write(12'h010, 32'hC8C8_C801);
    for (int waited = 0; waited < 3000 && model.open_leaks() + model.pending_records() > 0; waited += 16)
      wait_cycles(16);
    for (int slice = 0; slice < 4; slice++)
      if (model.entry(0, 16'h0D80 | slice) != 5)
        fail($sformatf("M2S tag 0x%04h not leaked after the lower timeout", 16'h0D80 | slice));
    for (int slice = 0; slice < 4; slice++)
      add(1, 0, 6, 16'h0D80 | slice);
    send(1);
    align_scripts();
    wait_traffic();
    drain(400);
    reg_write(12'h010, 32'hC8C8_C8C8);

    // Long-lived tags under traffic, with tick and timeout changes
    $display("sweep: tick and timeout changed in mid-traffic");
    reg_write(12'h00C, 32'd2048);
    reg_write(12'h010, 32'hC8C8_C8C8);
    add(0, 0, 7, 16'h5E00);
    add(0, 0, 0, 16'h0E01);
    send(0);
    add(1, 0, 8, 16'h0E02);
    add(1, 0, 1, 16'h0E03);
    send(1);
    align_scripts();
    wait_traffic();
    gen_left = 100000;
    gen_max_age = 200;
    wait_cycles(1500);
    reg_write(12'h00C, 32'd600);
    wait_cycles(1800);
    reg_write(12'h010, 32'h0303_0303);
    wait_cycles(1400);
    reg_write(12'h00C, 32'd512);
    wait_cycles(300);
    gen_left = 0;
    wait_traffic();

    // Let every tag left by the traffic leak, so that none is due in the next step
    for (int waited = 0; waited < 6000 && model.open_leaks() + model.outstanding() > 0; waited += 32)
      wait_cycles(32);
    add(0, 0, 2, 16'h0E03);
    add(0, 0, 9, 16'h0E02);
    send(0);
    add(1, 0, 6, 16'h5E00);
    add(1, 0, 4, 16'h0E01);
    send(1);
    align_scripts();
    wait_traffic();
    drain(600);

    // Every space of one word, and three spaces of another, in every bank of every slice
    $display("sweep: four leaks in one word of every bank, three in another");
    sweep_case_start(drops);
    reg_write(12'h010, 32'h0101_0101);
    reg_write(12'h00C, 32'd512);

    // Allocate at a coarse time of 15 to 24 modulo 32. The leak is then due with the window's
    // low bound at 16 to 25 modulo 32, where a wrong bit 4 of the bound hides it for several ticks.
    while ((model.coarse_time % 32) < 15 || (model.coarse_time % 32) > 24 || model.tick_count != 150)
      @(posedge clk);
    $display("sweep: allocations at coarse time %0d", model.coarse_time);
    for (int bank = 0; bank < 6; bank++) begin
      for (int slice = 0; slice < 4; slice++)
        begin
          tag = 12'hE60 | (bank << 2) | slice;
          add(0, slice / 2, m2s_alloc[(bank + slice) % 3], tag);
          add(0, slice / 2, uqid_alloc[(bank + slice) % 2], tag);
          add(1, slice / 2, 8, tag);
          add(1, slice / 2, cqid_alloc[(bank + slice + 1) % 3], tag);
        end
      send(0);
      send(1);
    end

    // Add a two-part transaction in three spaces of every bank, released B ahead of A. The
    // loop steps a cycle per bank, which keeps Verilator from unrolling it.
    for (int bank = 0; bank < 6; bank++) begin
      for (int slice = 0; slice < 4; slice++) begin
        tag = 12'hF60 | (bank << 2) | slice;
        add(0, slice / 2, 5, tag);
        add(0, slice / 2, 0, tag);
        add(1, slice / 2, 0, tag);
      end
      send(0);
      send(1);
      @(posedge clk);
    end
    align_scripts();
    wait_traffic();
    for (int waited = 0; waited < 5000 && (model.open_leaks() > 0 || model.entry(0, 12'hE60) < 4
                                           || model.entry(0, 12'hF60) < 4); waited++)
      @(posedge clk);
    drain(800);
    check_crowded_visits(48, 0, 168, drops);

    // Release part B of the two-part transactions, then part A
    for (int part = 0; part < 2; part++) begin
      for (int bank = 0; bank < 6; bank++) begin
        for (int slice = 0; slice < 4; slice++) begin
          tag = 12'hF60 | (bank << 2) | slice;
          half = slice / 2;
          add(1, half, (part == 0) ? 7 : 6, tag);
          add(1, half, (part == 0) ? 5 : 4, tag);
          add(0, half, (part == 0) ? 4 : 2, tag);
        end
        send(0);
        send(1);
        @(posedge clk);
      end
      align_scripts();
      wait_traffic();
    end

    // Release every open part, A ahead of B, one bank and slice to a half-flit
    for (int bank = 0; bank < 6; bank++) begin
      for (int slice = 0; slice < 4; slice++) begin
        tag = 12'hE60 | (bank << 2) | slice;
        half = slice % 2;
        if (m2s_alloc[(bank + slice) % 3] != 6)
          add(1, half, 6, tag);
        if (m2s_alloc[(bank + slice) % 3] != 7)
          add(1, half, 7, tag);
        add(1, half, 4, tag);
        if (uqid_alloc[(bank + slice) % 2] == 0)
          add(1, half, 5, tag);
        add(0, half, 9, tag);
        if (cqid_alloc[(bank + slice + 1) % 3] != 3)
          add(0, half, 2, tag);
        if (cqid_alloc[(bank + slice + 1) % 3] != 2)
          add(0, half, 4, tag);
        if (half == 1) begin
          send(0);
          send(1);
        end
      end
    end
    align_scripts();
    wait_traffic();
    drain(800);
    reg_write(12'h010, 32'hC8C8_C8C8);
    sweep_pair();
    sweep_pace();
    sweep_backlog();
    sweep_wrap();
  endtask

  // Twelve cycles of eight lanes at slice 3 bank 3 in a pass. The bank defers its forced visits
  // while eight or more of its messages wait, within the 128 cycles that a pass allows, so it
  // issues one a cycle and must match the intake with no pass.
  task automatic sweep_backlog();
    int lost;
    int mark;
    int first;
    $display("sweep: eight lanes a cycle at slice 3 bank 3 for 12 cycles in a pass");
    reg_write(12'h00C, 32'd512);
    for (int k = 0; k < 12; k++)
      plan_lanes(4, 3, 4, 3);
    reg_write(12'h004, 32'h1);
    intake_trial(3, 150, lost, mark, first);
    settle_trial();
    check_plan("sweep", first, lost, mark, 1);
    if (lost != 0)
      fail($sformatf("slice 3 bank 3 lost %0d messages of a burst in a pass", lost));
  endtask

  // Leaks first due in the tick at which the seven-bit coarse time wraps. The window of young
  // stamps then wraps too, and its low bound has bit 4 set, so a wrong bound would hide the
  // leaks for 16 ticks. This runs the coarse time past 128 ticks, about 66,000 cycles.
  task automatic sweep_wrap();
    int alloc_dir [4] = '{0, 1, 1, 0};
    int alloc_type [4] = '{7, 8, 1, 1};
    int release_dir [4] = '{1, 0, 0, 1};
    int release_type [4] = '{6, 9, 2, 4};
    int tag;
    int allocated_at;
    int timeout;
    logic [31:0] drops;
    reg_write(12'h00C, 32'd512);

    // Allocate one entry in every space of one word of every bank at a coarse time of 15
    // modulo 32, and time them out at the tick where the time reaches 128
    if (model.coarse_time > 111)
      fail($sformatf("coarse time %0d too late for the wrap", model.coarse_time));
    while ((model.coarse_time % 32) != 15 || model.tick_count < 150 || model.tick_count > 300)
      @(posedge clk);
    allocated_at = model.coarse_time;
    timeout = 127 - (allocated_at % 128);
    $display("sweep: allocations at coarse time %0d with timeout %0d, leaks due at coarse time %0d", allocated_at,
             timeout, allocated_at + timeout + 1);
    sweep_case_start(drops);
    reg_write(12'h010, {4{8'(timeout)}});
    for (int bank = 0; bank < 6; bank++) begin
      for (int slice = 0; slice < 4; slice++) begin
        tag = 12'hCA0 | (bank << 2) | slice;
        for (int space = 0; space < 4; space++)
          add(alloc_dir[space], slice / 2, alloc_type[space], tag);
      end
      send(0);
      send(1);
      @(posedge clk);
    end
    align_scripts();
    wait_traffic();

    // Idle until every leak is reported
    while (model.coarse_time < allocated_at + timeout + 1)
      wait_cycles(64);
    for (int waited = 0; waited < 4000 && model.open_leaks() > 0; waited += 16)
      wait_cycles(16);
    drain(400);
    check_crowded_visits(24, 0, 96, drops);
    for (int bank = 0; bank < 6; bank++)
      for (int slice = 0; slice < 4; slice++)
        for (int space = 0; space < 4; space++)
          if (model.entry(space, 12'hCA0 | (bank << 2) | slice) != 5)
            fail($sformatf("space %0d tag 0x%03h not leaked after the coarse time wrapped", space,
                           12'hCA0 | (bank << 2) | slice));

    // Release every entry late
    for (int bank = 0; bank < 6; bank++) begin
      for (int slice = 0; slice < 4; slice++) begin
        tag = 12'hCA0 | (bank << 2) | slice;
        for (int space = 0; space < 4; space++)
          add(release_dir[space], slice / 2, release_type[space], tag);
      end
      send(0);
      send(1);
      @(posedge clk);
    end
    align_scripts();
    wait_traffic();
    drain(400);
    reg_write(12'h010, 32'hC8C8_C8C8);
  endtask

  // Event rate, one-cycle events, clear, ledger and header overflow
  task automatic test_events();
    logic [31:0] value [2];
    logic [1:0] resp;
    int expected_low;

    reg_write(12'h014, 32'h3FFF);

    // Orphans at 0.85 a cycle, evt_ready at 90%
    $display("events: 0.85 events a cycle with evt_ready at 90 percent");
    gen_orphan_percent = 85;
    ready_percent = 90;
    run_traffic(3000);
    gen_orphan_percent = 0;
    drain(3000);
    ready_percent = 100;
    checkpoint(0);

    // Isolated one-cycle CRC errors at both clock phases
    $display("events: isolated one-cycle events");
    for (int i = 0; i < 9; i++) begin
      push_flit(0, 1, 1, 2, next_flit[0], 16'hFFFF, 0);
      push_idle(0, 1 + i % 3);
    end
    align_scripts();
    wait_traffic();
    drain(400);
    checkpoint(0);

    // Header overflow on both directions in one cycle
    $display("events: header overflow");
    for (int i = 0; i < 6; i++) begin
      add(0, 0, 7, 16'h0F00 + i * 4);
      add(1, 0, 8, 16'h0F00 + i * 4);
    end
    send(0);
    send(1);
    align_scripts();
    for (int i = 0; i < 6; i++) begin
      add(1, i / 4, 6, 16'h0F00 + i * 4);
      add(0, i / 4, 9, 16'h0F00 + i * 4);
    end
    send(0);
    send(1);
    align_scripts();
    wait_traffic();
    drain(400);

    // Credit underflow and overflow
    $display("events: credit underflow and overflow");
    set_grant(0, 3, 2);
    add(0, 0, 3, 0);
    add(0, 0, 3, 0);
    add(0, 1, 3, 0);
    push_flit(0, 0, 0, 2, take_number(0), 16'hFFFF, 0);
    align_scripts();
    push_idle(0, 6);
    push_idle(1, 6);
    push_flit(1, 0, 0, 2, take_number(1), 16'hFF53, 0);
    align_scripts();
    wait_traffic();
    drain(400);
    read_credits();
    set_grant(0, 3, 32);

    // Overflow every channel from balances 0xA5 and 0x5A, which set and clear every bit of the
    // record's balance field. Send each return a few cycles after its grant write, so that the
    // write does not replace it.
    $display("events: credit overflow on every channel from balances 0xA5 and 0x5A");
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 12; c++) begin
        for (int k = 0; k < 2; k++) begin
          set_grant(d, c, (k == 0) ? 8'hA5 : 8'h5A);
          wait_cycles(4);
          push_flit(1 - d, 0, 0, 2, take_number(1 - d), {8'hFF, 4'd1, 4'(c)}, 0);
          align_scripts();
          wait_traffic();
          wait_cycles(12);
        end
        set_grant(d, c, 32);
      end
    end
    drain(400);
    read_credits();

    // Three ledger events in one cycle hold the ledger for two more, whose events are dropped
    $display("events: ledger holding, drops in the two cycles after three events");
    set_grant(0, 3, 1);
    set_grant(0, 10, 1);
    set_grant(1, 9, 1);
    add(0, 0, 3, 0);
    add(0, 0, 3, 0);
    add(0, 0, 10, 0);
    add(0, 0, 10, 0);
    add(0, 1, 3, 0);
    add(0, 1, 3, 0);
    push_flit(0, 0, 0, 2, take_number(0), 16'hFFFF, 0);
    add(0, 0, 3, 0);
    add(0, 1, 3, 0);
    push_flit(0, 0, 0, 2, take_number(0), 16'hFFFF, 0);
    add(1, 0, 9, 0);
    add(1, 0, 9, 0);
    push_flit(1, 0, 0, 2, take_number(1), 16'hFFFF, 0);
    align_scripts();
    wait_traffic();
    drain(400);
    reg_read(12'h074);
    read_credits();
    set_grant(0, 3, 32);
    set_grant(0, 10, 32);
    set_grant(1, 9, 32);

    // Ledger, slice and ingest events that reach the merge together, so each source in turn
    // holds its event while another is served. Each round has one underflow and one orphan
    // downstream, sent 0 to 15 cycles after eight orphans upstream, then two CRC errors. Only
    // one ledger event is raised at a time, because a second one would be dropped while the
    // first waits, and the upstream flits carry no returns, which would overflow the zero grant.
    $display("events: ledger, slice and ingest events meeting at the merge");
    set_grant(0, 3, 0);
    for (int offset = 0; offset < 16; offset++) begin
      for (int lane = 0; lane < 8; lane++)
        add(1, lane / 4, 5, 12'hC00 + 16 * offset + lane);
      push_flit(1, 0, 0, 2, take_number(1), 16'hFFFF, 0);
      push_flit(1, 1, 1, 2, next_flit[1], 16'hFFFF, 0);
      push_idle(0, offset);
      add(0, 0, 3, 0);
      add(0, 0, 2, 12'hD00 + offset);
      push_flit(0, 0, 0, 2, take_number(0), 16'hFFFF, 1);
      align_scripts();
      push_idle(0, 12);
      push_idle(1, 12);
      @(posedge clk);
    end
    wait_traffic();
    drain(400);
    read_credits();
    set_grant(0, 3, 32);

    // A stalled stream holds 517 records and drops the rest
    $display("events: stalled stream, 530 CRC errors");
    reg_peek(12'h078, value[0], resp);
    ready_percent = 0;
    wait_cycles(4);
    for (int i = 0; i < 265; i++)
      push_flit(0, 1, 1, 2, next_flit[0], 16'hFFFF, 0);
    align_scripts();
    wait_traffic();
    wait_cycles(60);
    model.drop_newest_ingest(cycle, 13);
    reg_peek(12'h078, value[1], resp);
    $display("events: %0d records written while the stream was stalled", value[1] - value[0]);
    if (value[1] - value[0] != 517)
      fail($sformatf("%0d records written with the stream stalled, 517 expected", value[1] - value[0]));
    reg_read(12'h074);
    ready_percent = 100;
    drain(2000);
    reg_read(12'h074);

    // Clear beside a stream of one-cycle events
    $display("events: counter clear beside CRC errors");
    // One event a cycle at most, alternating directions, to stay within the merge rate
    push_idle(1, 1);
    for (int i = 0; i < 20; i++) begin
      push_flit(0, 1, 1, 2, next_flit[0], 16'hFFFF, 0);
      push_idle(0, 2);
      push_idle(1, 2);
      push_flit(1, 1, 1, 2, next_flit[1], 16'hFFFF, 0);
    end
    align_scripts();
    wait_cycles(12);
    wait_aclk();
    axi_issue(1, 12'h004, 32'h1, 4'hF, 0, 0);
    wait_traffic();
    drain(400);
    reg_peek(12'h048, value[0], resp);
    reg_peek(12'h04C, value[1], resp);
    expected_low = model.crc_err[0];
    $display("events: CRC_ERR after the clear %0d and %0d, %0d events captured from the clear cycle on",
             value[0], value[1], expected_low);
    if (value[0] > value[1] + 2 || value[1] > value[0] + 2)
      fail("the clear reached the two CRC counters in different cycles");
    if (value[0] < expected_low || value[0] > expected_low + 16)
      fail($sformatf("CRC_ERR_DN %0d after a clear, %0d to %0d expected", value[0], expected_low, expected_low + 16));
    reg_read(12'h008);
    reg_write(12'h008, 32'h0400);
    reg_read(12'h008);
    reg_write(12'h004, 32'h1);
    wait_cycles(4);
    checkpoint(0);
  endtask

  // Intake queue cases

  int lane_plan [$];
  int plan_banks [$];
  int plan_tags [$];
  int plan_spaces [$];
  bit plan_lost [$];
  int held_tags [2][$];
  int word_cursor [2][4][6];

  // Plan one accept cycle: how many downstream lanes go to which bank, then the upstream lanes
  function automatic void plan_lanes(int down_count, int down_bank, int up_count, int up_bank);
    lane_plan.push_back(down_count);
    lane_plan.push_back(down_bank);
    lane_plan.push_back(up_count);
    lane_plan.push_back(up_bank);
  endfunction

  // Next free entry of M2S Tag (space 0) or BITag (space 1) in one bank. The cursor moves on, so
  // an entry is not planned twice before its word comes round again.
  function automatic int free_tag(int space, int slice, int bank);
    int tag;
    for (int step = 0; step < 128; step++) begin
      tag = (word_cursor[space][slice][bank] << 5) | (bank << 2) | slice;
      word_cursor[space][slice][bank] = (word_cursor[space][slice][bank] + 1) % 128;
      if (model.entry(space, tag) == 0)
        return tag;
    end
    fail($sformatf("no free entry in space %0d of slice %0d bank %0d", space, slice, bank));
    return (bank << 2) | slice;
  endfunction

  // Queue the planned cycles back to back: M2S Tag allocations downstream and BITag allocations
  // upstream, each of a free entry. The bank of every lane, -1 for none, goes to plan_banks, eight
  // a cycle. Returns the capture cycle of the first planned half-flit.
  function automatic int queue_plan(int slice);
    int cycles;
    int tag;
    int count;
    int bank;
    cycles = lane_plan.size() / 4;
    plan_banks.delete();
    plan_tags.delete();
    plan_spaces.delete();
    model.intake_late.delete();
    script_at = cycle + 4;
    for (int k = 0; k < cycles; k++) begin
      for (int dir = 0; dir < 2; dir++) begin
        count = lane_plan[4 * k + 2 * dir];
        bank = lane_plan[4 * k + 2 * dir + 1];
        for (int lane = 0; lane < 4; lane++) begin
          if (lane >= count) begin
            plan_banks.push_back(-1);
            continue;
          end
          tag = free_tag(dir, slice, bank);
          add(dir, k % 2, (dir == 0) ? 7 : 8, tag);
          held_tags[dir].push_back(tag);
          plan_banks.push_back(bank);
          plan_tags.push_back(tag);
          plan_spaces.push_back(dir);
        end
      end
      if (k % 2 == 1 || k == cycles - 1) begin
        send(0);
        send(1);
      end
    end
    align_scripts();
    lane_plan.delete();
    return script_at;
  endfunction

  // Lane-by-lane plans: -1 for no lane, else the slice and bank of an allocation of a free entry,
  // or of an orphan release (a marker) when bit 8 is set
  int lane_spec [$];

  function automatic void plan_lane(int slice, int bank, bit marker);
    lane_spec.push_back((slice < 0) ? -1 : ((int'(marker) << 8) | (slice << 4) | bank));
  endfunction

  // Fill one planned cycle with allocations at the other slices
  function automatic void plan_other_slices(int slice, int step);
    for (int lane = 0; lane < 8; lane++)
      plan_lane((slice + 1 + lane % 3) % 4, (step + lane) % 6, 0);
  endfunction

  // Queue a lane-by-lane plan back to back. Allocations take M2S Tag downstream and BITag
  // upstream, markers release D2H CQID downstream and H2D UQID upstream, so a marker ranks after
  // the allocations of its group. Lanes of the given slice go to plan_banks, and the rest to -1.
  // Returns the capture cycle of the first planned half-flit.
  function automatic int queue_lanes(int slice);
    int cycles;
    int spec;
    int target;
    int bank;
    int tag;
    bit marker;
    cycles = lane_spec.size() / 8;
    plan_banks.delete();
    plan_tags.delete();
    plan_spaces.delete();
    model.intake_late.delete();
    script_at = cycle + 4;
    for (int k = 0; k < cycles; k++) begin
      for (int lane = 0; lane < 8; lane++) begin
        spec = lane_spec[8 * k + lane];
        if (spec < 0) begin
          plan_banks.push_back(-1);
          model.intake_late.push_back(0);
          continue;
        end
        marker = spec[8];
        target = (spec >> 4) & 15;
        bank = spec & 15;
        if (marker) begin
          tag = (127 << 5) | (bank << 2) | target;
          add(lane / 4, k % 2, (lane < 4) ? 2 : 4, tag);
        end else begin
          tag = free_tag(lane / 4, target, bank);
          add(lane / 4, k % 2, (lane < 4) ? 7 : 8, tag);
          held_tags[lane / 4].push_back(tag);
        end
        plan_banks.push_back((target == slice) ? bank : -1);
        model.intake_late.push_back((target == slice) ? int'(marker) : 0);
        if (target == slice) begin
          plan_tags.push_back(tag);
          plan_spaces.push_back(marker ? -1 : lane / 4);
        end
      end
      if (k % 2 == 1 || k == cycles - 1) begin
        send(0);
        send(1);
      end
    end
    align_scripts();
    lane_spec.delete();
    return script_at;
  endfunction

  // Send the planned lanes to one slice, from a tick phase if one is given, in a window in which
  // lost allocations are allowed and counted. Returns what LOST_MESSAGES gained, the slice's
  // INTAKE_HWM and the capture cycle of the first planned half-flit.
  task automatic intake_trial(int slice, int start_tick, output int lost, output int mark, output int first);
    logic [31:0] value [2];
    logic [31:0] drops [2];
    logic [31:0] marks;
    logic [1:0] resp;
    wait_traffic();
    reg_peek(12'h070, value[0], resp);
    reg_peek(12'h074, drops[0], resp);
    model.open_guess(cycle, slice);
    drop_records.delete();
    drop_pulses.delete();
    orphan_pulses.delete();
    while (start_tick >= 0 && model.tick_count != start_tick)
      @(posedge clk);
    first = (lane_spec.size() > 0) ? queue_lanes(slice) : queue_plan(slice);
    wait_traffic();
    model.lossy_until = cycle + 2;
    drain(600);
    reg_peek(12'h070, value[1], resp);
    reg_peek(12'h074, drops[1], resp);
    reg_peek(12'h07C, marks, resp);
    lost = value[1] - value[0];
    mark = int'(marks[8 * slice +: 7]);
    model.close_lossy(cycle, lost, drops[1] - drops[0]);
  endtask

  // Release every allocation of the trial at two messages in three cycles. The releases of lost
  // allocations come back as orphans, which tells which planned lanes the intake lost.
  task automatic settle_trial();
    while (held_tags[0].size() > 0 || held_tags[1].size() > 0) begin
      if (held_tags[0].size() > 0)
        add(1, 0, 6, held_tags[0].pop_front());
      if (held_tags[1].size() > 0)
        add(0, 0, 9, held_tags[1].pop_front());
      send(0);
      send(1);
      push_idle(0, 1);
      push_idle(1, 1);
      @(posedge clk);
    end
    align_scripts();
    wait_traffic();
    drain(600);
    plan_lost.delete();
    foreach (plan_tags[i])
      plan_lost.push_back(plan_spaces[i] >= 0
                          && !model.guess_orphan.exists(model.key_of(plan_spaces[i], 16'(plan_tags[i]))));
    model.close_guess(cycle);
  endtask

  // Lanes of the trial that the intake lost, as planned cycle and lane
  function automatic string lost_lanes();
    string text;
    int lane;
    text = "";
    lane = 0;
    foreach (plan_banks[i]) begin
      if (plan_banks[i] < 0)
        continue;
      if (plan_lost[lane])
        text = {text, $sformatf(" c%0d/%0d", i / 8, i % 8)};
      lane++;
    end
    return (text == "") ? " none" : text;
  endfunction

  // Compare a trial with the model's intake: the lanes lost, LOST_MESSAGES, the high-water mark
  // when asked, one intake-drop record for each cycle with drops (the slice's output is free, as
  // allocations of free entries raise no event), and one trig_vec[6] pulse for each such cycle
  task automatic check_plan(string name, int first, int lost, int mark, bit check_mark);
    int lane;
    int dropped;
    int count;
    int highest;
    int record;
    int pulse;
    logic [127:0] rec;
    model.plan_intake(plan_banks);
    lane = 0;
    dropped = 0;
    foreach (plan_banks[i]) begin
      if (plan_banks[i] < 0)
        continue;
      if (plan_lost[lane] && !model.intake_drop_mask[i / 8][i % 8])
        fail($sformatf("%s: cycle %0d lane %0d was lost, the intake should have kept it", name, i / 8, i % 8));
      if (!plan_lost[lane] && model.intake_drop_mask[i / 8][i % 8])
        fail($sformatf("%s: cycle %0d lane %0d was kept, the intake should have dropped it", name, i / 8, i % 8));
      dropped += int'(model.intake_drop_mask[i / 8][i % 8]);
      lane++;
    end
    if (lost != dropped)
      fail($sformatf("%s: LOST_MESSAGES rose by %0d, %0d expected", name, lost, dropped));
    highest = 0;
    for (int c = 0; c < model.intake_held.size(); c++)
      if (model.intake_held[c] > highest)
        highest = model.intake_held[c];
    if (check_mark && mark != highest)
      fail($sformatf("%s: INTAKE_HWM %0d, %0d expected", name, mark, highest));

    // Records and pulses, in the order of the cycles that dropped
    record = 0;
    pulse = 0;
    for (int c = 0; c < model.intake_drop_mask.size(); c++) begin
      if (model.intake_drop_mask[c] == 0)
        continue;
      count = $countones(model.intake_drop_mask[c]);
      if (record >= drop_records.size()) begin
        fail($sformatf("%s: no intake-drop record for the %0d lanes dropped in cycle %0d", name, count, c));
      end else begin
        rec = drop_records[record];
        if (int'(rec[53:38]) != count || int'(rec[95:64]) != model.stamp_offset + first + c)
          fail($sformatf("%s: record %0d counts %0d from source time %0d, %0d from %0d expected", name, record,
                         rec[53:38], rec[95:64], count, model.stamp_offset + first + c));
      end
      if (pulse >= drop_pulses.size() || drop_pulses[pulse] != first + c + TRIGGER_LATENCY)
        fail($sformatf("%s: no trig_vec[6] pulse %0d cycles after the capture of cycle %0d", name, TRIGGER_LATENCY, c));
      record++;
      pulse++;
    end
    if (drop_records.size() != record)
      fail($sformatf("%s: %0d intake-drop records, %0d expected", name, drop_records.size(), record));
    if (drop_pulses.size() != pulse)
      fail($sformatf("%s: %0d trig_vec[6] pulses, %0d expected", name, drop_pulses.size(), pulse));
    $display("%s: LOST_MESSAGES +%0d, INTAKE_HWM %0d, %0d records, lost:%s", name, lost, mark, drop_records.size(),
             lost_lanes());
  endtask

  // Keep sweep passes away with the longest tick, from a point well past the last pass
  task automatic hold_sweep_off();
    reg_write(12'h00C, 32'd65535);
    while (model.tick_count < 800 || model.tick_count > 60000)
      @(posedge clk);
  endtask

  // Learn the lane stamp offset from one orphan release on slice 1
  task automatic learn_stamp();
    add(0, 0, 2, 12'hC05);
    send(0);
    align_scripts();
    wait_traffic();
    drain(400);
    if (!model.stamp_known)
      fail("no message record to learn the lane stamp from");
  endtask

  // Four-cycle bursts of all eight lanes at one bank, alone, with two lanes in each of the next
  // two cycles, and with three lanes in the cycle before, each at the three phases of the bank's
  // sweep visits. No burst may lose a message.
  task automatic test_intake_burst();
    string shape_name [3] = '{"burst alone", "burst, then two lanes in each of two cycles",
                              "three lanes, then the burst"};
    int lost;
    int mark;
    int first;
    int total;
    reg_write(12'h014, 32'h3FFF);
    reg_write(12'h00C, 32'd512);
    total = 0;
    for (int shape = 0; shape < 3; shape++) begin
      for (int phase = 0; phase < 3; phase++) begin
        while (model.tick_count != 500)
          @(posedge clk);
        if (shape == 2)
          plan_lanes(2, 0, 1, 0);
        for (int k = 0; k < 4; k++)
          plan_lanes(4, 0, 4, 0);
        if (shape == 1) begin
          plan_lanes(1, 2, 1, 3);
          plan_lanes(1, 4, 1, 5);
        end
        intake_trial(0, 150 + phase, lost, mark, first);
        settle_trial();
        $display("intake_burst: %s at slice 0 bank 0, tick phase %0d: LOST_MESSAGES +%0d, INTAKE_HWM %0d, lost:%s",
                 shape_name[shape], 150 + phase, lost, mark, lost_lanes());
        if (lost != 0)
          fail($sformatf("%s at slice 0 bank 0 lost %0d messages", shape_name[shape], lost));
        total += lost;
      end
    end
    $display("intake_burst: %0d messages lost in nine bursts", total);
  endtask

  // Reuse of freed slots and the high-water mark, with no sweep pass running
  task automatic test_intake_reuse();
    int lost;
    int mark;
    int first;
    int clear_edge;
    int highest;
    logic [31:0] value [3];
    logic [1:0] resp;
    reg_write(12'h014, 32'h3FFF);
    hold_sweep_off();
    learn_stamp();

    $display("intake_reuse: 32 messages at slice 0 bank 0 in four cycles, then two lanes in each of two cycles");
    for (int k = 0; k < 4; k++)
      plan_lanes(4, 0, 4, 0);
    plan_lanes(1, 2, 1, 3);
    plan_lanes(1, 4, 1, 5);
    reg_write(12'h004, 32'h1);
    intake_trial(0, -1, lost, mark, first);
    settle_trial();
    check_plan("intake_reuse", first, lost, mark, 1);

    // Ustaritz-TCC interface, Capacity and loss: two more messages for the bank in each of the
    // next two cycles drop nothing and give a mark of 31
    $display("intake_reuse: 32 messages at slice 0 bank 0 in four cycles, then two more for bank 0 in each of two cycles");
    for (int k = 0; k < 4; k++)
      plan_lanes(4, 0, 4, 0);
    plan_lanes(1, 0, 1, 0);
    plan_lanes(1, 0, 1, 0);
    reg_write(12'h004, 32'h1);
    intake_trial(0, -1, lost, mark, first);
    settle_trial();
    check_plan("intake_reuse", first, lost, mark, 1);
    if (lost != 0 || mark != 31)
      fail($sformatf("intake_reuse: LOST_MESSAGES +%0d and INTAKE_HWM %0d, no loss and a mark of 31 expected", lost,
                     mark));

    $display("intake_reuse: 32 messages at slice 0 bank 0 in four cycles, nothing after");
    for (int k = 0; k < 4; k++)
      plan_lanes(4, 0, 4, 0);
    reg_write(12'h004, 32'h1);
    intake_trial(0, -1, lost, mark, first);
    settle_trial();
    check_plan("intake_reuse", first, lost, mark, 1);

    // Clear the marks while slice 0 drains the burst. The mark restarts from the count of cycle
    // A + 5, A being the aclk edge that takes the write (the clear passes the register stage
    // beside the slice), so it reads what the queue held then.
    $display("intake_reuse: CONTROL.CLEAR while slice 0 drains a burst");
    for (int k = 0; k < 4; k++)
      plan_lanes(4, 0, 4, 0);
    reg_write(12'h004, 32'h1);
    model.open_guess(cycle, 0);
    drop_records.delete();
    drop_pulses.delete();
    first = queue_plan(0);
    axi_start_at = first + 12;
    reg_write(12'h004, 32'h1);
    clear_edge = axi_taken;
    axi_start_at = 0;
    wait_traffic();
    model.lossy_until = cycle + 2;
    drain(600);
    reg_peek(12'h070, value[0], resp);
    reg_peek(12'h074, value[1], resp);
    reg_peek(12'h07C, value[2], resp);
    model.close_lossy(cycle, value[0], value[1]);
    settle_trial();
    model.plan_intake(plan_banks);
    highest = 0;
    for (int c = 0; c < model.intake_held.size(); c++)
      if (first + 7 + c >= clear_edge + 5 && model.intake_held[c] > highest)
        highest = model.intake_held[c];
    $display("intake_reuse: clear taken at aclk edge %0d, burst accepted from cycle %0d, INTAKE_HWM %0d, %0d expected",
             clear_edge, first + 7, value[2][6:0], highest);
    if (int'(value[2][6:0]) != highest)
      fail($sformatf("INTAKE_HWM %0d after a clear while the queue drained, %0d expected", value[2][6:0], highest));
    if (value[0] != 0)
      fail($sformatf("LOST_MESSAGES %0d after a burst that fits", value[0]));
  endtask

  // Source time, count and trigger of intake-drop records, with drops in the cycle in which the
  // previous record is sent. Eight lanes a cycle at one bank fill the queue and then the overflow,
  // which holds 63 messages after 13 cycles, so every later group is dropped whole.
  task automatic test_intake_drop();
    int lost;
    int mark;
    int first;
    reg_write(12'h014, 32'h3FFF);
    hold_sweep_off();
    learn_stamp();

    $display("intake_drop: eight lanes a cycle at slice 0 bank 0 for 14 cycles");
    for (int k = 0; k < 14; k++)
      plan_lanes(4, 0, 4, 0);
    intake_trial(0, -1, lost, mark, first);
    settle_trial();
    check_plan("intake_drop", first, lost, mark, 0);

    for (int gap = 1; gap <= 4; gap++) begin
      $display("intake_drop: 13 cycles of eight lanes at bank 0, two lanes, three lanes, and eight lanes %0d cycles later",
               gap);
      for (int k = 0; k < 13; k++)
        plan_lanes(4, 0, 4, 0);
      plan_lanes(1, 2, 1, 3);
      plan_lanes(2, 4, 1, 5);
      for (int k = 1; k < gap; k++)
        plan_lanes(0, 0, 0, 0);
      plan_lanes(4, 3, 4, 4);
      intake_trial(0, -1, lost, mark, first);
      settle_trial();
      check_plan("intake_drop", first, lost, mark, 0);
    end
  endtask

  // Trigger pulses of the markers of a trial against the issue cycles of the model's intake. The
  // path from issue to trig_vec is fixed, so a marker issued in plan cycle i triggers when an
  // uncontended message of plan cycle i - 2 would.
  task automatic check_markers(string name, int first, int pulses [$]);
    int wanted [int];
    int seen [int];
    int pulse;
    int count;
    count = 0;
    foreach (plan_banks[i])
      if (plan_banks[i] >= 0 && model.intake_late[i] != 0) begin
        count++;
        if (model.issue_lag(i) < 0) begin
          fail($sformatf("%s: the model never issues the marker of cycle %0d lane %0d", name, i / 8, i % 8));
          continue;
        end
        pulse = first + model.issue_lag(i) + TRIGGER_LATENCY;
        wanted[pulse] = 1;
        $display("%s: marker of cycle %0d lane %0d at bank %0d takes its slot in cycle %0d and issues in %0d",
                 name, i / 8, i % 8, plan_banks[i], model.intake_slot[i], model.intake_issue[i]);
      end
    foreach (pulses[i])
      seen[pulses[i]] = 1;
    foreach (wanted[p])
      if (!seen.exists(p))
        fail($sformatf("%s: no orphan trigger pulse in cycle %0d (%0d after the first capture)", name, p, p - first));
    foreach (seen[p])
      if (!wanted.exists(p))
        fail($sformatf("%s: orphan trigger pulse in cycle %0d (%0d after the first capture), none expected", name, p,
                       p - first));
    $display("%s: %0d markers, %0d orphan trigger pulses, %0d expected", name, count, seen.size(), wanted.size());
  endtask

  // Print the overflow that the model holds at the start of each planned cycle
  function automatic void show_overflow(string name, int cycles);
    string text;
    text = "";
    for (int c = 0; c < cycles && c < model.intake_overflow.size(); c++)
      text = {text, $sformatf(" %0d", model.intake_overflow[c])};
    $display("%s: overflow at the start of each accept cycle:%s", name, text);
  endfunction

  // One empty_cycles trial on slice 0, checked against the model's intake
  task automatic empty_trial(string name);
    int lost;
    int mark;
    int first;
    int cycles;
    int pulses [$];
    cycles = lane_spec.size() / 8;
    reg_write(12'h004, 32'h1);
    intake_trial(0, -1, lost, mark, first);
    pulses = orphan_pulses;
    settle_trial();
    check_plan(name, first, lost, mark, 1);
    show_overflow(name, cycles + 8);
    check_markers(name, first, pulses);
  endtask

  // A backlog in the overflow of slice 0 meets cycles whose lanes all go to the other slices.
  // Such a cycle forms no group, so it neither counts in the drop decision nor keeps the
  // overflow from giving messages to free slots.
  task automatic test_empty_cycles();
    reg_write(12'h014, 32'h3FFF);
    hold_sweep_off();
    learn_stamp();

    // Small groups behind a full queue, then eight empty cycles while they drain several groups
    // a cycle, then one more marker
    $display("empty_cycles: 32 messages at bank 0, 16 groups of four with a marker each, 8 empty cycles");
    for (int k = 0; k < 4; k++)
      for (int lane = 0; lane < 8; lane++)
        plan_lane(0, 0, 0);
    for (int k = 0; k < 16; k++)
      for (int lane = 0; lane < 8; lane++)
        if (lane < 3)
          plan_lane(0, 1 + (k + lane) % 5, 0);
        else if (lane == 7)
          plan_lane(0, 1 + (k + 3) % 5, 1);
        else
          plan_lane(-1, 0, 0);
    for (int k = 0; k < 8; k++)
      plan_other_slices(0, k);
    for (int lane = 0; lane < 8; lane++)
      plan_lane((lane == 7) ? 0 : -1, 2, lane == 7);
    empty_trial("empty_cycles backlog of small groups");

    // A nearly full overflow drains one message a cycle through four empty cycles, so a group of
    // five after them fits and a group of six is dropped whole
    for (int size = 5; size <= 6; size++) begin
      $display("empty_cycles: 13 cycles of eight lanes at bank 0, 4 empty cycles, then a group of %0d", size);
      for (int k = 0; k < 13; k++)
        for (int lane = 0; lane < 8; lane++)
          plan_lane(0, (k == 12 && lane == 7) ? 1 : 0, k == 12 && lane == 7);
      for (int k = 0; k < 4; k++)
        plan_other_slices(0, k);
      for (int lane = 0; lane < 8; lane++)
        if (lane < size - 1)
          plan_lane(0, 1 + lane % 5, 0);
        else if (lane == 7)
          plan_lane(0, 2, size == 5);
        else
          plan_lane(-1, 0, 0);
      empty_trial($sformatf("empty_cycles group of %0d", size));
    end
  endtask

  // Twelve cycles of all eight lanes at one bank with no pass. The count of cycle 12 is 96
  // messages less the 11 that bank 0 has issued since cycle 2.
  localparam int WIDE_MARK = 85;

  task automatic test_hwm_wide();
    int lost;
    int mark;
    int first;
    int highest;
    reg_write(12'h014, 32'h3FFF);
    hold_sweep_off();
    learn_stamp();
    for (int slice = 0; slice < 4; slice += 3) begin
      $display("hwm_wide: eight lanes a cycle at slice %0d bank %0d for 12 cycles", slice, slice);
      for (int k = 0; k < 12; k++)
        plan_lanes(4, slice, 4, slice);
      reg_write(12'h004, 32'h1);
      intake_trial(slice, -1, lost, mark, first);
      reg_read(12'h07C);
      settle_trial();
      check_plan("hwm_wide", first, lost, mark, 1);
      highest = 0;
      foreach (model.intake_held[c])
        if (model.intake_held[c] > highest)
          highest = model.intake_held[c];
      $display("hwm_wide: slice %0d INTAKE_HWM %0d, model %0d, %0d expected, LOST_MESSAGES +%0d", slice, mark, highest,
               WIDE_MARK, lost);
      if (mark != WIDE_MARK || highest != WIDE_MARK)
        fail($sformatf("slice %0d INTAKE_HWM %0d and model %0d after 12 cycles at one bank, %0d expected", slice, mark,
                       highest, WIDE_MARK));
      if (lost != 0)
        fail($sformatf("slice %0d lost %0d messages in 12 cycles at one bank", slice, lost));
    end
  endtask

  // Drops around a clear. Fourteen cycles of eight lanes at bank 0 drop the group of plan cycle
  // 13, whose accept cycle is 20 after the first capture. The clear is taken at the aclk edge
  // that puts that accept cycle from A - 4 to A + 5, and LOST_MESSAGES then holds the drop only
  // when it reaches the counter in the clear's cycle or later.
  localparam int CLEAR_EARLIEST = -4;
  localparam int CLEAR_LATEST = 5;

  function automatic string accept_name(int offset);
    return (offset < 0) ? $sformatf("A-%0d", -offset) : $sformatf("A+%0d", offset);
  endfunction

  task automatic test_lost_clear();
    int parity;
    int delay;
    int start;
    int first;
    int target;
    int accept;
    int clear_edge;
    int offset;
    int dropped;
    int counted;
    int highest;
    int lost;
    int mark;
    bit seen [int];
    logic [31:0] value [3];
    logic [1:0] resp;
    reg_write(12'h014, 32'h3FFF);
    hold_sweep_off();
    learn_stamp();

    // Learn the parity of the aclk edges and the edges from a start to the edge that takes a write
    reg_write(12'h004, 32'h1);
    parity = axi_taken % 2;
    start = cycle + 12;
    start += (start % 2 != parity) ? 1 : 0;
    axi_start_at = start;
    reg_write(12'h004, 32'h1);
    delay = axi_taken - start;
    axi_start_at = 0;
    $display("lost_clear: aclk edges have parity %0d, a write started at an aclk edge is taken %0d cycles later",
             parity, delay);

    for (int wanted = CLEAR_EARLIEST; wanted <= CLEAR_LATEST; wanted++) begin
      for (int k = 0; k < 14; k++)
        plan_lanes(4, 0, 4, 0);
      wait_traffic();
      model.open_guess(cycle, 0);
      drop_records.delete();
      drop_pulses.delete();

      // Start on the cycle that puts the clear on an aclk edge
      while ((cycle + 4 + 20 - wanted) % 2 != parity)
        @(posedge clk);
      first = queue_plan(0);
      accept = first + 20;
      target = accept - wanted;
      axi_start_at = target - delay;
      reg_write(12'h004, 32'h1);
      clear_edge = axi_taken;
      axi_start_at = 0;
      offset = accept - clear_edge;
      seen[offset] = 1;
      wait_traffic();
      model.lossy_until = cycle + 2;
      drain(600);
      reg_peek(12'h070, value[0], resp);
      reg_peek(12'h074, value[1], resp);
      reg_peek(12'h07C, value[2], resp);

      // Count what the model drops and what the clear leaves of it
      model.plan_intake(plan_banks);
      dropped = 0;
      counted = 0;
      foreach (model.intake_drop_mask[c]) begin
        dropped += $countones(model.intake_drop_mask[c]);
        if (model.lost_after_clear(first + 7 + c, clear_edge))
          counted += $countones(model.intake_drop_mask[c]);
      end
      highest = model.mark_after_clear(first, clear_edge);
      $display("lost_clear: drop in accept cycle %s: LOST_MESSAGES %0d, %0d expected, INTAKE_HWM %0d, %0d expected",
               accept_name(offset), value[0], counted, value[2][6:0], highest);
      if (wanted != offset)
        $display("lost_clear: clear taken at aclk edge %0d, %0d intended", clear_edge, target);
      if (value[0] != counted)
        fail($sformatf("LOST_MESSAGES %0d after a clear taken %0d cycles from the accept cycle of %0d drops, %0d expected",
                       value[0], -offset, dropped, counted));
      if (int'(value[2][6:0]) != highest)
        fail($sformatf("INTAKE_HWM %0d after a clear taken %0d cycles from the drops, %0d expected", value[2][6:0],
                       -offset, highest));
      model.close_lossy(cycle, dropped, value[1]);
      settle_trial();
      check_plan("lost_clear", first, dropped, int'(value[2][6:0]), 0);
      reg_write(12'h008, 32'h3FFF);
    end

    for (int wanted = CLEAR_EARLIEST; wanted <= CLEAR_LATEST; wanted++)
      if (!seen.exists(wanted))
        fail($sformatf("no trial put the drops in accept cycle %s", accept_name(wanted)));

    // Restart the counters with nothing in flight
    wait_cycles(40);
    reg_write(12'h004, 32'h1);
  endtask

  // Steady traffic: every cycle each direction carries four M2S Tag headers, one for each slice,
  // so every slice takes two messages a cycle. Downstream allocates tag 4c + lane in cycle c and
  // upstream releases the allocations of the oldest cycle that is four cycles old or more, which
  // frees an entry before its folded twin six cycles later is allocated. A burst takes all eight
  // lanes for four cycles and holds the releases back. Bursts start four cycles into a round of
  // eight, so a held release never meets its folded twin. A probe replaces one allocation with a
  // duplicate of the one made two cycles before, and its own release is left out. The bank of the
  // duplicate then takes its updates two cycles apart, so a sweep pass never forces a visit onto
  // the probe's cycle, which would delay its trigger by one.
  localparam int STEADY_RELEASE = 4;
  localparam int STEADY_LEAD = 404;
  localparam int STEADY_PERIOD = 200;
  localparam int STEADY_PROBE = 56;
  localparam int STEADY_BASELINE = 260;

  int steady_banks [$];
  int steady_late [$];

  // Burst step: two cycles allocate H2D UQID downstream and D2H CQID upstream in words 8 to 15,
  // and the next two release them, so the burst leaves its entries free
  function automatic void burst_step(int slice, int bank, int step, int half);
    int tag;
    for (int lane = 0; lane < 4; lane++) begin
      tag = ((8 + (step % 2) * 4 + lane) << 5) | (bank << 2) | slice;
      add(0, half, (step < 2) ? 1 : 2, tag);
      add(1, half, (step < 2) ? 1 : 4, tag);
    end
    for (int lane = 0; lane < 8; lane++) begin
      steady_banks.push_back(bank);
      steady_late.push_back(step >= 2);
    end
  endfunction

  // Queue the whole run. steady_banks and steady_late keep the lanes of the watched slice.
  function automatic void queue_steady(int slice, int total, int burst_start [$], int burst_bank [$], bit probe [int]);
    int pending [$];
    int step;
    int bank;
    int from;
    int tag;
    int lanes [8];
    steady_banks.delete();
    steady_late.delete();
    for (int c = 0; c < total; c++) begin
      step = -1;
      foreach (burst_start[k])
        if (c >= burst_start[k] && c < burst_start[k] + 4) begin
          step = c - burst_start[k];
          bank = burst_bank[k];
        end
      if (step >= 0) begin
        burst_step(slice, bank, step, c % 2);
      end else begin
        for (int lane = 0; lane < 8; lane++)
          lanes[lane] = -1;

        // Release the oldest allocations that are old enough
        if (pending.size() > 0 && c - pending[0] >= STEADY_RELEASE) begin
          from = pending.pop_front();
          for (int lane = 0; lane < 4; lane++)
            if (!(probe.exists(from) && lane == slice)) begin
              add(1, c % 2, 6, 4 * from + lane);
              if (lane == slice)
                lanes[4 + lane] = model.bank_of(16'(4 * from + lane));
            end
        end

        // Allocate, or repeat an allocation of the watched slice on a probe
        for (int lane = 0; lane < 4; lane++) begin
          tag = (probe.exists(c) && lane == slice) ? 4 * (c - 2) + lane : 4 * c + lane;
          add(0, c % 2, 7, tag);
          if (lane == slice)
            lanes[lane] = model.bank_of(16'(tag));
        end
        pending.push_back(c);
        for (int lane = 0; lane < 8; lane++) begin
          steady_banks.push_back(lanes[lane]);
          steady_late.push_back(lane >= 4);
        end
      end
      if (c % 2 == 1) begin
        send(0);
        send(1);
      end
    end
    align_scripts();
  endfunction

  // Trigger latency of the duplicate captured in the cycle given
  task automatic watch_duplicate(int capture, output int latency);
    while (cycle < capture - 4)
      @(posedge clk);
    trig_latency = -1;
    trig_watch_class = 0;
    trig_watch_from = capture;
    while (cycle < capture + 40)
      @(posedge clk);
    latency = trig_latency;
    trig_watch_class = -1;
  endtask

  // Mark of one burst in the model, from the watched slice's lanes around it, with no pass
  function automatic int steady_mark(int burst_start);
    int banks [$];
    model.intake_late.delete();
    for (int i = 8 * (burst_start - 40); i < 8 * (burst_start + 160); i++) begin
      banks.push_back(steady_banks[i]);
      model.intake_late.push_back(steady_late[i]);
    end
    model.plan_intake(banks);
    return model.mark_after_clear(0, -1000);
  endfunction

  // Whether a burst at a tick phase surely meets a pass (1), surely meets none (0), or either
  // (-1). The model knows the phase within 96 cycles, and a pass lasts 381 to 640 cycles.
  localparam int PHASE_MARGIN = 96;

  function automatic int pass_at(int phase);
    if (phase >= PHASE_MARGIN && phase < 381 - PHASE_MARGIN)
      return 1;
    if (phase > 640 + PHASE_MARGIN && phase < int'(model.tick_period) - PHASE_MARGIN - 20)
      return 0;
    return -1;
  endfunction

  task automatic test_steady_bursts();
    int slice;
    int bursts;
    int total;
    int first;
    int begin_at;
    int phase;
    int baseline;
    int latency;
    int mark;
    int lost;
    int in_pass;
    int clear_of_pass;
    int burst_start [$];
    int burst_bank [$];
    bit probe [int];
    int first_mark [int];
    int predicted [int];
    logic [31:0] value;
    logic [1:0] resp;
    slice = 1;
    bursts = 16;
    void'($value$plusargs("bursts=%d", bursts));
    reg_write(12'h014, 32'h3FFF);

    // Plan the bursts, alternately at bank 0 and bank 4, and a probe 56 cycles after each
    probe[STEADY_BASELINE] = 1;
    for (int k = 0; k < bursts; k++) begin
      burst_start.push_back(STEADY_LEAD + k * STEADY_PERIOD);
      burst_bank.push_back((k % 2 == 0) ? 0 : 4);
      probe[STEADY_LEAD + k * STEADY_PERIOD + STEADY_PROBE] = 1;
    end
    total = STEADY_LEAD + bursts * STEADY_PERIOD + 100;
    $display("steady_bursts: two messages a cycle for every slice, %0d bursts at slice %0d, TICK %0d", bursts, slice,
             model.tick_period);
    queue_steady(slice, total, burst_start, burst_bank, probe);
    for (int k = 0; k < 2; k++)
      predicted[burst_bank[k]] = steady_mark(burst_start[k]);
    $display("steady_bursts: model marks with no pass: %0d at bank 0, %0d at bank 4", predicted[0], predicted[4]);
    script_at = cycle + 8;
    first = script_at;

    // Baseline before any burst
    reg_write(12'h004, 32'h1);
    watch_duplicate(first + STEADY_BASELINE, baseline);
    $display("steady_bursts: duplicate before the first burst triggers after %0d cycles", baseline);
    if (baseline < 0 || baseline > TRIGGER_LATENCY + 1)
      fail($sformatf("duplicate before the bursts triggered after %0d cycles, at most %0d expected", baseline,
                     TRIGGER_LATENCY + 1));

    lost = 0;
    in_pass = 0;
    clear_of_pass = 0;
    for (int k = 0; k < bursts; k++) begin
      begin_at = first + burst_start[k];

      // Clear the marks well ahead of the burst
      while (cycle < begin_at - 90)
        @(posedge clk);
      reg_peek(12'h070, value, resp);
      lost += value;
      if (value != 0)
        fail($sformatf("LOST_MESSAGES %0d before burst %0d", value, k));
      reg_write(12'h004, 32'h1);
      phase = (model.tick_count + begin_at - cycle - 1) % int'(model.tick_period);

      watch_duplicate(begin_at + STEADY_PROBE, latency);
      while (cycle < begin_at + 150)
        @(posedge clk);
      reg_peek(12'h07C, value, resp);
      mark = int'(value[8 * slice +: 7]);

      if (pass_at(phase) == 1)
        in_pass++;
      if (pass_at(phase) == 0)
        clear_of_pass++;
      $display("steady_bursts: burst %0d at bank %0d, tick phase %0d: INTAKE_HWM %0d, duplicate triggers after %0d cycles",
               k, burst_bank[k], phase, mark, latency);
      if (latency < 0 || latency > TRIGGER_LATENCY + 1 || latency != baseline)
        fail($sformatf("duplicate %0d cycles after burst %0d triggered after %0d cycles, %0d expected", STEADY_PROBE, k,
                       latency, baseline));
      if (!first_mark.exists(burst_bank[k]))
        first_mark[burst_bank[k]] = mark;
      else if (mark != first_mark[burst_bank[k]])
        fail($sformatf("INTAKE_HWM %0d after burst %0d at bank %0d, %0d after the first burst there", mark, k,
                       burst_bank[k], first_mark[burst_bank[k]]));
      if (pass_at(phase) == 0 && mark != predicted[burst_bank[k]])
        fail($sformatf("INTAKE_HWM %0d after burst %0d with no pass, %0d expected", mark, k, predicted[burst_bank[k]]));
    end
    wait_traffic();
    drain(2000);
    reg_peek(12'h070, value, resp);
    lost += value;
    $display("steady_bursts: %0d bursts in a pass and %0d clear of one, LOST_MESSAGES %0d, %0d intake-drop records, %0d intake-drop pulses",
             in_pass, clear_of_pass, lost, drop_records.size(), trig_count[6]);
    if (lost != 0)
      fail($sformatf("%0d messages lost in steady traffic with bursts", lost));
    if (drop_records.size() != 0 || trig_count[6] != 0)
      fail($sformatf("%0d intake-drop records and %0d intake-drop pulses in steady traffic with bursts",
                     drop_records.size(), trig_count[6]));
    if (in_pass == 0 || clear_of_pass == 0)
      fail("the bursts did not cover both a running pass and none");

    // Restart the counters with nothing in flight, since the clears above met traffic
    reg_write(12'h004, 32'h1);
  endtask

  // Uniform traffic at the full rate with a burst at bank 0 of each slice in turn every 200 cycles
  task automatic test_bank0_bursts();
    int bursts;
    int next;
    int io_percent;
    logic [31:0] value;
    logic [1:0] resp;
    bursts = 100;
    void'($value$plusargs("bursts=%d", bursts));
    reg_write(12'h014, 32'h3FFF);
    reg_write(12'h00C, 32'd512);
    $display("bank0_bursts: %0d bursts at bank 0 amid uniform traffic at the full rate, TICK 512", bursts);
    io_percent = gen_io_percent;
    gen_io_percent = 0;
    gen_full_percent = 100;
    gen_left = 1000000;
    wait_cycles(300);
    next = cycle;
    for (int k = 0; k < bursts; k++) begin
      while (cycle < next)
        @(posedge clk);
      burst_slice = k % 4;
      burst_bank = 0;
      burst_flits[0] = 2;
      burst_flits[1] = 2;
      next += STEADY_PERIOD;
      if (k % 10 == 9) begin
        reg_peek(12'h070, value, resp);
        $display("bank0_bursts: %0d bursts, LOST_MESSAGES %0d, %0d model errors", k + 1, value, model.errors);
      end
    end
    while (cycle < next)
      @(posedge clk);
    gen_left = 0;
    gen_io_percent = io_percent;
    gen_full_percent = 80;
    drain(3000);
    reg_peek(12'h070, value, resp);
    $display("bank0_bursts: LOST_MESSAGES %0d after %0d bursts, %0d intake-drop records", value, bursts,
             drop_records.size());
    if (value != 0)
      fail($sformatf("%0d messages lost in %0d bursts at bank 0 amid uniform traffic", value, bursts));
    if (drop_records.size() != 0)
      fail($sformatf("%0d intake-drop records in the bursts", drop_records.size()));
  endtask

  // Partitions leave reset 5 edges after the first edge that samples rst_n high, and the first
  // half-flit that can be used is sampled 136 edges after it
  localparam int RELEASE_EDGES = 5;
  localparam int READY_EDGES = 136;

  // rst_n low for ten cycles while slice 0 holds a burst, then a good half-flit at every edge
  task automatic test_reset_release();
    int first;
    int release_edge;
    int planned;
    int flit;
    int seen [int];
    logic [31:0] data;
    logic [1:0] resp;
    reg_write(12'h014, 32'h3FFF);
    $display("reset_release: first used half-flit sampled %0d edges after the release at power-up", ready_latency);
    if (ready_latency != READY_EDGES)
      fail($sformatf("first half-flit used %0d edges after the release, %0d expected", ready_latency, READY_EDGES));

    // Reset while slice 0 holds most of a burst
    for (int k = 0; k < 4; k++)
      plan_lanes(4, 0, 4, 0);
    first = queue_plan(0);
    while (cycle < first + 14)
      @(posedge clk);
    $display("reset_release: rst_n low for ten edges from edge %0d, slice 0 holding the burst", cycle + 1);
    rst_request = 0;
    wait_cycles(10);
    pool_clear();
    late_owed.delete();
    held_tags[0].delete();
    held_tags[1].delete();

    // From the first edge that samples rst_n high, one half-flit at every edge. Every first half
    // holds an orphan release whose tag names its flit, and flit 70 starts at the release + 140.
    @(negedge clk);
    rst_request = 1;
    planned = cycle + 2;
    script_at = planned;
    for (flit = 0; flit < 90; flit++) begin
      add(0, 0, 2, 12'h800 + flit);
      push_flit(0, 0, 0, 2, take_number(0), 16'hFFFF, 0);
    end
    push_idle(1, 180);
    wait_cycles(2);
    release_edge = reset_release;
    if (release_edge != planned)
      fail($sformatf("rst_n released at edge %0d, %0d intended", release_edge, planned));
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 12; c++) begin
        owed[d][c] = 0;
        gen_balance[d][c] = 32;
      end
    slice_records.delete();
    wait_traffic();
    drain(600);
    sync_credits();

    // Counters: edges r to r+5 are not counted, r+6 to r+135 are discarded, the rest used
    reg_peek(12'h068, data, resp);
    $display("reset_release: DISCARD_DN %0d, %0d expected", data, READY_EDGES - RELEASE_EDGES - 1);
    if (data != READY_EDGES - RELEASE_EDGES - 1)
      fail($sformatf("DISCARD_DN %0d after the release, %0d expected", data, READY_EDGES - RELEASE_EDGES - 1));
    reg_peek(12'h040, data, resp);
    $display("reset_release: HALF_ACCEPT_DN %0d, %0d expected", data, 180 - READY_EDGES);
    if (data != 180 - READY_EDGES)
      fail($sformatf("HALF_ACCEPT_DN %0d after the release, %0d expected", data, 180 - READY_EDGES));
    reg_peek(12'h070, data, resp);
    if (data != 0)
      fail($sformatf("LOST_MESSAGES %0d after a reset, 0 expected", data));

    // Orphans: one from every flit whose first half came at r+136 or later, with the source time
    // of the time base that starts at r+5
    foreach (slice_records[i]) begin
      flit = int'(slice_records[i][53:38]) - 12'h800;
      seen[flit] = 1;
      if (int'(slice_records[i][95:64]) != 2 * flit + 6 - RELEASE_EDGES)
        fail($sformatf("orphan of flit %0d has source time %0d, %0d expected", flit, slice_records[i][95:64],
                       2 * flit + 6 - RELEASE_EDGES));
    end
    for (flit = 0; flit < 90; flit++)
      if (seen.exists(flit) != (2 * flit >= READY_EDGES))
        fail($sformatf("flit %0d, first half sampled at the release + %0d, %s", flit, 2 * flit,
                       seen.exists(flit) ? "was used" : "gave no orphan record"));
    $display("reset_release: %0d orphan records, the first from flit %0d at the release + %0d", seen.size(),
             READY_EDGES / 2, READY_EDGES);
  endtask

  // Sweep passes with many entries to report
  task automatic test_sweep_bound();
    int tag;
    int first;
    int last;
    int stamp;
    int unit;
    int words;
    int alloc_dir [4] = '{0, 1, 1, 0};
    int alloc_type [4] = '{7, 8, 1, 1};
    int release_dir [4] = '{1, 0, 0, 1};
    int release_type [4] = '{6, 9, 2, 4};
    bit word_seen [128];
    logic [31:0] drops [2];
    logic [1:0] resp;
    reg_write(12'h014, 32'h3FFF);
    reg_write(12'h00C, 32'd1024);

    // Two entries in every word of slice 0 bank 0, made due together by lowering the timeout
    // between passes, with the bank idle
    $display("sweep_bound: 256 entries due in one pass of an idle bank");
    for (int w = 0; w < 128; w++) begin
      add(0, 0, 7, w << 5);
      add(1, 0, 8, w << 5);
      send(0);
      send(1);
      push_idle(0, 1);
      push_idle(1, 1);
      if (w % 8 == 7) begin
        align_scripts();
        @(posedge clk);
      end
    end
    align_scripts();
    wait_traffic();
    first = model.coarse_time;
    while (model.coarse_time < first + 2 || model.tick_count != 720)
      @(posedge clk);
    sweep_case_start(drops[0]);
    reg_write(12'h010, 32'hC8C8_0101);
    for (int waited = 0; waited < 6000 && model.open_leaks() > 0; waited += 16)
      wait_cycles(16);
    drain(400);
    reg_peek(12'h074, drops[1], resp);

    // Each visit marks both entries of its word, queues the M2S Tag event and drops the BITag one
    first = 32'h7FFF_FFFF;
    last = -1;
    words = 0;
    foreach (leak_records[i]) begin
      stamp = int'(leak_records[i][95:64]);
      first = (stamp < first) ? stamp : first;
      last = (stamp > last) ? stamp : last;
      if (leak_records[i][59:57] == 3'd0 && leak_records[i][42:38] == 5'd0 && !word_seen[leak_records[i][49:43]]) begin
        word_seen[leak_records[i][49:43]] = 1;
        words++;
      end
    end
    expect_count("leak records", leak_records.size(), 128);
    expect_count("words of the bank with a leak record", words, 128);
    expect_count("leak records of M2S Tag", space_count(leak_records, 0), 128);
    expect_count("EVENT_DROPS increase", drops[1] - drops[0], 128);
    expect_count("leaked-tag trigger pulses", trig_count[4], 128);
    expect_count("event-dropped trigger pulses", trig_count[13], 128);
    $display("sweep_bound: first and last visit %0d cycles apart, 512 at most", last - first);
    if (last < 0 || last - first > 512)
      fail($sformatf("a pass of an idle bank took %0d cycles from its first visit to its last, 512 at most", last - first));

    // Release the 256 entries, each a late release if its entry was marked
    late_records.delete();
    for (int w = 0; w < 128; w++) begin
      add(1, 0, 6, w << 5);
      add(0, 0, 9, w << 5);
      send(0);
      send(1);
      push_idle(0, 1);
      push_idle(1, 1);
      if (w % 8 == 7) begin
        align_scripts();
        @(posedge clk);
      end
    end
    align_scripts();
    wait_traffic();
    drain(600);
    expect_count("late releases", late_records.size(), 256);
    expect_count("late releases of BITag", space_count(late_records, 1), 128);

    // A leak storm: every space of 32 words of every bank allocated within one tick, all due
    // in one pass with the timeout at its limit of 124
    $display("sweep_bound: 3,072 entries due in one pass at a timeout of 124 ticks");
    reg_write(12'h00C, 32'd512);
    reg_write(12'h010, 32'h7C7C_7C7C);
    while (model.tick_count != 20)
      @(posedge clk);
    for (int step = 0; step < 384; step++) begin
      for (int pair = 0; pair < 2; pair++) begin
        unit = 2 * step + pair;
        tag = ((32 + unit / 24) << 5) | (((unit % 24) % 6) << 2) | ((unit % 24) / 6);
        for (int space = 0; space < 4; space++)
          add(alloc_dir[space], step % 2, alloc_type[space], tag);
      end
      if (step % 2 == 1) begin
        send(0);
        send(1);
        @(posedge clk);
      end
    end
    align_scripts();
    wait_traffic();
    first = model.coarse_time;
    $display("sweep_bound: allocations done at coarse time %0d, waiting 136 ticks", first);
    sweep_case_start(drops[0]);
    while (model.coarse_time < first + 136)
      wait_cycles(64);
    for (int waited = 0; waited < 8000 && model.open_leaks() > 0; waited += 16)
      wait_cycles(16);
    drain(400);
    reg_peek(12'h074, drops[1], resp);

    // Every visit finds all four spaces of its word due and queues the M2S Tag event at most
    first = 32'h7FFF_FFFF;
    last = -1;
    foreach (leak_records[i]) begin
      stamp = int'(leak_records[i][95:64]);
      first = (stamp < first) ? stamp : first;
      last = (stamp > last) ? stamp : last;
    end
    $display("sweep_bound: %0d leak records over %0d cycles, EVENT_DROPS rose by %0d", leak_records.size(),
             last - first, drops[1] - drops[0]);
    expect_count("leak records of M2S Tag", space_count(leak_records, 0), leak_records.size());
    expect_count("leak records and EVENT_DROPS increase together", leak_records.size() + drops[1] - drops[0], 3072);
    $display("sweep_bound: %0d leaked-tag and %0d event-dropped trigger pulses, equal and at least 32 expected",
             trig_count[4], trig_count[13]);
    if (trig_count[4] < 32 || trig_count[13] != trig_count[4])
      fail($sformatf("%0d leaked-tag and %0d event-dropped trigger pulses, equal and at least 32 expected",
                     trig_count[4], trig_count[13]));

    // Release every entry, each a late release if it was marked before its age wrapped. Release
    // one space at a time, two entries of different banks in four cycles, because a bank that
    // takes several releases in a row can find its event queue full. Send a flit in the other
    // direction as well, which carries the credit returns of the releasing one.
    late_records.delete();
    for (int space = 0; space < 4; space++) begin
      for (unit = 0; unit < 768; unit += 2) begin
        for (int pair = 0; pair < 2; pair++) begin
          tag = ((32 + (unit + pair) / 24) << 5) | ((((unit + pair) % 24) % 6) << 2) | (((unit + pair) % 24) / 6);
          add(release_dir[space], pair, release_type[space], tag);
        end
        send(0);
        send(1);
        push_idle(0, 2);
        push_idle(1, 2);
        @(posedge clk);
      end
    end
    align_scripts();
    wait_traffic();
    drain(2000);
    reg_peek(12'h074, drops[0], resp);
    expect_count("late releases", late_records.size(), 3072);
    expect_count("EVENT_DROPS increase while releasing", drops[0] - drops[1], 0);
  endtask

  // Main sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model.verbose = $test$plusargs("verbose");
    void'($value$plusargs("print_limit=%d", model.print_limit));
    void'($value$plusargs("io_percent=%d", gen_io_percent));
    void'($value$plusargs("noise_percent=%d", gen_noise));
    if ($test$plusargs("clean_upper"))
      gen_upper_noise = 0;
    builder.state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 12; c++) begin
        gen_balance[d][c] = 32;
        owed[d][c] = 0;
      end
    pool_clear();
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    power_up();
    $display("checker ready at cycle %0d", ready_at);
    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "latency": test_latency();
      "resets": test_resets();
      "short_reset": test_short_reset();
      "replay": test_replay();
      "gap_expiry": test_gap_expiry();
      "half_pairing": test_half_pairing();
      "hazards": test_hazards();
      "sweep": test_sweep();
      "events": test_events();
      "intake_burst": test_intake_burst();
      "intake_reuse": test_intake_reuse();
      "intake_drop": test_intake_drop();
      "reset_release": test_reset_release();
      "sweep_bound": test_sweep_bound();
      "steady_bursts": test_steady_bursts();
      "bank0_bursts": test_bank0_bursts();
      "empty_cycles": test_empty_cycles();
      "hwm_wide": test_hwm_wide();
      "lost_clear": test_lost_clear();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // Watchdog, with room in the sweep run for the coarse time to wrap
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && (name == "sweep" || name == "sweep_bound"))
      max_cycles = 110000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    #(real'(max_cycles) * period_ns);
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
