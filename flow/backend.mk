PYTHON_EXE ?= python3
KLAYOUT ?= klayout
VIEW_DIR := $(FLOW_BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
KIT_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/gherla_epq_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/gherla_epq_$(mode)_$(corner).sdc))
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/gherla_epq_$(corner).lib $(VIEW_DIR)/gherla_epq_shift_$(corner).lib)
VIEW_COMPARISONS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/handoff_timing_$(mode)_$(corner).txt))
VIEW_LEAKAGES := $(subst handoff_timing_,handoff_leakage_,$(VIEW_COMPARISONS))
SRAM_LEFS := $(foreach master,fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(master).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FINAL := $(FLOW_BUILD)/10_final
# The block's power feed points (flow/ir.mk); a metal ECO keeps the base's.
FEED_POINTS ?= $(FLOW_BUILD)/reports/feed_points.txt

BACKEND_TARGETS := $(addprefix $(FLOW_BUILD)/,7_cts.odb 8_groute.odb 9_route.odb 9_eco.odb 10_final.odb 10_final.gds) \
	$(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_MODELS) $(VIEW_COMPARISONS)
$(BACKEND_TARGETS): SHELL := /bin/bash
$(BACKEND_TARGETS): .SHELLFLAGS := -o pipefail -c

.PHONY: cts groute route eco finish views clock-report stack-check signoff

cts: $(FLOW_BUILD)/7_cts.odb
groute: $(FLOW_BUILD)/8_groute.odb
route: $(FLOW_BUILD)/9_route.odb
eco: $(FLOW_BUILD)/9_eco.odb
finish: $(FINAL).gds
# The three corners' view sessions run side by side. VIEW_MAKE_FLAGS passes
# options such as -o to these inner make calls, which do not inherit -o.
VIEW_MAKE_FLAGS ?=
views: $(FINAL).gds
	$(MAKE) --no-print-directory -j 3 $(VIEW_MAKE_FLAGS) view-files
	cp $(FINAL).gds $(VIEW_DIR)/gherla_epq.gds
	cp $(FINAL).lef $(VIEW_DIR)/gherla_epq.lef
	cp $(FINAL).def $(VIEW_DIR)/gherla_epq.def
	CHECK_DB=$(FINAL).odb openroad -exit -no_init scripts/track_share.tcl 2>&1 \
		| grep -E '^(PASS|FAIL) ' > $(VIEW_DIR)/gherla_epq_track_share.txt; \
	grep -qE '^(PASS|FAIL) M6:' $(VIEW_DIR)/gherla_epq_track_share.txt && grep -qE '^(PASS|FAIL) M7:' $(VIEW_DIR)/gherla_epq_track_share.txt
	@echo "views in $(VIEW_DIR):"
	@cd $(VIEW_DIR) && stat -c '  %-30n %12s bytes' gherla_epq.gds gherla_epq.lef gherla_epq.v gherla_epq.def \
		$(notdir $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEW_SDCS)) gherla_epq_track_share.txt

# CLOCK TREE
# From the clock tree on, scan_en is held as sign-off holds it, so these
# stages run without SCAN_EN_FREE. Left free, it asks for the whole scan
# enable tree within 609 ps of a core cycle, which no mode requires. The scan
# input hold check of the flops has no condition, so shift paths still get
# hold repair.
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/repair.hash FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/repair.hash flow/cts.tcl

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/cts.hash | $(FLOW_BUILD)/6_repair.odb
	$(call FLOW_RUN,cts,$(FLOW_BUILD)/6_repair.odb)

# ROUTING
$(FLOW_BUILD)/groute.hash: $(FLOW_BUILD)/cts.hash FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/cts.hash flow/global_route.tcl

$(FLOW_BUILD)/8_groute.odb: $(FLOW_BUILD)/groute.hash | $(FLOW_BUILD)/7_cts.odb
	$(call FLOW_RUN,global_route,$(FLOW_BUILD)/7_cts.odb)

