// Invariants of the registered flags, bound into the RTL for the proof only.
module lzd_input_buffer_invariants (
  input wire        clk,
  input wire        rst_n,
  input wire        page_free,
  input wire [63:0] free_map,
  input wire        fill_active,
  input wire [2:0]  fill_slot,
  input wire        fill_discard,
  input wire [3:0]  entry_open,
  input wire [2:0]  order_slot,
  input wire        order_discard
);
  reg reset_seen = 1'b0;
  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;
  always @*
    if (reset_seen) begin
      assert (page_free == |free_map);
      assert (fill_active == (entry_open != 4'd0));
      if (fill_active) begin
        assert (fill_slot == order_slot);
        assert (fill_discard == order_discard);
      end
    end
endmodule

bind lzd_input_buffer lzd_input_buffer_invariants u_invariants (
  .clk(clk), .rst_n(rst_n), .page_free(page_free), .free_map(free_map),
  .fill_active(fill_active), .fill_slot(fill_slot), .fill_discard(fill_discard),
  .entry_open(entry_open), .order_slot(entry_order_slot[entry_read_pointer[2:0]]),
  .order_discard(entry_order_discard[entry_read_pointer[2:0]]));
