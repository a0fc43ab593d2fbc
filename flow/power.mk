# POWER ESTIMATE
# The workload's activity on the netlist of a flow database, with the database's placement
# parasitics, so that a change can be judged before routing.
POWER_DB ?= $(FLOW_BUILD)/7_cts.odb
POWER_OUT := build/power/$(basename $(notdir $(POWER_DB)))
POWER_THREADS := 4
POWER_MODELS := $(SCAN_CELLS) tb/cells/asap7_icg.sv $(wildcard tb/sram/*.sv)
POWER_BENCH := tb/epq_tb_pkg.sv tb/epq_tb.sv flow/power_window.sv
TIMED = bash scripts/timed_step.sh

.PHONY: power-estimate

# The database is judged as it stands. A stamp of its content stands in for it, so that make
# does not try to rebuild it through the flow.
$(POWER_OUT)/database.hash: FORCE
	@$(STAMP) $@ $(POWER_DB)

$(POWER_OUT)/netlist.v: $(POWER_OUT)/database.hash flow/power_netlist.tcl
	@mkdir -p $(@D)
	@$(TIMED) netlist $(@D)/netlist.log \
		env POWER_DB=$(POWER_DB) POWER_NETLIST=$@ \
		openroad -exit -no_init -threads $(POWER_THREADS) flow/power_netlist.tcl

# Only -fno-gate keeps Verilator 5.046 from an internal error in V3Localize once the netlist
# under the bench is traced.
$(POWER_OUT)/bench: $(POWER_OUT)/netlist.v $(POWER_MODELS) $(POWER_BENCH) flow/power_trace.vlt
	@rm -rf $(@D)/obj
	@$(TIMED) "bench build" $(@D)/build.log \
		verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
		--trace-saif --trace-underscore -fno-gate \
		--output-groups $(POWER_THREADS) --output-split-cfuncs 1000 -j $(POWER_THREADS) \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--top-module epq_tb --Mdir $(@D)/obj -o ../bench flow/power_trace.vlt \
		$(POWER_OUT)/netlist.v $(POWER_MODELS) $(POWER_BENCH)

# The first run is the bench's own, which must pass and gives the traffic window. The second
# records the window only.
$(POWER_OUT)/workload.log: $(POWER_OUT)/bench
	@$(TIMED) workload $@.tmp $< $(RUN_workload) +period_ns=$(SIM_PERIOD)
	@last=$$(grep -v '^- ' $@.tmp | tail -1); \
		if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $@.tmp; then \
			echo "power-estimate: the workload fails on the netlist ($$last)"; exit 1; fi
	@mv $@.tmp $@
	@grep '^FIGURE traffic' $@

$(POWER_OUT)/activity.saif: $(POWER_OUT)/workload.log
	@from=$$(awk '$$2 == "traffic_start_ns" {print $$3}' $<); \
		to=$$(awk '$$2 == "traffic_end_ns" {print $$3}' $<); \
		test -n "$$from" && test -n "$$to" || { echo "power-estimate: no traffic window in $<"; exit 1; }; \
		$(TIMED) "activity dump" $(@D)/window.log $(POWER_OUT)/bench $(RUN_workload) \
			+period_ns=$(SIM_PERIOD) +dump_from_ns=$$from +dump_to_ns=$$to +dump_file=$@.raw \
		&& grep '^POWER WINDOW' $(@D)/window.log \
		&& python3 scripts/saif_window.py $@.raw $@ epq_tb/dut $$(( (to - from) * 1000 ))

power-estimate: $(POWER_OUT)/activity.saif $(PLATFORM_BUILD)/asap7.done
	@$(TIMED) power $(POWER_OUT)/power.log \
		env PLATFORM_DIR=$(PLATFORM_DIR) POWER_DB=$(POWER_DB) POWER_DIR=$(POWER_OUT) \
		POWER_SAIF=$(POWER_OUT)/activity.saif POWER_SCOPE=epq_tb/dut SDC_FILE=$(SDC_FILE) \
		openroad -exit -no_init -threads $(POWER_THREADS) flow/power.tcl
	@cat $(POWER_OUT)/summary.txt
