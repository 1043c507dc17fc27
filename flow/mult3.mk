# the three-multiplier derivative, atyrau_fdeq_mult3: revision B's function and register map with NUM_MULT = 3,
# three passes a block at 133 MHz and ID 0xFDE2. make TARGET DERIVATIVE=mult3 runs a stage of the Makefile on
# its file list, with release 1.0's mode files and its own layout settings (flow/mult3.tcl), in
# build/flow/atyrau_fdeq_mult3
#
#   make sources-mult3                 copies of revision B's patched sources with mult3/rtl.patch and mult3/tb.patch
#   make mult3-design                  mult3/design.json from revision B's, on those copies, with three passes a run
#   make signoff-mult3 | handoff-mult3 | own-checks-mult3 | check-NAME-mult3 | check-views-mult3 | drc-extra-mult3
#   make checklist-mult3 | doc-checklist-mult3 | doc-picture-mult3 | eco-mult3
#   make endpoint-count DERIVATIVE=mult3 | size-units DERIVATIVE=mult3 UNITS_TABLE=doc/size_units_mult3.rst

MULT3_BUILD := build/flow/$(TOP)_mult3
MULT3_SRC := $(MULT3_BUILD)/src
MULT3_SIGNOFF := build/signoff/$(TOP)_mult3

.PHONY: sources-mult3 revision-b-sources mult3-design mult3-design-check
revision-b-sources:
	$(MAKE) --no-print-directory sources-eco1 GRADE= DERIVATIVE=

