# TRIAL METAL REVISION
# The trial RTL, bench and model are patches on a copy of the sources, so the
# release sources and their build stay as they are.
TRIAL_DIR      := eco/trial
TRIAL_BUILD    := build/trial
TRIAL_SRC      := $(TRIAL_BUILD)/src
TRIAL_BASE_SRC := $(TRIAL_BUILD)/base-src
TRIAL_PATCHES  := $(TRIAL_DIR)/rtl.patch $(TRIAL_DIR)/tb.patch $(TRIAL_DIR)/model.patch
TRIAL_COPY     := Makefile rtl tb model flow scripts tests doc eco
TRIAL_PATCH    := patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=-

.PHONY: trial-sources trial-synth trial-bench

# SOURCES
# The trial design.json may differ from the release one only in its bench runs.
# A second copy keeps the release RTL under the trial bench, for the run that
# must fail. build/trial/design.json names the patched copy's files from the
# repository root, for the trial's sign-off configuration.
TRIAL_JSON_PATHS := .files |= map($$src + .) | .inc |= map($$src + .) \
	| .bench.files |= map($$src + .) | .bench.inc |= map($$src + .) | .bench.data |= map($$src + .) \
	| .spec = $$src + .spec | .model = $$src + .model \
	| .flow.config = $$src + .flow.config | .flow.sdc |= map($$src + .)

trial-sources:
	@test "$$(jq -S 'del(.bench.plusargs)' design.json)" = "$$(jq -S 'del(.bench.plusargs)' $(TRIAL_DIR)/design.json)" \
		|| { echo "trial-sources: $(TRIAL_DIR)/design.json differs from design.json beyond the bench runs"; exit 1; }
	rm -rf $(TRIAL_SRC) $(TRIAL_BASE_SRC)
	mkdir -p $(TRIAL_SRC) $(TRIAL_BASE_SRC)
	cp -r $(TRIAL_COPY) $(TRIAL_SRC)/
	cp $(TRIAL_DIR)/design.json $(TRIAL_SRC)/design.json
	cp $(TRIAL_DIR)/drop_event.rst $(TRIAL_SRC)/doc/
	set -e; for file in $(TRIAL_PATCHES); do \
		echo "applying $$file"; \
		$(TRIAL_PATCH) -d $(TRIAL_SRC) < $$file; \
	done
	cp -r $(TRIAL_COPY) $(TRIAL_BASE_SRC)/
	cp $(TRIAL_DIR)/design.json $(TRIAL_BASE_SRC)/design.json
	$(TRIAL_PATCH) -d $(TRIAL_BASE_SRC) < $(TRIAL_DIR)/tb.patch
	jq --arg src $(TRIAL_SRC)/ '$(TRIAL_JSON_PATHS)' $(TRIAL_DIR)/design.json > $(TRIAL_BUILD)/design.json

# SYNTHESIS
# The flow's own synthesis rule, run in the patched copy, whose flow/config.mk
# reads the copy's rtl/. nice keeps it behind the main build.
TRIAL_SYNTH    := $(abspath $(TRIAL_BUILD)/synth)
TRIAL_PLATFORM := $(abspath $(TRIAL_BUILD)/platform)

trial-synth: trial-sources
	nice -n 10 $(MAKE) --no-print-directory -C $(TRIAL_SRC) FLOW_BUILD=$(TRIAL_SYNTH) \
		PLATFORM_BUILD=$(TRIAL_PLATFORM) $(TRIAL_SYNTH)/1_synth.v
	@echo "trial-synth: $(TRIAL_BUILD)/synth/1_synth.v"

# BENCH
# The trial test must pass on the trial RTL and fail on the release RTL with
# the message below, and every other run must still pass on the trial RTL.
TRIAL_TEST    := drop_event
TRIAL_MISSING := EVENTS.DROP is 0 after a discard ended by npu_tlast, expected 1

trial-bench: trial-sources
	cd $(TRIAL_SRC) && python3 -m unittest discover -s model
	nice -n 10 $(MAKE) --no-print-directory -C $(TRIAL_SRC) sim-all
	nice -n 10 $(MAKE) --no-print-directory -C $(TRIAL_BASE_SRC) sim
	@log=$(TRIAL_BASE_SRC)/build/sim/$(TRIAL_TEST).log; \
	$(MAKE) --no-print-directory -s -C $(TRIAL_BASE_SRC) sim-run TEST=$(TRIAL_TEST) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | grep -v '^make' | tail -1); \
	if [ "$${last%% (*}" = "BENCH FAIL" ] && grep -qF "$(TRIAL_MISSING)" $$log; then \
		echo "$(TRIAL_TEST) on the release RTL: fails as expected ($(TRIAL_MISSING))"; \
	else \
		echo "$(TRIAL_TEST) on the release RTL: expected BENCH FAIL with '$(TRIAL_MISSING)', got '$$last'"; \
		exit 1; \
	fi

# SIGN-OFF OF THE TRIAL
# The trial RTL resynthesised, the metal-only ECO of the base with its views,
# and sign-off of the result through signoff/gherla_epq_trial.toml, in one
# call. The base's final database must be built first. The target fails
# unless sign-off passes outright. SIGNOFF_ARGS as for make signoff.
.PHONY: trial-signoff
trial-signoff: trial-synth metal-eco-views
	@status=0; \
	signoff run signoff/gherla_epq_trial.toml $(SIGNOFF_ARGS) 2>&1 | tee $(TRIAL_BUILD)/logs/signoff.log; \
	grep -q '^SIGNOFF PASS' $(TRIAL_BUILD)/logs/signoff.log || { echo "MISS trial signoff"; status=1; }; \
	exit $$status
