# the 150 MHz grade, atyrau_fdeq_150: make TARGET GRADE=150 runs a stage of the Makefile on the grade's file
# list, mode files and layout settings, in build/flow/grade150
#
#   make grade-sources                 a copy of revision B's patched sources
#   make grade-design                  grade150/design.json from revision B's, that copy and the grade's own modules
#   make endpoint-count [GRADE=150]    setup endpoints of the placed design below ENDPOINT_SLACK, by unit and kind
#   make endpoint-count-test           the endpoint table against made-up lists
#   make signoff-150 | handoff-150 | own-checks-150 | check-NAME-150 | check-views-150 | drc-extra-150
#   make checklist-150 | doc-checklist-150

.PHONY: endpoint-count endpoint-count-test
endpoint-count-test:
	python3 flow/test_endpoint_count.py

# placed endpoints, slow corner and ideal clocks, as placement times them
ENDPOINT_SLACK ?= 0.3
endpoint-count: $(BUILD)/layout/placed.def
	mkdir -p $(BUILD)/count
	INPUT_DIR=$(BUILD)/layout MODE=$(TIMING_MODE) SDC=$(SDC_DIR)/$(TIMING_MODE).sdc SLACK_BELOW=$(ENDPOINT_SLACK) \
		OUTPUT=$(BUILD)/count/endpoints_$(ENDPOINT_SLACK).txt $(call layout,flow/endpoint_count.tcl,$(BUILD)/count,endpoint_count_$(ENDPOINT_SLACK))
	python3 flow/endpoint_count.py $(BUILD)/count/endpoints_$(ENDPOINT_SLACK).txt --below $(ENDPOINT_SLACK) \
		> $(BUILD)/count/table_$(ENDPOINT_SLACK).txt
	@cat $(BUILD)/count/table_$(ENDPOINT_SLACK).txt

# the grade's file list names its copy of revision B's patched sources, and revision B's bench
ifeq ($(GRADE),150)
$(BUILD)/synth.key: | grade-sources
endif
GRADE_SRC := build/flow/grade150/src