$(MULT3_SRC)/rtl.key: FORCE
	@$(call stamp,$(wildcard rtl/*.sv) mend/rtl.patch eco/rtl.patch mult3/rtl.patch)
$(MULT3_SRC)/rtl.log: $(MULT3_SRC)/rtl.key | revision-b-sources
	$(call patched_copy,$(REVISION_B_SRC)/rtl,$(MULT3_SRC)/rtl,mult3/rtl.patch)

$(MULT3_SRC)/tb.key: FORCE
	@$(call stamp,$(wildcard tb/*) bench/tb.patch eco/tb.patch mult3/tb.patch)
$(MULT3_SRC)/tb.log: $(MULT3_SRC)/tb.key | revision-b-sources
	$(call patched_copy,$(REVISION_B_SRC)/tb,$(MULT3_SRC)/tb,mult3/tb.patch)

sources-mult3: $(MULT3_SRC)/rtl.log $(MULT3_SRC)/tb.log

# the derivative's file list names its patched copies, and the grade's engine modules where it takes them
ifeq ($(DERIVATIVE),mult3)
$(BUILD)/synth.key: | sources-mult3
endif

# mult3/design.json, generated from revision B's: the patched copies, every bench run at three passes and the
# six added cases in runs of revision B (the capture soft reset that lands on an accepted block beside the
# other capture reset, the datapath soft reset that lands in a sweep beside the other datapath reset, the
# three-pass window overwrite and the streams whose blocks wait for a slot beside the two-pass overwrite, the
# streams on both sides of the close start beside the other short streams, and the streams with a tail before
# a close start and those whose sym_clk stops in the gap beside the chip reset, one of the shortest runs), since
# the bench takes twelve runs at most
# (the overrun run keeps revision B's 55 ns)
MULT3_DESIGN_OPTIONS := --base eco/design.json --move-sources $(REVISION_B_SRC)=$(MULT3_SRC) --passes 3 \
	--sdc constraints/func.sdc --join-test reset_capture=reset_capture_accepted --join-test gap,sync,overwrite=overwrite_long \
	--join-test workload,short_streams,short_gaps,multi_block=follow_edge --join-test reset_datapath=reset_datapath_sweep \
	--join-test gap,sync,overwrite,overwrite_long=slot_wait --join-test reset_chip=tail_follow \
	--join-test reset_chip,tail_follow=stop_follow
mult3-design:
	python3 flow/grade_design.py $(MULT3_DESIGN_OPTIONS) -o mult3/design.json
mult3-design-check:
	python3 flow/grade_design.py $(MULT3_DESIGN_OPTIONS) -o mult3/design.json --check

# the derivative's own checks, hand-off and sign-off, each in folders of its own; the memory test expects its
# ID, and the idle power comes from its bench's three-pass workload
MULT3_CHECK_SETTINGS = DERIVATIVE=mult3 SIM_CHECKS=build/checks/sim_mult3 LAYOUT_CHECKS=build/checks/layout_mult3 \
	MBIST_CHIP_ID=FDE2 SIM_BENCH=$(MULT3_SRC)/tb/atyrau_fdeq_tb.sv SIM_PLUSARGS=+passes=3 \
	SIGNOFF_REPORT=$(MULT3_SIGNOFF)/report.json FILL_TIMING=build/fill_timing_mult3 FILL_TIMING_SIGNOFF=$(MULT3_SIGNOFF) \
	WORST_PATHS_RUN=$(MULT3_SIGNOFF) WORST_PATHS=build/worst_paths_mult3
MULT3_DRC_EXTRA_DIR := build/signoff/drc_extra_mult3

.PHONY: handoff-mult3 own-checks-mult3 signoff-mult3 drc-extra-mult3 check-views-mult3 eco-mult3
handoff-mult3:
	$(MAKE) --no-print-directory $(MULT3_BUILD)/handoff/SHA256SUMS DERIVATIVE=mult3
ifeq ($(GRADE)$(DERIVATIVE),)
handoff: handoff-mult3
endif

own-checks-mult3: sources-mult3
	$(MAKE) --no-print-directory own-checks $(MULT3_CHECK_SETTINGS)

check-%-mult3: sources-mult3
	$(MAKE) --no-print-directory check-$* $(MULT3_CHECK_SETTINGS)

check-views-mult3:
	$(MAKE) --no-print-directory check-views $(MULT3_CHECK_SETTINGS)

eco-mult3:
	$(MAKE) --no-print-directory $(MULT3_BUILD)/eco/eco.odb DERIVATIVE=mult3

drc-extra-mult3:
	$(MAKE) drc-extra DERIVATIVE=mult3 DRC_EXTRA_NAME=$(TOP)_mult3 DRC_EXTRA_SOURCE=signoff/$(TOP)_mult3.toml \
		DRC_EXTRA_DIR=$(MULT3_DRC_EXTRA_DIR)

# the derivative's tapeout checklist, from its sign-off run and layout checks; the extra-rules row reads "not
# yet run" until make drc-extra-mult3 has run on the same build
.PHONY: checklist-mult3 doc-checklist-mult3 doc-picture-mult3
checklist-mult3:
	$(MAKE) --no-print-directory checklist $(MULT3_CHECK_SETTINGS) LAYOUT_DEF=$(MULT3_BUILD)/final/$(TOP).def \
		LAYOUT_START_DEF=$(MULT3_BUILD)/layout/start.def CHECKLIST_GDS=$(MULT3_BUILD)/gds/$(TOP).gds \
		CHECKLIST=build/checklist_mult3/checklist.rst EXTRA_DRC_DIR='$(wildcard $(MULT3_DRC_EXTRA_DIR))' CHECKLIST_RUN=$(CHECKLIST_RUN)
doc-checklist-mult3: checklist-mult3
	sed 's/make doc-checklist writes/make doc-checklist-mult3 writes/' build/checklist_mult3/checklist.rst > doc/checklist_mult3.rst

# the derivative's routed picture, reduced for the documents
doc-picture-mult3:
	$(MAKE) --no-print-directory $(MULT3_BUILD)/final/routed.png DERIVATIVE=mult3
	convert $(MULT3_BUILD)/final/routed.png -resize 900x900 -colors 128 doc/pictures/mult3_routed.png

# the derivative's part of make signoff, as release 1.0's
signoff-mult3:
	$(call step_time,place-mult3)
	$(MAKE) place DERIVATIVE=mult3
	$(call step_time,gds-mult3)
	$(MAKE) gds DERIVATIVE=mult3
	$(call step_time,handoff-mult3)
	$(MAKE) handoff-mult3
	$(call step_time,own-checks-mult3)
	$(MAKE) own-checks-mult3
	$(call step_time,signoff-mult3)
	mkdir -p build/signoff
	signoff run signoff/$(TOP)_mult3.toml -j $(ROUTE_THREADS) --record --out $(MULT3_SIGNOFF)
	$(call step_time,check-views-mult3)
	$(MAKE) check-views-mult3
	$(call step_time,fill-timing-mult3)
	$(MAKE) --no-print-directory fill-timing $(MULT3_CHECK_SETTINGS)
	$(call step_time,worst-paths-mult3)
	$(MAKE) --no-print-directory worst-paths $(MULT3_CHECK_SETTINGS)
