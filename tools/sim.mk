# the simulator's command lines for the netlist checks in checks/sim.mk

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# the kit's cell, pad and SRAM models, the cells from a run-time copy whose flops have an output delay;
# FUNCTIONAL selects the SRAM models without timing checks
SIM_KIT_CELLS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_CELL_MODELS := build/checks/sim/models/sg13g2_stdcell.v
SIM_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(SIM_CELL_MODELS) \
	-v $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	-v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	-v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	-v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	-v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	-v checks/bondpad_70x70.v

# four states from all-X: no start values for registers, and specify blocks off, so cells switch in zero time
SIM_RUN := $(SIM_TOOL) sim --threads 4 --build-threads 4 -nospecify +define+FUNCTIONAL $(if $(SIM_BENCH),-I $(dir $(SIM_BENCH))) -I tb $(SIM_MODELS)

# net activity of one scope, from a time in ps to the end of the run; the checks fill in the braces
SIM_ACTIVITY := --activity {file} --activity-scope {scope} --activity-from {start}

# RTL runs of the bench for checks/overrun.mk: the kit's own cell models (the RTL instantiates its clock gates,
# reset muxes and pads), registers from 0 as in the sign-off's two-state bench runs, and a build cache that
# the runs of one design share
SIM_RTL_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(SIM_KIT_CELLS) \
	-v $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	-v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	-v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	-v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	-v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	-v $(CURDIR)/checks/bondpad_70x70.v
SIM_RTL_RUN = $(SIM_TOOL) sim --threads 1 --build-threads 2 --x-initial 0 --cache $(SIM_RTL_CACHE) -nospecify \
	+define+FUNCTIONAL $(SIM_RTL_MODELS)
