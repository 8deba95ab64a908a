// Event buffer and stream
module tcc_top_buffer (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,

  // Records from the merge
  input  logic          accept,
  input  logic          record_valid,
  input  logic [127:17] record,
  output logic          full,

  // Event stream
  output logic [127:0]  evt_data,
  output logic          evt_valid,
  input  logic          evt_ready
);

  localparam int RECORDS = 512;
  localparam int PREFETCH = 4;

  // Count records from the merge until they are read out
  // Keep full in a register of its own, so that the merge sees a flop.
  logic [9:0] occupancy;
  logic       almost_full;
  logic       read_issue;

  assign almost_full = occupancy == 10'(RECORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      occupancy <= '0;
      full <= 1'b0;
    end else begin
      occupancy <= occupancy + 10'(accept) - 10'(read_issue);
      full <= ~read_issue & (full | (accept & almost_full));
    end
  end

  // Interleave records, even ones in macro 0 and odd ones in macro 1
  logic [9:0] write_ptr;
  logic [9:0] read_ptr;
  logic [2:0] queued;
  logic       arriving;
  logic       arriving_bank;
  logic       collide;

  // Let a write go ahead of a read in the same macro, which then waits
  assign collide = record_valid & (write_ptr[0] == read_ptr[0]);
  assign read_issue = (read_ptr != write_ptr) & ~collide & ({1'b0, queued} + 4'(arriving) < 4'(PREFETCH));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      arriving <= 1'b0;
      arriving_bank <= 1'b0;
    end else begin
      if (record_valid)
        write_ptr <= write_ptr + 10'd1;
      if (read_issue)
        read_ptr <= read_ptr + 10'd1;
      arriving <= read_issue;
      arriving_bank <= read_ptr[0];
    end
  end

  logic [127:0] read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = record_valid & (write_ptr[0] == 1'(b));
    assign read_here = read_issue & (read_ptr[0] == 1'(b));

    tcc_event_ram u_ram (
      .clk          (clk),
      .enable       (write_here | read_here),
      .write_enable (write_here),
      .addr         (write_here ? write_ptr[8:1] : read_ptr[8:1]),
      .write_data   ({record, 17'd0}),
      .read_data    (read_data[b])
    );
  end

  // Queue four records ahead of the output
  logic [127:0] entry [PREFETCH];
  logic [1:0]   head;
  logic [1:0]   tail;
  logic         advance;

  assign advance = (~evt_valid | evt_ready) & (queued != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head <= '0;
      tail <= '0;
      queued <= '0;
    end else begin
      if (arriving)
        tail <= tail + 2'd1;
      if (advance)
        head <= head + 2'd1;
      queued <= queued + 3'(arriving) - 3'(advance);
    end
  end

  for (genvar e = 0; e < PREFETCH; e++) begin : g_entry
    logic         gclk;
    logic [127:0] stored;

    tcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (arriving & (tail == 2'(e))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= read_data[arriving_bank];
    end

    assign entry[e] = stored;
  end

  // Load the output register from the raw evt_ready
  // A registered copy of evt_ready would arrive one edge late and repeat the
  // record just taken.
  logic out_gclk;

  tcc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    evt_data <= entry[head];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      evt_valid <= 1'b0;
    else
      evt_valid <= (queued != 3'd0) | (evt_valid & ~evt_ready);
  end

endmodule
