# revision B, a metal-only ECO of release 1.0: CTRL[2] IRQ_LOW and ID 0xFDE1
#
#   make sources-release     a copy of rtl/ with the capture mend of mend/rtl.patch: release 1.0's sources as laid out
#   make sources-eco1        a copy of those with eco/rtl.patch and of the common bench with eco/tb.patch
#   make synth-eco1          the patched RTL synthesized with release 1.0's settings, for the equivalence check
#   make final-eco1 | gds-eco1 | views-eco1 | handoff-eco1     the ECO on the release database, to its hand-off
#   make eco-gds-test        the mask table against its bad inputs
#   make drc-extra-eco1      the kit's extra DRC rules on this revision's GDS (flow/drc_extra.mk)
#   make checklist-eco1      the tapeout checklist of this revision, from its sign-off run and layout checks
#   make own-checks-eco1     release 1.0's own checks on this revision's netlist and layout; check-NAME-eco1 runs one
#   make check-views-eco1 | fill-timing-eco1                   the hand-off and the fill timing against its sign-off run
#   make signoff-eco1        the revision's steps of make signoff, on release 1.0's finished build
#
# make handoff builds this revision's folder as well as release 1.0's.

ECO := $(BUILD)/eco1
ECO_HANDOFF := $(ECO)/handoff
ECO_SIGNOFF := build/signoff/$(TOP)_eco1
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_TB_PATCH := eco/tb.patch
# the patched sources in the release build folder: release 1.0's, which revision B starts from, and revision B's,
# which the grade and the derivative start from
RELEASE_SRC := build/flow/mult2/src
REVISION_B_SRC := build/flow/mult2/eco1/src

.PHONY: sources-release sources-eco1 synth-eco1 final-eco1 gds-eco1 views-eco1 handoff-eco1 own-checks-eco1 check-views-eco1
.PHONY: fill-timing-eco1 signoff-eco1 eco-gds-test checklist-eco1 doc-checklist-eco1 drc-extra-eco1

eco-gds-test:
	python3 flow/test_eco_gds.py --work $(ECO)/tests

# patched sources

# $(1) the folder copied, $(2) the copy, $(3) its patch. Hunks must apply without fuzz, so that a
# patch made against other sources is refused rather than placed nearby.
define patched_copy
	rm -rf $(2) $(2).partial $(2).log && mkdir -p $(dir $(2))
	cp -r $(1) $(2).partial
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(2).partial -i $(CURDIR)/$(3) \
		> $(2).log.partial 2>&1 || { cat $(2).log.partial; exit 1; }
	mv $(2).partial $(2)
	mv $(2).log.partial $(2).log
	@cat $(2).log
endef

