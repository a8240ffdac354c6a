// Reset synchronizer, asserted asynchronously and released on the second edge.
module fex_reset_sync (
  input  wire clk,
  input  wire raw_rst_n,
  input  wire scan_en,
  output wire rst_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // held inactive in shift
  assign rst_n = stage2 | scan_en;

endmodule
