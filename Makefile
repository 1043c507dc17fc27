# Layout flow of atyrau_fdeq from synthesis to the GDS. The synthesis, layout and equivalence tools are named in tools/.
#
#   make synth | floorplan | power | place | check | check-test | check-flow-tests | equiv | picture | signoff-early
#   make ci      the whole sequence above, as CI runs it      (NUM_MULT=3 builds the three-multiplier variant)
#   make cts | groute | droute | final | gds | picture-final     the clock tree and the routed chip, stage by stage
#   make views   the hand-off views of the routed chip: abstract LEF, Liberty and SPEF of each corner, SDC
#   make handoff the GDS, views, final netlist and scan chain order in one folder, with their sums, for
#                release 1.0 and for revision B (flow/eco.mk)
#   make signoff the whole flow from a clean checkout to the hand-off, the own checks, the whole sign-off run,
#                then the hand-off held against the run; release 1.0 first, then revision B, then the 150 MHz
#                grade (flow/grade150.mk), then the three-multiplier derivative (flow/mult3.mk)
#
# Each stage writes into build/flow/mult$(NUM_MULT) and is redone only when the content of one of its inputs changes.

TOP := atyrau_fdeq
NUM_MULT ?= 2
THREADS := 4
ROUTE_THREADS := 8
BUILD := build/flow/mult$(NUM_MULT)
SIGNOFF_EARLY := build/flow/signoff_early_mult$(NUM_MULT)

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
macro_view = $(firstword $(wildcard $(PLATFORM)/$(1) $(SRAM)/$(1)))

# macros' Liberty last, since the first file sets the units
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach m,$(MACROS),$(call macro_view,lib/$(m)_slow_1p08V_125C.lib))
LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
	$(foreach m,$(MACROS),$(call macro_view,lef/$(m).lef))

# pads stay out of mapping; scan flops come from the swap after the floorplan; clock gates only where
# written; the clock and reset muxes stay as written, so that case analysis on test_mode cuts through them
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_KEEP_CELLS := sg13g2_slgcp_1 sg13g2_mux2_2
EQUIV_CLOCKS := clk sym_clk spi_sck

# constraint modes, each checked as placement starts. Placement is timed in the first.
MODES := func mbist scan_capture scan_shift
TIMING_MODE := $(firstword $(MODES))

# the 150 MHz grade (GRADE=150) builds from its own file list and mode files into a folder of its own, and its
# layout settings follow flow/grade150.tcl (flow/grade150.mk)
GRADE ?=
DESIGN_JSON := design.json
SDC_DIR := constraints
ifeq ($(GRADE),150)
DESIGN_JSON := grade150/design.json
SDC_DIR := constraints/grade150
BUILD := build/flow/grade150
SIGNOFF_EARLY := build/flow/signoff_early_grade150
endif
export GRADE

# the three-multiplier derivative (DERIVATIVE=mult3) builds from its own file list, with release 1.0's mode
# files, into a folder of its own, and its layout settings follow flow/mult3.tcl (flow/mult3.mk)
DERIVATIVE ?=
ifeq ($(DERIVATIVE),mult3)
NUM_MULT := 3
DESIGN_JSON := mult3/design.json
BUILD := build/flow/$(TOP)_mult3
SIGNOFF_EARLY := build/flow/signoff_early_$(TOP)_mult3
endif
export DERIVATIVE