$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/groute.hash FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/groute.hash flow/detail_route.tcl

$(FLOW_BUILD)/9_route.odb: $(FLOW_BUILD)/route.hash | $(FLOW_BUILD)/8_groute.odb
	$(call FLOW_RUN,detail_route,$(FLOW_BUILD)/8_groute.odb)

# ECO ON THE ROUTED DATABASE
# The routed wires are extracted in one session and repaired in the next,
# because extraction drops the router's patches from the database.
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/route.hash FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/route.hash flow/extract.tcl flow/eco.tcl flow/clock_balance.tcl \
		flow/clock_balance_procs.tcl flow/clock_balance_pass2.tcl ECO_CLOCK_BALANCE=$(ECO_CLOCK_BALANCE)

$(FLOW_BUILD)/9_eco.odb: $(FLOW_BUILD)/eco.hash | $(FLOW_BUILD)/9_route.odb
	FLOW_INPUT=$(FLOW_BUILD)/9_route.odb SPEF_OUTPUT=$(FLOW_BUILD)/9_route.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/extract.log
	$(call FLOW_RUN,eco,$(FLOW_BUILD)/9_route.odb,ECO_SPEF=$(FLOW_BUILD)/9_route.spef ECO_CLOCK_BALANCE=$(ECO_CLOCK_BALANCE))

# FILL, DATABASE, NETLIST AND ABSTRACT
$(FLOW_BUILD)/finish.hash: $(FLOW_BUILD)/eco.hash FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/eco.hash flow/finish.tcl

$(FINAL).odb: $(FLOW_BUILD)/finish.hash | $(FLOW_BUILD)/9_eco.odb
	$(call FLOW_RUN,finish,$(FLOW_BUILD)/9_eco.odb)

# GDS
# KLayout resolves the LEF paths of its technology file from the folder of
# the DEF, so the file is written next to it. The SRAMs have no layout in the
# kit and stay empty cells. KLayout takes the format from the file's ending,
# so the temporary file ends in .gds too.
$(FINAL).gds: $(FINAL).odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FLOW_BUILD)/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) \
		--reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=gherla_epq -rd in_def=$(FINAL).def \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(FINAL).tmp.gds \
		-rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/gds.log
	mv $(FINAL).tmp.gds $@

.PHONY: view-files
view-files: $(VIEW_MODELS) $(VIEW_SDCS) $(VIEW_DIR)/gherla_epq.v

