# layout checks of the finished chip beyond the sign-off run
#
#   make check-spares | check-decap | check-clocks | check-final-floorplan    on the final layout
#   make check-seal-ring                                                    on the final GDS (SEAL_RING_GDS)
#   make check-layout-tests | check-seal-ring-test                          each check against its bad inputs
#
# LAYOUT_DEF and LAYOUT_DB name another layout, such as LAYOUT_DEF=build/flow/mult2/cts/cts.def.

LAYOUT_CHECKS := build/checks/layout
LAYOUT_DEF ?= $(BUILD)/final/$(TOP).def
LAYOUT_DB ?= $(BUILD)/final/$(TOP).odb
LAYOUT_START_DEF ?= $(BUILD)/layout/start.def
LAYOUT_LEFS := $(LEFS) $(PLATFORM)/lef/bondpad_70x70.lef

# spare cells are found by instance name
SPARE_PATTERN ?= spare_*
SPARE_SQUARE_UM ?= 250
DECAP_CELLS ?= sg13g2_decap_*

# the read path of a macro leaves 1.1 ns of the core period to the tree: 0.7 ns of skew, and the
# 5 % variation on each side of an insertion of 4.0 ns
CLOCK_SKEW_LIMIT_NS ?= 0.70
CLOCK_INSERTION_LIMIT_NS ?= 4.00
CLOCK_CORNERS := slow fast
CLOCK_MODE := func

# the 150 MHz grade, in a folder of its own, clocks each macro ahead of its read registers, so its
# branches are held over the registers alone, and every macro's lead to a window at each corner. The
# read needs the lead at the slow corner; at the fast one the tree's delays are less than half as long,
# and the lead has only to stay clearly positive.
ifeq ($(GRADE),150)
LAYOUT_CHECKS := build/checks/layout_150
CLOCK_SKEW_LIMIT_NS := 0.30
CLOCK_INSERTION_LIMIT_NS := 3.00
CLOCK_LEAD_slow_NS := 0.30 0.70
CLOCK_LEAD_fast_NS := 0.10 0.70
CLOCK_MACRO_COUNT := 11
endif
ifeq ($(DERIVATIVE),mult3)
LAYOUT_CHECKS := build/checks/layout_mult3
endif
CLOCK_LEAD_OPTIONS := $(if $(CLOCK_MACRO_COUNT),$(foreach corner,$(CLOCK_CORNERS),--lead $(corner) $(CLOCK_LEAD_$(corner)_NS)) --macro-count $(CLOCK_MACRO_COUNT))

# the hand-off views' parasitics, CORNER standing for the corner's name; without them the routed wires are extracted
CLOCK_SPEF ?= $(BUILD)/views/$(TOP)_CORNER.spef

.PHONY: own-checks check-spares check-decap check-clocks check-final-floorplan check-layout-tests
.PHONY: check-seal-ring check-seal-ring-test
own-checks: check-spares check-decap check-clocks check-final-floorplan

check-spares:
	python3 checks/layout_spares.py --def $(LAYOUT_DEF) --lef $(LAYOUT_LEFS) --pattern '$(SPARE_PATTERN)' \
		--square $(SPARE_SQUARE_UM)

check-decap:
	python3 checks/layout_decap.py --def $(LAYOUT_DEF) --lef $(LAYOUT_LEFS) --decap '$(DECAP_CELLS)'

# one session for each corner; the stages' thread count stays, since it is part of their keys
check-clocks: views
	mkdir -p $(LAYOUT_CHECKS)
	for corner in $(CLOCK_CORNERS); do \
		CORNER=$$corner LAYOUT_DB=$(LAYOUT_DB) CLOCK_SPEF=$(CLOCK_SPEF) REPORT=$(LAYOUT_CHECKS)/clocks_$$corner.txt \
		$(if $(CLOCK_MACRO_COUNT),CLOCK_LEADS=1) MODE=$(CLOCK_MODE) SDC=$(SDC_DIR)/$(CLOCK_MODE).sdc \
		$(call layout,checks/clock_tree.tcl,$(LAYOUT_CHECKS),clocks_$$corner) || exit 1; \
	done
	python3 checks/clock_limits.py $(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_CHECKS)/clocks_$(corner).txt) \
		--corners $(CLOCK_CORNERS) --skew $(CLOCK_SKEW_LIMIT_NS) --insertion $(CLOCK_INSERTION_LIMIT_NS) $(CLOCK_LEAD_OPTIONS)

check-final-floorplan:
	python3 checks/layout_floorplan.py --def $(LAYOUT_DEF) --start $(LAYOUT_START_DEF) --lef $(LAYOUT_LEFS) \
		--pads doc/interface.rst

# the seal ring, which the sign-off DRC holds to its rules but does not require; the checklist runs it
SEAL_RING_GDS ?= $(BUILD)/gds/$(TOP).gds
check-seal-ring: $(SEAL_RING_GDS)
	python3 checks/layout_seal_ring.py --gds $(SEAL_RING_GDS) --top $(TOP) -v

check-seal-ring-test:
	python3 checks/tests/test_seal_ring.py --work $(LAYOUT_CHECKS)/tests/seal_ring

# the floorplan cases run on a copy of the placed chip
check-layout-tests: $(BUILD)/layout/placed.def
	python3 checks/tests/test_layout_checks.py --work $(LAYOUT_CHECKS)/tests --lef $(LAYOUT_LEFS) \
		--placed $(BUILD)/layout/placed.def --start $(BUILD)/layout/start.def
