// PCC power activity top
`timescale 1ns/1ps

module pcc_power_top;

  pcc_tb bench ();

  // Dump switching activity from time 0 and stop at the given time
  // The SAIF writer counts a bit that is high when the dump opens as one toggle, so a window is taken as the
  // difference of two dumps that both open at time 0.
  initial begin
    real stop_ns;
    string saif_file;
    if ($value$plusargs("saif_to_ns=%f", stop_ns)) begin
      if (!$value$plusargs("saif=%s", saif_file)) saif_file = "activity.saif";
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      #(stop_ns);
      $display("SAIF dump closed at %0.3f ns", $realtime);
      $finish(0);
    end
  end

endmodule
