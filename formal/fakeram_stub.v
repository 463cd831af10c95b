// The SRAM macro for the invariant proofs: read data of any value in every cycle, since the
// invariants do not depend on it.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);
  (* anyseq *) reg [127:0] data;
  assign rd_out = data;
endmodule
