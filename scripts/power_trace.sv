// Switching activity of the workload run on a layout netlist, for the power report
`timescale 1ns / 1ps

module power_trace;
  real from_ns;
  string saif;

  // The SAIF starts at the workload window's first edge, which the RTL run prints as a
  // figure. Its duration still counts from time zero, so the recipe corrects it.
  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("saif=%s", saif)) saif = "workload.saif";
    #(from_ns);
    $dumpfile(saif);
    $dumpvars(0, lalibela_cce_tb.dut);
  end
endmodule

bind lalibela_cce_tb power_trace u_power_trace ();
