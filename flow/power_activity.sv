`timescale 1ns/1ps

module power_activity_tb;

  string saif_file;

  tideway_hog_tb bench ();

  // activity from the end of both resets to the end of the run
  initial begin
    if (!$value$plusargs("saif=%s", saif_file))
      saif_file = "activity.saif";
    wait (bench.rst_n === 1'b0);
    wait (bench.rst_n === 1'b1 && bench.ring_rst_n === 1'b1);
    $display("ACTIVITY FROM %0.3f ns", $realtime);
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

endmodule
