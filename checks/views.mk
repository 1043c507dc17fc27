# hand-off of the finished chip, held against its DEF, netlist, constraints and sign-off run
#
#   make check-views          the folder of make handoff
#   make check-views-tests    the view check against its bad inputs
#
# SIGNOFF_REPORT names the report.json of the sign-off run that the GDS must come from.

VIEWS_DIR ?= $(HANDOFF)
VIEWS_WORK := $(BUILD)/views/check
VIEWS_MODEL := $(BUILD)/views/model
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
VIEWS_CHECK_ARGS = --views $(VIEWS_DIR) --top $(TOP) --def $(BUILD)/final/$(TOP).def --final-netlist $(BUILD)/final/$(TOP).v \
	--gds $(BUILD)/gds/$(TOP).gds --signoff-report $(SIGNOFF_REPORT) --constraints constraints --modes $(MODES) \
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
		VIEW=$(firstword $(VIEW_CORNERS)) INPUT_DIR=$(BUILD)/final MODE=$(TIMING_MODE) SDC=$(VIEWS_MODEL)/$$variant/$(TIMING_MODE).sdc \
		$(call layout,flow/views.tcl,$(VIEWS_MODEL)/$$variant,views) || exit 1; \
		rm -f $(VIEWS_MODEL)/$$variant/*.spef; \
	done
endef

.PHONY: check-views check-views-tests
check-views: handoff
	$(views_model)
	python3 checks/views_check.py $(VIEWS_CHECK_ARGS) --work $(VIEWS_WORK)

check-views-tests: handoff
	$(views_model)
	python3 checks/tests/test_views.py $(VIEWS_CHECK_ARGS) --work $(VIEWS_WORK)/tests
