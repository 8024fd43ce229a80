// Activity window of the workload run

`timescale 1ns/1ps

module power_window;

  chest_tb bench ();

  real   from_ns;
  real   to_ns;
  string activity;

  initial begin
    // Read the window
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)
        || !$value$plusargs("activity=%s", activity) || to_ns <= from_ns) begin
      $display("FAIL power window: give +window_from_ns, +window_to_ns and +activity");
      $fatal(1, "no window");
    end

    // Dump the design's activity inside the window only
    #(from_ns);
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
    $display("power window: dumping %s from %0.0f ns", activity, from_ns);
    #(to_ns - from_ns);
    $dumpflush;
    $display("power window: closed at %0.0f ns", to_ns);
    $finish;
  end

endmodule
