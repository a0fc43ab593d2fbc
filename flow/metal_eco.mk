# METAL-ONLY ECO
ECO_BASE ?= build/flow/10_final.odb
ECO_CHANGES ?= eco/trial/changes.txt
ECO_BUILD ?= build/trial
# Manhattan reach from a gate's centroid to its spare, and the half-perimeter
# above which a new net gets a spare buffer, in um. The reach is two lattice
# pitches of the spare clusters (30 um), so a function with one spare a
# cluster still has several candidates. At 60 um a new net adds about 10 fF
# (0.173 fF/um in the platform's wire estimate), into which NOR2x1, the
# weakest spare, rises in 166 ps at SS, half of the Liberty's 320 ps limit.
ECO_REACH ?= 60
ECO_REPEAT_LENGTH ?= 60
ECO_THREADS ?= $(NUM_CORES)

ECO_WORK := $(ECO_BUILD)/metal_eco
ECO_FINAL := $(ECO_BUILD)/10_final
ECO_SCRIPTS := flow/metal_eco.tcl flow/metal_eco_procs.tcl flow/metal_eco_route.tcl flow/metal_eco_splice.tcl \
	flow/metal_eco_finish.tcl flow/setup.tcl

ECO_RUN = $(FLOW_ENV) ECO_BASE=$(ECO_BASE) ECO_CHANGES=$(ECO_CHANGES) ECO_WORK=$(ECO_WORK) \
	ECO_REACH=$(ECO_REACH) ECO_REPEAT_LENGTH=$(ECO_REPEAT_LENGTH) $(2) \
	/usr/bin/time -f "$(1): elapsed %e s, peak memory %M kB" \
	openroad -exit -no_init -threads $(ECO_THREADS) flow/$(1).tcl 2>&1 | tee -a $(ECO_BUILD)/logs/$(1).log

.PHONY: metal-eco metal-eco-views metal-eco-check-views metal-eco-stop-test

# The view rules run in an inner make whose FLOW_BUILD is the ECO folder, and
# there the flow's own rule for the final database stands alone.
ifneq ($(abspath $(ECO_BUILD)),$(abspath $(FLOW_BUILD)))
metal-eco: $(ECO_FINAL).odb

$(ECO_BUILD)/metal_eco.hash: $(PLATFORM_BUILD)/asap7.hash FORCE
	@$(STAMP) $@ $(PLATFORM_BUILD)/asap7.hash $(ECO_BASE) $(ECO_CHANGES) $(ECO_SCRIPTS) $(SDC_FILE) \
		"ECO_REACH=$(ECO_REACH)" "ECO_REPEAT_LENGTH=$(ECO_REPEAT_LENGTH)"

# Outputs of an earlier run go first, so that a change list that cannot be
# carried leaves no database behind. The four sessions map and reconnect,
# route the changed nets in a scratch design, splice them into the patched
# design and compare it with the base, and write the DEF and netlist. When
# the routing check after the splice finds markers on changed nets, the
# changed nets are routed again with those spots as keep-outs and the same
# mapping. When the router itself leaves violations at spare cells, the
# mapping runs again without them. Both count as attempts, up to
# ECO_ATTEMPTS.
ECO_ATTEMPTS ?= 5

