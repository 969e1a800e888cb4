// Testbench harness that records the switching activity of the design under the bench.
module power_trace;

  dpc_tb bench ();

  string path;

  initial begin
    if (!$value$plusargs("activity=%s", path))
      $fatal(1, "+activity=FILE is missing");
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
