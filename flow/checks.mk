# PROJECT CHECKS
# CHECK_DB from the command line or the environment picks the database for check-slvt.
SLVT_DB = $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),build/flow/6_repair.odb)

.PHONY: check-slvt check-latency four-state

check-slvt:
	CHECK_DB=$(SLVT_DB) openroad -exit -no_init -threads 3 scripts/check_slvt.tcl

check-latency:
	bash scripts/check_latency.sh

four-state:
	bash scripts/four_state_sim.sh

# SPARE CELLS
# The reach of the spare clusters from every logic cell, and each spare
# against the place, master and orientation that the floorplan fixed.
REACH_DB = $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),$(FLOW_BUILD)/10_final.odb)

.PHONY: spare-reach
spare-reach:
	mkdir -p $(FLOW_BUILD)/reports
	CHECK_DB=$(REACH_DB) FLOORPLAN_DB=$(FLOW_BUILD)/2_floorplan.odb REACH_REPORT=$(FLOW_BUILD)/reports/spare_reach.txt \
		openroad -python -exit -no_init scripts/spare_reach.py

# POWER BREAKDOWN
# Sign-off's instance power table summed by class, clock level, clock gate
# and unit. The SRAMs' specified power from the limits is added to the total,
# as sign-off adds it.
POWER_BREAKDOWN_DB ?= $(FLOW_BUILD)/10_final.odb
POWER_TABLE ?= build/signoff/gherla_epq/power/instances.tsv

.PHONY: power-breakdown
power-breakdown:
	mkdir -p build/power
	POWER_DB=$(POWER_BREAKDOWN_DB) POWER_CLASSES=build/power/classes.tsv \
		openroad -exit -no_init -threads 2 scripts/power_classes.tcl
	python3 scripts/power_breakdown.py $(POWER_TABLE) build/power/classes.tsv \
		--limits signoff/gherla_epq.limits.toml \
		> build/power/breakdown.txt
	sed -n '/# by class/,/# by level/p' build/power/breakdown.txt
