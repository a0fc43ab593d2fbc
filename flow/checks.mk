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
