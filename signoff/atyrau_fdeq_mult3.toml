include = "signoff/atyrau_fdeq_mult3.limits.toml"
design = "mult3/design.json"

# the three-multiplier derivative: revision B's function with NUM_MULT = 3 and ID 0xFDE2, three passes a block
# at 133 MHz, on a layout of its own

[files]
synth = "build/flow/atyrau_fdeq_mult3/synth/synth.v"
def = "build/flow/atyrau_fdeq_mult3/final/atyrau_fdeq.def"
gds = "build/flow/atyrau_fdeq_mult3/gds/atyrau_fdeq.gds"

# the kit's cells with its pad and bond-pad views, which the routed DEF places

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# corners, with the pads' Liberty

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# macros

# the kit's SRAM folder gives this macro's output capacitance limit in pF, as its units say; the
# platform's copy writes it in farads, which reads as 0.064 fF

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# output pads drive the 10 pF board load, above their Liberty limit but within their tables

[[timing.macro_pin]]
name = ["u_pad_e05/pad", "u_pad_e06/pad", "u_pad_e07/pad", "u_pad_e08/pad", "u_pad_e09/pad", "u_pad_e10/pad",
        "u_pad_e11/pad", "u_pad_e12/pad", "u_pad_e13/pad", "u_pad_e14/pad", "u_pad_e15/pad", "u_pad_e16/pad",
        "u_pad_n11/pad", "u_pad_n13/pad", "u_pad_s12/pad", "u_pad_s13/pad", "u_pad_s15/pad", "u_pad_s16/pad"]
reason = "the output pads' capacitance limit lies below the 10 pF board load of the interface specification, while their timing tables reach it"

# the workload run goes on to the short-stream cases for their latency; the power window ends with the workload

[power]
to_ns = "workload_end_ns"

# scan

[decks]
extra_rules = false                # over 10,000 cells; the extra rules alone take over an hour at this size

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after synthesis; scan_out follows the chains only in test mode"

# clock-domain crossings, in the functional and memory-test modes

# in the memory-test mode the collars' enable flops are held by case analysis, and the check then takes
# the collars' compare and invert flops for the first stages of reset chains; the reset network is the
# same netlist as in the functional mode, where its structure is checked
[[crossing]]
scheme = "other"
from = ["rst_n", "u_core.u_regs.cap_soft_reset"]
modes = ["mbist"]
reason = "the reset network of the functional mode, unchanged by the memory test's case analysis"

# the SPI frame logic has no free-running clock to release a synchronizer, so the frame protocol
# releases its reset: spi_sck is idle while spi_csn falls and for the first half period after it
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_regs.u_slave.*"]
modes = ["func", "mbist"]
reason = "the SPI frame registers are reset by rst_n, and the frame state also by spi_csn high, and leave reset while spi_sck is idle, as the SPI frame of the interface specification requires"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.cap_soft_reset"]
modes = ["func"]
reason = "the chip reset pad and the capture soft reset assert asynchronously and are released through the two-stage reset synchronizers of the core and symbol clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_fifo.overflow_toggle", "u_core.u_capture.u_fifo.read_gray", "u_core.u_capture.u_fifo.write_gray",
        "u_core.u_regs.read_ack_toggle", "u_core.u_regs.u_slave.read_toggle", "u_core.u_regs.u_slave.write_toggle"]
modes = ["func", "mbist"]
reason = "Gray-coded pointers of the capture FIFO and the request and acknowledge toggles of the SPI and overflow handshakes, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_fifo.storage"]
to = ["u_core.u_capture.u_fifo.read_entry"]
modes = ["func", "mbist"]
reason = "a FIFO word is read only after the synchronized write pointer has passed it, and is not written again until the read pointer has returned"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.u_slave.write_addr", "u_core.u_regs.u_slave.write_data", "u_core.u_regs.u_slave.read_addr"]
modes = ["func", "mbist"]
reason = "the SPI frame holds the address and write data from before its request toggle until the next frame, and the core takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.read_data"]
to = ["u_core.u_regs.u_slave.shift_out"]
modes = ["func", "mbist"]
reason = "the core holds the read word from before its acknowledge toggle, and the SPI shift register loads it only once the synchronized acknowledge matches the request"
