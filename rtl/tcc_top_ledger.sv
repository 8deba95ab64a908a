// Credit ledger
module tcc_top_ledger
  import tcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,
  input  logic [31:0]                  cycle_received,

  // Consumption and returns from ingest
  input  logic                         crd_dn_valid,
  input  logic [CHANNELS*USED_W-1:0]   crd_dn_used,
  input  logic                         crd_dn_ret_valid,
  input  logic [15:0]                  crd_dn_ret,
  input  logic                         crd_up_valid,
  input  logic [CHANNELS*USED_W-1:0]   crd_up_used,
  input  logic                         crd_up_ret_valid,
  input  logic [15:0]                  crd_up_ret,

  // Grants, channel index d*12+c with d = 0 downstream
  input  logic [2*CHANNELS-1:0]        grant_write,
  input  logic [7:0]                   grant_value,
  output logic [2*CHANNELS*8-1:0]      grants,
  output logic [2*CHANNELS*8-1:0]      balances,
  output logic [1:0]                   half_accept,

  // Events to the merge
  output logic                         event_valid,
  output logic [3:0]                   event_class,
  output logic                         event_dir,
  output logic [3:0]                   event_channel,
  output logic [7:0]                   event_balance,
  output logic [31:0]                  event_time,
  input  logic                         event_take,
  output logic                         event_pending,

  // Detections and drops
  output logic                         underflow,
  output logic                         overflow,
  output logic                         drop_any,
  output logic [5:0]                   drop_count
);

  localparam int LEDGER = 2 * CHANNELS;
  localparam int FLAGS = 2 * LEDGER;

  // Register consumption per channel and the raw return fields
  // Returns for one direction's channels arrive in the other direction's
  // flits. They are decoded after the register, beside the subtraction.
  logic [USED_W-1:0] consume [LEDGER];
  logic [15:0]       return_field [2];
  logic [1:0]        return_valid;
  logic [4:0]        refund [LEDGER];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      consume[c] <= crd_dn_valid ? crd_dn_used[USED_W*c +: USED_W] : '0;
      consume[CHANNELS + c] <= crd_up_valid ? crd_up_used[USED_W*c +: USED_W] : '0;
    end
    return_field[0] <= crd_up_ret;
    return_field[1] <= crd_dn_ret;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      return_valid <= '0;
    else
      return_valid <= {crd_dn_ret_valid, crd_up_ret_valid};
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic [15:0] field;
        field = return_field[d];
        refund[CHANNELS*d + c] = '0;
        if (return_valid[d] && field[3:0] == 4'(c))
          refund[CHANNELS*d + c] = refund[CHANNELS*d + c] + 5'(field[7:4]);
        if (return_valid[d] && field[11:8] == 4'(c))
          refund[CHANNELS*d + c] = refund[CHANNELS*d + c] + 5'(field[15:12]);
      end
    end
  end

  // Register the counts per channel with their net change
  logic [USED_W-1:0] spend [LEDGER];
  logic [4:0]        gain [LEDGER];
  logic signed [5:0] delta [LEDGER];
  logic              counting;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LEDGER; i++) begin
      spend[i] <= consume[i];
      gain[i] <= refund[i];
      delta[i] <= $signed({1'b0, refund[i]}) - $signed({1'b0, consume[i]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      half_accept <= '0;
      counting <= 1'b0;
    end else begin
      half_accept <= {crd_up_valid, crd_dn_valid};
      counting <= (|half_accept) | (|return_valid);
    end
  end

  // Take consumption first, then the return
  logic [7:0]       balance [LEDGER];
  logic [7:0]       grant [LEDGER];
  logic [7:0]       balance_next [LEDGER];
  logic [FLAGS-1:0] detected;

  // Without an underflow the result is b + delta, else the return alone.
  // Both are compared with the grant in parallel to keep the loop short.
  always_comb begin
    for (int i = 0; i < LEDGER; i++) begin
      logic signed [9:0] total;
      logic              short;
      logic              total_excess;
      logic              gain_excess;
      logic              excess;

      total = $signed({2'b00, balance[i]}) + 10'(delta[i]);
      short = 8'(spend[i]) > balance[i];
      total_excess = total > $signed({2'b00, grant[i]});
      gain_excess = 8'(gain[i]) > grant[i];
      excess = short ? gain_excess : total_excess;
      if (excess)
        balance_next[i] = grant[i];
      else if (short)
        balance_next[i] = 8'(gain[i]);
      else
        balance_next[i] = total[7:0];
      detected[2*i] = short & ~grant_write[i];
      detected[2*i + 1] = excess & ~grant_write[i];
    end
  end

  // Set grant and balance on a grant write, skipping this cycle's counts
  always_ff @(posedge clk) begin
    for (int i = 0; i < LEDGER; i++) begin
      if (!rst_sync_n) begin
        grant[i] <= 8'd32;
        balance[i] <= 8'd32;
      end else if (grant_write[i]) begin
        grant[i] <= grant_value;
        balance[i] <= grant_value;
      end else begin
        balance[i] <= balance_next[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LEDGER; i++) begin
      grants[8*i +: 8] = grant[i];
      balances[8*i +: 8] = balance[i];
    end
  end

  // Register the detections with the balances and time they report
  // The compares stay beside the balances and ingest's credit outputs, while
  // the flags stand at the merge across the die, so the detections cross in
  // a cycle of their own.
  logic [FLAGS-1:0] detected_q;
  logic [7:0]       start_balance [LEDGER];
  logic [31:0]      start_time;
  logic             counted;
  logic             start_gclk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      detected_q <= '0;
      counted <= 1'b0;
    end else begin
      detected_q <= detected;
      counted <= counting;
    end
  end

  tcc_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (counting),
    .scan_en (scan_en),
    .gclk    (start_gclk)
  );

  always_ff @(posedge start_gclk) begin
    for (int i = 0; i < LEDGER; i++)
      start_balance[i] <= balance[i];
    start_time <= cycle_received;
  end

  // Hold the events of one cycle and send them lowest flag first
  logic [FLAGS-1:0] flags;
  logic [FLAGS-1:0] first;
  logic [FLAGS-1:0] remaining;
  logic [FLAGS-1:0] dropped;
  logic [7:0]       held_balance [LEDGER];
  logic             free;

  // Find the first flag in two levels, eight flags to a group
  localparam int GROUP = 8;
  localparam int GROUPS = FLAGS / GROUP;

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic              last;

  always_comb begin
    logic seen;
    for (int g = 0; g < GROUPS; g++)
      group_any[g] = |flags[GROUP*g +: GROUP];

    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] & ~seen;
      seen = seen | group_any[g];
    end

    for (int g = 0; g < GROUPS; g++) begin
      seen = 1'b0;
      for (int j = 0; j < GROUP; j++) begin
        first[GROUP*g + j] = group_first[g] & flags[GROUP*g + j] & ~seen;
        seen = seen | flags[GROUP*g + j];
      end
    end
  end

  // Move the first flag out whenever the spare entry is empty
  // The flags stand beside the balances and the head at the merge, so the
  // move is decided from the registered spare alone. A move in a cycle in
  // which the merge does not take the head goes to the spare.
  logic [31:0] held_time;
  logic        pending;
  logic        head_free;
  logic        move;
  logic        spare_valid;

  assign pending = |flags;
  assign event_pending = pending;
  assign head_free = ~event_valid | event_take;
  assign move = pending & ~spare_valid;
  assign last = ~|(flags & ~first);
  assign remaining = flags & ~(first & {FLAGS{move}});
  assign free = ~pending | (last & move);

  // Load a new cycle only when the last one has moved, else drop it
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flags <= '0;
      dropped <= '0;
    end else begin
      flags <= free ? detected_q : remaining;
      dropped <= free ? '0 : detected_q;
    end
  end

  logic held_gclk;

  // Clock the snapshot only when counts were applied, since no event can
  // come from a cycle without them
  tcc_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (free & counted),
    .scan_en (scan_en),
    .gclk    (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    for (int i = 0; i < LEDGER; i++)
      held_balance[i] <= start_balance[i];
    held_time <= start_time;
  end

  // Build the event of the first flag
  // Each group selects its own first channel and balance in parallel with
  // the group priority, so the select is only two levels of AND-OR deep.
  logic       first_over;
  logic       first_dir;
  logic [3:0] first_channel;
  logic [7:0] first_balance;
  logic       group_over [GROUPS];
  logic [3:0] group_channel [GROUPS];
  logic [7:0] group_balance [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic seen;
      logic pick;
      seen = 1'b0;
      group_over[g] = 1'b0;
      group_channel[g] = '0;
      group_balance[g] = '0;
      for (int j = 0; j < GROUP; j++) begin
        pick = flags[GROUP*g + j] & ~seen;
        group_over[g] = group_over[g] | (pick & j[0]);
        group_channel[g] = group_channel[g] | ({4{pick}} & 4'(((GROUP*g + j) / 2) % CHANNELS));
        group_balance[g] = group_balance[g] | ({8{pick}} & held_balance[(GROUP*g + j) / 2]);
        seen = seen | flags[GROUP*g + j];
      end
    end
  end

  always_comb begin
    first_over = 1'b0;
    first_dir = 1'b0;
    first_channel = '0;
    first_balance = '0;
    for (int g = 0; g < GROUPS; g++) begin
      first_over = first_over | (group_first[g] & group_over[g]);
      first_dir = first_dir | (group_first[g] & (GROUP*g >= 2*CHANNELS));
      first_channel = first_channel | ({4{group_first[g]}} & group_channel[g]);
      first_balance = first_balance | ({8{group_first[g]}} & group_balance[g]);
    end
  end

  // Register the head for the merge, with one spare entry behind it
  logic        head_over;
  logic        head_gclk;
  logic        spare_over;
  logic        spare_dir;
  logic [3:0]  spare_channel;
  logic [7:0]  spare_balance;
  logic [31:0] spare_time;
  logic        spare_gclk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      event_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      event_valid <= spare_valid | move;
      spare_valid <= 1'b0;
    end else if (move) begin
      spare_valid <= 1'b1;
    end
  end

  tcc_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (move & ~head_free),
    .scan_en (scan_en),
    .gclk    (spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare_over <= first_over;
    spare_dir <= first_dir;
    spare_channel <= first_channel;
    spare_balance <= first_balance;
    spare_time <= held_time;
  end

  tcc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_free & (spare_valid | move)),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_over <= spare_valid ? spare_over : first_over;
    event_dir <= spare_valid ? spare_dir : first_dir;
    event_channel <= spare_valid ? spare_channel : first_channel;
    event_balance <= spare_valid ? spare_balance : first_balance;
    event_time <= spare_valid ? spare_time : held_time;
  end

  assign event_class = head_over ? EV_CRD_OVER : EV_CRD_UNDER;

  // Report the registered detections, and drops
  logic [LEDGER-1:0] under_detected;
  logic [LEDGER-1:0] over_detected;

  always_comb begin
    for (int i = 0; i < LEDGER; i++) begin
      under_detected[i] = detected_q[2*i];
      over_detected[i] = detected_q[2*i + 1];
    end
  end

  assign underflow = |under_detected;
  assign overflow = |over_detected;
  assign drop_any = |dropped;

  // Count the drops over two cycles, eight flags to a group
  // The group sums are balanced trees, and need no reset because dropped has
  // one.
  logic [3:0] group_drops [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0] low;
      logic [2:0] high;
      low = (3'(dropped[GROUP*g]) + 3'(dropped[GROUP*g + 1])) + (3'(dropped[GROUP*g + 2]) + 3'(dropped[GROUP*g + 3]));
      high = (3'(dropped[GROUP*g + 4]) + 3'(dropped[GROUP*g + 5])) + (3'(dropped[GROUP*g + 6]) + 3'(dropped[GROUP*g + 7]));
      group_drops[g] <= 4'(low) + 4'(high);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      drop_count <= '0;
    else
      drop_count <= ((6'(group_drops[0]) + 6'(group_drops[1])) + (6'(group_drops[2]) + 6'(group_drops[3])))
                    + (6'(group_drops[4]) + 6'(group_drops[5]));
  end

endmodule
