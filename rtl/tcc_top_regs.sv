// Control and status registers
module tcc_top_regs
  import tcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     scan_en,
  input  logic                     ready,

  // Requests from the AXI4-Lite slave
  input  logic                     write_request,
  input  logic [11:0]              write_addr,
  input  logic [31:0]              write_data,
  input  logic [3:0]               write_strobe,
  output logic                     write_error,
  input  logic [11:0]              read_addr,
  input  logic [15:0]              read_word_onehot,
  input  logic [3:0]               read_group_onehot,
  output logic [31:0]              read_data,
  output logic                     read_error,

  // Configuration
  output logic [15:0]              tick_period,
  output logic [31:0]              timeout,
  output logic [CLASSES-1:0]       trig_mask,
  output logic                     cfg_clear,
  output logic [2*CHANNELS-1:0]    grant_write,
  output logic [7:0]               grant_value,

  // Status
  input  logic [7:0]               coarse_time,
  input  logic [2*CHANNELS*8-1:0]  grants,
  input  logic [2*CHANNELS*8-1:0]  balances,
  input  logic [CLASSES-1:0]       detect,

  // Counter steps, index 0 downstream and 1 upstream
  input  logic [1:0]               half_accept,
  input  logic [1:0]               crc_err,
  input  logic [9:0]               cap_loss_count,
  input  logic [19:0]              flit_lost_count,
  input  logic [1:0]               hdr_overflow,
  input  logic [1:0]               discard,
  input  logic [15:0]              slice_lost,
  input  logic [15:0]              slice_drop,
  input  logic [3:0]               ingest_drop,
  input  logic [5:0]               ledger_drop,
  input  logic                     merge_drop,
  input  logic                     record_written,
  input  logic [27:0]              slice_hwm
);

  localparam logic [31:0] BLOCK_ID = 32'h5443_4301;

  // Name the word addresses
  localparam logic [9:0] W_ID = 10'd0;
  localparam logic [9:0] W_CONTROL = 10'd1;
  localparam logic [9:0] W_STICKY = 10'd2;
  localparam logic [9:0] W_TICK = 10'd3;
  localparam logic [9:0] W_TIMEOUT = 10'd4;
  localparam logic [9:0] W_TRIG_MASK = 10'd5;
  localparam logic [9:0] W_TIME = 10'd6;
  localparam logic [3:0] W_INTAKE_HWM = 4'd15;

  // Copy the held write into clk and decode it ahead of the request
  // The slave holds the address and data for at least one aclk cycle before
  // it raises write_request, so both are registered in clk while they settle
  // and the request itself meets only flops.
  logic [11:0]           held_addr;
  logic [31:0]           held_data;
  logic [3:0]            held_strobe;
  logic [9:0]            write_word;
  logic                  grant_hit;
  logic                  write_mapped;
  logic                  decode_ok;
  logic                  decode_clear;
  logic                  decode_sticky;
  logic                  decode_tick;
  logic                  decode_timeout;
  logic                  decode_mask;
  logic [2*CHANNELS-1:0] decode_grant;

  always_ff @(posedge clk) begin
    held_addr <= write_addr;
    held_data <= write_data;
    held_strobe <= write_strobe;
  end

  assign write_word = held_addr[11:2];
  assign grant_hit = (write_word[9:6] == 4'd1) & ~write_word[5] & (write_word[3:0] < 4'(CHANNELS));
  assign write_mapped = (held_addr[1:0] == 2'b00)
                      & (((write_word >= W_CONTROL) & (write_word <= W_TRIG_MASK)) | grant_hit);

  always_ff @(posedge clk) begin
    decode_ok <= write_mapped & (held_strobe == 4'b1111);
    decode_clear <= (write_word == W_CONTROL) & held_data[0];
    decode_sticky <= write_word == W_STICKY;
    decode_tick <= write_word == W_TICK;
    decode_timeout <= write_word == W_TIMEOUT;
    decode_mask <= write_word == W_TRIG_MASK;
    for (int c = 0; c < CHANNELS; c++) begin
      decode_grant[c] <= grant_hit & ~write_word[4] & (write_word[3:0] == 4'(c));
      decode_grant[CHANNELS + c] <= grant_hit & write_word[4] & (write_word[3:0] == 4'(c));
    end
  end

  // Clamp the tick and timeout values
  logic [15:0] tick_value;
  logic [7:0]  timeout_byte [4];

  assign tick_value = (held_data[15:0] < 16'd512) ? 16'd512 : held_data[15:0];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      timeout_byte[s] = held_data[8*s +: 8];
      if (timeout_byte[s] == 8'd0)
        timeout_byte[s] = 8'd1;
      else if (timeout_byte[s] > 8'd252)
        timeout_byte[s] = 8'd252;
    end
  end

  // Act once on the rising request
  // Keep write_seen and write_error out of reset. A request that rises during
  // the clk reset then still gets its SLVERR, because ready is low.
  logic write_seen;
  logic write_action;
  logic write_ok;
  logic write_do;

  always_ff @(posedge clk) begin
    write_seen <= write_request;
  end

  assign write_action = write_request & ~write_seen;
  assign write_ok = decode_ok & ready;
  assign write_do = write_action & write_ok;

  always_ff @(posedge clk) begin
    if (write_action)
      write_error <= ~write_ok;
  end

  // Register the write strobes
  // Every write takes effect in the cycle after the request is seen. The
  // slices take cfg_clear from the same register as the counters.
  logic apply_clear;
  logic apply_sticky;
  logic apply_tick;
  logic apply_timeout;
  logic apply_mask;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      apply_clear <= 1'b0;
      apply_sticky <= 1'b0;
      apply_tick <= 1'b0;
      apply_timeout <= 1'b0;
      apply_mask <= 1'b0;
      grant_write <= '0;
    end else begin
      apply_clear <= write_do & decode_clear;
      apply_sticky <= write_do & decode_sticky;
      apply_tick <= write_do & decode_tick;
      apply_timeout <= write_do & decode_timeout;
      apply_mask <= write_do & decode_mask;
      grant_write <= {2*CHANNELS{write_do}} & decode_grant;
    end
  end

  assign grant_value = held_data[7:0];
  assign cfg_clear = apply_clear;

  // Store the configuration
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tick_period <= 16'd1024;
      timeout <= 32'hC8C8_C8C8;
      trig_mask <= '0;
    end else begin
      if (apply_tick)
        tick_period <= tick_value;
      if (apply_timeout)
        timeout <= {timeout_byte[3], timeout_byte[2], timeout_byte[1], timeout_byte[0]};
      if (apply_mask)
        trig_mask <= held_data[CLASSES-1:0];
    end
  end

  // Set sticky classes, letting a detection win over a clear
  logic [CLASSES-1:0] sticky;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      sticky <= '0;
    else if (apply_clear)
      sticky <= detect;
    else if (apply_sticky)
      sticky <= (sticky & ~held_data[CLASSES-1:0]) | detect;
    else
      sticky <= sticky | detect;
  end

  // Register the counter steps beside the counters
  // The clear is registered once as well, so an event in the clear cycle is
  // still counted after it. The steps take no reset, because their sources
  // are reset and every counter loads zero for as long as the reset lasts.
  logic [1:0]  half_accept_step;
  logic [1:0]  crc_err_step;
  logic [9:0]  cap_loss_step;
  logic [19:0] flit_lost_step;
  logic [1:0]  hdr_overflow_step;
  logic [1:0]  discard_step;
  logic        record_step;

  always_ff @(posedge clk) begin
    half_accept_step <= half_accept;
    crc_err_step <= crc_err;
    cap_loss_step <= cap_loss_count;
    flit_lost_step <= flit_lost_count;
    hdr_overflow_step <= hdr_overflow;
    discard_step <= discard;
    record_step <= record_written;
  end

  // Add the drop and loss counts in two registered stages
  logic [9:0] drop_pairs;
  logic [3:0] drop_top;
  logic [5:0] drop_ledger;
  logic [6:0] drop_step;
  logic [5:0] lost_step;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drop_pairs <= '0;
      drop_top <= '0;
      drop_ledger <= '0;
      drop_step <= '0;
      lost_step <= '0;
    end else begin
      for (int p = 0; p < 2; p++)
        drop_pairs[5*p +: 5] <= 5'(slice_drop[8*p +: 4]) + 5'(slice_drop[8*p + 4 +: 4]);
      drop_top <= ingest_drop + 4'(merge_drop);
      drop_ledger <= ledger_drop;
      drop_step <= (7'(drop_pairs[4:0]) + 7'(drop_pairs[9:5])) + (7'(drop_top) + 7'(drop_ledger));
      lost_step <= (6'(slice_lost[3:0]) + 6'(slice_lost[7:4])) + (6'(slice_lost[11:8]) + 6'(slice_lost[15:12]));
    end
  end

  // Count events
  logic [31:0] counter [15];

  for (genvar d = 0; d < 2; d++) begin : g_direction
    tcc_top_counter #(.STEP_W(1)) u_half_accept (
      .clk (clk), .rst_sync_n (rst_sync_n), .scan_en (scan_en), .clear (apply_clear),
      .step (half_accept_step[d]), .count (counter[d])
    );

    tcc_top_counter #(.STEP_W(1)) u_crc_err (
      .clk (clk), .rst_sync_n (rst_sync_n), .scan_en (scan_en), .clear (apply_clear),
      .step (crc_err_step[d]), .count (counter[2 + d])
    );

    tcc_top_counter #(.STEP_W(5)) u_cap_loss (
      .clk (clk), .rst_sync_n (rst_sync_n), .scan_en (scan_en), .clear (apply_clear),
      .step (cap_loss_step[5*d +: 5]), .count (counter[4 + d])
    );

    tcc_top_counter #(.STEP_W(10)) u_flit_lost (
      .clk (clk), .rst_sync_n (rst_sync_n), .scan_en (scan_en), .clear (apply_clear),
      .step (flit_lost_step[10*d +: 10]), .count (counter[6 + d])
    );

    tcc_top_counter #(.STEP_W(1)) u_hdr_overflow (
      .clk (clk), .rst_sync_n (rst_sync_n), .scan_en (scan_en), .clear (apply_clear),
      .step (hdr_overflow_step[d]), .count (counter[8 + d])
    );

    tcc_top_counter #(.STEP_W(1)) u_discard (
      .clk (clk), .rst_sync_n (rst_sync_n), .scan_en (scan_en), .clear (apply_clear),
      .step (discard_step[d]), .count (counter[10 + d])
    );
  end

  tcc_top_counter #(.STEP_W(6)) u_lost_messages (
    .clk (clk), .rst_sync_n (rst_sync_n), .scan_en (scan_en), .clear (apply_clear),
    .step (lost_step), .count (counter[12])
  );

  tcc_top_counter #(.STEP_W(7)) u_event_drops (
    .clk (clk), .rst_sync_n (rst_sync_n), .scan_en (scan_en), .clear (apply_clear),
    .step (drop_step), .count (counter[13])
  );

  tcc_top_counter #(.STEP_W(1)) u_records (
    .clk (clk), .rst_sync_n (rst_sync_n), .scan_en (scan_en), .clear (apply_clear),
    .step (record_step), .count (counter[14])
  );

  // Select the read data in two stages
  // The clk stage picks one word of each group while the aclk read address
  // is held, and the slave samples the final select one clk period later.
  logic [9:0]  read_word;
  logic [3:0]  read_channel;
  logic [31:0] hwm_word;
  logic [31:0] counter_pick;
  logic [7:0]  credit_pick;
  logic [31:0] control_pick;
  logic        read_mapped;

  assign read_word = read_addr[11:2];
  assign read_channel = read_word[3:0];
  assign hwm_word = {1'b0, slice_hwm[27:21], 1'b0, slice_hwm[20:14], 1'b0, slice_hwm[13:7], 1'b0, slice_hwm[6:0]};

  always_ff @(posedge clk) begin
    logic [31:0] pick;
    pick = {32{read_word_onehot[W_INTAKE_HWM]}} & hwm_word;
    for (int w = 0; w < 15; w++)
      pick = pick | ({32{read_word_onehot[w]}} & counter[w]);
    counter_pick <= pick;
  end

  always_ff @(posedge clk) begin
    logic [7:0] pick;
    pick = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      logic [7:0] value;
      value = ({8{read_group_onehot[0]}} & grants[8*c +: 8])
            | ({8{read_group_onehot[1]}} & grants[8*(CHANNELS + c) +: 8])
            | ({8{read_group_onehot[2]}} & balances[8*c +: 8])
            | ({8{read_group_onehot[3]}} & balances[8*(CHANNELS + c) +: 8]);
      pick = pick | ({8{read_word_onehot[c]}} & value);
    end
    credit_pick <= pick;
  end

  always_ff @(posedge clk) begin
    control_pick <= ({32{read_word_onehot[W_ID[3:0]]}} & BLOCK_ID)
                  | ({32{read_word_onehot[W_STICKY[3:0]]}} & 32'(sticky))
                  | ({32{read_word_onehot[W_TICK[3:0]]}} & 32'(tick_period))
                  | ({32{read_word_onehot[W_TIMEOUT[3:0]]}} & timeout)
                  | ({32{read_word_onehot[W_TRIG_MASK[3:0]]}} & 32'(trig_mask))
                  | ({32{read_word_onehot[W_TIME[3:0]]}} & 32'(coarse_time));
  end

  // Register the response code
  always_comb begin
    if (read_word[9:6] == 4'd1)
      read_mapped = read_channel < 4'(CHANNELS);
    else if (read_word[9:4] == 6'd1)
      read_mapped = 1'b1;
    else
      read_mapped = read_word <= W_TIME;
  end

  always_ff @(posedge clk) begin
    read_error <= ~read_mapped | (read_addr[1:0] != 2'b00) | (~ready & (read_word != W_ID));
  end

  always_comb begin
    if (read_word[9:6] == 4'd1)
      read_data = 32'(credit_pick);
    else if (read_word[9:4] == 6'd1)
      read_data = counter_pick;
    else if (read_word[9:3] == 7'd0)
      read_data = control_pick;
    else
      read_data = '0;
  end

endmodule
