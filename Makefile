# Gherla-EPQ block build

.PHONY: all test

all: place

include tb/tb.mk
include flow/flow.mk
include flow/scan.mk
include flow/power.mk
include flow/backend.mk
include flow/ir.mk
include flow/checks.mk
include flow/metal_eco.mk
include eco/trial.mk

test:
	bash scripts/run_tests.sh

# FLOORPLAN AND SCAN TARGETS
CHECK_DB ?= build/flow/4_gplace.odb

.PHONY: check-floorplan
check-floorplan:
	CHECK_DB=$(CHECK_DB) openroad -exit -no_init scripts/check_floorplan.tcl
