# the in-house tools and how each stage calls them

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# results carry no version stamp, so equal inputs give equal bytes and the stage keys hold
export EDA_NO_STAMP = 1

# synthesis: $(1) output folder, $(2) RTL files, $(3) constraints, $(4) top parameters
define synthesize
	mkdir -p $(1)
	SYNTH_TOP=$(TOP) SYNTH_OUT_DIR=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_PARAMETERS="$(4)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS)" \
	$(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -n 20 $(1)/synth.log; false)
endef

# layout step: $(1) flow script, $(2) stage folder, $(3) log name
define layout
	STAGE_DIR=$(2) THREADS=$(THREADS) $(LAYOUT_TOOL) -exit $(1) > $(2)/$(3).log 2>&1 || (tail -n 20 $(2)/$(3).log; false)
endef

# the timer's messages for a name or list in an SDC that matches nothing, each of which fails the
# constraint check of every mode (README.rst gives their text)
export SDC_NO_MATCH := STA-0349 STA-0351 STA-0354 STA-0355 STA-0361 STA-0363 STA-0366 STA-0471 STA-0472 STA-0473 STA-3505 STA-9730

# stage checks against the bad inputs of flow/tests: $(1) scratch folder, $(2) stage folder
define flow_tests
	python3 flow/test_flow_checks.py --tool "$(LAYOUT_TOOL) -exit" --work $(1) --stages $(2) --threads $(THREADS)
endef

# equivalence of the placed netlist with the RTL: $(1) work folder, $(2) RTL files, $(3) placed netlist,
# $(4) synthesis stages, $(5) top parameters
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach p,$(5),-G $(p)) \
		--remove-port scan_out --findings $(1)/findings.txt -o $(1)/in/reference.v $(2) > $(1)/reference.log 2>&1 || (tail -n 20 $(1)/reference.log; false)
	python3 tools/equiv_job.py --netlist $(3) --stages $(4) --work $(1) --top $(TOP) --findings $(1)/findings.txt \
		--clocks "$(EQUIV_CLOCKS)" --libs "$(SLOW_LIBS)" --threads $(THREADS)
	cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; tail -n 5 equiv.log; exit $$status
endef

# layout stage that starts from the one before it: $(1) flow script, $(2) input folder, $(3) stage folder,
# $(4) log name. Runs with ROUTE_THREADS threads; the stage folder must exist.
define layout_stage
	INPUT_DIR=$(2) STAGE_DIR=$(3) THREADS=$(ROUTE_THREADS) $(LAYOUT_TOOL) -exit $(1) > $(3)/$(4).log 2>&1 || (tail -n 20 $(3)/$(4).log; false)
endef

# detailed routing starts only where the global router's last word is that no gcell edge is short
# of tracks: $(1) its log
define check_global_route
	@line=$$(grep -E 'GRT-90(10|38)' $(1) | tail -n 1); echo "global route: $${line:-no overflow line}"; \
	case "$$line" in *"all have free tracks"* | *"Overflow: 0 tracks"*) ;; *) echo "global route: overflow left, no detailed routing"; exit 1 ;; esac
endef
