module fdeq_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // plain flops, because the scan flops of the kit have no asynchronous reset
  // assertion and release both take two edges of clk
  logic sync_stage1_q;
  logic sync_stage2_q;

  always_ff @(posedge clk) begin
    sync_stage1_q <= async_rst_n;
    sync_stage2_q <= sync_stage1_q;
  end

  assign sync_rst_n = sync_stage2_q;

endmodule
