// Register dump of the testbench's design, limited to a time window.
module epq_power_dump;

  string dump_file;
  real dump_start_ns;
  real dump_end_ns;

  initial begin : dump_window
    if (!$value$plusargs("dump_file=%s", dump_file)) dump_file = "register_duty.vcd";
    if (!$value$plusargs("dump_end_ns=%f", dump_end_ns)) dump_end_ns = 0.0;
    if (!$value$plusargs("dump_start_ns=%f", dump_start_ns)) disable dump_window;
    #(dump_start_ns);
    $dumpfile(dump_file);
    $dumpvars(0, epq_tb.dut);
    if (dump_end_ns > dump_start_ns) begin
      #(dump_end_ns - dump_start_ns);
      $dumpoff;
    end
  end

endmodule

// The testbench is locked, so the dump is attached to it from outside.
bind epq_tb epq_power_dump u_power_dump ();