RTL_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
PARAMETERS := NUM_MULT=$(NUM_MULT)
CONSTRAINTS := $(wildcard $(SDC_DIR)/*.sdc) $(if $(GRADE),constraints/atyrau_fdeq.sdc)
FLOW_COMMON := flow/settings.tcl flow/stamp.py $(if $(GRADE),flow/grade$(GRADE).tcl) $(if $(DERIVATIVE),flow/$(DERIVATIVE).tcl)

include tools/tools.mk
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk))) $(sort $(wildcard checks/*.mk)) $(sort $(wildcard flow/*.mk))

stamp = python3 flow/stamp.py $@ $(1) --value NUM_MULT=$(NUM_MULT) --value THREADS=$(THREADS)

.PHONY: test all ci synth floorplan power place equiv check check-test check-flow-tests picture picture-congestion signoff-early counts clean FORCE
.PHONY: cts groute droute final gds picture-final doc-picture signoff
all: place check picture

# synthesis
$(BUILD)/synth.key: FORCE
	@$(call stamp,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(LEFS))
$(BUILD)/synth/synth.v: $(BUILD)/synth.key
	$(call synthesize,$(BUILD)/synth,$(RTL_FILES),$(SDC_DIR)/func.sdc,$(PARAMETERS))
synth: $(BUILD)/synth/synth.v counts

counts: $(BUILD)/synth/synth.v
	@echo "NUM_MULT=$(NUM_MULT):" $$(tr '\n' ' ' < $(BUILD)/synth/reports/counts.txt)

# floorplan: die, pad ring, macros; then scan flops and the power grid on it
# each key holds the one before it, so a stage is redone exactly when something upstream changed
$(BUILD)/floorplan.key: FORCE | $(BUILD)/synth/synth.v
	@$(call stamp,$(BUILD)/synth/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(LEFS))
$(BUILD)/layout/floorplan.odb: $(BUILD)/floorplan.key
	mkdir -p $(BUILD)/layout
	NETLIST=$(BUILD)/synth/synth.v $(call layout,flow/floorplan.tcl,$(BUILD)/layout,floorplan)

$(BUILD)/scan.key: FORCE | $(BUILD)/layout/floorplan.odb
	@$(call stamp,$(BUILD)/floorplan.key flow/scan_swap.tcl)
$(BUILD)/layout/scan.odb: $(BUILD)/scan.key
	$(call layout,flow/scan_swap.tcl,$(BUILD)/layout,scan_swap)
floorplan: $(BUILD)/layout/scan.odb

# power grid, with every supply pin on its net
$(BUILD)/power.key: FORCE | $(BUILD)/layout/scan.odb
	@$(call stamp,$(BUILD)/scan.key flow/power_grid.tcl flow/checks.tcl)
$(BUILD)/layout/power.odb: $(BUILD)/power.key
	$(call layout,flow/power_grid.tcl,$(BUILD)/layout,power_grid)
power: $(BUILD)/layout/power.odb

# placement: the constraints of every mode first, then scan stitching, timing repair and the macro check
$(BUILD)/place.key: FORCE | $(BUILD)/layout/power.odb
	@$(call stamp,$(BUILD)/power.key flow/place.tcl flow/scan_chains.tcl flow/constraints.tcl flow/checks.tcl $(CONSTRAINTS) --value "MODES=$(MODES)")
$(BUILD)/layout/placed.def: $(BUILD)/place.key
	for mode in $(MODES); do \
		MODE=$$mode SDC=$(SDC_DIR)/$$mode.sdc $(call layout,flow/constraints.tcl,$(BUILD)/layout,constraints_$$mode) || exit 1; \
	done
	MODE=$(TIMING_MODE) SDC=$(SDC_DIR)/$(TIMING_MODE).sdc $(call layout,flow/place.tcl,$(BUILD)/layout,place)
	@cat $(BUILD)/layout/reports/summary.txt
place: $(BUILD)/layout/placed.def

# floorplan and scan targets held against the placed design
check: $(BUILD)/layout/placed.def
	python3 flow/check_floorplan.py --def $(BUILD)/layout/placed.def --start $(BUILD)/layout/start.def \
		--lef $(LEFS) $(PLATFORM)/lef/bondpad_70x70.lef --pads doc/interface.rst

# the check must fail on a known bad floorplan
check-test:
	python3 flow/test_check_floorplan.py

# the stage checks must fail on the bad inputs in flow/tests, run on a copy of the placed design
check-flow-tests: $(BUILD)/layout/placed.def
	$(call flow_tests,$(BUILD)/flow_tests,$(BUILD)/layout)

# layout picture
$(BUILD)/layout/placed.png: $(BUILD)/layout/placed.def flow/picture.tcl
	DEF=$(BUILD)/layout/placed.def PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD)/layout/picture.log 2>&1
picture: $(BUILD)/layout/placed.png

# the placed design's estimated routing congestion
$(BUILD)/layout/placed_congestion.png: $(BUILD)/layout/placed.def flow/congestion_picture.tcl
	DEF=$(BUILD)/layout/placed.def PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/congestion_picture.tcl \
		> $(BUILD)/layout/congestion_picture.log 2>&1 || (tail -n 20 $(BUILD)/layout/congestion_picture.log; false)
picture-congestion: $(BUILD)/layout/placed_congestion.png

# placed netlist against the RTL
equiv: $(BUILD)/layout/placed.def
	$(call equivalence,$(BUILD)/equiv,$(RTL_FILES),$(BUILD)/layout/placed.v,$(BUILD)/synth/stages,$(PARAMETERS))

# constraints and taps before routing; only a verdict of PARTIAL (or better) passes
SIGNOFF_DESIGN ?= design.json
SIGNOFF_EARLY_CONFIG := signoff/atyrau_fdeq.toml -D design=$(SIGNOFF_DESIGN)
ifeq ($(GRADE),150)
SIGNOFF_EARLY_CONFIG := signoff/atyrau_fdeq_150.toml
endif
ifeq ($(DERIVATIVE),mult3)
SIGNOFF_EARLY_CONFIG := signoff/atyrau_fdeq_mult3.toml
endif
signoff-early: $(BUILD)/layout/placed.def
	signoff run $(SIGNOFF_EARLY_CONFIG) -j $(THREADS) --early $(BUILD)/layout/placed.def \
		--out $(SIGNOFF_EARLY) > $(SIGNOFF_EARLY).log 2>&1; status=$$?; \
	tail -n 12 $(SIGNOFF_EARLY).log; \
	verdict=$$(tail -n 1 $(SIGNOFF_EARLY).log | cut -d ' ' -f 1-2); \
	case "$$status $$verdict" in "0 SIGNOFF PARTIAL" | "0 SIGNOFF OPEN" | "0 SIGNOFF PASS") ;; *) echo "signoff-early: exit $$status, $$verdict"; exit 1 ;; esac

# from the clock tree to the GDS, each stage in a folder of its own and timed at both corners
stage_stamp = python3 flow/stamp.py $@ $(1) --value NUM_MULT=$(NUM_MULT) --value ROUTE_THREADS=$(ROUTE_THREADS)
TIMING_COMMON := flow/timing.tcl flow/checks.tcl flow/settings.tcl $(if $(GRADE),flow/grade$(GRADE).tcl) $(if $(DERIVATIVE),flow/$(DERIVATIVE).tcl)
# modes whose hold is repaired behind the functional repair, on the same tree
TEST_MODES := scan_capture scan_shift

# clock tree, with the constraints read again behind it and timing repair
$(BUILD)/cts.key: FORCE | $(BUILD)/layout/placed.def
	@$(call stage_stamp,$(BUILD)/place.key flow/cts.tcl flow/test_hold.tcl $(TIMING_COMMON) $(CONSTRAINTS) --value "TEST_MODES=$(TEST_MODES)")
$(BUILD)/cts/cts.odb: $(BUILD)/cts.key
	mkdir -p $(BUILD)/cts
	MODE=$(TIMING_MODE) SDC=$(SDC_DIR)/$(TIMING_MODE).sdc $(call layout_stage,flow/cts.tcl,$(BUILD)/layout,$(BUILD)/cts,cts)
	for mode in $(TEST_MODES); do \
		MODE=$$mode SDC=$(SDC_DIR)/$$mode.sdc $(call layout_stage,flow/test_hold.tcl,$(BUILD)/cts,$(BUILD)/cts,test_hold_$$mode) || exit 1; \
		cat $(BUILD)/cts/reports/test_hold_$$mode.txt; \
	done
	@cat $(BUILD)/cts/reports/summary.txt
cts: $(BUILD)/cts/cts.odb

# spare cells, antenna cells at the macros, global routing with repair, then decap
$(BUILD)/groute.key: FORCE | $(BUILD)/cts/cts.odb
	@$(call stage_stamp,$(BUILD)/cts.key flow/groute.tcl $(TIMING_COMMON))
$(BUILD)/groute/groute.odb: $(BUILD)/groute.key
	mkdir -p $(BUILD)/groute
	MODE=$(TIMING_MODE) SDC=$(SDC_DIR)/$(TIMING_MODE).sdc $(call layout_stage,flow/groute.tcl,$(BUILD)/cts,$(BUILD)/groute,groute)
	@cat $(BUILD)/groute/reports/summary.txt
groute: $(BUILD)/groute/groute.odb

# detailed routing; it starts only from a global route without overflow
$(BUILD)/droute.key: FORCE | $(BUILD)/groute/groute.odb
	@$(call stage_stamp,$(BUILD)/groute.key flow/droute.tcl $(TIMING_COMMON))
$(BUILD)/droute/droute.odb: $(BUILD)/droute.key
	$(call check_global_route,$(BUILD)/groute/groute.log)
	mkdir -p $(BUILD)/droute
	MODE=$(TIMING_MODE) SDC=$(SDC_DIR)/$(TIMING_MODE).sdc $(call layout_stage,flow/droute.tcl,$(BUILD)/groute,$(BUILD)/droute,droute)
	@cat $(BUILD)/droute/reports/summary.txt
droute: $(BUILD)/droute/droute.odb

# fill cells and the hand-off database, DEF and netlist
# the final stage of the 150 MHz grade and of the derivative starts from their timing ECO
ROUTED_STAGE := droute
ifneq ($(GRADE)$(DERIVATIVE),)
ROUTED_STAGE := eco
endif
# timing ECO on the routed database, between detailed routing and the final stage, for the grade and the
# derivative, then for the derivative a hold ECO in each of ECO_HOLD_MODES on the same database
ECO_HOLD_MODES := $(if $(filter mult3,$(DERIVATIVE)),$(TIMING_MODE) $(TEST_MODES))
ifeq ($(ROUTED_STAGE),eco)
$(BUILD)/eco.key: FORCE | $(BUILD)/droute/droute.odb
	@$(call stage_stamp,$(BUILD)/droute.key flow/eco_timing.tcl flow/eco_procs.tcl flow/eco_route.tcl \
		$(if $(ECO_HOLD_MODES),flow/eco_hold.tcl $(CONSTRAINTS)) $(TIMING_COMMON) --value "ECO_HOLD_MODES=$(ECO_HOLD_MODES)")
$(BUILD)/eco/eco.odb: $(BUILD)/eco.key
	$(call check_global_route,$(BUILD)/groute/groute.log)
	rm -rf $(BUILD)/eco && mkdir -p $(BUILD)/eco
	MODE=$(TIMING_MODE) SDC=$(SDC_DIR)/$(TIMING_MODE).sdc \
		$(call layout_stage,flow/eco_timing.tcl,$(BUILD)/droute,$(BUILD)/eco,eco) || { rm -f $@; false; }
	@cat $(BUILD)/eco/reports/eco.txt
	for mode in $(ECO_HOLD_MODES); do \
		MODE=$$mode SDC=$(SDC_DIR)/$$mode.sdc $(call layout_stage,flow/eco_hold.tcl,$(BUILD)/eco,$(BUILD)/eco,eco_hold_$$mode) \
			|| { rm -f $@; exit 1; }; \
		cat $(BUILD)/eco/reports/hold_$$mode/eco.txt; \
	done
endif

$(BUILD)/final.key: FORCE | $(BUILD)/$(ROUTED_STAGE)/$(ROUTED_STAGE).odb
	@$(call stage_stamp,$(BUILD)/$(ROUTED_STAGE).key flow/final.tcl $(TIMING_COMMON))
$(BUILD)/final/$(TOP).def: $(BUILD)/final.key
	mkdir -p $(BUILD)/final
	ROUTED_DB=$(ROUTED_STAGE).odb $(call layout_stage,flow/final.tcl,$(BUILD)/$(ROUTED_STAGE),$(BUILD)/final,final)
final: $(BUILD)/final/$(TOP).def

# GDS: the kit's cells, macros, pads and bond pads, seal ring and density fill. The fill keeps further
# from the nets of the setup paths that the routed chip times within fill_net_slack, in each mode with setup paths.
FILL_NET_MODES := func mbist
$(BUILD)/gds.key: FORCE | $(BUILD)/final/$(TOP).def
	@$(call stage_stamp,$(BUILD)/final.key flow/gds.py flow/fill_nets.tcl $(TIMING_COMMON) $(CONSTRAINTS) $(LEFS) --value "FILL_NET_MODES=$(FILL_NET_MODES)")
$(BUILD)/gds/$(TOP).gds: $(BUILD)/gds.key
	rm -rf $(BUILD)/gds && mkdir -p $(BUILD)/gds
	for mode in $(FILL_NET_MODES); do \
		MODE=$$mode SDC=$(SDC_DIR)/$$mode.sdc $(call layout_stage,flow/fill_nets.tcl,$(BUILD)/final,$(BUILD)/gds,fill_nets_$$mode) || exit 1; \
	done
	python3 flow/gds.py --def $(BUILD)/final/$(TOP).def --lef $(LEFS) $(PLATFORM)/lef/bondpad_70x70.lef \
		--gds $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
		$(foreach m,$(MACROS),$(call macro_view,gds/$(m).gds)) --clear-nets $(foreach mode,$(FILL_NET_MODES),$(BUILD)/gds/fill_nets_$(mode).txt) \
		--top $(TOP) --work $(BUILD)/gds --threads $(ROUTE_THREADS) -o $@ > $(BUILD)/gds/gds.log 2>&1 || (tail -n 20 $(BUILD)/gds/gds.log; false)
gds: $(BUILD)/gds/$(TOP).gds

# hand-off views: the Liberty model and SPEF of each corner, every corner in a session of its own, the SDC of
# every mode, then the abstract LEF and what the models leave out of the constraints. The LEF comes last, so
# that it stands only once every other view is written.
VIEW_CORNERS := slow typ fast
.PHONY: views
$(BUILD)/views.key: FORCE | $(BUILD)/final/$(TOP).def
	@$(call stamp,$(BUILD)/final.key flow/views.tcl $(TIMING_COMMON) $(CONSTRAINTS) --value "VIEW_CORNERS=$(VIEW_CORNERS)" --value "MODES=$(MODES)")
$(BUILD)/views/$(TOP).lef: $(BUILD)/views.key
	mkdir -p $(BUILD)/views
	rm -f $(BUILD)/views/$(TOP)*
	for corner in $(VIEW_CORNERS); do \
		VIEW=$$corner INPUT_DIR=$(BUILD)/final MODE=$(TIMING_MODE) SDC=$(SDC_DIR)/$(TIMING_MODE).sdc \
		$(call layout,flow/views.tcl,$(BUILD)/views,views_$$corner) || exit 1; \
	done
	for mode in $(MODES); do \
		VIEW=sdc INPUT_DIR=$(BUILD)/final MODE=$$mode SDC=$(SDC_DIR)/$$mode.sdc \
		$(call layout,flow/views.tcl,$(BUILD)/views,views_sdc_$$mode) || exit 1; \
	done
	VIEW=abstract INPUT_DIR=$(BUILD)/final MODE=$(TIMING_MODE) SDC=$(SDC_DIR)/$(TIMING_MODE).sdc \
		$(call layout,flow/views.tcl,$(BUILD)/views,views_abstract)
views: $(BUILD)/views/$(TOP).lef

# routed layout picture
$(BUILD)/final/routed.png: $(BUILD)/final/$(TOP).def flow/picture.tcl
	DEF=$(BUILD)/final/$(TOP).def PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
picture-final: $(BUILD)/final/routed.png

# the README's picture, a reduced copy of the routed one, committed
doc-picture: $(BUILD)/final/routed.png
	convert $< -resize 900x900 -colors 128 doc/pictures/routed.png

# everything from a clean checkout to the hand-off folder, the project's own checks, the whole sign-off run,
# then what reads the run's folder: the view check, which holds the handed-off GDS to the run's report, the
# timing with the metal fill and the worst-path tables. Each step prints its start time. Release 1.0's
# steps build its own hand-off folder alone, and revision B's steps follow them.
step_time = @echo "step $(1) starts at $$(date -u +%H:%M:%S)"
signoff:
	$(call step_time,place)
	$(MAKE) place
	$(call step_time,gds)
	$(MAKE) gds
	$(call step_time,handoff)
	$(MAKE) $(HANDOFF)/SHA256SUMS
	$(call step_time,own-checks)
	$(MAKE) own-checks
	$(call step_time,signoff)
	$(MAKE) sources-bench sources-release
	mkdir -p build/signoff
	signoff run signoff/$(TOP).toml -j $(ROUTE_THREADS) --record --out build/signoff/$(TOP)
	$(call step_time,check-views)
	$(MAKE) check-views
	$(call step_time,fill-timing)
	$(MAKE) fill-timing
	$(call step_time,worst-paths)
	$(MAKE) worst-paths
	$(MAKE) signoff-eco1
	$(MAKE) signoff-150
	$(MAKE) signoff-mult3
	$(call step_time,end)

# the release runs of release 1.0, revision B, the grade and the derivative on the build that make signoff left, one after
# another, each into a folder of its own; the first that does not end in SIGNOFF PASS stops the target (a
# release run fails any open item, and the exit status alone would let an OPEN verdict through)
.PHONY: signoff-release
SIGNOFF_RELEASE_NAMES := $(TOP) $(TOP)_eco1 $(TOP)_150 $(TOP)_mult3
signoff-release:
	$(MAKE) sources-bench sources-release sources-eco1 grade-sources sources-mult3
	mkdir -p build/signoff
	for name in $(SIGNOFF_RELEASE_NAMES); do \
		echo "step release-$$name starts at $$(date -u +%H:%M:%S)"; \
		signoff run signoff/$$name.toml -j $(ROUTE_THREADS) --release --out build/signoff/release_$$name \
			> build/signoff/release_$$name.log 2>&1; status=$$?; cat build/signoff/release_$$name.log; \
		[ $$status -eq 0 ] && grep -q '^SIGNOFF PASS' build/signoff/release_$$name.log || \
			{ echo "signoff-release: $$name did not end in SIGNOFF PASS (exit $$status)"; exit 1; }; \
	done
	$(call step_time,end)

# the flow part of CI, stage by stage in this order
ci:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) power
	$(MAKE) place
	$(MAKE) check
	$(MAKE) check-test
	$(MAKE) check-flow-tests
	$(MAKE) check-layout-tests
	$(MAKE) equiv
	$(MAKE) signoff-early

# every test of the project, as CI runs it
test:
	bash tests/run_all.sh

clean:
	rm -rf $(BUILD)

FORCE:
