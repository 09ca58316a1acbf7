// ============================================================================
// power_workload_top.sv : workload run of the bench with its activity
// ============================================================================

`timescale 1ns / 1ps

module power_workload_top;

  sabha_bf_tb bench ();

  // The window is the whole run, from the resets at time 0 to the bench's
  // own end.
  initial begin
    string activity_file;

    $timeformat(-12, 0, " ps", 0);

    if (!$value$plusargs("saif=%s", activity_file)) begin
      $display("POWER MODE FAIL no +saif=FILE");
      $finish;
    end
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
    $display("POWER WINDOW START %0t", $realtime);
  end

  final $display("POWER WINDOW END %0t", $realtime);

endmodule
