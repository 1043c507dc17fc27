# hand-off views of the finished chip, held against its DEF, netlist and constraints
#
#   make check-views          the views in $(BUILD)/views
#   make check-views-tests    the view check against its bad inputs

VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/check
VIEWS_CHECK_ARGS = --views $(VIEWS_DIR) --top $(TOP) --def $(BUILD)/final/$(TOP).def --netlist $(BUILD)/final/$(TOP).v \
	--sdc constraints/$(TIMING_MODE).sdc --corners $(VIEW_CORNERS) --lef $(LEFS) $(PLATFORM)/lef/bondpad_70x70.lef \
	--lib $(SLOW_LIBS) --threads $(THREADS)

.PHONY: check-views check-views-tests
check-views:
	python3 checks/views_check.py $(VIEWS_CHECK_ARGS) --work $(VIEWS_WORK)

check-views-tests:
	python3 checks/tests/test_views.py $(VIEWS_CHECK_ARGS) --work $(VIEWS_WORK)/tests
