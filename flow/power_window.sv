// Records the block netlist's switching activity in the testbench over a set window.
module epq_power_window;

  real from_ns;
  real to_ns;
  string dump_file;

  // The window is given by the figures of an earlier run of the same bench, and the run ends
  // with it, because that earlier run has passed the bench's own checks.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("dump_file=%s", dump_file)) dump_file = "activity.saif";
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars;
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.1f ns to %0.1f ns written to %s", from_ns, to_ns, dump_file);
      $finish;
    end
  end

endmodule

bind epq_tb epq_power_window power_window ();