$(ECO_FINAL).odb: SHELL := /bin/bash
$(ECO_FINAL).odb: .SHELLFLAGS := -o pipefail -c
$(ECO_FINAL).odb: $(ECO_BUILD)/metal_eco.hash | $(PLATFORM_BUILD)/asap7.done
	rm -rf $(ECO_WORK) $(ECO_FINAL).* $(ECO_BUILD)/views $(ECO_BUILD)/klayout.lyt $(ECO_BUILD)/logs/metal_eco*.log
	mkdir -p $(ECO_WORK) $(ECO_BUILD)/logs
	map=1; \
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
		if [ $$map -eq 1 ]; then $(call ECO_RUN,metal_eco) || exit 1; fi; \
		rm -f $(ECO_WORK)/blocked_spares.txt $(ECO_WORK)/keepouts_new.txt; \
		$(call ECO_RUN,metal_eco_route) && $(call ECO_RUN,metal_eco_splice) && break; \
		if [ $$attempt -eq $(ECO_ATTEMPTS) ]; then echo "metal ECO: no clean routing in $(ECO_ATTEMPTS) attempts"; exit 1; fi; \
		if [ -s $(ECO_WORK)/keepouts_new.txt ]; then \
			map=0; cat $(ECO_WORK)/keepouts_new.txt >> $(ECO_WORK)/keepouts.txt; \
			echo "metal ECO: attempt $$((attempt + 1)) with $$(wc -l < $(ECO_WORK)/keepouts.txt) routing keep-outs"; \
		elif [ -s $(ECO_WORK)/blocked_spares.txt ]; then \
			map=1; cat $(ECO_WORK)/blocked_spares.txt >> $(ECO_WORK)/excluded_spares.txt; \
			echo "metal ECO: attempt $$((attempt + 1)) without $$(tr '\n' ' ' < $(ECO_WORK)/blocked_spares.txt)"; \
		else exit 1; fi; \
	done
	cp $(basename $(ECO_BASE)).lef $(ECO_FINAL).lef
	$(call ECO_RUN,metal_eco_finish,FLOW_INPUT=$(ECO_WORK)/spliced.odb FLOW_OUTPUT=$@)

# GDS AND VIEWS
# The base's own rules with FLOW_BUILD on the ECO folder. -o keeps make from
# building the ECO's database through the flow's stage chain, and the ECO
# stage removes the GDS and views whenever it writes a new database.
metal-eco-views: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) -o $(ECO_FINAL).odb \
		VIEW_MAKE_FLAGS="-o $(ECO_FINAL).odb" views

# The base's view checks on the ECO's views. The power grid is the base's, so
# the LEF's supply pins are checked against the base's feed points.
metal-eco-check-views: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) -o $(ECO_FINAL).odb \
		VIEW_MAKE_FLAGS="-o $(ECO_FINAL).odb" FEED_POINTS=$(FLOW_BUILD)/reports/feed_points.txt check-views

endif

# CHANGE LISTS THAT MUST STOP
# Each list in tests/cases/metal_eco_stop names the message that the stage
# must stop with ("# stop:") and may set make variables ("# settings:"). The
# target fails unless every list stops with its message and no database.
ECO_STOP_CASES := $(sort $(wildcard tests/cases/metal_eco_stop/*.txt))
ECO_STOP_BUILD := build/metal_eco_stop

metal-eco-stop-test:
	@status=0; \
	for case in $(ECO_STOP_CASES); do \
		expected=$$(sed -n 's/^# stop: //p' $$case); \
		settings=$$(sed -n 's/^# settings: //p' $$case); \
		log=$(ECO_STOP_BUILD)/$$(basename $$case .txt).log; \
		rm -rf $(ECO_STOP_BUILD)/trial; mkdir -p $(ECO_STOP_BUILD); \
		if $(MAKE) --no-print-directory metal-eco ECO_CHANGES=$$case ECO_BUILD=$(ECO_STOP_BUILD)/trial $$settings > $$log 2>&1; then \
			echo "MISS $$case: the stage did not stop"; status=1; \
		elif [ -z "$$expected" ] || ! grep -qF "METAL ECO STOP: $$case $$expected" $$log; then \
			echo "MISS $$case: expected '$$expected', got '$$(grep -m1 'METAL ECO STOP' $$log)'"; status=1; \
		elif [ -e $(ECO_STOP_BUILD)/trial/10_final.odb ]; then \
			echo "MISS $$case: a database was written"; status=1; \
		else \
			echo "PASS $$case: $$expected"; \
		fi; \
	done; \
	test -n "$(ECO_STOP_CASES)" || { echo "MISS: no change lists in tests/cases/metal_eco_stop"; status=1; }; \
	exit $$status
