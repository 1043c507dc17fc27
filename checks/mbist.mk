# memory test of the final netlist over SPI
#
#   make check-mbist          every macro must pass March C-; the table goes to build/checks/sim/mbist/report.txt
#   make check-mbist-fault    one stuck bit in one macro's model, which must fail that macro alone
#   make check-mbist-tests    the check against damaged results, a crash and a time-out
#
# The netlist comes from SIM_FINAL, as for the other simulation checks.

MBIST_WORK = $(SIM_CHECKS)/mbist
MBIST_SRAM_MODELS = $(SIM_KIT)/sg13g2_sram/verilog
MBIST_CHIP_ID ?=
MBIST_PERIOD ?= 7.5
MBIST_ARGS = --netlist $(SIM_NETLIST) --simulator "$(SIM_RUN)" --time-limit $(SIM_TIME_LIMIT) --period $(MBIST_PERIOD)$(if $(MBIST_CHIP_ID), --chip-id $(MBIST_CHIP_ID))

# bit 17 of word 90 in bank 2 reads as 1, so the r0 reads of port A fail
MBIST_FAULT = --sram-models $(MBIST_SRAM_MODELS) --fault u_core.u_engine.u_bank2.u_macro \
	--fault-word 90 --fault-bit 17 --fault-value 1

.PHONY: check-mbist check-mbist-fault check-mbist-tests

check-mbist: $(SIM_CELL_MODELS)
	python3 checks/mbist_check.py $(MBIST_ARGS) --work $(MBIST_WORK)

check-mbist-fault: $(SIM_CELL_MODELS)
	python3 checks/mbist_check.py $(MBIST_ARGS) --work $(MBIST_WORK)_fault $(MBIST_FAULT)

check-mbist-tests: $(SIM_CELL_MODELS)
	python3 checks/tests/test_mbist_check.py $(MBIST_ARGS) --work $(MBIST_WORK)_tests $(MBIST_FAULT)

own-checks: check-mbist check-mbist-fault
