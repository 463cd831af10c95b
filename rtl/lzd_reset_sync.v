// Reset synchronizer: asserts asynchronously, releases on the second edge.
module lzd_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  // The only asynchronous flops of the design; kept out of the scan chains.
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2;

endmodule
