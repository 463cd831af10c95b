// Invariant of a registered enable, bound into the RTL for the proof only.
module lzd_input_buffer_invariants (
  input wire        clk,
  input wire        rst_n,
  input wire        page_free,
  input wire [63:0] free_map
);
  reg reset_seen = 1'b0;
  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;
  always @*
    if (reset_seen)
      assert (page_free == |free_map);
endmodule

bind lzd_input_buffer lzd_input_buffer_invariants u_invariants (
  .clk(clk), .rst_n(rst_n), .page_free(page_free), .free_map(free_map));