# TIMING VIEWS AND PARASITICS
# Each corner in sessions of its own, since with several corners loaded a
# fast view takes slow delays. For each corner: the SPEF; for each mode the
# hand-off SDC (write_sdc with the reference pins written out) and the flow's
# timing summary, and in func mode the port limits; then the raw models and
# the finished hand-off model of each mode.
VIEW_ENV = VIEW_DIR=$(VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_INPUT=$(FINAL).odb

define VIEW_CORNER_RULES
$(VIEW_DIR)/gherla_epq_$(1).spef: $(FINAL).odb flow/views.tcl flow/view_libs.tcl
	mkdir -p $(VIEW_DIR) $(FLOW_BUILD)/logs
	VIEW_CORNER=$(1) $(VIEW_ENV) openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl 2>&1 \
		| tee $(FLOW_BUILD)/logs/views_$(1).log

$(VIEW_DIR)/gherla_epq_func_$(1).sdc: $(VIEW_DIR)/gherla_epq_$(1).spef flow/handoff_sdc.tcl flow/constraints/gherla_epq_func.sdc
	VIEW_CORNER=$(1) VIEW_MODE=func MODE_SDC=flow/constraints/gherla_epq_func.sdc $(VIEW_ENV) \
	openroad -exit -no_init -threads $(NUM_CORES) flow/handoff_sdc.tcl 2>&1 | tee $(FLOW_BUILD)/logs/handoff_func_$(1).log

$(VIEW_DIR)/gherla_epq_shift_$(1).sdc: $(VIEW_DIR)/gherla_epq_$(1).spef flow/handoff_sdc.tcl flow/constraints/gherla_epq_shift.sdc
	VIEW_CORNER=$(1) VIEW_MODE=shift MODE_SDC=flow/constraints/gherla_epq_shift.sdc $(VIEW_ENV) \
	openroad -exit -no_init -threads $(NUM_CORES) flow/handoff_sdc.tcl 2>&1 | tee $(FLOW_BUILD)/logs/handoff_shift_$(1).log

$(VIEW_DIR)/gherla_epq_$(1).lib: $(VIEW_DIR)/gherla_epq_func_$(1).sdc flow/timing_model.tcl scripts/finish_model.py
	$(call VIEW_MODEL,func,$(1))

$(VIEW_DIR)/gherla_epq_shift_$(1).lib: $(VIEW_DIR)/gherla_epq_shift_$(1).sdc $(VIEW_DIR)/gherla_epq_func_$(1).sdc \
		flow/timing_model.tcl scripts/finish_model.py
	$(call VIEW_MODEL,shift,$(1))
endef

# $(1) mode, $(2) corner. The reset pins are asynchronous inputs and get no arc.
define VIEW_MODEL
VIEW_CORNER=$(2) VIEW_MODE=$(1) $(VIEW_ENV) openroad -exit -no_init -threads $(NUM_CORES) flow/timing_model.tcl 2>&1 \
	| tee $(FLOW_BUILD)/logs/model_$(1)_$(2).log
	$(PYTHON_EXE) scripts/finish_model.py --limit-model $(VIEW_DIR)/raw/gherla_epq_$(1)_$(2)_limit.lib \
	--sharp-model $(VIEW_DIR)/raw/gherla_epq_$(1)_$(2)_sharp.lib --limits $(VIEW_DIR)/port_limits_$(2).txt \
	--asynchronous core_rst_n apb_rst_n --leakage $(VIEW_DIR)/leakage_$(1)_$(2).txt \
	--out $$@ --report $(VIEW_DIR)/model_$(1)_$(2).txt
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEW_CORNER_RULES,$(corner))))

# HAND-OFF SDC IN A TIMER OF ITS OWN
# OpenSTA reads only the views and the kit's Liberty; the result must agree
# with the flow's summary within 0.5 ps, and reading the SDC must give no
# warning (an object that matches nothing, an unknown command).
$(VIEW_DIR)/gherla_epq.v: $(FINAL).odb
	mkdir -p $(VIEW_DIR)
	cp $(FINAL).v $@

$(VIEW_DIR)/handoff_timing_%.txt $(VIEW_DIR)/handoff_leakage_%.txt: $(VIEW_DIR)/gherla_epq_%.sdc $(VIEW_DIR)/gherla_epq.v $(VIEW_SPEFS) \
		scripts/handoff_timing.tcl flow/view_libs.tcl
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_DIR=$(VIEW_DIR) \
	KIT_PLATFORM_DIR=$(KIT_PLATFORM_DIR) VIEW_LIBS=flow/view_libs.tcl \
	sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $(FLOW_BUILD)/logs/handoff_timing_$*.log 2>&1 \
		|| { cat $(FLOW_BUILD)/logs/handoff_timing_$*.log; rm -f $(VIEW_DIR)/handoff_timing_$*.txt; exit 1; }
	@awk '/^HANDOFF SDC BEGIN/{on=1; next} /^HANDOFF SDC END/{on=0; seen=1} on && /(Warning|Error|WARNING|ERROR)/{print; bad=1} \
		END{exit (bad || !seen)}' $(FLOW_BUILD)/logs/handoff_timing_$*.log \
		|| { echo "MISS $*: reading the hand-off SDC gave warnings or did not finish"; \
			rm -f $(VIEW_DIR)/handoff_timing_$*.txt; exit 1; }
	cat $(VIEW_DIR)/handoff_timing_$*.txt

