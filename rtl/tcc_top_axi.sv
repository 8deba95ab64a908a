// AXI4-Lite slave channels
module tcc_top_axi (
  input  logic        aclk,
  // Falls with the aresetn pin and rises at the second aclk edge that
  // samples the pin high
  input  logic        arst_n,
  input  logic        aresetn,
  input  logic        scan_en,

  // AXI4-Lite port
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Register file in the clk domain
  output logic        write_request,
  output logic [11:0] write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:0] read_addr,
  output logic [15:0] read_word_onehot,
  output logic [3:0]  read_group_onehot,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    W_COLLECT,
    W_ARMED,
    W_ISSUE,
    W_RESPOND
  } write_state_t;

  typedef enum logic [1:0] {
    R_IDLE,
    R_FETCH,
    R_RESPOND
  } read_state_t;

  write_state_t write_state;
  read_state_t  read_state;

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic [1:0] bresp_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;
  logic addr_full;
  logic data_full;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_done;
  logic r_done;

  assign aw_take = s_axi_awvalid & awready_q;
  assign w_take = s_axi_wvalid & wready_q;
  assign ar_take = s_axi_arvalid & arready_q;
  assign b_done = bvalid_q & s_axi_bready;
  assign r_done = rvalid_q & s_axi_rready;

  // Collect, issue and answer writes
  // Hold a complete write for one aclk cycle in W_ARMED before issuing it, so
  // that the clk logic registers its address and data first.
  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      write_state <= W_COLLECT;
      addr_full <= 1'b0;
      data_full <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
    end else begin
      case (write_state)
        W_COLLECT: begin
          if (addr_full & data_full) begin
            write_state <= W_ARMED;
          end
          addr_full <= addr_full | aw_take;
          data_full <= data_full | w_take;
          awready_q <= ~(addr_full | aw_take);
          wready_q <= ~(data_full | w_take);
        end
        W_ARMED: begin
          write_state <= W_ISSUE;
        end
        W_ISSUE: begin
          write_state <= W_RESPOND;
          addr_full <= 1'b0;
          data_full <= 1'b0;
          bvalid_q <= 1'b1;
          bresp_q <= write_error ? SLVERR : OKAY;
        end
        default: begin
          if (b_done) begin
            write_state <= W_COLLECT;
            bvalid_q <= 1'b0;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // Raise the write request from a register of its own, set only from
  // W_ARMED
  // arst_n falls with the pin, so at the first edge after it the state
  // register may take its reset value in some bits and not in others. A mix
  // such as W_RESPOND with bit 0 cleared would read as W_ISSUE and repeat the
  // last write. This register cannot rise unless W_ARMED was held before the
  // edge, and the next edge clears it.
  logic issue_q;

  always_ff @(posedge aclk) begin
    if (!arst_n)
      issue_q <= 1'b0;
    else
      issue_q <= (write_state == W_ARMED);
  end

  assign write_request = issue_q;

  // Capture address and data
  always_ff @(posedge aclk) begin
    if (aw_take)
      write_addr <= s_axi_awaddr;
  end

  logic data_gclk;

  tcc_clock_gate u_data_gate (
    .clk     (aclk),
    .enable  (w_take),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  // Take and answer reads
  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      read_state <= R_IDLE;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
    end else begin
      case (read_state)
        R_IDLE: begin
          arready_q <= ~ar_take;
          if (ar_take)
            read_state <= R_FETCH;
        end
        R_FETCH: begin
          read_state <= R_RESPOND;
          rvalid_q <= 1'b1;
          rresp_q <= read_error ? SLVERR : OKAY;
        end
        default: begin
          if (r_done) begin
            read_state <= R_IDLE;
            rvalid_q <= 1'b0;
            arready_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // Capture the read address with its word and group decoded one-hot
  // The register file selects its read data with these, so that no address
  // bit fans out to every source on the way to the clk read register.
  always_ff @(posedge aclk) begin
    if (ar_take) begin
      read_addr <= s_axi_araddr;
      read_word_onehot <= 16'(1) << s_axi_araddr[5:2];
      read_group_onehot <= 4'(1) << s_axi_araddr[7:6];
    end
  end

  // Sample the read data one clk period after the address settles
  logic rdata_gclk;

  tcc_clock_gate u_rdata_gate (
    .clk     (aclk),
    .enable  (read_state == R_FETCH),
    .scan_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    rdata_q <= read_data;
  end

  // Gate the handshake outputs with the reset
  // Valid and ready drop as soon as aresetn falls, before the registers
  // behind them take the reset at an aclk edge. The registers take it at
  // every edge until arst_n rises, so when its gate opens they hold their
  // reset values, and the first ready rises in the cycle after. The pin
  // gates them as well, because timing does not pass through the clear of a
  // flop: so the fall has a path from the aresetn port, which the
  // constraints bound.
  assign s_axi_awready = awready_q & arst_n & aresetn;
  assign s_axi_wready = wready_q & arst_n & aresetn;
  assign s_axi_arready = arready_q & arst_n & aresetn;
  assign s_axi_bvalid = bvalid_q & arst_n & aresetn;
  assign s_axi_rvalid = rvalid_q & arst_n & aresetn;
  assign s_axi_bresp = bresp_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;

endmodule
