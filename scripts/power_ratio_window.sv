`timescale 1ns/1ps

// ends a run at the end of a power window, so that the activity file closes there
module power_window;

  real stop_ns;

  initial
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER window_end_ns %0.3f stream_first_ns %0.3f", $realtime, ccl_tb.stream_first_ns);
      $finish;
    end

endmodule
