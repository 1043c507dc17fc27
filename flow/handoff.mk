# hand-off of the finished chip in one folder: the GDS, the views of every corner and mode, the final
# netlist with its scan chain order, and a SHA-256 sum of each
#
#   make handoff      $(BUILD)/handoff, checked by make check-views

HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS = $(TOP).lef $(TOP)_model_exceptions.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) $(foreach mode,$(MODES),$(TOP)_$(mode).sdc)

.PHONY: handoff
$(BUILD)/handoff.key: FORCE | $(BUILD)/views/$(TOP).lef $(BUILD)/gds/$(TOP).gds
	@$(call stamp,$(BUILD)/views.key $(BUILD)/gds.key checks/scan_view.tcl flow/handoff.mk --value "HANDOFF_VIEWS=$(HANDOFF_VIEWS)" --value "SPARE_PATTERN=$(SPARE_PATTERN)")

# the sums come last, so that they stand only once every file is in place
$(HANDOFF)/SHA256SUMS: $(BUILD)/handoff.key
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(addprefix $(BUILD)/views/,$(HANDOFF_VIEWS)) $(BUILD)/gds/$(TOP).gds $(BUILD)/final/$(TOP).v $(HANDOFF)/
	SCAN_DB=$(BUILD)/final/$(TOP).odb SCAN_VIEW=$(HANDOFF)/$(TOP)_scan_chains.txt SCAN_SPARES='$(SPARE_PATTERN)' \
		$(call layout,checks/scan_view.tcl,$(BUILD)/views,scan_chains)
	cd $(HANDOFF) && sha256sum $(TOP)* > SHA256SUMS.partial && mv SHA256SUMS.partial SHA256SUMS
handoff: $(HANDOFF)/SHA256SUMS
