// Core reset during an APB access, at every core_clk edge of the access.
//
// Written from the interface specification, section Colliding requests, "Core reset during an
// APB access". For each of three accesses (an IRQ_ENABLE write, a read of entry 0 of a table
// word, and a write of entry 3, which commits the word), core_rst_n falls at 32 successive
// core_clk offsets from the setup phase, so that its closing edge meets each phase of the
// handshake: request not yet seen, request seen, performed, acknowledged, and ended. The core
// reset lasts 64 core_clk cycles, the specified minimum.
//
// Every access must end. The core side answers with apb_pslverr only once it has left reset,
// so an access that ends before core_rst_n rises again has its own response, and one that ends
// later must end with apb_pslverr and apb_prdata 0. After each reset IRQ_ENABLE, TABLE_ADDR,
// EVENTS and STATUS must read 0, since a register write is undone by the reset and nothing may
// take effect after it, and the table word must still hold what was written before the sweep
// (the committing write writes the values that the word already holds, so performed or not it
// leaves the word as it was). The sweep must span the access: some accesses must end with
// their own response and some with apb_pslverr.
`timescale 1ns/1ps

module epq_reset_sweep_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real APB_PERIOD = 10.0;
  localparam int OFFSETS = 32;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int TABLE_WORD = 37;

  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_EVENTS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_TABLE_ADDR = 12'h040;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h050;

  // PORTS
  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          apb_clk = 1'b0;
  logic          apb_rst_n = 1'b0;
  logic          npu_tready;
  logic          cdr_valid;
  logic [191:0]  cdr_data;
  logic          cdr_last;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          irq;
  logic [7:0]    scan_out;

  real period_ns = CORE_PERIOD;

  gherla_epq dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .npu_tvalid  (1'b0),
    .npu_tready  (npu_tready),
    .npu_tdata   (128'd0),
    .npu_tlast   (1'b0),
    .cdr_valid   (cdr_valid),
    .cdr_ready   (1'b1),
    .cdr_data    (cdr_data),
    .cdr_last    (cdr_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // The APB clock starts at an odd phase, and its period is not a multiple of the core period,
  // so the two clocks drift against each other as they would on a chip.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(0.37);
    forever #(APB_PERIOD / 2.0) apb_clk = !apb_clk;
  end

  initial begin
    #(2.0e6);
    $display("BENCH FAIL: watchdog expired at %0.0f ns", $realtime);
    $finish;
  end

  // BOOKKEEPING
  int errors = 0;
  realtime ready_ns = 0.0;      // when apb_pready was last seen high, before the edge that ends the access
  realtime release_ns = 0.0;    // when core_rst_n last rose

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("BENCH ERROR %0.3f ns: %s", $realtime, text);
  endtask

  // APB MASTER
  // Drives the setup phase from a falling apb_clk edge, or from the current one with start_now,
  // and samples apb_pready, apb_prdata and apb_pslverr just before each rising edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit error, output bit completed,
                            input bit start_now = 1'b0);
    int waited;
    completed = 1'b0;
    error = 1'b0;
    data = '0;
    if (!start_now) @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : 32'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #(APB_PERIOD / 2.0 - 0.05);
      if (apb_pready) begin
        ready_ns = $realtime;
        data = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      @(negedge apb_clk);
      waited++;
      if (waited == 400) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end
  endtask

  // An access outside a reset, which must end with its own response.
  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    bit completed;
    apb_access(1'b1, address, value, data, error, completed);
    if (!completed || error)
      fail($sformatf("write of %h to %h: completed %0d pslverr %0d", value, address, completed, error));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    bit completed;
    apb_access(1'b0, address, 32'h0, data, error, completed);
    if (!completed || error || data !== expected)
      fail($sformatf("%s: read of %h completed %0d pslverr %0d data %h, expected %h",
                     what, address, completed, error, data, expected));
  endtask

  // CORE RESET
  // Falls a tenth of a nanosecond after a falling core_clk edge and rises at the same phase,
  // so it lasts whole cycles.
  task automatic core_reset_pulse();
    @(negedge core_clk);
    #(0.1);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    #(0.1);
    core_rst_n = 1'b1;
    release_ns = $realtime;
  endtask

  // THE SWEEP
  logic [127:0] word;

  task automatic check_word(input string what);
    write_register(ADDR_TABLE_ADDR, 32'(TABLE_WORD));
    for (int part = 0; part < 4; part++)
      read_expect(ADDR_TABLE_DATA + 12'(4 * part), word[32 * part +: 32], what);
  endtask

  task automatic sweep(input int kind);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit completed;
    bit write;
    int own;
    int refused;
    realtime own_margin;
    realtime refused_margin;
    string name;
    string where;

    case (kind)
      0: begin write = 1'b1; address = ADDR_IRQ_ENABLE; value = 32'h5; name = "IRQ_ENABLE write"; end
      1: begin write = 1'b0; address = ADDR_TABLE_DATA; value = 32'h0; name = "TABLE_DATA entry 0 read"; end
      default: begin write = 1'b1; address = ADDR_TABLE_DATA + 12; value = word[127:96]; name = "TABLE_DATA entry 3 write"; end
    endcase
    // The staging registers are kept through a core reset, so they are loaded once.
    if (kind == 2) begin
      write_register(ADDR_TABLE_ADDR, 32'(TABLE_WORD));
      for (int part = 0; part < 3; part++) write_register(ADDR_TABLE_DATA + 12'(4 * part), word[32 * part +: 32]);
    end

    own = 0;
    refused = 0;
    own_margin = 1.0e9;
    refused_margin = 1.0e9;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      where = $sformatf("%s, core_rst_n falling %0d core_clk edges into it", name, offset);
      if (kind != 0) write_register(ADDR_TABLE_ADDR, 32'(TABLE_WORD));
      @(negedge apb_clk);
      fork
        apb_access(write, address, value, data, error, completed, 1'b1);
        begin
          repeat (offset) @(negedge core_clk);
          core_reset_pulse();
        end
      join

      if (!completed) begin
        fail($sformatf("%s: no apb_pready in 400 apb_clk cycles", where));
      end else if (ready_ns > release_ns) begin
        refused++;
        if (ready_ns - release_ns < refused_margin) refused_margin = ready_ns - release_ns;
        if (!error || data !== 32'h0)
          fail($sformatf("%s: ended %0.1f ns after core_rst_n rose with pslverr %0d prdata %h, expected pslverr 1 and prdata 0",
                         where, ready_ns - release_ns, error, data));
      end else begin
        own++;
        if (release_ns - ready_ns < own_margin) own_margin = release_ns - ready_ns;
        if (error || data !== (write ? 32'h0 : word[31:0]))
          fail($sformatf("%s: ended before core_rst_n rose with pslverr %0d prdata %h, expected pslverr 0 and prdata %h",
                         where, error, data, write ? 32'h0 : word[31:0]));
      end

      read_expect(ADDR_IRQ_ENABLE, 32'h0, where);
      read_expect(ADDR_TABLE_ADDR, 32'h0, where);
      read_expect(ADDR_EVENTS, 32'h0, where);
      read_expect(ADDR_STATUS, 32'h0, where);
      if (kind != 0) check_word(where);
    end

    $display("%s: %0d accesses with their own response, the latest %0.1f ns before core_rst_n rose; %0d with apb_pslverr, the earliest %0.1f ns after",
             name, own, own_margin, refused, refused_margin);
    if (own == 0 || refused == 0)
      fail($sformatf("the sweep of the %s did not span the access: %0d own responses, %0d with apb_pslverr",
                     name, own, refused));
  endtask

  initial begin
    for (int part = 0; part < 4; part++) word[32 * part +: 32] = 32'h5EED_0000 ^ (32'h0101_0101 * (part + 3)) ^ 32'(part << 20);

    // Both resets from the start, then the table word that the sweep reads and rewrites.
    fork
      begin
        repeat (6) @(negedge apb_clk);
        #(0.3);
        apb_rst_n = 1'b1;
      end
      begin
        repeat (80) @(negedge core_clk);
        #(0.1);
        core_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge apb_clk);
    write_register(ADDR_TABLE_ADDR, 32'(TABLE_WORD));
    for (int part = 0; part < 4; part++) write_register(ADDR_TABLE_DATA + 12'(4 * part), word[32 * part +: 32]);
    check_word("table word before the sweep");

    for (int kind = 0; kind < 3; kind++) sweep(kind);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
