`timescale 1ns/1ps
module power_dump;

  edc_tb tb ();

  // WINDOWS
  // The simulator takes one dump file per run, so both windows go into it, with
  // the dump off between them. Each wait is counted from the current time to
  // keep the window edges on the exact picosecond that the testbench reports.
  string vcd_file;
  real full_start_ns;
  real full_end_ns;
  real idle_start_ns;
  real idle_end_ns;

  initial begin
    if (!$value$plusargs("power_vcd=%s", vcd_file)
        || !$value$plusargs("full_start_ns=%f", full_start_ns)
        || !$value$plusargs("full_end_ns=%f", full_end_ns)
        || !$value$plusargs("idle_start_ns=%f", idle_start_ns)
        || !$value$plusargs("idle_end_ns=%f", idle_end_ns)) begin
      $display("ERROR: power_dump needs +power_vcd and the four window plusargs");
      $finish;
    end
    if (!(full_start_ns < full_end_ns && full_end_ns < idle_start_ns && idle_start_ns < idle_end_ns)) begin
      $display("ERROR: power_dump windows out of order");
      $finish;
    end

    // Cells sit one level below the netlist's top, so depth 2 gives every cell pin.
    #(full_start_ns - $realtime);
    $dumpfile(vcd_file);
    $dumpvars(2, tb.dut);
    #(full_end_ns - $realtime);
    $dumpoff;
    #(idle_start_ns - $realtime);
    $dumpon;
    #(idle_end_ns - $realtime);
    $dumpoff;
    $dumpflush;
    $display("power_dump: windows dumped to %s", vcd_file);
  end

endmodule
