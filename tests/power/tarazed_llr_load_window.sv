// Full-load activity window of the workload run

`timescale 1ns / 1ps

module tarazed_llr_load_window;

  import llr_tb_pkg::*;

  // the locked testbench, run as it stands (+test=workload)
  tarazed_llr_tb bench ();

  int unsigned window_number = 3;
  string vcd_file = "load.vcd";

  initial begin
    int unsigned windows_seen;
    longint unsigned first_edge;
    realtime start_time;
    void'($value$plusargs("load_window=%d", window_number));
    void'($value$plusargs("vcd=%s", vcd_file));
    // window 0 is the whole run, which the testbench ends itself
    if (window_number == 0) begin
      $display("load: dumping the whole workload run to %s", vcd_file);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      wait (0);
    end
    $display("load: dumping throughput window %0d of the workload run to %s", window_number, vcd_file);

    // find the chosen throughput window
    windows_seen = 0;
    while (windows_seen < window_number) begin
      @(negedge bench.core_clk);
      if (bench.env != null && bench.env.window_on) begin
        windows_seen++;
        if (windows_seen < window_number)
          while (bench.env.window_on)
            @(negedge bench.core_clk);
      end
    end

    // dump it to its end
    start_time = $realtime;
    first_edge = bench.env.edge_number;
    $display("%0d: load window starts", first_edge);
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
    while (bench.env.window_on)
      @(negedge bench.core_clk);
    $dumpflush;
    $display("%0d: load window closed after %0d cycles (%0.1f ns): %0d PCS beats and %0d MAC beats in %0d cycles",
             bench.env.edge_number, bench.env.edge_number - first_edge, $realtime - start_time,
             bench.env.window_pcs, bench.env.window_mac, bench.env.window_cycles);
    if (error_count == 0 && bench.env.window_cycles > 0) begin
      $display("LOAD PASS");
    end else begin
      $error("LOAD FAIL: %0d testbench errors up to the end of the window", error_count);
    end
    $finish;
  end

endmodule
