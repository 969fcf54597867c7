// -----------------------------------------------------------------------------
// cre_reset_sync.sv : two-flop synchronizer for an active-low reset
// -----------------------------------------------------------------------------

module cre_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // Both edges of the reset are synchronized because no flop in the kit's scan library
  // has an asynchronous reset. Assertion is therefore seen two cycles late.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= async_rst_n;
    sync_q <= meta_q;
  end

  assign sync_rst_n = sync_q;

endmodule
