# simulation checks of the final netlist
#
#   make scan-view                                          chain order of the final layout, beside it
#   make check-scan-shift | check-four-state | check-idle-power
#   make check-sim-tests                                    each check against its bad inputs
#
# SIM_FINAL names another folder with the netlist and its layout database.

SIM_CHECKS := build/checks/sim
SIM_FINAL ?= $(BUILD)/final
SIM_NETLIST ?= $(SIM_FINAL)/$(TOP).v
SIM_DB ?= $(SIM_FINAL)/$(TOP).odb
SCAN_VIEW ?= $(SIM_FINAL)/scan_chains.txt
SIM_TIME_LIMIT ?= 300
# another testbench for the workload of the idle power, with its folder first on the include path, and more
# plusargs of its runs
SIM_BENCH ?=
SIM_PLUSARGS ?=

# power at the typical corner, in the func mode's constraints, scope of the chip in the bench
POWER_CORNER := typ
POWER_MODE := func
POWER_SCOPE := atyrau_fdeq_tb/dut
IDLE_POWER_LIMIT := 0.15

.PHONY: scan-view check-scan-shift check-four-state check-idle-power check-sim-tests

$(SIM_CELL_MODELS): checks/sim_models.py $(SIM_KIT_CELLS)
	python3 checks/sim_models.py $(SIM_KIT_CELLS) -o $@

define scan_view
	mkdir -p $(SIM_CHECKS) $(dir $(SCAN_VIEW))
	rm -f $(SCAN_VIEW)
	SCAN_DB=$(SIM_DB) SCAN_VIEW=$(SCAN_VIEW) SCAN_SPARES='$(SPARE_PATTERN)' \
		$(call layout,checks/scan_view.tcl,$(SIM_CHECKS),scan_view)
endef

scan-view:
	$(scan_view)

# a view with faults is still written, and the check reads them from it alongside the shift
check-scan-shift: $(SIM_CELL_MODELS)
	-$(scan_view)
	python3 checks/sim_checks.py scan --view $(SCAN_VIEW) --settings flow/settings.tcl --netlist $(SIM_NETLIST) \
		--work $(SIM_CHECKS)/scan --simulator "$(SIM_RUN)" --time-limit $(SIM_TIME_LIMIT)

check-four-state: $(SIM_CELL_MODELS)
	python3 checks/sim_checks.py four-state --netlist $(SIM_NETLIST) --work $(SIM_CHECKS)/four_state \
		--simulator "$(SIM_RUN)" --time-limit $(SIM_TIME_LIMIT)

check-idle-power: $(SIM_CELL_MODELS)
	rm -rf $(SIM_CHECKS)/power && mkdir -p $(SIM_CHECKS)/power
	python3 checks/sim_checks.py activity --netlist $(SIM_NETLIST) --work $(SIM_CHECKS)/power --top $(TOP) $(if $(SIM_BENCH),--bench $(SIM_BENCH)) --plusargs '$(SIM_PLUSARGS)' \
		--scope $(POWER_SCOPE) --simulator "$(SIM_RUN)" --activity-options '$(SIM_ACTIVITY)' --time-limit $(SIM_TIME_LIMIT)
	CORNER=$(POWER_CORNER) POWER_DB=$(SIM_DB) POWER_SCOPE=$(POWER_SCOPE) REPORT=$(SIM_CHECKS)/power/power.txt \
		POWER_WINDOWS="$$(cat $(SIM_CHECKS)/power/windows.txt)" MODE=$(POWER_MODE) SDC=$(SDC_DIR)/$(POWER_MODE).sdc \
		$(call layout,checks/window_power.tcl,$(SIM_CHECKS)/power,power)
	python3 checks/sim_checks.py power --report $(SIM_CHECKS)/power/power.txt --limit $(IDLE_POWER_LIMIT)

# bad inputs are made from copies of the netlist and view in a folder of their own
check-sim-tests: $(SIM_CELL_MODELS)
	python3 checks/tests/test_sim_checks.py --work $(SIM_CHECKS)/tests --final $(SIM_FINAL) --simulator "$(SIM_RUN)"

own-checks: check-scan-shift check-four-state check-idle-power
