Core reset sweep over an APB access (reset-sweep-1)
===================================================

``tests/reset_sweep/epq_reset_sweep_tb.sv`` (``make bench-reset-sweep``, part
of ``make test``) puts the closing edge of a core reset on each phase of an
APB access, as the design plan describes under its testbench runs. It was
written from the interface specification, section Colliding requests, "Core
reset during an APB access", and reads nothing inside the design.

Run reset-sweep-1 at commit 96f441b, Verilator 5.046, 57 us of simulated time
in 0.17 s after an 8 s build::

  IRQ_ENABLE write: 18 accesses with their own response, the latest 27.0 ns before core_rst_n rose; 14 with apb_pslverr, the earliest 35.0 ns after
  TABLE_DATA entry 0 read: 18 accesses with their own response, the latest 26.5 ns before core_rst_n rose; 14 with apb_pslverr, the earliest 34.9 ns after
  TABLE_DATA entry 3 write: 18 accesses with their own response, the latest 26.4 ns before core_rst_n rose; 14 with apb_pslverr, the earliest 35.0 ns after
  BENCH PASS

For each access, the 14 earliest offsets closed the port before the core side
had answered, and those accesses ended with ``apb_pslverr`` after the reset.
The 18 later ones ended with their own response before ``core_rst_n`` rose.
The two groups end at least 26 ns before and 34 ns after the rise, so the
bench's dividing line at the rise does not sit on an edge case.

The fault that it catches
-------------------------

In a copy of the RTL outside the checkout, the reset of the core side's
handshake state was removed (``rtl/epq_regfile.sv``, line 213,
``state_q <= IDLE;`` replaced by ``;``)::

  mkdir -p /tmp/mut && cp -r rtl /tmp/mut/ && sed -i '213s/state_q <= IDLE;/;/' /tmp/mut/rtl/epq_regfile.sv
  make bench-reset-sweep RESET_SWEEP_RTL_DIR=/tmp/mut/rtl

All eleven runs of the testbench (``tb/epq_tb.sv``, the runs of
``design.json``) pass on that copy. The sweep fails with 17 errors, the same
build and run otherwise::

  BENCH ERROR 2970.370 ns: IRQ_ENABLE write, core_rst_n falling 6 core_clk edges into it: ended 40.5 ns after core_rst_n rose with pslverr 0 prdata 00000000, expected pslverr 1 and prdata 0
  BENCH ERROR 3030.370 ns: IRQ_ENABLE write, core_rst_n falling 6 core_clk edges into it: read of 018 completed 1 pslverr 0 data 00000005, expected 00000000
  BENCH ERROR 16780.370 ns: TABLE_DATA entry 0 read, core_rst_n falling 7 core_clk edges into it: ended 39.4 ns after core_rst_n rose with pslverr 0 prdata 5dee0303, expected pslverr 1 and prdata 0
  BENCH ERROR 38810.370 ns: TABLE_DATA entry 3 write, core_rst_n falling 6 core_clk edges into it: read of 040 completed 1 pslverr 0 data 00000001, expected 00000000
  BENCH FAIL (17 errors)

With the fault, an access whose handshake state the closing edge meets is
performed after the reset. The register write is answered without
``apb_pslverr`` and ``IRQ_ENABLE`` reads 5 after the reset. The table read
returns data, and the committing write moves ``TABLE_ADDR.WORD`` to 1.
Both end about 40 ns after ``core_rst_n`` rose. The register write shows
the fault at one offset only (6), because the core side performs a register
access at a single ``core_clk`` edge. The two table accesses show it at five
offsets each (6 to 10), which span the macro access.

What this run does not cover
----------------------------

- The sweep has one phase of ``core_rst_n`` against ``core_clk`` (0.1 ns
  after a falling edge) and the drift of ``apb_clk`` against ``core_clk``
  over the run. It has no weight access and no ``apb_rst_n``.
- It is not a sign-off bench run, so sign-off's mutation check does not run
  it, and it is not repeated on the netlists.
- From a random start (``+verilator+rand+reset+2``, seeds 1 to 8) the run
  passes with seeds 1, 3, 4, 7 and 8. With seeds 2 and 6 the RTL assertion
  ``hold_never_overflows`` in ``epq_npu_rx``, and with seed 5
  ``host_only_when_idle`` in ``epq_weight_store``, fails at time 0, before
  the core reset has reached the logic, and the run stops. These
  assertions are disabled only by the logic's reset, whose flop starts at a
  random value. This concerns the start state of the simulation, not the
  sweep, and ``make test`` runs the bench from the zero start.
