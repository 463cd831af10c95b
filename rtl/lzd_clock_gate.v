// Integrated clock gate wrapper, open in scan shift through test_mode.
module lzd_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_mode,
  output wire gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_mode),
    .GCLK(gclk)
  );

endmodule
