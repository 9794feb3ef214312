`timescale 1ns / 1ps

// Testbench on the gate-level netlist, with a VCD of the netlist from the start of one window
module idle_power_top;

  quinault_sqp_tb bench ();

  string vcd_file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin

      // Workload: the testbench's own measurement window, then on to its verdict
      if ($test$plusargs("vcd_at_window")) begin
        while (bench.env == null || !bench.env.window_open)
          @(posedge bench.clk);
        $dumpfile(vcd_file);
        $dumpvars(0, bench.dut);
        $display("VCD START %0.1f", $realtime);
      end

      // Any other run: a fixed stretch of time, then stop
      else if ($value$plusargs("vcd_from_ns=%f", from_ns) && $value$plusargs("vcd_to_ns=%f", to_ns)
               && to_ns > from_ns) begin
        #(from_ns);
        $dumpfile(vcd_file);
        $dumpvars(0, bench.dut);
        $display("VCD START %0.1f", $realtime);
        #(to_ns - from_ns);
        $dumpflush;
        $display("VCD STOP %0.1f", $realtime);
        $finish;
      end

      else begin
        $display("VCD WINDOW MISSING");
        $finish;
      end
    end
  end

endmodule
