include = "signoff/atyrau_fdeq.limits.toml"
design = "$design"

[vars]
design = "design.json"

[files]
synth = "build/flow/mult2/synth/synth.v"
def = "build/flow/mult2/layout/final.def"
gds = "build/flow/mult2/layout/final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after synthesis; scan_out follows the chains only in test mode"
