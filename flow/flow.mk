FLOW_HOME ?= /opt/orfs/flow
override NUM_CORES := 12

FLOW_BUILD ?= build/flow
PLATFORM_BUILD ?= build/platform
PLATFORM_DIR := $(abspath $(PLATFORM_BUILD))/asap7
SDC_FILE ?= flow/constraints/gherla_epq_func.sdc
NETLIST ?= $(FLOW_BUILD)/1_synth.v
CORE_HEIGHT ?= 174.96
# The ECO's clock balance on the extracted arrivals: 0 (off, as in run
# release-2) or 1 (flow/clock_balance.tcl, as in run release-3).
ECO_CLOCK_BALANCE ?= 0

STAMP := bash scripts/flow_stamp.sh
PIN_PLAN ?= flow/pin_plan.def
ORFS_WORK := $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/gherla_epq/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/gherla_epq/base

# The platform's config.mk assigns DONT_USE_CELLS with '=', so only make's
# command line can extend it. DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RTL_FILES := $(sort $(wildcard rtl/*.sv))

FLOW_TARGETS := $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/units/synth_stat.txt $(addprefix $(FLOW_BUILD)/,2_floorplan.odb 3_pdn.odb \
	4_gplace.odb 5_place.odb 6_repair.odb)
$(FLOW_TARGETS): SHELL := /bin/bash
$(FLOW_TARGETS): .SHELLFLAGS := -o pipefail -c

.PHONY: synth synth-units floorplan pdn gplace place ci-flow flow-clean FORCE
FORCE:

synth: $(FLOW_BUILD)/1_synth.v
synth-units: $(FLOW_BUILD)/units/synth_stat.txt
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
gplace: $(FLOW_BUILD)/4_gplace.odb
place: $(FLOW_BUILD)/6_repair.odb
ci-flow: $(FLOW_BUILD)/4_gplace.odb

flow-clean:
	rm -rf $(FLOW_BUILD) $(PLATFORM_BUILD)

# REDUCED STACK
$(PLATFORM_BUILD)/asap7.hash: FORCE
	@$(STAMP) $@ scripts/reduce_stack.py $(FLOW_HOME)/platforms/asap7

$(PLATFORM_BUILD)/asap7.done: $(PLATFORM_BUILD)/asap7.hash
	python3 scripts/reduce_stack.py $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)
	touch $@

# SYNTHESIS
# ORFS runs its synthesis steps unconditionally here, since the stamps decide.
$(FLOW_BUILD)/synth.hash: $(PLATFORM_BUILD)/asap7.hash FORCE
	@$(STAMP) $@ $(PLATFORM_BUILD)/asap7.hash flow/config.mk $(SDC_FILE) $(RTL_FILES) \
		"SYNTH_DONT_USE=$(SYNTH_DONT_USE)"

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.hash $(PLATFORM_BUILD)/asap7.done
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	rm -rf $(ORFS_WORK)
	mkdir -p $(FLOW_BUILD)/logs
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory \
		-f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(ORFS_WORK) \
		PLATFORM_DIR=$(PLATFORM_DIR) \
		SDC_FILE=$(abspath $(SDC_FILE)) \
		DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
		NUM_CORES=$(NUM_CORES) \
		do-yosys-canonicalize do-yosys 2>&1 | tee $(FLOW_BUILD)/logs/1_synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# CELLS BY UNIT
# A second synthesis keeps every module, only to count cells by unit. The
# flow itself uses the flat netlist, whose register names the SDC uses.
UNITS_WORK := $(abspath $(FLOW_BUILD))/units/orfs

$(FLOW_BUILD)/units/synth_stat.txt: $(FLOW_BUILD)/synth.hash $(PLATFORM_BUILD)/asap7.done
	rm -rf $(UNITS_WORK)
	mkdir -p $(FLOW_BUILD)/logs
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory \
		-f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(UNITS_WORK) \
		PLATFORM_DIR=$(PLATFORM_DIR) \
		SDC_FILE=$(abspath $(SDC_FILE)) \
		DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
		SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
		do-yosys-canonicalize do-yosys 2>&1 | tee $(FLOW_BUILD)/logs/1_synth_units.log
	cp $(UNITS_WORK)/reports/asap7/gherla_epq/base/synth_stat.txt $@

