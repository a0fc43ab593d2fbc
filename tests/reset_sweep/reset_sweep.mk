# CORE RESET SWEEP
# A core reset at each core_clk edge of three APB accesses, judged at the ports
# (tests/reset_sweep/epq_reset_sweep_tb.sv). RESET_SWEEP_RTL_DIR builds it on a
# copy of the RTL, such as one with a planted fault.
RESET_SWEEP_DIR     := build/reset_sweep
RESET_SWEEP_RTL_DIR ?= rtl
RESET_SWEEP_BENCH   := tests/reset_sweep/epq_reset_sweep_tb.sv
RESET_SWEEP_RTL     := $(addprefix $(RESET_SWEEP_RTL_DIR)/,$(notdir $(RTL_FILES)))

.PHONY: bench-reset-sweep
bench-reset-sweep:
	@mkdir -p $(RESET_SWEEP_DIR)
	@rm -f $(RESET_SWEEP_DIR)/Vepq_reset_sweep_tb $(RESET_SWEEP_DIR)/reset_sweep.log
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
		-j $(SIM_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--top-module epq_reset_sweep_tb --Mdir $(RESET_SWEEP_DIR)/obj -o ../Vepq_reset_sweep_tb \
		$(RESET_SWEEP_RTL) $(MODEL_FILES) $(RESET_SWEEP_BENCH) > $(RESET_SWEEP_DIR)/build.log 2>&1 \
		|| { tail -40 $(RESET_SWEEP_DIR)/build.log; echo "bench-reset-sweep: build failed"; exit 1; }
	@$(RESET_SWEEP_DIR)/Vepq_reset_sweep_tb +period_ns=$(SIM_PERIOD) > $(RESET_SWEEP_DIR)/reset_sweep.log 2>&1; status=$$?; \
	last=$$(grep -v '^- ' $(RESET_SWEEP_DIR)/reset_sweep.log | tail -1); \
	grep -v '^- ' $(RESET_SWEEP_DIR)/reset_sweep.log | grep -v '^BENCH ERROR' | tail -5; \
	grep '^BENCH ERROR' $(RESET_SWEEP_DIR)/reset_sweep.log | head -5; \
	echo "bench-reset-sweep: log in $(RESET_SWEEP_DIR)/reset_sweep.log"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH ERROR' $(RESET_SWEEP_DIR)/reset_sweep.log
