`timescale 1ns/1ps

// The bench under a top of its own, which records the block's activity between two times and then
// ends the run. Without +power_saif the bench runs to its own end.
module power_bench;

  pxc_tb bench ();

  string saif;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("power_saif=%s", saif)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns) ||
          to_ns <= from_ns) begin
        $display("POWER WINDOW FAIL: +power_from_ns and +power_to_ns must give a window");
        $finish;
      end
      #(from_ns);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      $display("POWER WINDOW FROM %0.3f", $realtime);
      #(to_ns - from_ns);
      $display("POWER WINDOW TO %0.3f", $realtime);
      $finish;
    end
  end

endmodule
