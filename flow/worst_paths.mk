# worst paths of a whole sign-off run, timed again and grouped by unit and kind
#
#   make worst-paths         the page build/worst_paths/worst_paths.rst; WORST_PATHS_RUN names another run
#   make worst-paths-test    the grouping against its bad inputs in flow/tests

WORST_PATHS_RUN ?= build/signoff/$(TOP)
WORST_PATHS := build/worst_paths
WORST_PATHS_MODE := func
WORST_SETUP_COUNT := 50
WORST_HOLD_COUNT := 20

.PHONY: worst-paths worst-paths-test

# one timer session: $(1) corner, $(2) path delay, $(3) path count
define worst_paths_timing
	CORNER=$(1) PATH_DELAY=$(2) PATH_COUNT=$(3) SIGNOFF_RUN=$(WORST_PATHS_RUN) SDC=$(SDC_DIR)/$(WORST_PATHS_MODE).sdc \
	REPORT_DIR=$(WORST_PATHS) THREADS=$(THREADS) openroad -no_splash -no_init -threads $(THREADS) \
		-exit flow/worst_paths.tcl > $(WORST_PATHS)/$(1)_$(2).log 2>&1 || (tail -n 20 $(WORST_PATHS)/$(1)_$(2).log; false)
endef

worst-paths:
	rm -rf $(WORST_PATHS) && mkdir -p $(WORST_PATHS)
	$(call worst_paths_timing,slow,max,$(WORST_SETUP_COUNT))
	$(call worst_paths_timing,fast,min,$(WORST_HOLD_COUNT))
	python3 flow/worst_paths.py --run $(WORST_PATHS_RUN) --report $(WORST_PATHS_RUN)/report.json \
		--mode $(WORST_PATHS_MODE) --sdc $(SDC_DIR)/$(WORST_PATHS_MODE).sdc --macros $(MACROS) \
		--setup $(WORST_PATHS)/slow_max.json --setup-count $(WORST_SETUP_COUNT) \
		--hold $(WORST_PATHS)/fast_min.json --hold-count $(WORST_HOLD_COUNT) -o $(WORST_PATHS)/worst_paths.rst

# a case: $(1) name, $(2) setup paths, $(3) setup count, $(4) further options
worst_paths_case = python3 flow/worst_paths.py --run flow/tests --report flow/tests/worst_paths_report.json \
	--mode func --macros $(MACROS) --setup flow/tests/$(2) --setup-count $(3) \
	--hold flow/tests/worst_paths_hold.json --hold-count 2 -o $(WORST_PATHS)_tests/$(1).rst $(4) \
	> $(WORST_PATHS)_tests/$(1).log 2>&1

# a bad case must fail with its fault named: $(1) to $(4) as above, $(5) the message
define worst_paths_bad
	if $(call worst_paths_case,$(1),$(2),$(3),$(4)); then echo "worst-paths-test: $(1) passed"; exit 1; fi; \
	grep -q "$(5)" $(WORST_PATHS)_tests/$(1).log || \
		(echo "worst-paths-test: $(1) failed otherwise"; cat $(WORST_PATHS)_tests/$(1).log; false); \
	echo "worst-paths-test: $(1): $$(tail -n 1 $(WORST_PATHS)_tests/$(1).log)"
endef

worst-paths-test:
	rm -rf $(WORST_PATHS)_tests && mkdir -p $(WORST_PATHS)_tests
	$(call worst_paths_case,good,worst_paths_setup.json,3) || (cat $(WORST_PATHS)_tests/good.log; false)
	grep -Eq '^1 +0\.132 +per-bin unit +macro read ' $(WORST_PATHS)_tests/good.rst
	grep -Eq '^1 +0\.096 +memory BIST +other ' $(WORST_PATHS)_tests/good.rst
	grep -Eq '^2 +0\.104 +transform engine +other ' $(WORST_PATHS)_tests/good.rst
	@echo "worst-paths-test: good passed, its paths in their units and kinds"
	@$(call worst_paths_bad,slack_off,worst_paths_setup_off.json,3,,the sign-off run's 0.132 ns)
	@$(call worst_paths_bad,spare_flop,worst_paths_spare.json,3,,no unit for spare_3_flop_10)
	@$(call worst_paths_bad,too_few,worst_paths_setup.json,4,,3 setup paths)
	@$(call worst_paths_bad,other_sdc,worst_paths_setup.json,3,--sdc flow/tests/misspelled_port.sdc,is not the file)
