// Reset synchronizer with asynchronous assertion
// Both stages clear while rst_async_n is low, so rst_n falls with the pin
// and rises at the second clock edge that samples the pin high. The first
// stage takes the release and may go metastable, and only the second stage
// reads it. These are the block's only flops with an asynchronous clear:
// ASAP7 has no scan flop with one, so they stay off the scan chains, and the
// tester controls them from the pin.
module tcc_reset_sync_async (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = stage2;

endmodule
