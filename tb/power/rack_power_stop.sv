`timescale 1ns/1ps
// Ends a power run at +power_end_ps
module rack_power_stop;
  longint end_ps;

  initial begin
    if ($value$plusargs("power_end_ps=%d", end_ps)) begin
      #(end_ps / 1000.0);
      $display("POWER window closed at %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule
