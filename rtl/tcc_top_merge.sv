// Event merge
module tcc_top_merge
  import tcc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_sync_n,
  input  logic               scan_en,
  input  logic [31:0]        cycle,

  // Slice queue heads
  input  logic [3:0]         slice_valid,
  input  logic [4*SEV_W-1:0] slice_data,
  input  logic [3:0]         slice_arriving,
  output logic [3:0]         slice_take,

  // Ingest event
  input  logic               ingest_valid,
  input  logic [3:0]         ingest_class,
  input  logic               ingest_dir,
  input  logic [4:0]         ingest_cap_seq,
  input  logic [8:0]         ingest_flit_seq,
  input  logic [31:0]        ingest_time,
  input  logic [7:0]         ingest_arriving,
  output logic               ingest_take,

  // Ledger event
  input  logic               ledger_valid,
  input  logic [3:0]         ledger_class,
  input  logic               ledger_dir,
  input  logic [3:0]         ledger_channel,
  input  logic [7:0]         ledger_balance,
  input  logic [31:0]        ledger_time,
  input  logic               ledger_pending,
  output logic               ledger_take,

  // Record to the buffer
  input  logic               buffer_full,
  output logic               accept,
  output logic               record_valid,
  output logic [127:17]      record,
  output logic               drop
);

  localparam int SOURCES = 6;
  localparam logic [2:0] SOURCE_INGEST = 3'd4;
  localparam logic [2:0] SOURCE_LEDGER = 3'd5;

  // Pick round robin, starting after the last source served
  function automatic logic [SOURCES-1:0] pick(input logic [SOURCES-1:0] ready,
                                              input logic [SOURCES-1:0] above);
    logic [SOURCES-1:0] masked;
    logic [SOURCES-1:0] pool;
    logic               seen;
    masked = ready & above;
    pool = (|masked) ? masked : ready;
    seen = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      pick[s] = pool[s] & ~seen;
      seen = seen | pool[s];
    end
  endfunction

  // Serve the source chosen in the cycle before, if it is still valid
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] select;
  logic [SOURCES-1:0] grant;

  assign request = {ledger_valid, ingest_valid, slice_valid};
  assign grant = select & request;

  assign slice_take = grant[3:0];
  assign ingest_take = grant[4];
  assign ledger_take = grant[5];

  // Keep the sources above the one just served
  logic [SOURCES-1:0] above;
  logic [SOURCES-1:0] above_next;

  always_comb begin
    above_next = above;
    if (|grant) begin
      for (int s = 0; s < SOURCES; s++)
        above_next[s] = |(grant & SOURCES'((1 << s) - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      above <= '0;
    else
      above <= above_next;
  end

  // Delay the ingest arrivals by a cycle
  logic ingest_arrived;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      ingest_arrived <= 1'b0;
    else
      ingest_arrived <= |ingest_arriving;
  end

  // Choose next cycle's source from next cycle's requests
  // A source that is not served stays valid. An idle slice queue turns valid
  // one cycle after a record arrives, the idle ingest queue two cycles after a
  // flag arrives, and the idle ledger one cycle after its flags are loaded.
  // The source just served is counted as valid, because it comes last in the
  // round robin and so wins only when no other source requests.
  logic [SOURCES-1:0] expected;

  assign expected = {ledger_valid | ledger_pending,
                     ingest_valid | ingest_arrived,
                     slice_valid | slice_arriving};

  always_ff @(posedge clk) begin
    select <= pick(expected, above_next);
  end

  // Check the early choice against the round robin on this cycle's requests
  // The check waits for the first reset, because before it the registers
  // hold whatever a simulator starts them with.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      reset_seen <= 1'b1;
    if (rst_sync_n && reset_seen)
      assert (grant == pick(request, above));
  end
`endif

  // Select the fields of the chosen source
  logic [127:0] chosen;

  always_comb begin
    logic [127:0] fields;
    chosen = '0;

    for (int n = 0; n < 4; n++) begin
      logic [SEV_W-1:0] word;
      word = slice_data[SEV_W*n +: SEV_W];
      fields = '0;
      fields[95:64] = word[SEV_STAMP_LO +: 32];
      fields[63:60] = word[SEV_CLASS_LO +: 4];
      fields[59:57] = 3'(n);
      fields[56] = word[SEV_DIR];
      fields[55:54] = word[SEV_SPACE_LO +: 2];
      fields[53:38] = word[SEV_TAG_LO +: 16];
      fields[37:34] = word[SEV_TYPE_LO +: 4];
      fields[33:29] = word[SEV_CAPSEQ_LO +: 5];
      fields[28:20] = word[SEV_FLITSEQ_LO +: 9];
      fields[19:17] = word[SEV_ACTION_LO +: 3];
      chosen = chosen | ({128{select[n]}} & fields);
    end

    fields = '0;
    fields[95:64] = ingest_time;
    fields[63:60] = ingest_class;
    fields[59:57] = SOURCE_INGEST;
    fields[56] = ingest_dir;
    fields[33:29] = ingest_cap_seq;
    fields[28:20] = ingest_flit_seq;
    chosen = chosen | ({128{select[4]}} & fields);

    fields = '0;
    fields[95:64] = ledger_time;
    fields[63:60] = ledger_class;
    fields[59:57] = SOURCE_LEDGER;
    fields[56] = ledger_dir;
    fields[53:38] = 16'(ledger_balance);
    fields[37:34] = ledger_channel;
    chosen = chosen | ({128{select[5]}} & fields);

    chosen[127:96] = cycle;
  end

  // Register the record, or drop it when the buffer is full
  logic taken;
  logic gclk;

  assign taken = |grant;
  assign accept = taken & ~buffer_full;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      record_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      record_valid <= accept;
      drop <= taken & buffer_full;
    end
  end

  tcc_clock_gate u_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    record <= chosen[127:17];
  end

endmodule
