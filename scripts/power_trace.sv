// Power activity trace

`timescale 1ns/1ps

module power_trace;

  vrob_tb bench ();

  // Trace the design alone
  initial begin
    $dumpfile("power_trace.saif");
    $dumpvars(0, bench.dut);
  end

endmodule