# release 1.0: the released RTL with the capture mend, whose synthesis waits for it
$(RELEASE_SRC)/rtl.key: FORCE
	@$(call stamp,$(wildcard rtl/*.sv) mend/rtl.patch)
$(RELEASE_SRC)/rtl.log: $(RELEASE_SRC)/rtl.key
	$(call patched_copy,rtl,$(RELEASE_SRC)/rtl,mend/rtl.patch)
sources-release: $(RELEASE_SRC)/rtl.log
build/flow/mult2/synth.key: | $(RELEASE_SRC)/rtl.log

$(ECO)/rtl.key: FORCE
	@$(call stamp,$(wildcard rtl/*.sv) mend/rtl.patch eco/rtl.patch)
$(ECO)/src/rtl.log: $(ECO)/rtl.key | $(RELEASE_SRC)/rtl.log
	$(call patched_copy,$(RELEASE_SRC)/rtl,$(ECO)/src/rtl,eco/rtl.patch)

$(ECO)/tb.key: FORCE
	@$(call stamp,$(wildcard tb/*) bench/tb.patch $(ECO_TB_PATCH))
$(ECO)/src/tb.log: $(ECO)/tb.key | sources-bench
	$(call patched_copy,$(BENCH_SRC)/tb,$(ECO)/src/tb,$(ECO_TB_PATCH))

sources-eco1: $(ECO)/src/rtl.log $(ECO)/src/tb.log

# synthesis, files.synth of the revision's sign-off
$(ECO)/synth.key: FORCE | $(ECO)/src/rtl.log
	@$(call stamp,$(ECO_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(LEFS))
$(ECO)/synth/synth.v: $(ECO)/synth.key
	$(call synthesize,$(ECO)/synth,$(ECO_RTL_FILES),constraints/func.sdc,$(PARAMETERS))
synth-eco1: $(ECO)/synth/synth.v
	@echo "eco1:" $$(tr '\n' ' ' < $(ECO)/synth/reports/counts.txt)

# the ECO stage, from the release database. A failed or short run leaves no DEF behind, since the DEF
# is what make goes by.
$(ECO)/final.key: FORCE | $(BUILD)/final/$(TOP).def
	@$(call stage_stamp,$(BUILD)/final.key flow/eco1.tcl)
$(ECO)/final/$(TOP).def: $(ECO)/final.key
	rm -rf $(ECO)/final && mkdir -p $(ECO)/final
	MODE=func SDC=constraints/func.sdc \
		$(call layout_stage,flow/eco1.tcl,$(BUILD)/final,$(ECO)/final,eco1) || { rm -f $@; false; }
	@for output in $(TOP).odb $(TOP).def $(TOP).v reports; do \
		test -e $(ECO)/final/$$output || { echo "final-eco1: flow/eco1.tcl wrote no $(ECO)/final/$$output"; rm -f $@; exit 1; }; \
	done
final-eco1: $(ECO)/final/$(TOP).def

# GDS: release 1.0's fill is kept, and drawn again only around the wiring that the ECO changed, with
# release 1.0's keep-out around its near-critical nets; then every layer is XORed against release 1.0's GDS,
# and a layer outside the routing layers that differs fails the step
ECO_FILL_NETS := $(foreach mode,$(FILL_NET_MODES),$(BUILD)/gds/fill_nets_$(mode).txt)
$(ECO)/gds.key: FORCE | $(ECO)/final/$(TOP).def $(BUILD)/gds/$(TOP).gds
	@$(call stage_stamp,$(ECO)/final.key $(BUILD)/gds.key flow/eco_gds.py flow/gds.py $(LEFS))
$(ECO)/gds/$(TOP).gds: $(ECO)/gds.key
	rm -rf $(ECO)/gds && mkdir -p $(ECO)/gds
	python3 flow/eco_gds.py build --def $(ECO)/final/$(TOP).def --release-def $(BUILD)/final/$(TOP).def \
		--release-gds $(BUILD)/gds/$(TOP).gds --lef $(LEFS) $(PLATFORM)/lef/bondpad_70x70.lef \
		--gds $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
		$(foreach m,$(MACROS),$(call macro_view,gds/$(m).gds)) --clear-nets $(ECO_FILL_NETS) --release-clear-nets $(ECO_FILL_NETS) \
		--top $(TOP) --work $(ECO)/gds --threads $(ROUTE_THREADS) -o $@.partial > $(ECO)/gds/gds.log 2>&1 \
		|| (tail -n 20 $(ECO)/gds/gds.log; false)
	python3 flow/eco_gds.py masks --release $(BUILD)/gds/$(TOP).gds --eco $@.partial --top $(TOP) --threads $(ROUTE_THREADS) \
		-o $(ECO)/gds/masks.txt > $(ECO)/gds/masks.log 2>&1 || (cat $(ECO)/gds/masks.log; false)
	@cat $(ECO)/gds/masks.txt
	$(call fill_density,$@.partial,$(ECO)/gds)
	mv $@.partial $@
gds-eco1: $(ECO)/gds/$(TOP).gds

# hand-off views, as release 1.0's: each corner in a session of its own, the LEF last
$(ECO)/views.key: FORCE | $(ECO)/final/$(TOP).def
	@$(call stamp,$(ECO)/final.key flow/views.tcl $(TIMING_COMMON) $(CONSTRAINTS) --value "VIEW_CORNERS=$(VIEW_CORNERS)" --value "MODES=$(MODES)")
$(ECO)/views/$(TOP).lef: $(ECO)/views.key
	mkdir -p $(ECO)/views
	rm -f $(ECO)/views/$(TOP)*
	for corner in $(VIEW_CORNERS); do \
		VIEW=$$corner INPUT_DIR=$(ECO)/final MODE=$(TIMING_MODE) SDC=constraints/$(TIMING_MODE).sdc \
		$(call layout,flow/views.tcl,$(ECO)/views,views_$$corner) || exit 1; \
	done
	for mode in $(MODES); do \
		VIEW=sdc INPUT_DIR=$(ECO)/final MODE=$$mode SDC=constraints/$$mode.sdc \
		$(call layout,flow/views.tcl,$(ECO)/views,views_sdc_$$mode) || exit 1; \
	done
	VIEW=abstract INPUT_DIR=$(ECO)/final MODE=$(TIMING_MODE) SDC=constraints/$(TIMING_MODE).sdc \
		$(call layout,flow/views.tcl,$(ECO)/views,views_abstract)
views-eco1: $(ECO)/views/$(TOP).lef

# hand-off folder, the sums last
$(ECO)/handoff.key: FORCE | $(ECO)/views/$(TOP).lef $(ECO)/gds/$(TOP).gds
	@$(call stamp,$(ECO)/views.key $(ECO)/gds.key checks/scan_view.tcl flow/eco.mk --value "HANDOFF_VIEWS=$(HANDOFF_VIEWS)" --value "SPARE_PATTERN=$(SPARE_PATTERN)")
$(ECO_HANDOFF)/SHA256SUMS: $(ECO)/handoff.key
	rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	cp $(addprefix $(ECO)/views/,$(HANDOFF_VIEWS)) $(ECO)/gds/$(TOP).gds $(ECO)/final/$(TOP).v $(ECO_HANDOFF)/
	SCAN_DB=$(ECO)/final/$(TOP).odb SCAN_VIEW=$(ECO_HANDOFF)/$(TOP)_scan_chains.txt SCAN_SPARES='$(SPARE_PATTERN)' \
		$(call layout,checks/scan_view.tcl,$(ECO)/views,scan_chains)
	cd $(ECO_HANDOFF) && sha256sum $(TOP)* > SHA256SUMS.partial && mv SHA256SUMS.partial SHA256SUMS
handoff-eco1: $(ECO_HANDOFF)/SHA256SUMS

# release 1.0's folder comes first, so that it stands even where the ECO fails
handoff: $(BUILD)/handoff/SHA256SUMS handoff-eco1

# own checks: release 1.0's, with the netlist, layout and views of this revision and folders of its own,
# the memory test expecting revision B's ID and the idle power taken from the patched testbench's workload
ECO_CHECK_SETTINGS = SIM_FINAL=$(ECO)/final SIM_CHECKS=build/checks/sim_eco1 LAYOUT_CHECKS=build/checks/layout_eco1 \
	LAYOUT_DEF=$(ECO)/final/$(TOP).def LAYOUT_DB=$(ECO)/final/$(TOP).odb LAYOUT_START_DEF=$(BUILD)/layout/start.def \
	CLOCK_SPEF=$(ECO)/views/$(TOP)_CORNER.spef MBIST_CHIP_ID=FDE1 SIM_BENCH=$(ECO)/src/tb/atyrau_fdeq_tb.sv

own-checks-eco1: $(ECO)/final/$(TOP).def $(ECO)/views/$(TOP).lef $(ECO)/src/tb.log $(SIM_CELL_MODELS)
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS)

check-%-eco1: $(ECO)/final/$(TOP).def $(ECO)/src/tb.log $(SIM_CELL_MODELS)
	$(MAKE) --no-print-directory check-$* $(ECO_CHECK_SETTINGS)
check-clocks-eco1: $(ECO)/views/$(TOP).lef

# against the revision's sign-off run
check-views-eco1: $(ECO_HANDOFF)/SHA256SUMS
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ECO_HANDOFF) VIEWS_FINAL=$(ECO)/final VIEWS_GDS=$(ECO)/gds/$(TOP).gds \
		VIEWS_WORK=$(ECO)/views/check VIEWS_MODEL=$(ECO)/views/model SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json

fill-timing-eco1: $(ECO)/gds/$(TOP).gds
	$(MAKE) --no-print-directory fill-timing FILL_TIMING=build/fill_timing_eco1 FILL_TIMING_DEF=$(ECO)/final/$(TOP).def \
		FILL_TIMING_GDS=$(ECO)/gds/$(TOP).gds FILL_TIMING_SIGNOFF=$(ECO_SIGNOFF)

# the revision's part of make signoff; the patched RTL's synthesis must stand before the sign-off run
signoff-eco1:
	$(call step_time,synth-eco1)
	$(MAKE) sources-eco1 synth-eco1
	$(call step_time,final-eco1)
	$(MAKE) final-eco1
	$(call step_time,gds-eco1)
	$(MAKE) gds-eco1
	$(call step_time,handoff-eco1)
	$(MAKE) handoff-eco1
	$(call step_time,own-checks-eco1)
	$(MAKE) own-checks-eco1
	$(call step_time,signoff-eco1)
	mkdir -p build/signoff
	signoff run signoff/$(TOP)_eco1.toml -j $(ROUTE_THREADS) --record --out $(ECO_SIGNOFF)
	$(call step_time,check-views-eco1)
	$(MAKE) check-views-eco1
	$(call step_time,fill-timing-eco1)
	$(MAKE) fill-timing-eco1

# the extra DRC rules, apart from the sign-off run as for release 1.0
ECO_DRC_EXTRA_DIR := build/signoff/drc_extra_eco1
drc-extra-eco1:
	$(MAKE) drc-extra DRC_EXTRA_NAME=$(TOP)_eco1 DRC_EXTRA_SOURCE=signoff/$(TOP)_eco1.toml \
		DRC_EXTRA_GDS=$(ECO)/gds/$(TOP).gds DRC_EXTRA_DIR=$(ECO_DRC_EXTRA_DIR)

# tapeout checklist; its extra-rules row reads "not yet run" until make drc-extra-eco1 has run
checklist-eco1:
	$(MAKE) --no-print-directory checklist SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json LAYOUT_DEF=$(ECO)/final/$(TOP).def \
		LAYOUT_CHECKS=build/checks/layout_eco1 CHECKLIST_GDS=$(ECO)/gds/$(TOP).gds \
		CHECKLIST=build/checklist_eco1/checklist.rst EXTRA_DRC_DIR='$(wildcard $(ECO_DRC_EXTRA_DIR))' CHECKLIST_RUN=$(CHECKLIST_RUN)

doc-checklist-eco1: checklist-eco1
	sed 's/make doc-checklist writes/make doc-checklist-eco1 writes/' build/checklist_eco1/checklist.rst > doc/checklist_eco1.rst
