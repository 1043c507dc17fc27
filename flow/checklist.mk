# tapeout checklist of the finished chip
#
#   make checklist        the table in build/checklist, from the sign-off run and the layout checks
#   make doc-checklist    the table's committed copy in doc/
#   make checklist-test   the table's generator against its bad inputs
#
# EXTRA_DRC_DIR names the folder of a sign-off DRC run with the kit's extra rules. Until it is given,
# that row reads "not yet run". DENSITY_REPORT may name another run of the kit's density deck.

SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
DENSITY_REPORT ?= $(wildcard $(dir $(SIGNOFF_REPORT))drc/density.log)
EXTRA_DRC_DIR ?= $(wildcard build/signoff/drc_extra)
# the run that made that DRC, when it ran on the same GDS in an earlier run's build
EXTRA_DRC_RUN ?=
CHECKLIST_RUN ?= 9
CHECKLIST ?= build/checklist/checklist.rst
CHECKLIST_GDS ?= $(BUILD)/gds/$(TOP).gds
CHECKLIST_FINDINGS := $(addprefix $(LAYOUT_CHECKS)/,decap.txt spares.txt floorplan.txt seal_ring.txt)

.PHONY: checklist doc-checklist checklist-test

# the layout checks with their findings listed, each file closed by the check's exit code, so that a
# failed check still reaches the table
$(LAYOUT_CHECKS)/decap.txt: FORCE
	mkdir -p $(LAYOUT_CHECKS)
	python3 checks/layout_decap.py --def $(LAYOUT_DEF) --lef $(LAYOUT_LEFS) --decap '$(DECAP_CELLS)' -v > $@ 2>&1; \
		echo "exit $$?" >> $@

$(LAYOUT_CHECKS)/spares.txt: FORCE
	mkdir -p $(LAYOUT_CHECKS)
	python3 checks/layout_spares.py --def $(LAYOUT_DEF) --lef $(LAYOUT_LEFS) --pattern '$(SPARE_PATTERN)' \
		--square $(SPARE_SQUARE_UM) -v > $@ 2>&1; echo "exit $$?" >> $@

$(LAYOUT_CHECKS)/seal_ring.txt: FORCE
	mkdir -p $(LAYOUT_CHECKS)
	python3 checks/layout_seal_ring.py --gds $(CHECKLIST_GDS) --top $(TOP) -v > $@ 2>&1; echo "exit $$?" >> $@

$(LAYOUT_CHECKS)/floorplan.txt: FORCE
	mkdir -p $(LAYOUT_CHECKS)
	python3 checks/layout_floorplan.py --def $(LAYOUT_DEF) --start $(LAYOUT_START_DEF) --lef $(LAYOUT_LEFS) \
		--pads doc/interface.rst -v > $@ 2>&1; echo "exit $$?" >> $@

checklist: $(CHECKLIST_FINDINGS)
	mkdir -p $(dir $(CHECKLIST))
	python3 flow/checklist.py --report $(SIGNOFF_REPORT) --def $(LAYOUT_DEF) --gds $(CHECKLIST_GDS) \
		--layout-checks $(LAYOUT_CHECKS) --density '$(DENSITY_REPORT)' \
		--extra-drc '$(EXTRA_DRC_DIR)' --extra-drc-run '$(EXTRA_DRC_RUN)' --run $(CHECKLIST_RUN) -o $(CHECKLIST)

doc-checklist: checklist
	cp $(CHECKLIST) doc/checklist.rst

checklist-test:
	python3 flow/tests/checklist_test.py --work build/checklist/tests
