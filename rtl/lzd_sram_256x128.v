// Single-port 256 x 128 SRAM wrapper around the kit's fakeram.
module lzd_sram_256x128 (
  input  wire         clk,
  input  wire         ce,     // access this edge
  input  wire         we,     // write when ce is high
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata   // valid in the cycle after a read, undefined otherwise
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
