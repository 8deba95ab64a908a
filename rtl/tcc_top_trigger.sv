// Trigger vector
module tcc_top_trigger
  import tcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic [CLASSES-1:0]   trig_mask,

  // Detections
  input  logic [4*STRIG_W-1:0] slice_trig,
  input  logic [1:0]           hdr_overflow,
  input  logic [1:0]           crc_err,
  input  logic [1:0]           cap_loss,
  input  logic [1:0]           flit_lost,
  input  logic                 underflow,
  input  logic                 overflow,
  input  logic                 ingest_drop,
  input  logic                 ledger_drop,
  input  logic                 merge_drop,

  // Combined classes, unmasked, and the trigger outputs
  output logic [CLASSES-1:0]   detect,
  output logic [CLASSES-1:0]   trig_vec
);

  // Gather the classes
  logic [CLASSES-1:0] seen;

  always_comb begin
    seen = '0;
    for (int n = 0; n < 4; n++) begin
      seen[EV_INTAKE_DROP:EV_DUP] = seen[EV_INTAKE_DROP:EV_DUP] | slice_trig[STRIG_W*n +: 7];
      seen[EV_DROP] = seen[EV_DROP] | slice_trig[STRIG_W*n + 7];
    end
    seen[EV_HDR_OVERFLOW] = |hdr_overflow;
    seen[EV_CRD_UNDER] = underflow;
    seen[EV_CRD_OVER] = overflow;
    seen[EV_CRC_ERR] = |crc_err;
    seen[EV_CAP_LOSS] = |cap_loss;
    seen[EV_FLIT_LOST] = |flit_lost;
    seen[EV_DROP] = seen[EV_DROP] | ingest_drop | ledger_drop | merge_drop;
  end

  // Combine, then mask into the output register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      detect <= '0;
      trig_vec <= '0;
    end else begin
      detect <= seen;
      trig_vec <= detect & trig_mask;
    end
  end

endmodule
