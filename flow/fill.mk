FILL_TABLE := $(BUILD)/fill_table
FILL_GDS_INPUTS = --def $(BUILD)/final/$(TOP).def --lef $(LEFS) $(PLATFORM)/lef/bondpad_70x70.lef \
	--gds $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
	$(foreach m,$(MACROS),$(call macro_view,gds/$(m).gds)) --top $(TOP) --threads $(ROUTE_THREADS) \
	--clear-nets $(foreach mode,$(FILL_NET_MODES),$(BUILD)/gds/fill_nets_$(mode).txt)

# density of each fill layer over the die and in the 800 um windows: $(1) GDS, $(2) output folder
define fill_density
	python3 flow/fill_density.py $(1) --top $(TOP) --threads $(THREADS) --json $(2)/density.json > $(2)/density.txt \
		|| (cat $(2)/density.txt; false)
	cat $(2)/density.txt
endef

.PHONY: fill-density fill-table
fill-density: $(BUILD)/gds/$(TOP).gds
	$(call fill_density,$<,$(BUILD)/gds)

# a second GDS whose Metal2 to Metal5 fill keeps the width and space of the kit's rule-value table
$(FILL_TABLE)/$(TOP).gds: $(BUILD)/gds/$(TOP).gds
	mkdir -p $(FILL_TABLE)
	python3 flow/gds.py $(FILL_GDS_INPUTS) --table-fill --work $(FILL_TABLE) -o $@ > $(FILL_TABLE)/gds.log 2>&1 \
		|| (tail -n 20 $(FILL_TABLE)/gds.log; false)

fill-table: $(FILL_TABLE)/$(TOP).gds
	$(call fill_density,$<,$(FILL_TABLE))
