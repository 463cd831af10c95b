// Invariant of a registered enable, bound into the RTL for the proof only.
module lzd_dispatcher_invariants (
  input wire       clk,
  input wire       rst_n,
  input wire [3:0] gate_open,
  input wire [2:0] state0, state1, state2, state3
);
  localparam [2:0] ENGINE_OFF = 3'd2;
  reg reset_seen = 1'b0;
  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;
  always @* begin
    if (reset_seen) begin
      assert (gate_open[0] == (state0 != ENGINE_OFF));
      assert (gate_open[1] == (state1 != ENGINE_OFF));
      assert (gate_open[2] == (state2 != ENGINE_OFF));
      assert (gate_open[3] == (state3 != ENGINE_OFF));
    end
  end
endmodule

bind lzd_dispatcher lzd_dispatcher_invariants u_invariants (
  .clk(clk), .rst_n(rst_n), .gate_open(gate_open),
  .state0(engine_state[0]), .state1(engine_state[1]), .state2(engine_state[2]), .state3(engine_state[3]));
