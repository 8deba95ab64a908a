// Slice bank pipeline
module tcc_slice_bank
  import tcc_pkg::*;
#(
  parameter  int BANKS   = 8,
  parameter  int BANK    = 0,
  localparam int UPPER_W = (BANKS == 8) ? 4 : 5,
  localparam int TIME_W  = 12 - UPPER_W,
  localparam int MSG_W   = 39 + UPPER_W
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             slice_id,
  input  logic [31:0]            cycle,
  input  logic [31:8]            cycle_before,

  // Clear walk
  input  logic                   walking,
  input  logic [6:0]             walk_addr,

  // Sweep
  input  logic                   sweep_tick,
  input  logic [TIME_W-1:0]      sweep_time,
  input  logic [3:0][TIME_W-1:0] window_low,
  input  logic [3:0]             window_wrap,

  // Message from the intake
  input  logic                   head_valid,
  input  logic [MSG_W-1:0]       head_msg,
  input  logic                   backlog,
  output logic                   sweep_claim,

  // Events
  output logic                   event_valid,
  output logic [SEV_W-1:0]       event_data,
  input  logic                   event_pop,
  output logic [5:0]             detect,
  output logic [2:0]             drop
);

  // Message fields
  localparam int M_UPPER   = 7;
  localparam int M_SPACE   = M_UPPER + UPPER_W;
  localparam int M_ACTION  = M_SPACE + 2;
  localparam int M_DIR     = M_ACTION + 3;
  localparam int M_TYPE    = M_DIR + 1;
  localparam int M_CAPSEQ  = M_TYPE + 4;
  localparam int M_FLITSEQ = M_CAPSEQ + 5;
  localparam int M_STAMP   = M_FLITSEQ + 9;

  localparam int EVENT_DEPTH = 2;

  // Entry states
  localparam logic [2:0] ST_FREE    = 3'd0;
  localparam logic [2:0] ST_INVALID = 3'd7;

  function automatic logic [2:0] open_state(input logic leaked, input logic open_a, input logic open_b);
    logic [2:0] state;
    if (open_a && open_b)
      state = 3'd1;
    else if (open_a)
      state = 3'd2;
    else
      state = 3'd3;
    return leaked ? state + 3'd3 : state;
  endfunction

  function automatic logic parity16(input logic [15:0] value);
    logic [7:0] level1;
    logic [3:0] level2;
    logic [1:0] level3;
    for (int i = 0; i < 8; i++)
      level1[i] = value[2*i] ^ value[2*i + 1];
    for (int i = 0; i < 4; i++)
      level2[i] = level1[2*i] ^ level1[2*i + 1];
    for (int i = 0; i < 2; i++)
      level3[i] = level2[2*i] ^ level2[2*i + 1];
    return level3[0] ^ level3[1];
  endfunction

  // Sweep state
  logic       sweep_active;
  logic       sweep_again;
  logic [6:0] sweep_word;
  logic [1:0] idle_run;
  logic       sweep_settle;

  // U stage registers
  logic                 u_valid;
  logic                 u_sweep;
  logic                 u_alloc;
  logic                 u_release;
  logic [3:0]           u_target;
  logic [6:0]           u_word;
  logic                 forward;
  logic [MSG_W-1:0]     u_msg;
  logic                 u_alloc_parity;
  logic [63:0]          w_word;

  // Event queue
  logic [EVENT_DEPTH-1:0][SEV_W-1:0] event_mem;
  logic                              event_write;
  logic                              event_read;
  logic [1:0]                        event_count;

  // Choose an update or a sweep visit
  logic       sweep_issue;
  logic       issue;
  logic       read_enable;
  logic [6:0] read_addr;

  assign sweep_issue = sweep_claim | (sweep_active & ~(u_valid & u_sweep) & ~sweep_settle & ~head_valid);
  assign issue       = head_valid & ~sweep_claim;
  assign read_enable = issue | sweep_issue;
  assign read_addr   = sweep_issue ? sweep_word : head_msg[6:0];

  // Decode the operation for U, so that the loop starts from registered selects
  logic [1:0] head_space;
  logic [2:0] head_action;

  assign head_space  = head_msg[M_SPACE +: 2];
  assign head_action = head_msg[M_ACTION +: 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid   <= 1'b0;
      u_sweep   <= 1'b0;
      u_alloc   <= 1'b0;
      u_release <= 1'b0;
      u_target  <= '0;
      forward   <= 1'b0;
    end else begin
      u_valid   <= read_enable;
      u_sweep   <= sweep_issue;
      u_alloc   <= issue & ~head_action[2];
      u_release <= issue & head_action[2];
      for (int e = 0; e < 4; e++)
        u_target[e] <= issue & (head_space == 2'(e));
      forward   <= u_valid & (read_addr == u_word);
    end
  end

  always_ff @(posedge clk)
    u_word <= read_addr;

  // Hold the message for U
  logic msg_clk;

  tcc_clock_gate u_msg_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (msg_clk)
  );

  logic [2:0] head_alloc_state;

  assign head_alloc_state = open_state(1'b0, head_action[0], head_action[1]);

  always_ff @(posedge msg_clk) begin
    u_msg          <= head_msg;
    u_alloc_parity <= ^{head_alloc_state, head_msg[M_UPPER +: UPPER_W]};
  end

  logic [1:0]         u_space;
  logic [2:0]         u_action;
  logic [UPPER_W-1:0] u_upper;
  logic               release_b;

  assign u_space   = u_msg[M_SPACE +: 2];
  assign u_action  = u_msg[M_ACTION +: 3];
  assign u_upper   = u_msg[M_UPPER +: UPPER_W];
  assign release_b = u_action[0];

  // The allocated entry needs only the time parity in U
  logic [2:0]  alloc_state;
  logic [15:0] alloc_entry;

  assign alloc_state = open_state(1'b0, u_action[0], u_action[1]);
  assign alloc_entry = {u_alloc_parity ^ (^sweep_time), alloc_state, u_upper, sweep_time};

  // Bank macro
  logic        write_enable;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;

  assign write_enable = walking | u_valid;
  assign write_addr   = walking ? walk_addr : u_word;

  tcc_bank_ram u_ram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // Take the word just written from W, because the macro read of it is undefined
  logic [63:0] word_now;

  assign word_now = forward ? w_word : read_data;

  // Split the word into entries
  logic [3:0][15:0]        entry;
  logic [3:0][2:0]         entry_state;
  logic [3:0][UPPER_W-1:0] entry_upper;
  logic [3:0][TIME_W-1:0]  entry_time;
  logic [3:0]              entry_bad;
  logic [3:0]              entry_free;

  always_comb
    for (int e = 0; e < 4; e++) begin
      entry[e]       = word_now[16*e +: 16];
      entry_state[e] = entry[e][14:12];
      entry_upper[e] = entry[e][11:TIME_W];
      entry_time[e]  = entry[e][TIME_W-1:0];
      entry_bad[e]   = parity16(entry[e]) | (entry_state[e] == ST_INVALID);
      entry_free[e]  = (entry_state[e] == ST_FREE);
    end

  // Apply the message to every entry, the mask keeps only its own
  logic [3:0]       same_upper;
  logic [3:0]       open_a;
  logic [3:0]       open_b;
  logic [3:0]       part_open;
  logic [3:0]       close;
  logic [3:0]       clear;
  logic [3:0][2:0]  rest_state;
  logic [3:0][15:0] alloc_out;
  logic [3:0][15:0] release_out;

  always_comb
    for (int e = 0; e < 4; e++) begin
      logic [2:0]  state;
      logic        rest_a;
      logic        rest_b;
      logic [15:0] released;

      state         = entry_state[e];
      same_upper[e] = (entry_upper[e] == u_upper);
      open_a[e]     = (state == 3'd1) | (state == 3'd2) | (state == 3'd4) | (state == 3'd5);
      open_b[e]     = (state == 3'd1) | (state == 3'd3) | (state == 3'd4) | (state == 3'd6);
      part_open[e]  = release_b ? open_b[e] : open_a[e];
      rest_a        = open_a[e] & release_b;
      rest_b        = open_b[e] & ~release_b;
      rest_state[e] = open_state(state[2], rest_a, rest_b);
      close[e]      = same_upper[e] & part_open[e];

      // A release that closes the last part, or meets a bad entry, leaves the entry free
      clear[e]       = entry_bad[e] | (close[e] & ~rest_a & ~rest_b);
      released       = {entry[e][15] ^ (^state) ^ (^rest_state[e]), rest_state[e], entry[e][11:0]};
      release_out[e] = clear[e] ? 16'd0 : close[e] ? released : entry[e];
      alloc_out[e]   = (entry_bad[e] | entry_free[e]) ? alloc_entry : entry[e];
    end

  // Check every entry for the sweep
  logic [3:0]       in_window;
  logic [3:0]       report;
  logic [3:0][15:0] entry_marked;

  always_comb
    for (int e = 0; e < 4; e++) begin
      logic [2:0] leak_state;

      if (window_wrap[e])
        in_window[e] = (entry_time[e] >= window_low[e]) | (entry_time[e] <= sweep_time);
      else
        in_window[e] = (entry_time[e] >= window_low[e]) & (entry_time[e] <= sweep_time);
      report[e] = entry_bad[e] | (~entry_free[e] & ~entry_state[e][2] & ~in_window[e]);

      // Carry the stored parity over, so the loop sees only the state bits
      leak_state      = entry_state[e] + 3'd3;
      entry_marked[e] = entry_bad[e] ? 16'd0
                      : {entry[e][15] ^ (^entry_state[e]) ^ (^leak_state), leak_state, entry[e][11:0]};
    end

  // Pick the entry in the lowest space for the event queue
  logic [3:0] pick;
  logic [1:0] pick_space;
  logic       event_space;

  always_comb begin
    pick       = '0;
    pick_space = '0;
    for (int e = 3; e >= 0; e--)
      if (report[e]) begin
        pick       = 4'b0001 << e;
        pick_space = 2'(e);
      end
  end

  // Leave out the pop of this cycle, as the interface decides room by the count at the start of the cycle
  assign event_space = (event_count != 2'(EVENT_DEPTH));

  // Write the whole word on a sweep visit, so the mask does not wait for the age checks
  always_comb
    for (int e = 0; e < 4; e++)
      write_mask[16*e +: 16] = {16{walking | u_sweep | u_target[e]}};

  // Merge the new entries into the word
  // A visit marks every entry that it reports, whether or not its event finds
  // room, so the write data waits only for the age checks and not for the pick.
  logic [3:0][15:0] sweep_out;
  logic [63:0]      merged;

  always_comb
    for (int e = 0; e < 4; e++) begin
      sweep_out[e]           = report[e] ? entry_marked[e] : entry[e];
      write_data[16*e +: 16] = ({16{u_alloc}} & alloc_out[e])
                             | ({16{u_release}} & release_out[e])
                             | ({16{u_sweep}} & sweep_out[e]);
      merged[16*e +: 16]     = (u_sweep | u_target[e]) ? write_data[16*e +: 16] : entry[e];
    end

  // Hold the merged word for the next access
  logic w_clk;

  tcc_clock_gate u_w_gate (
    .clk     (clk),
    .enable  (u_valid),
    .scan_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk)
    w_word <= merged;

  // Find the event of the update
  logic       current_bad;
  logic       current_free;
  logic       current_same;
  logic       current_close;
  logic       current_leaked;
  logic       update_event;
  logic [3:0] update_class;

  always_comb begin
    current_bad    = |(entry_bad & u_target);
    current_free   = |(entry_free & u_target);
    current_same   = |(same_upper & u_target);
    current_close  = |(close & u_target);
    current_leaked = entry_state[u_space][2];
  end

  always_comb begin
    if (current_bad) begin
      update_event = 1'b1;
      update_class = EV_PARITY;
    end else if (!u_action[2]) begin
      update_event = ~current_free;
      update_class = current_same ? EV_DUP : EV_COLLIDE;
    end else if (current_close) begin
      update_event = current_leaked;
      update_class = EV_LATE;
    end else begin
      update_event = 1'b1;
      update_class = EV_ORPHAN;
    end
  end

  // Build the event
  logic                event_hit;
  logic [3:0]          event_class;
  logic [UPPER_W-1:0]  event_upper;
  logic [2:0]          event_bank;
  logic [15:0]         event_tag;
  logic [31:0]         event_stamp;
  logic                stamp_wrap;
  logic [SEV_W-1:0]    event_in;

  assign event_hit   = u_valid & (u_sweep ? (|report) : update_event);
  assign event_class = u_sweep ? ((|(entry_bad & pick)) ? EV_PARITY : EV_LEAK) : update_class;
  assign event_upper = u_sweep ? entry_upper[pick_space] : u_upper;

  if (BANKS == 8) begin : g_full
    assign event_bank = 3'(BANK);
  end else begin : g_folded
    assign event_bank = event_upper[4] ? 3'(BANK + BANKS) : 3'(BANK);
  end

  assign event_tag = {event_upper[3:0], u_word, event_bank, slice_id};

  // Rebuild the capture cycle from its low bits, as a message waits fewer than 256 cycles
  assign stamp_wrap  = (u_msg[M_STAMP +: 8] > cycle[7:0]);
  assign event_stamp = u_sweep ? cycle : {stamp_wrap ? cycle_before : cycle[31:8], u_msg[M_STAMP +: 8]};

  always_comb begin
    event_in = '0;
    event_in[SEV_CLASS_LO +: 4]  = event_class;
    event_in[SEV_SPACE_LO +: 2]  = u_sweep ? pick_space : u_space;
    event_in[SEV_TAG_LO +: 16]   = event_tag;
    event_in[SEV_STAMP_LO +: 32] = event_stamp;
    if (!u_sweep) begin
      event_in[SEV_DIR]              = u_msg[M_DIR];
      event_in[SEV_TYPE_LO +: 4]     = u_msg[M_TYPE +: 4];
      event_in[SEV_CAPSEQ_LO +: 5]   = u_msg[M_CAPSEQ +: 5];
      event_in[SEV_FLITSEQ_LO +: 9]  = u_msg[M_FLITSEQ +: 9];
      event_in[SEV_ACTION_LO +: 3]   = u_action;
    end
  end

  // Count the events that find no room
  // A visit queues at most the event of its picked entry and drops the rest.
  logic [2:0] report_count;
  logic [2:0] drop_count;

  always_comb begin
    report_count = '0;
    for (int e = 0; e < 4; e++)
      report_count = report_count + 3'(report[e]);
  end

  always_comb begin
    if (!u_valid)
      drop_count = '0;
    else if (u_sweep)
      drop_count = report_count - 3'((|report) & event_space);
    else
      drop_count = {2'b00, update_event & ~event_space};
  end

  // Register detections ahead of the queue
  // Every class that a visit reports is detected, queued or dropped.
  logic [5:0] sweep_detect;
  logic [5:0] update_detect;

  always_comb begin
    sweep_detect                = '0;
    sweep_detect[3'(EV_PARITY)] = |(report & entry_bad);
    sweep_detect[3'(EV_LEAK)]   = |(report & ~entry_bad);
    for (int c = 0; c < 6; c++)
      update_detect[c] = update_event & (update_class == 4'(c));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect <= '0;
      drop   <= '0;
    end else begin
      detect <= {6{u_valid}} & (u_sweep ? sweep_detect : update_detect);
      drop   <= drop_count;
    end
  end

  // Queue events
  logic event_head;
  logic event_tail;

  assign event_write = event_hit & event_space;
  assign event_read  = event_pop;
  // Offer no event that the pop of this cycle already takes
  assign event_valid = (event_count == 2'd2) | ((event_count == 2'd1) & ~event_pop);
  assign event_data  = event_mem[event_head];

  for (genvar d = 0; d < EVENT_DEPTH; d++) begin : g_event
    logic event_clk;

    tcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (event_write & (event_tail == 1'(d))),
      .scan_en (scan_en),
      .gclk    (event_clk)
    );

    logic [SEV_W-1:0] stored;

    always_ff @(posedge event_clk)
      stored <= event_in;

    assign event_mem[d] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_head  <= 1'b0;
      event_tail  <= 1'b0;
      event_count <= '0;
    end else begin
      event_head  <= event_head ^ event_read;
      event_tail  <= event_tail ^ event_write;
      event_count <= event_count + 2'(event_write) - 2'(event_read);
    end
  end

  // Step the sweep a cycle after the visit, which keeps the pointer update out of the U loop
  // The settle cycle that holds off the next visit is also the step.
  logic       pass_end;
  logic       active_next;
  logic [1:0] idle_next;
  logic       force_due;
  logic       defer;
  logic [7:0] defer_left;

  assign pass_end = sweep_settle & (sweep_word == 7'd127);

  always_comb begin
    if (pass_end)
      active_next = sweep_again | sweep_tick;
    else if (sweep_tick)
      active_next = 1'b1;
    else
      active_next = sweep_active;

    if (!sweep_active || sweep_issue)
      idle_next = '0;
    else if (idle_run != 2'd3)
      idle_next = idle_run + 2'd1;
    else
      idle_next = idle_run;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_again  <= 1'b0;
      sweep_word   <= '0;
      idle_run     <= '0;
      sweep_settle <= 1'b0;
      sweep_claim  <= 1'b0;
      defer_left   <= 8'd128;
    end else begin
      sweep_settle <= u_valid & u_sweep;

      if (sweep_settle)
        sweep_word <= sweep_word + 7'd1;

      if (pass_end)
        sweep_again <= 1'b0;
      else if (sweep_tick)
        sweep_again <= sweep_active;

      sweep_active <= active_next;
      idle_run     <= idle_next;

      // Decide a cycle ahead that the sweep takes the next cycle by force, so the
      // intake sees the issue of its head from registers alone
      sweep_claim <= force_due & ~defer;

      // Restart the deferral allowance with every pass
      if ((active_next & ~sweep_active) | (pass_end & active_next))
        defer_left <= 8'd128;
      else if (force_due & defer)
        defer_left <= defer_left - 8'd1;
    end
  end

  // Defer a forced visit while the intake holds a backlog for this bank, within the allowance,
  // so that a burst at one bank drains at the full issue rate and a pass still ends in 640 cycles
  assign force_due = active_next & ~sweep_issue & ~(u_valid & u_sweep) & (idle_next == 2'd3);
  assign defer     = backlog & (defer_left != 8'd0);

endmodule
