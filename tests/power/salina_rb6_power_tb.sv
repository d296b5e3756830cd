// Activity dump of the workload run

`timescale 1ns / 1ps

module salina_rb6_power_tb;

  salina_rb6_tb bench ();

  // Dump every net of the design under test
  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path)) path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(1, bench.dut);
  end

endmodule
