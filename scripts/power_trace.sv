// Testbench harness for the activity of the design under the bench. With +activity=FILE it records SAIF over the
// bench's activity window: recording starts when the window opens and the run ends when it closes. Without it the
// bench runs to its own end and verdict, which the window's recording does not reach.
module power_trace;

  dpc_tb bench ();

  string path;
  bit recording;

  initial begin
    recording = $value$plusargs("activity=%s", path);
    if (recording) begin
      $dumpfile(path);
      wait (bench.activity_on === 1'b1);
      $dumpvars(0, bench.dut);
      $display("activity recorded from %0.3f ns", $realtime);
      wait (bench.activity_on === 1'b0);
      $display("activity recorded to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
