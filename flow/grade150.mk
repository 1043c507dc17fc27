# the 150 MHz grade, atyrau_fdeq_150: make TARGET GRADE=150 runs a stage of the Makefile on the grade's file
# list, mode files and layout settings, in build/flow/grade150
#
#   make grade-design                  grade150/design.json from revision B's and the grade's own modules
#   make endpoint-count [GRADE=150]    setup endpoints of the placed design below ENDPOINT_SLACK, by unit and kind

.PHONY: endpoint-count

# placed endpoints, slow corner and ideal clocks, as placement times them
ENDPOINT_SLACK ?= 0.3
endpoint-count: $(BUILD)/layout/placed.def
	mkdir -p $(BUILD)/count
	INPUT_DIR=$(BUILD)/layout MODE=$(TIMING_MODE) SDC=$(SDC_DIR)/$(TIMING_MODE).sdc SLACK_BELOW=$(ENDPOINT_SLACK) \
		OUTPUT=$(BUILD)/count/endpoints_$(ENDPOINT_SLACK).txt $(call layout,flow/endpoint_count.tcl,$(BUILD)/count,endpoint_count_$(ENDPOINT_SLACK))
	python3 flow/endpoint_count.py $(BUILD)/count/endpoints_$(ENDPOINT_SLACK).txt --below $(ENDPOINT_SLACK) \
		> $(BUILD)/count/table_$(ENDPOINT_SLACK).txt
	@cat $(BUILD)/count/table_$(ENDPOINT_SLACK).txt

# the grade's file list names revision B's patched sources, which the release build folder holds
ifeq ($(GRADE),150)
$(BUILD)/synth.key: | grade-sources
endif
.PHONY: grade-sources grade-design grade-design-check
grade-sources:
	$(MAKE) --no-print-directory sources-eco1 GRADE=

# grade150/design.json, generated from revision B's and the modules in rtl/grade150. The overrun run raises the
# symbol rate past what the core sustains, so its symbol period scales with the core's: 55 ns x 6.666 / 7.5
GRADE_DESIGN_OPTIONS := --base eco/design.json --modules rtl/grade150 --period 6.666 --sdc constraints/grade150/func.sdc --add-plusarg overrun=+overrun_ns=48.88
grade-design:
	python3 flow/grade_design.py $(GRADE_DESIGN_OPTIONS) -o grade150/design.json
grade-design-check:
	python3 flow/grade_design.py $(GRADE_DESIGN_OPTIONS) -o grade150/design.json --check
