// The main testbench with a VCD of the design from the end of reset.
module power_trial_tb;

  scatter_classifier_tb bench ();

  // VCD
  string vcd_file = "power_trial.vcd";
  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    wait (bench.rst_n === 1'b1);
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
  end

endmodule