# The abstract and the timing models must carry exactly the ports of the
# routed block, and the abstract its pin edges and layers and the supply
# straps under every feed point. The hand-off timer sessions run first,
# because the models' leakage is checked against the figures they write.
.PHONY: check-views
check-views: views
	$(MAKE) --no-print-directory -j 3 -k $(VIEW_MAKE_FLAGS) $(VIEW_COMPARISONS)
	openroad -python -exit -no_init scripts/check_views.py --db $(FINAL).odb --netlist $(VIEW_DIR)/gherla_epq.v \
		--lef $(VIEW_DIR)/gherla_epq.lef --liberty $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/gherla_epq_$(corner).lib) \
		--shift-liberty $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/gherla_epq_shift_$(corner).lib) \
		--sdc $(VIEW_SDCS) --asynchronous core_rst_n apb_rst_n \
		--feed-points $(FEED_POINTS) --kit-liberty $(PLATFORM_DIR)/lib/NLDM \
		--leakage-reports $(VIEW_LEAKAGES)

# PROJECT CHECKS
clock-report stack-check: SHELL := /bin/bash

clock-report: views
	CHECK_DB=$(FINAL).odb SPEF_DIR=$(VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE) \
	openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_report.tcl 2>&1 | tee $(FLOW_BUILD)/reports/clock_report.txt; \
	exit $${PIPESTATUS[0]}

stack-check: views
	$(PYTHON_EXE) scripts/stack_check.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top-layer M7 \
		--gds $(VIEW_DIR)/gherla_epq.gds --lef $(VIEW_DIR)/gherla_epq.lef

# SIGN-OFF
# Every check runs, and the target fails unless sign-off passes outright and
# every project check passes. SIGNOFF OPEN, with its misses on the pending
# list, still counts as a miss here. SIGNOFF_ARGS passes options such as
# --record to the sign-off run.
SIGNOFF_ARGS ?=

signoff: views
	@status=0; \
	signoff run signoff/gherla_epq.toml $(SIGNOFF_ARGS) 2>&1 | tee $(FLOW_BUILD)/logs/signoff.log; \
	grep -q '^SIGNOFF PASS' $(FLOW_BUILD)/logs/signoff.log || { echo "MISS signoff"; status=1; }; \
	$(MAKE) --no-print-directory stack-check || { echo "MISS stack-check"; status=1; }; \
	$(MAKE) --no-print-directory check-views || { echo "MISS views"; status=1; }; \
	CHECK_DB=$(FINAL).odb openroad -exit -no_init scripts/track_share.tcl || { echo "MISS track share"; status=1; }; \
	CHECK_DB=$(FLOW_BUILD)/4_gplace.odb openroad -exit -no_init scripts/check_floorplan.tcl || { echo "MISS floorplan"; status=1; }; \
	$(MAKE) --no-print-directory check-slvt CHECK_DB=$(FINAL).odb || { echo "MISS slvt"; status=1; }; \
	$(MAKE) --no-print-directory check-latency || { echo "MISS latency"; status=1; }; \
	$(MAKE) --no-print-directory four-state || { echo "MISS four-state"; status=1; }; \
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(FINAL).odb || { echo "MISS scan-sim"; status=1; }; \
	$(MAKE) --no-print-directory spare-reach || { echo "MISS spare cells"; status=1; }; \
	$(MAKE) --no-print-directory clock-report || { echo "MISS clock-report"; status=1; }; \
	exit $$status

# LAYOUT PICTURE
# Flops are coloured by unit, other cells grey, SRAMs blue and pins orange.
.PHONY: picture
picture: $(FINAL).odb
	PICTURE_DB=$(FINAL).odb PICTURE_BOXES=$(FLOW_BUILD)/reports/picture_boxes.txt \
	openroad -exit -no_init scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/reports/picture_boxes.txt runs/layout-route.png 900