$(GRADE_SRC)/rtl.key: FORCE
	@$(call stamp,$(wildcard rtl/*.sv) mend/rtl.patch eco/rtl.patch)
$(GRADE_SRC)/rtl.log: $(GRADE_SRC)/rtl.key | revision-b-sources
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/rtl.partial $@ && mkdir -p $(GRADE_SRC)
	cp -r $(REVISION_B_SRC)/rtl $(GRADE_SRC)/rtl.partial
	mv $(GRADE_SRC)/rtl.partial $(GRADE_SRC)/rtl
	echo "copied from $(REVISION_B_SRC)/rtl" > $@

.PHONY: grade-sources grade-design grade-design-check
grade-sources:
	$(MAKE) --no-print-directory sources-eco1 $(GRADE_SRC)/rtl.log GRADE= DERIVATIVE=

# grade150/design.json, generated from revision B's and the modules in rtl/grade150. The overrun run raises the
# symbol rate past what the core sustains, so its symbol period scales with the core's: 55 ns x 6.666 / 7.5
GRADE_DESIGN_OPTIONS := --base eco/design.json --move-sources $(REVISION_B_SRC)/rtl=$(GRADE_SRC)/rtl --modules rtl/grade150 --period 6.666 --sdc constraints/grade150/func.sdc --add-plusarg overrun=+overrun_ns=48.88
grade-design:
	python3 flow/grade_design.py $(GRADE_DESIGN_OPTIONS) -o grade150/design.json
grade-design-check:
	python3 flow/grade_design.py $(GRADE_DESIGN_OPTIONS) -o grade150/design.json --check

# the grade's own checks, hand-off and sign-off, each in folders of its own; the memory test expects revision B's
# ID and runs at the grade's period, and the idle power comes from revision B's bench at 150 MHz
GRADE_SIGNOFF := build/signoff/$(TOP)_150
GRADE_BUILD := build/flow/grade150
GRADE_CHECK_SETTINGS = GRADE=150 SIM_CHECKS=build/checks/sim_150 LAYOUT_CHECKS=build/checks/layout_150 \
	MBIST_CHIP_ID=FDE1 MBIST_PERIOD=6.666 SIM_BENCH=$(BUILD)/eco1/src/tb/atyrau_fdeq_tb.sv SIM_PLUSARGS=+period_ns=6.666 \
	SIGNOFF_REPORT=$(GRADE_SIGNOFF)/report.json FILL_TIMING=build/fill_timing_150 FILL_TIMING_SIGNOFF=$(GRADE_SIGNOFF) \
	WORST_PATHS_RUN=$(GRADE_SIGNOFF) WORST_PATHS=build/worst_paths_150
GRADE_DRC_EXTRA_DIR := build/signoff/drc_extra_150

.PHONY: handoff-150 own-checks-150 signoff-150 drc-extra-150 check-views-150
handoff-150:
	$(MAKE) --no-print-directory $(GRADE_BUILD)/handoff/SHA256SUMS GRADE=150
ifeq ($(GRADE)$(DERIVATIVE),)
handoff: handoff-150
endif

own-checks-150: grade-sources
	$(MAKE) --no-print-directory own-checks $(GRADE_CHECK_SETTINGS)

check-%-150: grade-sources
	$(MAKE) --no-print-directory check-$* $(GRADE_CHECK_SETTINGS)

drc-extra-150:
	$(MAKE) drc-extra GRADE=150 DRC_EXTRA_NAME=$(TOP)_150 DRC_EXTRA_SOURCE=signoff/$(TOP)_150.toml DRC_EXTRA_DIR=$(GRADE_DRC_EXTRA_DIR)

# the grade's tapeout checklist, from its sign-off run and layout checks; the extra-rules row reads "not yet
# run" until make drc-extra-150 has run on the same build
.PHONY: checklist-150 doc-checklist-150
checklist-150:
	$(MAKE) --no-print-directory checklist $(GRADE_CHECK_SETTINGS) LAYOUT_DEF=$(GRADE_BUILD)/final/$(TOP).def \
		LAYOUT_START_DEF=$(GRADE_BUILD)/layout/start.def CHECKLIST_GDS=$(GRADE_BUILD)/gds/$(TOP).gds \
		CHECKLIST=build/checklist_150/checklist.rst EXTRA_DRC_DIR='$(wildcard $(GRADE_DRC_EXTRA_DIR))' CHECKLIST_RUN=$(CHECKLIST_RUN)
doc-checklist-150: checklist-150
	sed 's/make doc-checklist writes/make doc-checklist-150 writes/' build/checklist_150/checklist.rst > doc/checklist_150.rst

# the grade's part of make signoff, as release 1.0's
signoff-150:
	$(call step_time,place-150)
	$(MAKE) place GRADE=150
	$(call step_time,gds-150)
	$(MAKE) gds GRADE=150
	$(call step_time,handoff-150)
	$(MAKE) handoff-150
	$(call step_time,own-checks-150)
	$(MAKE) own-checks-150
	$(call step_time,signoff-150)
	mkdir -p build/signoff
	signoff run signoff/$(TOP)_150.toml -j $(ROUTE_THREADS) --record --out $(GRADE_SIGNOFF)
	$(call step_time,check-views-150)
	$(MAKE) check-views-150
	$(call step_time,fill-timing-150)
	$(MAKE) --no-print-directory fill-timing $(GRADE_CHECK_SETTINGS)
	$(call step_time,worst-paths-150)
	$(MAKE) --no-print-directory worst-paths $(GRADE_CHECK_SETTINGS)

# against the grade's sign-off run
.PHONY: check-views-150
check-views-150:
	$(MAKE) --no-print-directory check-views $(GRADE_CHECK_SETTINGS)

# the grade's routed picture, reduced for the documents
.PHONY: doc-picture-150
doc-picture-150:
	$(MAKE) --no-print-directory $(GRADE_BUILD)/final/routed.png GRADE=150
	convert $(GRADE_BUILD)/final/routed.png -resize 900x900 -colors 128 doc/pictures/grade150_routed.png

# timing ECO on the routed database, between detailed routing and the final stage (the Makefile)
.PHONY: eco-150
eco-150:
	$(MAKE) --no-print-directory $(GRADE_BUILD)/eco/eco.odb GRADE=150

# every macro's worst read at the slow corner and worst input hold at the fast corner, on the grade's
# sign-off run
.PHONY: macro-reads-150
MACRO_READS := build/macro_reads_150
macro-reads-150:
	rm -rf $(MACRO_READS) && mkdir -p $(MACRO_READS)
	for check in slow:max fast:min; do \
		CORNER=$${check%:*} PATH_DELAY=$${check#*:} SIGNOFF_RUN=$(GRADE_SIGNOFF) SDC=constraints/grade150/func.sdc \
		OUTPUT=$(MACRO_READS)/$${check%:*}_$${check#*:}.txt THREADS=$(THREADS) openroad -no_splash -no_init -threads $(THREADS) \
			-exit flow/macro_reads.tcl > $(MACRO_READS)/$${check%:*}.log 2>&1 || { tail -n 20 $(MACRO_READS)/$${check%:*}.log; exit 1; }; \
	done
	@cat $(MACRO_READS)/slow_max.txt $(MACRO_READS)/fast_min.txt
