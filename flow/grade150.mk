# the 150 MHz grade, atyrau_fdeq_150: make TARGET GRADE=150 runs a stage of the Makefile on the grade's file
# list, mode files and layout settings, in build/flow/grade150
#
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
