// Tag tracker slice
module tcc_slice
  import tcc_pkg::*;
#(
  parameter int BANKS = 6
) (
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic [1:0]               slice_id,

  // Broadcast lanes
  input  logic [LANES*LANE_W-1:0]  lane_data,

  // Configuration
  input  logic                     cfg_tick,
  input  logic [7:0]               cfg_time,
  input  logic [31:0]              cfg_timeout,
  input  logic                     cfg_clear,

  // Events to the merge
  output logic                     evt_slice_valid,
  output logic [SEV_W-1:0]         evt_slice_data,
  input  logic                     evt_slice_credit,
  output logic [STRIG_W-1:0]       evt_slice_trig,
  output logic [3:0]               evt_slice_lost,
  output logic [3:0]               evt_slice_drop,
  output logic                     evt_slice_ready,
  output logic [6:0]               evt_slice_hwm,

  // Scan
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]               scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]               scan_out
);

  localparam int UPPER_W = (BANKS == 8) ? 4 : 5;
  localparam int TIME_W  = 12 - UPPER_W;
  localparam int MSG_W   = 39 + UPPER_W;

  // Port registers
  logic                    rst_q;
  logic [1:0]              slice_id_q;
  logic                    tick_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]              time_q;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]             timeout_q;
  logic                    clear_q;
  logic                    credit_q;

  always_ff @(posedge clk) begin
    rst_q      <= rst_sync_n;
    slice_id_q <= slice_id;
    tick_q     <= cfg_tick;
    time_q     <= cfg_time;
    timeout_q  <= cfg_timeout;
    clear_q    <= cfg_clear;
    credit_q   <= evt_slice_credit;
  end

  // Clear every bank word after reset
  logic       walking;
  logic [6:0] walk_addr;
  logic       ready;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      walking   <= 1'b1;
      walk_addr <= '0;
      ready     <= 1'b0;
    end else if (walking) begin
      walk_addr <= walk_addr + 7'd1;
      if (walk_addr == 7'd127) begin
        walking <= 1'b0;
        ready   <= 1'b1;
      end
    end
  end

  // Find the ready flag of the next cycle, in which the intake ranks the lanes registered now
  logic ready_next;

  assign ready_next = rst_q & (ready | (walking & (walk_addr == 7'd127)));

  // Drive the port from its own copy of the flag, which keeps the port path short
  always_ff @(posedge clk)
    evt_slice_ready <= ready_next;

  // Decode every lane at the input register
  localparam int BODY_W = MSG_W - 9;

  logic [LANES-1:0]             lane_mine;
  logic [LANES-1:0][2:0]        lane_bank;
  logic [LANES-1:0]             lane_late;
  logic [LANES-1:0][BODY_W-1:0] lane_body;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [LANE_W-1:0]  lane;
    logic [15:0]        tag;
    logic [1:0]         space;
    logic [2:0]         bank;
    logic [UPPER_W-1:0] upper;

    assign lane  = lane_data[LANE_W*i +: LANE_W];
    assign tag   = lane[L_TAG_LO +: 16];
    assign space = lane[L_SPACE_LO +: 2];

    // Fold banks above BANKS onto the low banks and keep the fold bit as an upper bit
    if (BANKS == 8) begin : g_full
      assign bank  = tag[4:2];
      assign upper = tag[15:12];
    end else begin : g_folded
      logic high;
      assign high  = (tag[4:2] >= 3'(BANKS));
      assign bank  = high ? tag[4:2] - 3'(BANKS) : tag[4:2];
      assign upper = {high, tag[15:12]};
    end

    // Compare against the registered slice number, which is tied at the top and never
    // changes, so the port's input budget is not spent on the compare. Fold in the
    // ready flag here, which keeps its register off the rank logic.
    always_ff @(posedge clk) begin
      lane_mine[i] <= lane[L_VALID] & (tag[1:0] == slice_id_q) & ready_next;
      lane_bank[i] <= bank;
      // Lanes of the releasing direction of their space follow the allocating ones
      lane_late[i] <= (i >= 4) ^ space[1] ^ space[0];
      lane_body[i] <= {lane[L_FLITSEQ_LO +: 9],
                       lane[L_CAPSEQ_LO +: 5],
                       lane[L_TYPE_LO +: 4],
                       lane[L_ACTION_LO +: 3],
                       space,
                       upper,
                       tag[11:5]};
    end
  end

  // Count cycles from the release of reset
  logic [31:0] cycle;

  always_ff @(posedge clk) begin
    if (!rst_q)
      cycle <= '0;
    else
      cycle <= cycle + 32'd1;
  end

  // Keep the upper count of 256 cycles ago for rebuilding message stamps. A message can
  // wait up to about 130 cycles behind a full overflow, so six stamp bits are too few.
  logic [31:8] cycle_before;

  always_ff @(posedge clk) begin
    if (!rst_q)
      cycle_before <= '1;
    else if (cycle[7:0] == 8'd255)
      cycle_before <= cycle[31:8];
  end

  // Turn each timeout into the oldest allocation time that has not leaked
  logic [3:0][7:0]        timeout;
  logic [TIME_W-1:0]      sweep_time;
  logic [3:0][TIME_W-1:0] window_low;
  logic [3:0]             window_wrap;

  // Hold timeouts below the wrap of the narrower time field
  always_comb
    for (int s = 0; s < 4; s++)
      if (BANKS < 8 && timeout_q[8*s +: 8] > 8'd124)
        timeout[s] = 8'd124;
      else
        timeout[s] = timeout_q[8*s +: 8];

  always_ff @(posedge clk) begin
    sweep_time <= time_q[TIME_W-1:0];
    for (int s = 0; s < 4; s++) begin
      window_low[s]  <= time_q[TIME_W-1:0] - timeout[s][TIME_W-1:0];
      window_wrap[s] <= (timeout[s] > 8'(time_q[TIME_W-1:0]));
    end
  end

  // Intake queue
  logic [BANKS-1:0]            head_valid;
  logic [BANKS-1:0][MSG_W-1:0] head_msg;
  logic [BANKS-1:0]            sweep_claim;
  logic [BANKS-1:0]            backlog;
  logic [3:0]                  lost;
  logic [6:0]                  occupancy;

  tcc_slice_intake #(
    .BANKS (BANKS)
  ) u_intake (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .lane_body   (lane_body),
    .lane_mine   (lane_mine),
    .lane_bank   (lane_bank),
    .lane_late   (lane_late),
    .stamp       (cycle[7:0]),
    .head_valid  (head_valid),
    .head_msg    (head_msg),
    .sweep_claim (sweep_claim),
    .backlog     (backlog),
    .lost        (lost),
    .occupancy   (occupancy)
  );

  // Banks
  logic                        sweep_tick;
  logic [BANKS-1:0]            event_valid;
  logic [BANKS-1:0][SEV_W-1:0] event_data;
  logic [BANKS-1:0]            event_pop;
  logic [BANKS-1:0][5:0]       detect;
  logic [BANKS-1:0][2:0]       drop;

  assign sweep_tick = tick_q & ready;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tcc_slice_bank #(
      .BANKS (BANKS),
      .BANK  (b)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_q),
      .scan_en      (scan_en),
      .slice_id     (slice_id_q),
      .cycle        (cycle),
      .cycle_before (cycle_before),
      .walking      (walking),
      .walk_addr    (walk_addr),
      .sweep_tick   (sweep_tick),
      .sweep_time   (sweep_time),
      .window_low   (window_low),
      .window_wrap  (window_wrap),
      .head_valid   (head_valid[b]),
      .head_msg     (head_msg[b]),
      .backlog      (backlog[b]),
      .sweep_claim  (sweep_claim[b]),
      .event_valid  (event_valid[b]),
      .event_data   (event_data[b]),
      .event_pop    (event_pop[b]),
      .detect       (detect[b]),
      .drop         (drop[b])
    );
  end

  // Pick one event a cycle, round robin, while a credit is held
  logic [2:0] credits;
  logic [2:0] next_bank;
  logic [2:0] pick;
  logic       pick_found;
  logic       send;
  logic [2:0] pick_q;
  logic       send_q;

  logic [BANKS-1:0][2:0] order;

  always_comb
    for (int k = 0; k < BANKS; k++)
      order[k] = (32'(next_bank) + k >= BANKS) ? 3'(32'(next_bank) + k - BANKS) : 3'(32'(next_bank) + k);

  always_comb begin
    pick       = '0;
    pick_found = 1'b0;
    for (int k = BANKS - 1; k >= 0; k--)
      if (event_valid[order[k]]) begin
        pick       = order[k];
        pick_found = 1'b1;
      end
  end

  // Intake drops waiting to be reported as one record
  logic        drop_pending;
  logic        drop_turn;
  logic        send_drop;
  logic        drop_sent;
  logic [15:0] drop_total;
  logic [31:0] drop_stamp;

  // Alternate the drop record with bank events, so neither starves under overload
  assign send      = (pick_found | drop_pending) & (credits != 3'd0);
  assign send_drop = send & drop_pending & (drop_turn | ~pick_found);

  // Pop the picked bank a cycle later, so the pick runs from registers alone
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      credits         <= 3'd4;
      next_bank       <= '0;
      send_q          <= 1'b0;
      drop_sent       <= 1'b0;
      event_pop       <= '0;
      evt_slice_valid <= 1'b0;
    end else begin
      credits         <= credits - 3'(send) + 3'(credit_q);
      send_q          <= send;
      evt_slice_valid <= send_q;
      drop_sent       <= send_drop;
      for (int b = 0; b < BANKS; b++)
        event_pop[b] <= send & ~send_drop & (pick == 3'(b));
      if (send & ~send_drop)
        next_bank <= (pick == 3'(BANKS - 1)) ? 3'd0 : pick + 3'd1;
    end
  end

  always_ff @(posedge clk)
    pick_q <= pick;

  // Build the intake-drop record when it is sent
  logic [SEV_W-1:0] drop_word;

  always_ff @(posedge clk)
    if (send_drop) begin
      drop_word                         <= '0;
      drop_word[SEV_CLASS_LO +: 4]      <= EV_INTAKE_DROP;
      drop_word[SEV_TAG_LO +: 16]       <= drop_total;
      drop_word[SEV_STAMP_LO +: 32]     <= drop_stamp;
    end

  logic out_clk;

  tcc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (send_q),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk)
    evt_slice_data <= drop_sent ? drop_word : event_data[pick_q];

  // Delay intake loss to the latency of the bank detections
  logic [3:0][3:0] lost_delay;

  always_ff @(posedge clk) begin
    if (!rst_q)
      lost_delay <= '0;
    else
      lost_delay <= {lost_delay[2:0], lost};
  end

  // Gather drops into the waiting record, saturating its count
  logic [3:0]  drop_new;
  logic [16:0] drop_sum;

  assign drop_new = lost_delay[0];
  assign drop_sum = 17'(drop_total) + 17'(drop_new);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drop_pending <= 1'b0;
      drop_turn    <= 1'b0;
      drop_total   <= '0;
    end else begin
      if (send)
        drop_turn <= ~send_drop;
      if (send_drop) begin
        drop_pending <= (drop_new != 4'd0);
        drop_total   <= 16'(drop_new);
      end else if (drop_new != 4'd0) begin
        drop_pending <= 1'b1;
        drop_total   <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
      end
    end
  end

  // Stamp the record with the lane cycle of its first drop, two cycles before the drop arrives here
  always_ff @(posedge clk)
    if (drop_new != 4'd0 && (send_drop || !drop_pending))
      drop_stamp <= cycle - 32'd2;

  // Triggers and the drops of this cycle
  logic [5:0] detect_any;
  logic       bank_drop_any;
  logic [5:0] bank_drops;

  always_comb begin
    detect_any    = '0;
    bank_drop_any = 1'b0;
    bank_drops    = '0;
    for (int b = 0; b < BANKS; b++) begin
      detect_any    = detect_any | detect[b];
      bank_drop_any = bank_drop_any | (|drop[b]);
      bank_drops    = bank_drops + 6'(drop[b]);
    end
  end

  // Send at most 15 drops a cycle and hold the rest
  // A bank drops at most six events in any three cycles, so with seven banks
  // or fewer at most 13 wait. Eight banks can bring 48 in three cycles, and
  // up to 398 wait at the end of a pass.
  localparam int WAITING_W = (BANKS == 8) ? 9 : 4;
  localparam int DUE_W     = WAITING_W + 2;

  logic [WAITING_W-1:0] drops_waiting;
  logic [DUE_W-1:0]     drops_due;
  logic                 drops_over;

  assign drops_due  = DUE_W'(drops_waiting) + DUE_W'(bank_drops);
  assign drops_over = (drops_due > DUE_W'(15));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      evt_slice_trig <= '0;
      evt_slice_lost <= '0;
      evt_slice_drop <= '0;
      drops_waiting  <= '0;
      evt_slice_hwm  <= '0;
    end else begin
      // Raise the drop trigger in the cycle of the drop, ahead of the count
      evt_slice_trig <= {bank_drop_any, lost_delay[3] != 4'd0, detect_any};
      evt_slice_lost <= lost_delay[3];
      evt_slice_drop <= drops_over ? 4'd15 : drops_due[3:0];
      drops_waiting  <= drops_over ? WAITING_W'(drops_due - DUE_W'(15)) : '0;
      if (clear_q || occupancy > evt_slice_hwm)
        evt_slice_hwm <= occupancy;
    end
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
