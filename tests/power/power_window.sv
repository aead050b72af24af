// Activity window of a power run
module power_window;

  real start_ns;
  real end_ns;

  // report the window, then stop the run at its end
  initial begin
    if ($value$plusargs("power_window_start_ns=%f", start_ns)
        && $value$plusargs("power_window_end_ns=%f", end_ns)) begin
      #(start_ns);
      $display("power: window starts at %0.1f ns", $realtime);
      #(end_ns - start_ns);
      $display("power: window ends at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
