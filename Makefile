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
include tests/power/power.mk
include tests/reset_sweep/reset_sweep.mk

test:
	bash scripts/run_tests.sh

# FLOORPLAN AND SCAN TARGETS
CHECK_DB ?= build/flow/4_gplace.odb

.PHONY: check-floorplan
check-floorplan:
	CHECK_DB=$(CHECK_DB) PIN_PLAN=$(PIN_PLAN) openroad -exit -no_init scripts/check_floorplan.tcl

# PIN PLAN
# The released boundary, regenerated only on request from a named database.
.PHONY: pin-plan
pin-plan:
	@test -f "$(PIN_PLAN_DB)" || { echo "pin-plan: set PIN_PLAN_DB to a final database"; exit 1; }
	@test -n "$(PIN_PLAN_SOURCE)" || { echo "pin-plan: set PIN_PLAN_SOURCE to the release, run and commit of that database"; exit 1; }
	PIN_PLAN_DB=$(PIN_PLAN_DB) PIN_PLAN_DEF=$(PIN_PLAN) PIN_PLAN_SOURCE="$(PIN_PLAN_SOURCE)" \
		openroad -exit -no_init -threads 4 scripts/pin_plan.tcl
