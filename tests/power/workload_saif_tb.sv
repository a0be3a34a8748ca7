// Workload activity of a netlist

module workload_saif_tb;
  soapberry_tc_tb bench ();

  // Dump the design's toggles from the start
  initial begin
    string file;
    if (!$value$plusargs("saif=%s", file)) file = "workload.saif";
    $display("workload_saif_tb: dumping the design's activity to %s", file);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

  // End the run early where +stop_ns is given
  initial begin
    real stop_ns;
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("workload_saif_tb: stopped at %0.1f ns", stop_ns);
      $finish;
    end
  end
endmodule
