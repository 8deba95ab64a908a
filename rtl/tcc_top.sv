// Ustaritz-TCC top level
module tcc_top
  import tcc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // Capture, south edge
  input  logic [1023:0]  cap_dn_data,
  input  logic           cap_dn_valid,
  input  logic           cap_dn_start,
  input  logic           cap_dn_crc_err,
  input  logic [4:0]     cap_dn_seq,
  input  logic [1023:0]  cap_up_data,
  input  logic           cap_up_valid,
  input  logic           cap_up_start,
  input  logic           cap_up_crc_err,
  input  logic [4:0]     cap_up_seq,

  // Event stream, east edge
  output logic [127:0]   evt_data,
  output logic           evt_valid,
  input  logic           evt_ready,

  // Trigger vector, east edge
  output logic [CLASSES-1:0] trig_vec,

  // AXI4-Lite, north edge
  input  logic           aclk,
  input  logic           aresetn,
  input  logic [11:0]    s_axi_awaddr,
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  output logic [1:0]     s_axi_bresp,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  input  logic [11:0]    s_axi_araddr,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,

  // Scan, north edge
  // scan_in[15:12] has no load until the stitch after synthesis.
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]    scan_out
);

  // Synchronize and pipeline the resets
  // The clk reset takes one stage to every partition, which registers it again
  // at its port. The top's own logic takes the same two stages, and its cycle
  // count then runs in step with the slice stamps.
  logic rst_clk_sync_n;
  logic [1:0] rst_hold_n;
  logic rst_part_n;
  logic rst_own_n;
  logic rst_aclk_n;

  tcc_reset_sync u_rst_clk (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_clk_sync_n)
  );

  // Stretch the clk reset to three cycles at least
  // After a one-cycle pulse, ingest would take the slices' ready from before
  // the reset. After a pulse of one or two cycles, the ledger's count
  // registers, which have no reset, would apply counts from before the reset
  // to the reset balances.
  always_ff @(posedge clk) begin
    rst_hold_n <= {rst_hold_n[0], rst_clk_sync_n};
    rst_part_n <= rst_clk_sync_n & (&rst_hold_n);
    rst_own_n <= rst_part_n;
  end

  // Assert the AXI reset with the aresetn pin and release it on aclk
  // The slave's handshake outputs must fall in the cycle in which the pin
  // falls, and must not show the registers behind them until these have
  // taken the reset, however short the pulse.
  tcc_reset_sync_async u_rst_aclk (
    .clk         (aclk),
    .rst_async_n (aresetn),
    .rst_n       (rst_aclk_n)
  );

  // Instantiate ingest
  logic [LANES*LANE_W-1:0]   lane_data;
  logic                      cfg_ready;
  logic                      crd_dn_valid;
  logic [CHANNELS*USED_W-1:0] crd_dn_used;
  logic                      crd_dn_ret_valid;
  logic [15:0]               crd_dn_ret;
  logic                      crd_up_valid;
  logic [CHANNELS*USED_W-1:0] crd_up_used;
  logic                      crd_up_ret_valid;
  logic [15:0]               crd_up_ret;
  logic [1:0]                evt_ing_hdr_overflow;
  logic [1:0]                evt_ing_crc_err;
  logic [1:0]                evt_ing_cap_loss;
  logic [9:0]                evt_ing_cap_loss_count;
  logic [1:0]                evt_ing_flit_lost;
  logic [19:0]               evt_ing_flit_lost_count;
  logic [1:0]                evt_ing_discard;
  logic [27:0]               evt_ing_info;

  tcc_ingest u_ingest (
    .clk                     (clk),
    .rst_sync_n              (rst_part_n),
    .cap_dn_data             (cap_dn_data),
    .cap_dn_valid            (cap_dn_valid),
    .cap_dn_start            (cap_dn_start),
    .cap_dn_crc_err          (cap_dn_crc_err),
    .cap_dn_seq              (cap_dn_seq),
    .cap_up_data             (cap_up_data),
    .cap_up_valid            (cap_up_valid),
    .cap_up_start            (cap_up_start),
    .cap_up_crc_err          (cap_up_crc_err),
    .cap_up_seq              (cap_up_seq),
    .cfg_ready               (cfg_ready),
    .lane_data               (lane_data),
    .crd_dn_valid            (crd_dn_valid),
    .crd_dn_used             (crd_dn_used),
    .crd_dn_ret_valid        (crd_dn_ret_valid),
    .crd_dn_ret              (crd_dn_ret),
    .crd_up_valid            (crd_up_valid),
    .crd_up_used             (crd_up_used),
    .crd_up_ret_valid        (crd_up_ret_valid),
    .crd_up_ret              (crd_up_ret),
    .evt_ing_hdr_overflow    (evt_ing_hdr_overflow),
    .evt_ing_crc_err         (evt_ing_crc_err),
    .evt_ing_cap_loss        (evt_ing_cap_loss),
    .evt_ing_cap_loss_count  (evt_ing_cap_loss_count),
    .evt_ing_flit_lost       (evt_ing_flit_lost),
    .evt_ing_flit_lost_count (evt_ing_flit_lost_count),
    .evt_ing_discard         (evt_ing_discard),
    .evt_ing_info            (evt_ing_info),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[3:0]),
    .scan_out                (scan_out[3:0])
  );

  // Register the lanes in the spine
  logic [LANES*LANE_W-1:0] spine_lanes;

  always_ff @(posedge clk) begin
    spine_lanes <= lane_data;
  end

  // Instantiate the slices and register their north channel
  logic        cfg_tick;
  logic [7:0]  cfg_time;
  logic [31:0] cfg_timeout;
  logic        cfg_clear;

  logic [3:0]         evt_slice_valid;
  logic [SEV_W-1:0]   evt_slice_data [4];
  logic [3:0]         evt_slice_credit;
  logic [STRIG_W-1:0] evt_slice_trig [4];
  logic [3:0]         evt_slice_lost [4];
  logic [3:0]         evt_slice_drop [4];
  logic [3:0]         evt_slice_ready;
  logic [6:0]         evt_slice_hwm [4];

  logic [4*STRIG_W-1:0] north_trig;
  logic [15:0]        north_lost;
  logic [15:0]        north_drop;
  logic [3:0]         north_ready;
  logic [27:0]        north_hwm;

  // Register the configuration again beside each slice
  // The register block sits in the east column, so without this stage the
  // far slices took their configuration across the die in one cycle. The
  // stage keeps its hierarchy in synthesis, which would otherwise merge the
  // four copies into one.
  logic [3:0]  slice_tick;
  logic [7:0]  slice_time [4];
  logic [31:0] slice_timeout [4];
  logic [3:0]  slice_clear;

  for (genvar s = 0; s < 4; s++) begin : g_slice_config
    tcc_top_config_stage u_stage (
      .clk         (clk),
      .tick_in     (cfg_tick),
      .time_in     (cfg_time),
      .timeout_in  (cfg_timeout),
      .clear_in    (cfg_clear),
      .tick_out    (slice_tick[s]),
      .time_out    (slice_time[s]),
      .timeout_out (slice_timeout[s]),
      .clear_out   (slice_clear[s])
    );
  end

  // Slices, one instance a copy so that each keeps its own name
  tcc_slice u_slice0 (
    .clk              (clk),
    .rst_sync_n       (rst_part_n),
    .slice_id         (2'd0),
    .lane_data        (spine_lanes),
    .cfg_tick         (slice_tick[0]),
    .cfg_time         (slice_time[0]),
    .cfg_timeout      (slice_timeout[0]),
    .cfg_clear        (slice_clear[0]),
    .evt_slice_valid  (evt_slice_valid[0]),
    .evt_slice_data   (evt_slice_data[0]),
    .evt_slice_credit (evt_slice_credit[0]),
    .evt_slice_trig   (evt_slice_trig[0]),
    .evt_slice_lost   (evt_slice_lost[0]),
    .evt_slice_drop   (evt_slice_drop[0]),
    .evt_slice_ready  (evt_slice_ready[0]),
    .evt_slice_hwm    (evt_slice_hwm[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  tcc_slice u_slice1 (
    .clk              (clk),
    .rst_sync_n       (rst_part_n),
    .slice_id         (2'd1),
    .lane_data        (spine_lanes),
    .cfg_tick         (slice_tick[1]),
    .cfg_time         (slice_time[1]),
    .cfg_timeout      (slice_timeout[1]),
    .cfg_clear        (slice_clear[1]),
    .evt_slice_valid  (evt_slice_valid[1]),
    .evt_slice_data   (evt_slice_data[1]),
    .evt_slice_credit (evt_slice_credit[1]),
    .evt_slice_trig   (evt_slice_trig[1]),
    .evt_slice_lost   (evt_slice_lost[1]),
    .evt_slice_drop   (evt_slice_drop[1]),
    .evt_slice_ready  (evt_slice_ready[1]),
    .evt_slice_hwm    (evt_slice_hwm[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  tcc_slice u_slice2 (
    .clk              (clk),
    .rst_sync_n       (rst_part_n),
    .slice_id         (2'd2),
    .lane_data        (spine_lanes),
    .cfg_tick         (slice_tick[2]),
    .cfg_time         (slice_time[2]),
    .cfg_timeout      (slice_timeout[2]),
    .cfg_clear        (slice_clear[2]),
    .evt_slice_valid  (evt_slice_valid[2]),
    .evt_slice_data   (evt_slice_data[2]),
    .evt_slice_credit (evt_slice_credit[2]),
    .evt_slice_trig   (evt_slice_trig[2]),
    .evt_slice_lost   (evt_slice_lost[2]),
    .evt_slice_drop   (evt_slice_drop[2]),
    .evt_slice_ready  (evt_slice_ready[2]),
    .evt_slice_hwm    (evt_slice_hwm[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8])
  );

  tcc_slice u_slice3 (
    .clk              (clk),
    .rst_sync_n       (rst_part_n),
    .slice_id         (2'd3),
    .lane_data        (spine_lanes),
    .cfg_tick         (slice_tick[3]),
    .cfg_time         (slice_time[3]),
    .cfg_timeout      (slice_timeout[3]),
    .cfg_clear        (slice_clear[3]),
    .evt_slice_valid  (evt_slice_valid[3]),
    .evt_slice_data   (evt_slice_data[3]),
    .evt_slice_credit (evt_slice_credit[3]),
    .evt_slice_trig   (evt_slice_trig[3]),
    .evt_slice_lost   (evt_slice_lost[3]),
    .evt_slice_drop   (evt_slice_drop[3]),
    .evt_slice_ready  (evt_slice_ready[3]),
    .evt_slice_hwm    (evt_slice_hwm[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10])
  );

  // North channel registers
  for (genvar n = 0; n < 4; n++) begin : g_north
    always_ff @(posedge clk) begin
      if (!rst_own_n) begin
        north_trig[STRIG_W*n +: STRIG_W] <= '0;
        north_lost[4*n +: 4] <= '0;
        north_drop[4*n +: 4] <= '0;
        north_ready[n] <= 1'b0;
        north_hwm[7*n +: 7] <= '0;
      end else begin
        north_trig[STRIG_W*n +: STRIG_W] <= evt_slice_trig[n];
        north_lost[4*n +: 4] <= evt_slice_lost[n];
        north_drop[4*n +: 4] <= evt_slice_drop[n];
        north_ready[n] <= evt_slice_ready[n];
        north_hwm[7*n +: 7] <= evt_slice_hwm[n];
      end
    end
  end

  // Report ready once every slice has finished its clear walk
  // The register file takes its own copy one cycle later, when ingest starts
  // to accept, so that cfg_ready can sit beside the ingest port.
  logic regs_ready;

  always_ff @(posedge clk) begin
    if (!rst_own_n) begin
      cfg_ready <= 1'b0;
      regs_ready <= 1'b0;
    end else begin
      cfg_ready <= &north_ready;
      regs_ready <= cfg_ready;
    end
  end

  // Count time and sweep ticks
  logic [31:0] cycle;
  logic [31:0] cycle_received;
  logic [15:0] tick_period;

  tcc_top_tick u_tick (
    .clk         (clk),
    .rst_sync_n  (rst_own_n),
    .tick_period (tick_period),
    .cycle       (cycle),
    .cycle_received (cycle_received),
    .cfg_tick    (cfg_tick),
    .cfg_time    (cfg_time)
  );

  // Queue slice events, the queue entries being the north channel registers
  logic [3:0]         slice_head_valid;
  logic [4*SEV_W-1:0] slice_head_data;
  logic [3:0]         slice_take;

  for (genvar n = 0; n < 4; n++) begin : g_queue
    tcc_top_slice_queue u_queue (
      .clk        (clk),
      .rst_sync_n (rst_own_n),
      .scan_en    (scan_en),
      .in_valid   (evt_slice_valid[n]),
      .in_data    (evt_slice_data[n]),
      .head_valid (slice_head_valid[n]),
      .head_data  (slice_head_data[SEV_W*n +: SEV_W]),
      .head_take  (slice_take[n]),
      .credit     (evt_slice_credit[n])
    );
  end

  // Register and queue ingest events
  logic [1:0]  hdr_overflow;
  logic [1:0]  crc_err;
  logic [1:0]  cap_loss;
  logic [9:0]  cap_loss_count;
  logic [1:0]  flit_lost;
  logic [19:0] flit_lost_count;
  logic [1:0]  discard;
  logic        ingest_valid;
  logic [3:0]  ingest_class;
  logic        ingest_dir;
  logic [4:0]  ingest_cap_seq;
  logic [8:0]  ingest_flit_seq;
  logic [31:0] ingest_time;
  logic        ingest_take;
  logic        ingest_drop_any;
  logic [3:0]  ingest_drop_count;

  tcc_top_ingest_queue u_ingest_queue (
    .clk                     (clk),
    .rst_sync_n              (rst_own_n),
    .scan_en                 (scan_en),
    .cycle                   (cycle),
    .evt_ing_hdr_overflow    (evt_ing_hdr_overflow),
    .evt_ing_crc_err         (evt_ing_crc_err),
    .evt_ing_cap_loss        (evt_ing_cap_loss),
    .evt_ing_cap_loss_count  (evt_ing_cap_loss_count),
    .evt_ing_flit_lost       (evt_ing_flit_lost),
    .evt_ing_flit_lost_count (evt_ing_flit_lost_count),
    .evt_ing_discard         (evt_ing_discard),
    .evt_ing_info            (evt_ing_info),
    .hdr_overflow            (hdr_overflow),
    .crc_err                 (crc_err),
    .cap_loss                (cap_loss),
    .cap_loss_count          (cap_loss_count),
    .flit_lost               (flit_lost),
    .flit_lost_count         (flit_lost_count),
    .discard                 (discard),
    .event_valid             (ingest_valid),
    .event_class             (ingest_class),
    .event_dir               (ingest_dir),
    .event_cap_seq           (ingest_cap_seq),
    .event_flit_seq          (ingest_flit_seq),
    .event_time              (ingest_time),
    .event_take              (ingest_take),
    .drop_any                (ingest_drop_any),
    .drop_count              (ingest_drop_count)
  );

  // Keep the credit ledger
  logic [2*CHANNELS-1:0]   grant_write;
  logic [7:0]              grant_value;
  logic [2*CHANNELS*8-1:0] grants;
  logic [2*CHANNELS*8-1:0] balances;
  logic [1:0]              half_accept;
  logic                    ledger_valid;
  logic [3:0]              ledger_class;
  logic                    ledger_dir;
  logic [3:0]              ledger_channel;
  logic [7:0]              ledger_balance;
  logic [31:0]             ledger_time;
  logic                    ledger_take;
  logic                    underflow;
  logic                    overflow;
  logic                    ledger_pending;
  logic                    ledger_drop_any;
  logic [5:0]              ledger_drop_count;

  tcc_top_ledger u_ledger (
    .clk              (clk),
    .rst_sync_n       (rst_own_n),
    .scan_en          (scan_en),
    .cycle_received   (cycle_received),
    .crd_dn_valid     (crd_dn_valid),
    .crd_dn_used      (crd_dn_used),
    .crd_dn_ret_valid (crd_dn_ret_valid),
    .crd_dn_ret       (crd_dn_ret),
    .crd_up_valid     (crd_up_valid),
    .crd_up_used      (crd_up_used),
    .crd_up_ret_valid (crd_up_ret_valid),
    .crd_up_ret       (crd_up_ret),
    .grant_write      (grant_write),
    .grant_value      (grant_value),
    .grants           (grants),
    .balances         (balances),
    .half_accept      (half_accept),
    .event_valid      (ledger_valid),
    .event_class      (ledger_class),
    .event_dir        (ledger_dir),
    .event_channel    (ledger_channel),
    .event_balance    (ledger_balance),
    .event_time       (ledger_time),
    .event_take       (ledger_take),
    .event_pending    (ledger_pending),
    .underflow        (underflow),
    .overflow         (overflow),
    .drop_any         (ledger_drop_any),
    .drop_count       (ledger_drop_count)
  );

  // Merge events into the buffer
  logic          buffer_full;
  logic          accept;
  logic          record_valid;
  logic [127:17] record;
  logic          merge_drop;

  tcc_top_merge u_merge (
    .clk             (clk),
    .rst_sync_n      (rst_own_n),
    .scan_en         (scan_en),
    .cycle           (cycle),
    .slice_valid     (slice_head_valid),
    .slice_data      (slice_head_data),
    .slice_arriving  (evt_slice_valid),
    .slice_take      (slice_take),
    .ingest_valid    (ingest_valid),
    .ingest_class    (ingest_class),
    .ingest_dir      (ingest_dir),
    .ingest_cap_seq  (ingest_cap_seq),
    .ingest_flit_seq (ingest_flit_seq),
    .ingest_time     (ingest_time),
    .ingest_arriving ({flit_lost, cap_loss, crc_err, hdr_overflow}),
    .ingest_take     (ingest_take),
    .ledger_valid    (ledger_valid),
    .ledger_class    (ledger_class),
    .ledger_dir      (ledger_dir),
    .ledger_channel  (ledger_channel),
    .ledger_balance  (ledger_balance),
    .ledger_time     (ledger_time),
    .ledger_pending  (ledger_pending),
    .ledger_take     (ledger_take),
    .buffer_full     (buffer_full),
    .accept          (accept),
    .record_valid    (record_valid),
    .record          (record),
    .drop            (merge_drop)
  );

  tcc_top_buffer u_buffer (
    .clk          (clk),
    .rst_sync_n   (rst_own_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .record_valid (record_valid),
    .record       (record),
    .full         (buffer_full),
    .evt_data     (evt_data),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready)
  );

  // Raise the trigger vector
  logic [CLASSES-1:0] trig_mask;
  logic [CLASSES-1:0] detect;

  tcc_top_trigger u_trigger (
    .clk          (clk),
    .rst_sync_n   (rst_own_n),
    .trig_mask    (trig_mask),
    .slice_trig   (north_trig),
    .hdr_overflow (hdr_overflow),
    .crc_err      (crc_err),
    .cap_loss     (cap_loss),
    .flit_lost    (flit_lost),
    .underflow    (underflow),
    .overflow     (overflow),
    .ingest_drop  (ingest_drop_any),
    .ledger_drop  (ledger_drop_any),
    .merge_drop   (merge_drop),
    .detect       (detect),
    .trig_vec     (trig_vec)
  );

  // Decode registers behind the AXI4-Lite slave
  logic        write_request;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [11:0] read_addr;
  logic [15:0] read_word_onehot;
  logic [3:0]  read_group_onehot;
  logic [31:0] read_data;
  logic        read_error;

  tcc_top_regs u_regs (
    .clk             (clk),
    .rst_sync_n      (rst_own_n),
    .scan_en         (scan_en),
    .ready           (regs_ready),
    .write_request   (write_request),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_error     (write_error),
    .read_addr       (read_addr),
    .read_word_onehot (read_word_onehot),
    .read_group_onehot (read_group_onehot),
    .read_data       (read_data),
    .read_error      (read_error),
    .tick_period     (tick_period),
    .timeout         (cfg_timeout),
    .trig_mask       (trig_mask),
    .cfg_clear       (cfg_clear),
    .grant_write     (grant_write),
    .grant_value     (grant_value),
    .coarse_time     (cfg_time),
    .grants          (grants),
    .balances        (balances),
    .detect          (detect),
    .half_accept     (half_accept),
    .crc_err         (crc_err),
    .cap_loss_count  (cap_loss_count),
    .flit_lost_count (flit_lost_count),
    .hdr_overflow    (hdr_overflow),
    .discard         (discard),
    .slice_lost      (north_lost),
    .slice_drop      (north_drop),
    .ingest_drop     (ingest_drop_count),
    .ledger_drop     (ledger_drop_count),
    .merge_drop      (merge_drop),
    .record_written  (record_valid),
    .slice_hwm       (north_hwm)
  );

  tcc_top_axi u_axi (
    .aclk          (aclk),
    .arst_n        (rst_aclk_n),
    .aresetn       (aresetn),
    .scan_en       (scan_en),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_addr     (read_addr),
    .read_word_onehot  (read_word_onehot),
    .read_group_onehot (read_group_onehot),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  // Tie off the top's own scan chains
  // Chains 12 to 15 are stitched into the top's flops after synthesis, and
  // scan_in[15:12] stays unconnected until then.
  assign scan_out[15:12] = '0;

endmodule
