# hand-off of the finished chip, held against its DEF, netlist, constraints and sign-off run
#
#   make check-views          release 1.0's hand-off folder
#   make check-views-tests    the view check against its bad inputs
#
# SIGNOFF_REPORT names the report.json of the sign-off run that the GDS must come from. VIEWS_DIR,
# VIEWS_FINAL and VIEWS_GDS name another hand-off folder, with the layout folder and GDS that it comes from.

VIEWS_DIR ?= $(BUILD)/handoff
VIEWS_FINAL ?= $(BUILD)/final
VIEWS_GDS ?= $(BUILD)/gds/$(TOP).gds
VIEWS_WORK := $(BUILD)/views/check
VIEWS_MODEL := $(BUILD)/views/model
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
VIEWS_CHECK_ARGS = --views $(VIEWS_DIR) --top $(TOP) --def $(VIEWS_FINAL)/$(TOP).def --final-netlist $(VIEWS_FINAL)/$(TOP).v \
	--gds $(VIEWS_GDS) --signoff-report $(SIGNOFF_REPORT) --constraints $(SDC_DIR) --modes $(MODES) \
	--model-mode $(TIMING_MODE) --model-without-listed $(VIEWS_MODEL)/listed/$(TOP)_$(firstword $(VIEW_CORNERS)).lib \
	--model-without-kept $(VIEWS_MODEL)/kept/$(TOP)_$(firstword $(VIEW_CORNERS)).lib --corners $(VIEW_CORNERS) \
	--settings flow/settings.tcl --spares '$(SPARE_PATTERN)' --lef $(LEFS) $(PLATFORM)/lef/bondpad_70x70.lef \
	--lib $(SLOW_LIBS) --threads $(THREADS)

# the first corner's model written again, without the exceptions that the hand-off lists as left out of
# the models and then without every exception, for the check to compare with the one handed off
define views_model
	rm -rf $(VIEWS_MODEL) && mkdir -p $(VIEWS_MODEL)
	python3 checks/views_model_sdc.py --written $(VIEWS_DIR)/$(TOP)_$(TIMING_MODE).sdc \
		--listed $(VIEWS_DIR)/$(TOP)_model_exceptions.sdc --mode $(TIMING_MODE) --out $(VIEWS_MODEL)
	for variant in listed kept; do \
		test -f $(VIEWS_MODEL)/$$variant/$(TIMING_MODE).sdc || continue; \
		VIEW=$(firstword $(VIEW_CORNERS)) INPUT_DIR=$(VIEWS_FINAL) MODE=$(TIMING_MODE) SDC=$(VIEWS_MODEL)/$$variant/$(TIMING_MODE).sdc \
		$(call layout,flow/views.tcl,$(VIEWS_MODEL)/$$variant,views) || exit 1; \
		rm -f $(VIEWS_MODEL)/$$variant/*.spef; \
	done
endef

.PHONY: check-views check-views-tests
check-views: $(VIEWS_DIR)/SHA256SUMS
	$(views_model)
	python3 checks/views_check.py $(VIEWS_CHECK_ARGS) --work $(VIEWS_WORK)

check-views-tests: $(VIEWS_DIR)/SHA256SUMS
	$(views_model)
	python3 checks/tests/test_views.py $(VIEWS_CHECK_ARGS) --work $(VIEWS_WORK)/tests
