# Layout flow of atyrau_fdeq up to placement. The synthesis, layout and equivalence tools are named in tools/.
#
#   make synth | floorplan | place | equiv | check | picture | signoff-early      (NUM_MULT=2 builds the two-multiplier variant)
#
# Each stage writes into build/flow/mult$(NUM_MULT) and is redone only when the content of one of its inputs changes.

TOP := atyrau_fdeq
NUM_MULT ?= 3
THREADS := 4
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

# pads stay out of mapping; scan flops come from the swap after the floorplan; clock gates only where written
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_KEEP_CELLS := sg13g2_slgcp_1
EQUIV_CLOCKS := clk sym_clk spi_sck

RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
PARAMETERS := NUM_MULT=$(NUM_MULT)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/stamp.py

include tools/tools.mk

stamp = python3 flow/stamp.py $@ $(1) --value NUM_MULT=$(NUM_MULT) --value THREADS=$(THREADS)

.PHONY: all synth floorplan place equiv check check-test picture signoff-early counts clean FORCE
all: place check picture

# synthesis
$(BUILD)/synth.key: FORCE
	@$(call stamp,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(LEFS))
$(BUILD)/synth/synth.v: $(BUILD)/synth.key
	$(call synthesize,$(BUILD)/synth,$(RTL_FILES),constraints/func.sdc,$(PARAMETERS))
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

$(BUILD)/power.key: FORCE | $(BUILD)/layout/scan.odb
	@$(call stamp,$(BUILD)/scan.key flow/power_grid.tcl)
$(BUILD)/layout/power.odb: $(BUILD)/power.key
	$(call layout,flow/power_grid.tcl,$(BUILD)/layout,power_grid)
floorplan: $(BUILD)/layout/power.odb

# placement with scan stitching and timing repair
$(BUILD)/place.key: FORCE | $(BUILD)/layout/power.odb
	@$(call stamp,$(BUILD)/power.key flow/place.tcl flow/scan_chains.tcl $(CONSTRAINTS))
$(BUILD)/layout/placed.def: $(BUILD)/place.key
	SDC=constraints/func.sdc $(call layout,flow/place.tcl,$(BUILD)/layout,place)
	@cat $(BUILD)/layout/reports/summary.txt
place: $(BUILD)/layout/placed.def

# floorplan and scan targets held against the placed design
check: $(BUILD)/layout/placed.def
	python3 flow/check_floorplan.py --def $(BUILD)/layout/placed.def --start $(BUILD)/layout/start.def \
		--lef $(LEFS) $(PLATFORM)/lef/bondpad_70x70.lef --pads doc/interface.rst

# the check must fail on a known bad floorplan
check-test:
	python3 flow/test_check_floorplan.py

# layout picture
$(BUILD)/layout/placed.png: $(BUILD)/layout/placed.def flow/picture.tcl
	DEF=$(BUILD)/layout/placed.def PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD)/layout/picture.log 2>&1
picture: $(BUILD)/layout/placed.png

# placed netlist against the RTL
equiv: $(BUILD)/layout/placed.def
	$(call equivalence,$(BUILD)/equiv,$(RTL_FILES),$(BUILD)/layout/placed.v,$(BUILD)/synth/stages,$(PARAMETERS))

SIGNOFF_DESIGN ?= design.json
signoff-early: $(BUILD)/layout/placed.def
	signoff run signoff/atyrau_fdeq.toml -D design=$(SIGNOFF_DESIGN) --early $(BUILD)/layout/placed.def --out $(SIGNOFF_EARLY)

clean:
	rm -rf $(BUILD)

FORCE:
