# REGISTER DUTY
DUTY_DIR   := build/power
DUTY_BIN   := $(DUTY_DIR)/Vepq_power_dump
DUTY_BENCH := tests/power/epq_power_dump.sv
DUTY_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256

# Built with -O0, because Verilator 5.046 stops with an internal error in V3Localize
# when --trace meets the bench's forked clock loop at any higher level.
$(DUTY_BIN): $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(DUTY_BENCH)
	@mkdir -p $(DUTY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --trace -O0 \
		--output-groups 4 --output-split-cfuncs 1000 -j $(SIM_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--top-module epq_tb --Mdir $(DUTY_DIR)/obj -o ../Vepq_power_dump \
		$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(DUTY_BENCH) > $(DUTY_DIR)/build.log 2>&1 \
		|| (tail -40 $(DUTY_DIR)/build.log; exit 1)

# Register groups and their clocks, with the clock gates and macros kept as black boxes
$(DUTY_DIR)/registers.json: $(RTL_FILES) $(MODEL_FILES)
	@mkdir -p $(DUTY_DIR)
	yosys -q -l $(DUTY_DIR)/registers.log -p "read_slang $(RTL_FILES) $(MODEL_FILES) --top gherla_epq \
		--blackboxed-module epq_clock_gate $(addprefix --blackboxed-module ,$(DUTY_MACROS)); \
		hierarchy -top gherla_epq; proc; flatten; memory_collect; \
		setattr -set keep 1 t:\$$dff t:\$$mem_v2; opt_clean; write_json $@"

# The first run finds the traffic window and the second dumps the design from 2 ns before it to 2 ns after.
register-duty: $(DUTY_BIN) $(DUTY_DIR)/registers.json
	@start=$$(date +%s); \
	$(DUTY_BIN) $(RUN_workload) +period_ns=$(SIM_PERIOD) > $(DUTY_DIR)/window.log 2>&1; \
	first=$$(sed -n 's/^FIGURE traffic_start_ns \([0-9]*\)$$/\1/p' $(DUTY_DIR)/window.log); \
	last=$$(sed -n 's/^FIGURE traffic_end_ns \([0-9]*\)$$/\1/p' $(DUTY_DIR)/window.log); \
	if [ -z "$$first" ] || [ -z "$$last" ]; then \
		echo "register-duty: no traffic window in $(DUTY_DIR)/window.log"; exit 1; \
	fi; \
	rm -f $(DUTY_DIR)/register_duty.vcd; \
	$(DUTY_BIN) $(RUN_workload) +dump_file=$(DUTY_DIR)/register_duty.vcd \
		+dump_start_ns=$$((first - 2)) +dump_end_ns=$$((last + 2)) +period_ns=$(SIM_PERIOD) \
		> $(DUTY_DIR)/dump.log 2>&1; \
	python3 scripts/register_duty.py --netlist $(DUTY_DIR)/registers.json --log $(DUTY_DIR)/dump.log \
		--vcd $(DUTY_DIR)/register_duty.vcd --out $(DUTY_DIR)/register_duty.tsv \
		--gates $(DUTY_DIR)/clock_gate_duty.tsv --summary $(DUTY_DIR)/register_duty.txt || exit 1; \
	echo "register-duty: $$(( $$(date +%s) - start )) s, summary in $(DUTY_DIR)/register_duty.txt"

.PHONY: register-duty
