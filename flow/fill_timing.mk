# metal fill in the timing extraction
#
#   make fill-timing          the routed chip timed with the GDS's metal fill, against the sign-off run
#   make fill-timing-layers   the same, then with each layer's fill left out in turn (about 20 minutes)
#   make fill-timing-test     the verdict against the bad inputs in flow/tests/fill_timing
#
# FILL_TIMING_GDS names another GDS of the same routed chip, such as one with other fill settings.

FILL_TIMING := build/fill_timing
FILL_TIMING_DEF ?= $(BUILD)/final/$(TOP).def
FILL_TIMING_GDS ?= $(BUILD)/gds/$(TOP).gds
FILL_TIMING_SIGNOFF ?= build/signoff/$(TOP)
FILL_TIMING_MODES ?= func mbist

fill_timing = python3 flow/fill_timing.py --def $(FILL_TIMING_DEF) --gds $(FILL_TIMING_GDS) --signoff $(FILL_TIMING_SIGNOFF) \
	--map $(PLATFORM)/sg13g2.map --modes $(FILL_TIMING_MODES) --constraints $(SDC_DIR) --threads $(THREADS)

.PHONY: fill-timing fill-timing-layers fill-timing-test
fill-timing:
	$(fill_timing) --work $(FILL_TIMING)

fill-timing-layers:
	$(fill_timing) --work $(FILL_TIMING)/layers --layers

fill-timing-test:
	python3 flow/test_fill_timing.py --work $(FILL_TIMING)/tests
