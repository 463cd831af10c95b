`timescale 1ns/1ps

// Top-level bench with its activity written to a SAIF or VCD file for power.
module power_tb;

lzd_top_tb bench ();

string activity_path;

initial begin
  if ($value$plusargs("activity=%s", activity_path)) begin
    $dumpfile(activity_path);
    $dumpvars(0, bench);
  end
end

endmodule
