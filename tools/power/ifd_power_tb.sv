`timescale 1ns/1ps

module ifd_power_tb;

  // The locked testbench, with the block at bench.dut
  ifd_tb bench ();

  string test_name;

  // Only the workload gives the activity that the power figures are read at
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name != "workload")
      $fatal(1, "activity must come from the workload run, not %s", test_name);
  end

  final
    $display("ACTIVITY window 0 to %.1f ns, %0d clk cycles", $realtime, bench.cycle);

endmodule
