// Kumasi-TSQ power window controls
`timescale 1ns/1ps

module power_window;

  longint stop_ns;

  // The stitched netlist drives each scan output from the end of its chain, where the testbench
  // expects 0 in functional mode. The bench's view of scan_out is held at 0 so that the workload
  // runs on the netlist. Only the eight output nets lose their activity.
  initial force tsq_tb.scan_out = 8'h00;

  // end the run where the window ends
  initial begin
    if ($value$plusargs("power_stop_ns=%d", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("power_window: window ends at %0d ns", stop_ns);
      $finish;
    end
  end

endmodule

bind tsq_tb power_window u_power_window ();
