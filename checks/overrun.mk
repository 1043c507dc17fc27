# the highest symbol rate of each design (specification, section Capture, drops and discards): random streams
# of two to four whole blocks, 1 to 200 idle symbols apart, through the RTL at the shortest symbol period that
# the specification states and at the period of the design's overrun run (checks/overrun_streams.py)
#
#   make check-high-rate          the four designs, in build/checks/overrun
#   make check-high-rate-tests    the judge against its bad inputs

OVERRUN_WORK := build/checks/overrun
OVERRUN_ROOT := $(OVERRUN_WORK)/root
OVERRUN_JOBS ?= 4
# the simulator's build cache of each design; $(1) is the design's name inside overrun_streams
SIM_RTL_CACHE = $(CURDIR)/$(OVERRUN_WORK)/$(1)/cache

.PHONY: check-high-rate check-high-rate-tests

$(OVERRUN_ROOT)/cases.key: FORCE
	@mkdir -p $(OVERRUN_ROOT)
	@$(call stamp,checks/overrun_streams.py tests/cases/gen_cases.py model/run_model.py $(wildcard model/fdeq/*.py))
$(OVERRUN_ROOT)/cases.log: $(OVERRUN_ROOT)/cases.key
	rm -rf $(OVERRUN_ROOT)/tests
	python3 checks/overrun_streams.py cases --out $(OVERRUN_ROOT)/tests/cases > $@.partial
	mv $@.partial $@
	@cat $@

# $(1) name, $(2) design file, $(3) its bench folder, $(4) symbol periods in ns
define overrun_streams
	$(call patched_copy,$(3),$(OVERRUN_WORK)/$(1)/tb,checks/overrun_streams_tb.patch)
	rm -rf $(OVERRUN_WORK)/$(1)/runs
	python3 checks/overrun_streams.py run --name $(1) --design $(2) --bench $(OVERRUN_WORK)/$(1)/tb --periods $(4) \
		--root $(OVERRUN_ROOT) --work $(OVERRUN_WORK)/$(1)/runs --simulator "$(SIM_RTL_RUN)" --jobs $(OVERRUN_JOBS)
endef

# every design runs even when one before it fails, and the target fails if any did
check-high-rate: $(OVERRUN_ROOT)/cases.log
	$(MAKE) --no-print-directory sources-bench sources-release sources-eco1 grade-sources sources-mult3 GRADE= DERIVATIVE=
	status=0; \
	$(MAKE) --no-print-directory high-rate-release || status=1; \
	$(MAKE) --no-print-directory high-rate-revision-b || status=1; \
	$(MAKE) --no-print-directory high-rate-grade || status=1; \
	$(MAKE) --no-print-directory high-rate-derivative || status=1; \
	exit $$status

.PHONY: high-rate-release high-rate-revision-b high-rate-grade high-rate-derivative
high-rate-release:
	$(call overrun_streams,release,design.json,build/flow/bench/src/tb,51.9 55)
high-rate-revision-b:
	$(call overrun_streams,revision-b,eco/design.json,build/flow/mult2/eco1/src/tb,51.9)
high-rate-grade:
	$(call overrun_streams,grade,grade150/design.json,build/flow/mult2/eco1/src/tb,46.2 48.88)
high-rate-derivative:
	$(call overrun_streams,derivative,mult3/design.json,build/flow/atyrau_fdeq_mult3/src/tb,45 55)

check-high-rate-tests:
	rm -rf $(OVERRUN_WORK)/tests
	python3 checks/overrun_streams.py test --work $(OVERRUN_WORK)/tests
