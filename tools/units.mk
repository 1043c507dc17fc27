# report-only synthesis with the units kept apart, beside the flat one of synth.tcl that the flow uses

# the unit modules, and the per-bin pipeline and decoder register files inside them
UNITS_KEEP_MODULES := sym_capture fft_engine bin_unit siso_decoder pass_sequencer llr_formatter clk_div8 spi_regs \
	mbist mbist_collar bin_pipeline siso_alpha_store siso_z_store
UNITS_DIR := $(BUILD)/units
UNITS_TABLE := doc/size_units.rst

.PHONY: size-units
size-units: $(BUILD)/synth/synth.v
	mkdir -p $(UNITS_DIR)
	SYNTH_TOP=$(TOP) SYNTH_OUT_DIR=$(UNITS_DIR) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_DIR)/func.sdc \
	SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS)" SYNTH_KEEP_MODULES="$(UNITS_KEEP_MODULES)" \
	$(SYNTH_TOOL) --run-record $(UNITS_DIR)/run.json tools/units.tcl > $(UNITS_DIR)/units.log 2>&1 \
		|| (tail -n 20 $(UNITS_DIR)/units.log; false)
	python3 flow/size_table.py --units $(UNITS_DIR)/units.txt --units-results $(UNITS_DIR)/results.txt \
		--flat-results $(BUILD)/synth/reports/results.txt --flat-counts $(BUILD)/synth/reports/counts.txt \
		--rtl-commit $$(git log -1 --format=%h -- rtl) --num-mult $(NUM_MULT) -o $(UNITS_TABLE)