# PLACE AND ROUTE STAGES
# Stages time the design in func mode, where the SDC holds scan_en low.
FLOW_ENV = FLOW_DIR=flow SCRIPTS_DIR=scripts PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE) \
	REPORT_DIR=$(FLOW_BUILD)/reports CORE_HEIGHT=$(CORE_HEIGHT) PIN_PLAN=$(PIN_PLAN)

FLOW_RUN = mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports && \
	$(FLOW_ENV) FLOW_INPUT=$(2) FLOW_OUTPUT=$@ $(3) \
	/usr/bin/time -f "$(1): elapsed %e s, peak memory %M kB" \
	openroad -exit -no_init -threads $(NUM_CORES) flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log

FLOW_REPORT = $(FLOW_ENV) FLOW_INPUT=$@ REPORT_NAME=$(1) \
	openroad -exit -no_init -threads $(NUM_CORES) flow/timing_report.tcl 2>&1 \
	| tee $(FLOW_BUILD)/logs/$(1)_report.log

$(FLOW_BUILD)/floorplan.hash: $(PLATFORM_BUILD)/asap7.hash $(NETLIST) FORCE
	@$(STAMP) $@ $(PLATFORM_BUILD)/asap7.hash $(NETLIST) $(SDC_FILE) flow/setup.tcl \
		flow/floorplan.tcl flow/macro_checks.tcl scripts/scan_swap.tcl scripts/spare_cells.tcl "CORE_HEIGHT=$(CORE_HEIGHT)" \
		$(PIN_PLAN) flow/pin_plan_procs.tcl scripts/pin_plan.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.hash $(PLATFORM_BUILD)/asap7.done
	$(call FLOW_RUN,floorplan,$(NETLIST))

$(FLOW_BUILD)/pdn.hash: $(FLOW_BUILD)/floorplan.hash FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/floorplan.hash flow/pdn.tcl

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/pdn.hash | $(FLOW_BUILD)/2_floorplan.odb
	$(call FLOW_RUN,pdn,$(FLOW_BUILD)/2_floorplan.odb)

$(FLOW_BUILD)/gplace.hash: $(FLOW_BUILD)/pdn.hash FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/pdn.hash flow/global_place.tcl flow/pin_checks.tcl flow/macro_checks.tcl scripts/scan_stitch.tcl \
		$(PIN_PLAN) flow/pin_plan_procs.tcl

$(FLOW_BUILD)/4_gplace.odb: $(FLOW_BUILD)/gplace.hash | $(FLOW_BUILD)/3_pdn.odb
	$(call FLOW_RUN,global_place,$(FLOW_BUILD)/3_pdn.odb)

# Design repair runs with scan_en free, since a held net is not buffered and
# the scan enable reaches every scan flop and clock gate.
PLACE_ENV := SCAN_EN_FREE=1

$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/gplace.hash FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/gplace.hash flow/place.tcl flow/timing_report.tcl "$(PLACE_ENV)"

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/place.hash | $(FLOW_BUILD)/4_gplace.odb
	$(call FLOW_RUN,place,$(FLOW_BUILD)/4_gplace.odb,$(PLACE_ENV))
	$(call FLOW_REPORT,place)

$(FLOW_BUILD)/repair.hash: $(FLOW_BUILD)/place.hash FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/place.hash flow/repair.tcl

$(FLOW_BUILD)/6_repair.odb: $(FLOW_BUILD)/repair.hash | $(FLOW_BUILD)/5_place.odb
	$(call FLOW_RUN,repair,$(FLOW_BUILD)/5_place.odb)
	$(call FLOW_REPORT,repair)
